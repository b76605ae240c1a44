#!/usr/bin/env python3
"""Writes the [frozen] except list of the ECO level from the cells that the netlist patch removes."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--toml", required=True)
parser.add_argument("--check", action="store_true", help="fail if the list differs, and write nothing")
args = parser.parse_args()

removed = []
with open(args.patch) as patch:
    for line in patch:
        match = re.match(r"remove \{(.*)\}\s*$", line)
        if match:
            removed.append(match.group(1).replace("\\", ""))
        elif line.startswith("remove"):
            sys.exit(f"FAIL: unread patch line: {line.strip()}")
if not removed:
    sys.exit(f"FAIL: {args.patch} removes no cell")

with open(args.toml) as handle:
    text = handle.read()
pattern = re.compile(r"^except = \[\n.*?^\]\n", re.S | re.M)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"FAIL: {args.toml} has {len(found)} except lists, not one")

lines = ["except = ["]
line = "   "
for name in sorted(set(removed)):
    item = f' "{name}",'
    if len(line) + len(item) > 116:
        lines.append(line)
        line = "   "
    line += item
lines.append(line)
lines.append("]")
block = "\n".join(lines) + "\n"

if args.check:
    listed = set(re.findall(r'"([^"]+)"', found[0]))
    missing = sorted(set(removed) - listed)
    extra = sorted(listed - set(removed))
    if missing or extra:
        print(f"FAIL: the except list of {args.toml} differs from the patch's removed cells: "
              f"{len(missing)} missing (first {missing[:3]}), {len(extra)} not removed (first {extra[:3]})")
        sys.exit(1)
    print(f"pass: the except list names the {len(set(removed))} removed cells")
else:
    with open(args.toml, "w") as handle:
        handle.write(pattern.sub(lambda _: block, text))
    print(f"eco2_frozen: {len(set(removed))} removed cells listed in {args.toml}")
