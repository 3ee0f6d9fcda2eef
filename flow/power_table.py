#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

SRAMS = ("fakeram7_256x34", "fakeregfile_128x64")
CLOCK_PORTS = ("clk", "reg_clk")
QUIET_SHARE = 0.05  # output changes per rising clock edge

FLOP_CELL = re.compile(r"(ASYNC_)?S?DFF|SDF[HL]x|D[HL]Lx")
GATE_CELL = re.compile(r"ICGx")
BUFFER_CELL = re.compile(r"BUFx|INVx|CKINVDCx|HB\dx")
SPARE_FLOP = re.compile(r"spare_\w+_flop$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
INSTANCE = re.compile(r"([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\Z", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*\Z")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def fail(message):
    sys.exit(f"power table: {message}")


def checked(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def numbers(fields):
    values = list(map(float, fields))
    # A NaN or infinity in any field makes the sum one too.
    if not math.isfinite(sum(values)):
        raise ValueError(fields)
    return values


# SIGN-OFF FILES

def read_instances(path):
    power = {}
    with open(checked(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            fail(f"{path}:1: the header is not {' '.join(COLUMNS)}")
        for count, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise ValueError(line)
                watts = numbers(fields[2:])[3]
            except ValueError:
                fail(f"{path}:{count}: the line does not parse: {line.strip()!r}")
            if fields[0] in power:
                fail(f"{path}:{count}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], watts)
    return power


def read_activity(path):
    activity = {}
    with open(checked(path)) as lines:
        for count, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            # The table ends with the loop that applies it in the timer, which is not data.
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line)
            try:
                if not match:
                    raise ValueError(line)
                density, duty = numbers(match.group(2, 3))
            except ValueError:
                fail(f"{path}:{count}: the line does not parse: {line.strip()!r}")
            # Keys are Tcl words, and the timer drops their backslashes before the look-up.
            activity[match.group(1).replace("\\", "")] = (density, duty)
    return activity


# NETLIST

def net_name(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


def line_of(text, start):
    while start < len(text) and text[start].isspace():
        start += 1
    return text.count("\n", 0, start) + 1


def read_netlist(path):
    text = open(checked(path)).read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{path}: the netlist must hold exactly one flat module")

    cells = {}
    pins = {}
    aliases = {}
    offset = 0
    for statement in text.split(";"):
        start = offset
        offset += len(statement) + 1
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        word = statement.split(None, 1)[0]
        if word in DECLARATIONS:
            continue
        if word == "assign":
            match = ASSIGN.match(statement)
            if not match:
                fail(f"{path}:{line_of(text, start)}: the assignment does not parse")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}:{line_of(text, start)}: the statement does not parse")
        name = net_name(match.group(2))
        cells[name] = match.group(1)
        pins[name] = {}
        for pin, net in PIN.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                pins[name][pin] = [net_name(part) for part in net.strip("{}").split(",")]
            elif net.startswith("\\"):
                pins[name][pin] = [net[1:]]
            elif net:
                pins[name][pin] = [net]

    # Loads of each net, across assignments
    def canonical(net):
        while net in aliases:
            net = aliases[net]
        return net

    loads = {}
    for name, connections in pins.items():
        for pin, nets in connections.items():
            nets[:] = [canonical(net) for net in nets]
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
    return cells, pins, loads


def trace_clocks(cells, pins, loads):
    tree = {}      # buffer -> port, nearest gate above, depth in buffers from the port
    gates = set()
    clocked = {}   # flop or SRAM -> port, nearest gate above
    driver = {}
    sources = []
    stack = [(port, port, None, 0, None) for port in CLOCK_PORTS]
    while stack:
        net, port, gate, level, source = stack.pop()
        for name, pin in loads.get(net, ()):
            if name in driver:
                continue
            cell = cells[name]
            if BUFFER_CELL.match(cell) and pin == "A" and "Y" in pins[name]:
                tree[name] = (port, gate, level + 1)
                driver[name] = source
                stack.append((pins[name]["Y"][0], port, gate, level + 1, name))
            elif GATE_CELL.match(cell) and pin == "CLK" and "GCLK" in pins[name]:
                gates.add(name)
                driver[name] = source
                sources.append(source)
                stack.append((pins[name]["GCLK"][0], port, name, level, name))
            elif pin in CLOCK_PINS:
                clocked[name] = (port, gate)
                sources.append(source)

    # A buffer on a clock net that leads to no clock pin drives logic, and is left out of the tree.
    needed = set()
    for source in sources:
        while source is not None and source not in needed:
            needed.add(source)
            source = driver[source]
    tree = {name: place for name, place in tree.items() if name in needed}
    return tree, gates, clocked


# TABLES

class Table:
    def __init__(self, title, keys, columns):
        self.title = title
        self.keys = keys
        self.columns = columns  # (header, kind) with kind count, mw or pct
        self.groups = None      # header over each three columns of a comparison
        self.rows = {}


def unit_of(name):
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "[*]", name.split(".", 1)[0])


def mean(values):
    return sum(values) / len(values) if values else None


def milliwatts(watts):
    return math.fsum(watts) * 1e3


PARTS = ("flops, free-running", "flops, gated", "clock tree buffers and inverters", "clock gates", "hold buffers",
         "spare cells", "other logic", "physical cells")
QUIET = "flops changing on under 5 % of edges"


def measure(folder, netlist):
    instances_path = os.path.join(folder, "power", "instances.tsv")
    activity_path = os.path.join(folder, "activity", "activity.tcl")
    power = read_instances(instances_path)
    activity = read_activity(activity_path)
    cells, pins, loads = read_netlist(netlist)
    tree, gates, clocked = trace_clocks(cells, pins, loads)

    for name in cells:
        if name not in power:
            fail(f"{instances_path}: {name} of {netlist} has no power")
    for port in CLOCK_PORTS:
        if port not in activity:
            fail(f"{activity_path}: the port {port} has no activity")

    def density(name, names, what):
        for pin in names:
            if f"{name}.{pin}" in activity:
                return activity[f"{name}.{pin}"][0]
        fail(f"{activity_path}: {what} {name} has no {' or '.join(names)} activity")

    def unit_needed(name, what):
        unit = unit_of(name)
        if unit is None and what == "flop" and SPARE_FLOP.match(name):
            unit = "spare flops"
        if unit is None:
            fail(f"{instances_path}: {what} {name} belongs to no unit")
        return unit

    parts = {part: [] for part in PARTS + (QUIET,)}
    flops = {}     # unit and clock -> watts, clocked share and change share of each flop
    gated = {}     # unit of the gate or free-running port -> watts and enable duty of each gate
    branches = {}  # the same -> watts of each buffer
    levels = {}    # depth -> watts of each free-running buffer and each buffer below a gate

    # Parts of every instance
    for name, (cell, watts) in power.items():
        if name not in cells:
            if watts:
                fail(f"{instances_path}: {name} has {watts} W but is not in {netlist}")
            part = "physical cells"
        elif cell in SRAMS:
            part = f"SRAM {cell}"
        elif FLOP_CELL.match(cell):
            if name not in clocked:
                fail(f"{netlist}: the CLK of flop {name} is not reached from {' or '.join(CLOCK_PORTS)}")
            port, gate = clocked[name]
            clock = density(name, ["CLK"], "flop")
            output = density(name, ["Q", "QN"], "flop")
            edges = clock / 2
            # A flop whose clock never rises can only change by its set or reset.
            share = output / edges if edges else (0.0 if output == 0 else 1.0)
            key = (unit_needed(name, "flop"), f"{port} gated" if gate else port)
            flops.setdefault(key, []).append((watts, clock / activity[port][0], share))
            if share < QUIET_SHARE:
                parts[QUIET].append(watts)
            part = "flops, gated" if gate else "flops, free-running"
        elif GATE_CELL.match(cell):
            if name not in gates:
                fail(f"{netlist}: the CLK of clock gate {name} is not reached from {' or '.join(CLOCK_PORTS)}")
            clock = density(name, ["CLK"], "clock gate")
            duty = density(name, ["GCLK"], "clock gate") / clock if clock else 0.0
            gated.setdefault(unit_needed(name, "clock gate"), []).append((watts, duty))
            part = "clock gates"
        elif name in tree:
            port, gate, level = tree[name]
            branch = unit_needed(gate, "clock gate") if gate else f"free-running {port}"
            branches.setdefault(branch, []).append(watts)
            levels.setdefault(level, ([], []))[gate is not None].append(watts)
            part = "clock tree buffers and inverters"
        elif name.startswith("hold"):
            part = "hold buffers"
        elif name.startswith("spare_"):
            part = "spare cells"
        else:
            part = "other logic"
        parts.setdefault(part, []).append(watts)

    # Parts against the standard cells
    cell_rows = [watts for cell, watts in power.values() if cell not in SRAMS]
    part_rows = [watts for part in PARTS for watts in parts[part]]
    if len(part_rows) != len(cell_rows) or abs(milliwatts(part_rows) - milliwatts(cell_rows)) > 1e-6:
        fail(f"{instances_path}: the parts come to {len(part_rows)} cells and {milliwatts(part_rows):.6f} mW, "
             f"the standard cells to {len(cell_rows)} and {milliwatts(cell_rows):.6f} mW")
    parts["standard cells"] = cell_rows

    by_part = Table("Power by part", ["part"], [("cells", "count"), ("mW", "mw")])
    for part in PARTS + ("standard cells", QUIET) + tuple(f"SRAM {sram}" for sram in SRAMS):
        if part in parts:
            by_part.rows[(part,)] = [len(parts[part]), milliwatts(parts[part])]

    by_unit = Table("Flops by unit", ["unit", "clock"],
                    [("flops", "count"), ("mW", "mw"), ("clocked %", "pct"), ("changes %", "pct"),
                     ("under 5 %", "count"), ("under 5 % mW", "mw")])
    for key in sorted(flops, key=lambda key: (key[0] == "spare flops", key)):
        watts, clock, share = zip(*flops[key])
        quiet = [flop for flop, change in zip(watts, share) if change < QUIET_SHARE]
        by_unit.rows[key] = [len(watts), milliwatts(watts), 100 * mean(clock), 100 * mean(share),
                             len(quiet), milliwatts(quiet)]

    by_branch = Table("Clock tree by gate", ["branch"],
                      [("gates", "count"), ("gate mW", "mw"), ("enabled %", "pct"), ("buffers", "count"),
                       ("buffer mW", "mw")])
    for branch in sorted(set(gated) | set(branches), key=lambda branch: (branch.startswith("free-running"), branch)):
        buffers = branches.get(branch, [])
        if branch in gated:
            watts, duty = zip(*gated[branch])
            by_branch.rows[(branch,)] = [len(watts), milliwatts(watts), 100 * mean(duty), len(buffers),
                                         milliwatts(buffers)]
        else:
            by_branch.rows[(branch,)] = [None, None, None, len(buffers), milliwatts(buffers)]

    by_level = Table("Clock tree by level", ["level"],
                     [("free-running", "count"), ("mW", "mw"), ("below gates", "count"), ("mW", "mw")])
    for level in sorted(levels):
        free, below = levels[level]
        by_level.rows[(str(level),)] = [len(free), milliwatts(free), len(below), milliwatts(below)]

    return [by_part, by_unit, by_branch, by_level]


# COMPARISON

def compare(before, after):
    tables = []
    for old, new in zip(before, after):
        columns = []
        for header, kind in new.columns:
            columns += [("before", kind), ("after", kind), ("change", "delta " + kind)]
        table = Table(new.title, new.keys, columns)
        table.groups = [header for header, kind in new.columns]
        blank = [None] * len(new.columns)
        for key in list(new.rows) + [key for key in old.rows if key not in new.rows]:
            values = []
            for was, now in zip(old.rows.get(key, blank), new.rows.get(key, blank)):
                values += [was, now, None if was is None or now is None else now - was]
            table.rows[key] = values
        tables.append(table)
    return tables


# OUTPUT

def cell_text(value, kind):
    if value is None:
        return "-"
    delta = kind.startswith("delta ")
    kind = kind.split()[-1]
    text = f"{value:d}" if kind == "count" else f"{value:.3f}" if kind == "mw" else f"{value:.1f}"
    if delta and float(text) > 0:
        return "+" + text
    return text.lstrip("-") if float(text) == 0 else text


def grid(table, joined):
    headers = [header for header, kind in table.columns]
    if table.groups and joined:
        headers = [f"{group} {header}" for group in table.groups for header in headers[:3]]
    rows = [list(key) + [cell_text(value, kind) for value, (header, kind) in zip(values, table.columns)]
            for key, values in table.rows.items()]
    return table.keys + headers, rows


def widths_of(header, rows):
    return [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]


def as_text(tables, heading):
    lines = heading[:]
    for table in tables:
        header, rows = grid(table, joined=False)
        widths = widths_of(header, rows)
        keys = len(table.keys)
        lines += ["", table.title.upper()]

        # Name of each compared column over its three
        if table.groups:
            spans = []
            for index, group in enumerate(table.groups):
                first = keys + 3 * index
                span = sum(widths[first:first + 3]) + 4
                if len(group) + 2 > span:
                    widths[first] += len(group) + 2 - span
                    span = len(group) + 2
                spans.append(f" {group} ".center(span, "-"))
            lines.append("  ".join([" " * width for width in widths[:keys]] + spans))

        for row in [header] + rows:
            cells = [text.ljust(width) if column < keys else text.rjust(width)
                     for column, (text, width) in enumerate(zip(row, widths))]
            lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def as_tsv(tables, heading):
    lines = ["# " + line for line in heading]
    for table in tables:
        header, rows = grid(table, joined=True)
        lines += ["", "# " + table.title] + ["\t".join(row) for row in [header] + rows]
    return "\n".join(lines) + "\n"


def as_rst(tables, heading):
    lines = [" ".join(heading)]
    for table in tables:
        header, rows = grid(table, joined=True)
        # A lone dash would start a list.
        rows = [["\\-" if text == "-" else text for text in row] for row in rows]
        widths = widths_of(header, rows)
        rule = "  ".join("=" * width for width in widths)
        lines += ["", table.title, "-" * len(table.title), "", rule]
        lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        lines.append(rule)
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
        lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder of the build")
    parser.add_argument("netlist", help="final Verilog netlist of the build")
    parser.add_argument("--base", nargs=2, metavar=("SIGNOFF", "NETLIST"), help="build to compare against")
    parser.add_argument("--out", help="also write the tables to this file (.tsv, .rst or text)")
    args = parser.parse_args()

    tables = measure(args.signoff, args.netlist)
    heading = [f"Power in mW of {args.signoff} with {args.netlist}"]
    if args.base:
        tables = compare(measure(*args.base), tables)
        heading = [f"Power in mW of {args.signoff} with {args.netlist} (after)",
                   f"against {args.base[0]} with {args.base[1]} (before)"]
    heading.append("Changes % is the mean share of a flop's rising clock edges on which its output changes, "
                   "and clocked % the mean share of the port's edges that reach its clock pin.")

    sys.stdout.write(as_text(tables, heading))
    if args.out:
        write = as_tsv if args.out.endswith(".tsv") else as_rst if args.out.endswith(".rst") else as_text
        with open(args.out, "w") as out:
            out.write(write(tables, heading))


if __name__ == "__main__":
    main()
