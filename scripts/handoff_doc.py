import difflib
import re
import sys


def splice(document, name, block, check, target):
    """Put block between the document's generated markers of name, or with check compare it with what is there."""
    begin = re.compile(r"^\.\. begin generated " + re.escape(name) + r"\b")
    end = ".. end generated " + name
    with open(document) as handle:
        lines = handle.read().split("\n")
    starts = [number for number, line in enumerate(lines) if begin.match(line)]
    stops = [number for number, line in enumerate(lines) if line == end]
    if len(starts) != 1 or len(stops) != 1 or stops[0] < starts[0]:
        print(f"FAIL: {document} needs one '.. begin generated {name}' line and one '{end}' line after it")
        return 1

    # a blank line on each side keeps the block apart from the marker comments
    new = [""] + block.rstrip("\n").split("\n") + [""]
    old = lines[starts[0] + 1:stops[0]]
    if check:
        if old == new:
            print(f"pass: the {name} in {document} is the one generated now")
            return 0
        print(f"FAIL: the {name} in {document} differs from the one generated now; make {target} writes it:")
        diff = list(difflib.unified_diff(old, new, "committed", "generated", lineterm="", n=0))
        print("\n".join(diff[:40]))
        if len(diff) > 40:
            print(f"... {len(diff) - 40} more lines")
        return 1

    lines[starts[0] + 1:stops[0]] = new
    with open(document, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{document}: {name} written")
    return 0


def table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)
