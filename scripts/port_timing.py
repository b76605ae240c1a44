#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
import textwrap

from handoff_doc import fail, splice, table

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    """The groups and attributes of a Liberty file; complex attributes keep their argument lists."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                stack.pop()
                position += 1
            elif token == ";":
                position += 1
            elif tokens[position + 1] == ":":
                value = tokens[position + 2].strip('"')
                stack[-1].attributes[token] = value
                position += 3
            elif tokens[position + 1] == "(":
                close = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
                if tokens[close + 1] == "{":
                    group = Group(token, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position = close + 2
                else:
                    stack[-1].attributes[token] = arguments
                    position = close + 1
            else:
                raise ValueError(f"unexpected '{token}'")
    except (IndexError, ValueError) as error:
        fail(f"{path} is not read as Liberty near token {position}: {error}")
    if len(stack) != 1 or not root.groups:
        fail(f"{path} ends inside a group, or holds none")
    return root.groups[0]


def numbers(argument):
    return [float(word) for word in ",".join(argument).replace(" ", "").split(",") if word]


def interpolate(axis, value):
    """Index pair and weight for linear interpolation, or extrapolation beyond the ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table_group, templates, point):
    """A table's value at point, a dict from Liberty variable names to values."""
    template = templates.get(table_group.arguments[0]) if table_group.arguments else None
    variables = []
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}") if template else None
        axis = table_group.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}")
                                                                if template else None)
        if variable and axis:
            variables.append(variable)
            axes.append(numbers(axis))
    values = table_group.attributes["values"]
    rows = [numbers([row]) for row in values]
    if not axes:
        return rows[0][0]
    for variable in variables:
        if variable not in point:
            fail(f"no value given for the table variable {variable}")
    first = interpolate(axes[0], point[variables[0]])
    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[first[0]] + (line[first[1]] - line[first[0]]) * first[2]
    second = interpolate(axes[1], point[variables[1]])
    def at(row, column):
        return rows[row][column]
    low = at(first[0], second[0]) + (at(first[0], second[1]) - at(first[0], second[0])) * second[2]
    high = at(first[1], second[0]) + (at(first[1], second[1]) - at(first[1], second[0])) * second[2]
    return low + (high - low) * first[2]


def model(path):
    library = parse(path)
    templates = {group.arguments[0]: group for group in library.each("lu_table_template")}
    cells = library.each("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for pin in cells[0].each("pin") + [bit for bus in cells[0].each("bus") for bit in bus.each("pin")]:
        pins[pin.arguments[0]] = pin
    return templates, pins


def values(templates, pin, related, kinds, tables, point):
    """Every value of the pin's arcs from related of the given timing types, over rise and fall."""
    # an output drives the board's load and its own pin, as a timer adds them
    point = dict(point, total_output_net_capacitance=point["total_output_net_capacitance"]
                 + float(pin.attributes.get("capacitance", 0)))
    found = []
    for timing in pin.each("timing"):
        if timing.attributes.get("related_pin") != related or timing.attributes.get("timing_type") not in kinds:
            continue
        for group in timing.groups:
            if group.kind in tables:
                found.append(lookup(group, templates, point))
    return found


def sdc_figure(path, pattern, what):
    with open(path) as handle:
        for line in handle:
            match = re.match(pattern, line)
            if match:
                return float(match.group(1))
    fail(f"no {what} in {path}")


def span(found, what):
    if not found:
        fail(f"no arcs for {what}")
    return min(found), max(found)


def main():
    parser = argparse.ArgumentParser(description="port timing of the slow and fast models as a reStructuredText table")
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--sdc", required=True, help="the SDC whose input transition and load the table is read at")
    parser.add_argument("--doc", help="document whose generated port timing table is written or checked")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    transition = sdc_figure(arguments.sdc, r"^\s*set_input_transition\s+([0-9.]+)\s+\[all_inputs\]", "input transition")
    load = sdc_figure(arguments.sdc, r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", "output load")
    point = {"related_pin_transition": transition, "constrained_pin_transition": transition,
             "input_net_transition": transition, "total_output_net_capacitance": load}
    setup = ({"setup_rising"}, {"rise_constraint", "fall_constraint"})
    hold = ({"hold_rising"}, {"rise_constraint", "fall_constraint"})
    launch = ({"rising_edge"}, {"cell_rise", "cell_fall"})
    through = ({"combinational"}, {"cell_rise", "cell_fall"})

    rows = []
    periods = []
    for corner, path in (("slow", arguments.slow), ("fast", arguments.fast)):
        templates, pins = model(path)
        def bus(name):
            bits = [pin for pin in pins if re.fullmatch(re.escape(name) + r"\[\d+\]", pin)]
            if not bits:
                fail(f"no {name} bits in {path}")
            return [pins[bit] for bit in bits]
        def all_values(pin_list, related, kinds):
            return [value for pin in pin_list for value in values(templates, pin, related, *kinds, point)]

        rx_data = bus("rx_data")
        tx_data = bus("tx_data")
        setup_span = span(all_values(rx_data, "rx_clk", setup), "rx_data setup")
        hold_span = span(all_values(rx_data, "rx_clk", hold), "rx_data hold")
        data_span = span(all_values(tx_data, "tx_ref_clk", launch), "tx_data from tx_ref_clk")
        clock_span = span(all_values([pins["tx_clk"]], "tx_ref_clk", through), "tx_clk from tx_ref_clk")
        miso_span = span(all_values([pins["spi_miso"]], "core_clk", launch), "spi_miso from core_clk")
        skew = (data_span[0] - clock_span[1], data_span[1] - clock_span[0])
        rows += [
            ("rx_data[31:0]", corner, "setup to rx_clk", setup_span),
            ("rx_data[31:0]", corner, "hold after rx_clk", hold_span),
            ("tx_data[31:0]", corner, "delay from tx_ref_clk", data_span),
            ("tx_clk", corner, "delay from tx_ref_clk", clock_span),
            ("tx_data[31:0]", corner, "change after tx_clk", skew),
            ("spi_miso", corner, "delay from core_clk", miso_span),
        ]
        for clock in ("core_clk", "rx_clk", "tx_ref_clk"):
            found = values(templates, pins[clock], clock, {"minimum_period"}, {"rise_constraint", "fall_constraint"}, point)
            periods.append((clock, corner, span(found, f"{clock} minimum period")[1]))

    rows.sort(key=lambda row: ("rx_data[31:0]", "tx_data[31:0]", "tx_clk", "spi_miso").index(row[0]))
    lines = [(port, corner, what, f"{low:.2f}", f"{high:.2f}") for port, corner, what, (low, high) in rows]
    text = table(("port", "corner", "figure", "min (ns)", "max (ns)"), lines)
    slow_periods = ", ".join(f"{clock} {value:.2f} ns" for clock, corner, value in periods if corner == "slow")
    fast_periods = ", ".join(f"{clock} {value:.2f} ns" for clock, corner, value in periods if corner == "fast")
    summary = (f"Figures at the pins, read from the models' tables at {transition:g} ns input and clock "
               f"transition and {load:g} pF of board load on each output. The models give minimum periods of "
               f"{slow_periods} at the slow corner and {fast_periods} at the fast corner.")
    block = textwrap.fill(summary, 79) + "\n\n" + text

    if arguments.doc:
        return splice(arguments.doc, "port timing table", block, arguments.check, "port-timing")
    print(block)
    return 0


if __name__ == "__main__":
    sys.exit(main())
