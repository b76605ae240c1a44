#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="manifest of the hand-off folder")
parser.add_argument("folder")
parser.add_argument("--layout", required=True, help="folder of the final stage")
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

views = [
    ("GDS", "pji_chip.gds", "gds", f"flow/gds.py (KLayout: cells, seal ring, fill) from the final DEF, copied from {arguments.gds}"),
    ("LEF", "pji_chip.lef", "final", f"{router} write_abstract_lef on the final database (scripts/handoff_abstract.tcl)"),
]
for corner in corners:
    views.append(("Liberty", f"pji_chip_{corner}.lib", "final",
                  f"{router} write_timing_model, {corner} corner alone, func SDC without set_driving_cell "
                  f"(scripts/handoff_views.tcl)"))
views.append(("netlist", "pji_chip.v", "final", f"{router} write_verilog in flow/final.tcl, copied"))
for corner in corners:
    views.append(("SPEF", f"pji_chip_{corner}.spef", "sign-off",
                  f"sign-off's extraction at the {corner} corner, copied from {arguments.signoff}/parasitics"))
views.append(("SDC", "pji_chip_func.sdc", "final", "constraints/pji_chip_func.sdc, with which the final stage timed"))
views.append(("SDC", "pji_chip_shift.sdc", "shift-repair", "constraints/pji_chip_shift.sdc, with which the shift repair stage and sign-off timed shift"))

lines = [
    "pji_chip hand-off views",
    "",
    f"commit {commit}, working tree {tree}",
    f"layout {arguments.layout}",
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
    path = os.path.join(arguments.layout, name)
    lines.append(f"{digest(path)}  {path}")
print("\n".join(lines))
