#!/usr/bin/env python3
"""Writes the file list and design.json of a level built from the patched copy of rtl/ and tb/."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--source", required=True, help="folder holding the patched rtl/ and tb/")
parser.add_argument("--runs", help="new bench runs, one plusarg line each; a missing file adds none")
parser.add_argument("--files", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = pathlib.Path(args.source)
design = json.loads(pathlib.Path(args.design).read_text())


def moved(path):
    target = source / path
    if not target.exists():
        raise SystemExit(f"patched_design: {target} is missing from the patched copy")
    return str(target)


design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]

if args.runs and pathlib.Path(args.runs).exists():
    for line in pathlib.Path(args.runs).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not line.startswith("+"):
            raise SystemExit(f"patched_design: {args.runs}: '{line}' is not a plusarg line")
        bench["plusargs"].append(line)

pathlib.Path(args.files).write_text("\n".join(design["files"]) + "\n")
pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
