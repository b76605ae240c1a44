#!/usr/bin/env python3
"""Writes a bad input for the ECO's equivalence proof: the edited netlist with the pin moves of the patch that lie in
the named registers' 1.2 fan-in cones put back on their 1.2 nets, which leaves those fixes out."""
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--case", required=True, help="one 'register NAME' line for each register whose fix goes")
parser.add_argument("--routed", required=True, help="netlist of the 1.2 routed database")
parser.add_argument("--patch", required=True)
parser.add_argument("--edited", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
STOPS = ("sg13g2_sdf", "sg13g2_dfr", "sg13g2_slgcp", "sg13g2_IOPad", "RM_")


def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


registers = []
for line in pathlib.Path(args.case).read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    kind, name = line.split()
    if kind != "register":
        raise SystemExit(f"eco2_case: cannot read '{line}'")
    registers.append(name)

# the 1.2 netlist: pins of every instance and the driver of every net
pins = {}
masters = {}
driver = {}
for master, name, body in INSTANCE.findall(pathlib.Path(args.routed).read_text()):
    name = plain(name)
    masters[name] = master
    pins[name] = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
    for pin, net in pins[name].items():
        if pin in OUTPUTS:
            driver[net] = name

cone = set()
for register in registers:
    matches = [name for name in pins if name == register or name.startswith(register + "$")]
    if len(matches) != 1:
        raise SystemExit(f"eco2_case: {register} names {len(matches)} instances of the 1.2 netlist")
    cone.add(matches[0])
    todo = [pins[matches[0]]["D"]]
    while todo:
        net = todo.pop()
        name = driver.get(net)
        if name is None or name in cone or masters[name].startswith(STOPS):
            continue
        cone.add(name)
        todo += [net for pin, net in pins[name].items() if pin not in OUTPUTS]

# the patch's moves inside the cones go back
back = {}
for line in pathlib.Path(args.patch).read_text().splitlines():
    if line.startswith("connect "):
        name, pin = re.match(r"connect \{([^}]*)\} (\w+) ", line).groups()
        if name in cone:
            back[(name, pin)] = pins[name][pin]
if not back:
    raise SystemExit(f"eco2_case: the patch moves no pin in the cones of {', '.join(registers)}")

text = pathlib.Path(args.edited).read_text()
count = 0


def revert(match):
    global count
    name = plain(match.group(2))
    body = match.group(3)

    def pin_text(pin_match):
        global count
        pin = pin_match.group(1)
        if (name, pin) in back:
            count += 1
            return f".{pin}({escaped(back[(name, pin)])})"
        return pin_match.group(0)

    return match.group(0).replace(body, PIN.sub(pin_text, body))


text = INSTANCE.sub(revert, text)
if count != len(back):
    raise SystemExit(f"eco2_case: put back {count} of {len(back)} pins")
pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.out).write_text(text)
print(f"eco2_case: {count} pins back on their 1.2 nets in the cones of {', '.join(registers)}")
