#!/usr/bin/env python3
import argparse
import re
import sys

# Routed length of each named net by layer, from the NETS section of a DEF; vias are not counted.

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?\(\s*(\S+)\s+(\S+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)")


def net_layers(path, names):
    found = {}
    current = None
    in_nets = False
    units = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                break
            elif in_nets and text.startswith("- "):
                name = text.split()[1]
                current = name if name in names else None
                if current:
                    found[current] = {}
            elif in_nets and current:
                match = SEGMENT.search(text)
                if match:
                    layer, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                    found[current][layer] = found[current].get(layer, 0) + length
    if units is None:
        sys.exit(f"net layers: {path} has no UNITS line")
    return found, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()
    found, units = net_layers(args.def_file, set(args.nets))
    missing = [name for name in args.nets if name not in found]
    for name in args.nets:
        if name in missing:
            continue
        layers = found[name]
        total = sum(layers.values()) / units
        parts = ", ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(layers.items()))
        print(f"{name}: {total:.1f} um ({parts})")
    if missing:
        sys.exit(f"net layers: not in {args.def_file}: {' '.join(missing)}")


if __name__ == "__main__":
    main()
