#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="manifest of the hand-off folder")
parser.add_argument("folder")
parser.add_argument("--layout", required=True, help="folder of the layout handed over, with its DEF, database and netlist")
parser.add_argument("--gds", required=True, help="GDS of the GDS stage")
parser.add_argument("--router", required=True, help="name of the tool that runs the layout stages")
parser.add_argument("--corners", required=True)
parser.add_argument("--signoff", required=True, help="folder of the sign-off run whose parasitics are handed over")
arguments = parser.parse_args()


def git(*words):
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL: git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def written_by(path):
    """The generated-by line that the tool put at the head of the file, if any."""
    with open(path, errors="replace") as handle:
        for _, line in zip(range(8), handle):
            if "generated-by:" in line:
                return line.split("generated-by:", 1)[1].strip(' "*/#\n')
    return ""


commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
tree = "clean" if not changes else f"dirty, {len(changes)} files changed or not committed"
router = arguments.router
corners = arguments.corners.split()
layout = arguments.layout.rstrip("/")
layout_stage = os.path.basename(layout)

views = [
    ("GDS", "pji_chip.gds", "gds", f"flow/gds.py (KLayout: cells, seal ring, fill), copied from {arguments.gds}"),
    ("LEF", "pji_chip.lef", layout_stage, f"{router} write_abstract_lef on {layout}/pji_chip.odb (scripts/handoff_abstract.tcl)"),
]
for corner in corners:
    views.append(("Liberty", f"pji_chip_{corner}.lib", layout_stage,
                  f"{router} write_timing_model on {layout}/pji_chip.odb, {corner} corner alone, func SDC without "
                  f"set_driving_cell, minimum periods at the SDC's input transition, pad supplies at the pad "
                  f"library's voltages (scripts/handoff_views.tcl)"))
views.append(("netlist", "pji_chip.v", layout_stage, f"copied from {layout}/pji_chip.v"))
for corner in corners:
    views.append(("SPEF", f"pji_chip_{corner}.spef", "sign-off",
                  f"sign-off's extraction at the {corner} corner from {arguments.signoff}/parasitics, with the "
                  f"nets without wire added (scripts/handoff_spef.tcl)"))
views.append(("SDC", "pji_chip_func.sdc", layout_stage, "constraints/pji_chip_func.sdc, with which the layout was timed"))
views.append(("SDC", "pji_chip_shift.sdc", "shift-repair", "constraints/pji_chip_shift.sdc, with which the shift repair stage and sign-off timed shift"))

lines = [
    "pji_chip hand-off views",
    "",
    f"commit {commit}, working tree {tree}",
    f"layout {layout}",
    "",
]
width = max(len(view[1]) for view in views)
for kind, name, stage, step in views:
    path = os.path.join(arguments.folder, name)
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} is missing")
    version = written_by(path)
    lines.append(f"{kind:8} {name:{width}}  stage {stage:8}  {step}" + (f"; {version}" if version else ""))

lines += [
    "",
    "Each Liberty model was written with the SPEF of its own corner.",
    "",
    "sha256",
]
for _, name, _, _ in views:
    lines.append(f"{digest(os.path.join(arguments.folder, name))}  {name}")
for name in ("pji_chip.def", "pji_chip.odb"):
    path = os.path.join(layout, name)
    lines.append(f"{digest(path)}  {path}")
print("\n".join(lines))
