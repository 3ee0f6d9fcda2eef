import argparse
import csv
import re
import sys
from collections import OrderedDict

parser = argparse.ArgumentParser(description="Write the block's pin list from the final DEF and the written func SDC.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--sdc", required=True, help="func constraints as written by write_sdc, with plain numbers")
parser.add_argument("--csv", required=True)
parser.add_argument("--rst", required=True)
args = parser.parse_args()

EDGES = {"bottom": "south", "top": "north", "left": "west", "right": "east"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")

# DEF
# Only the header and the PINS section are read. A pin is one rectangle on one layer, placed N.
units = None
die = None
pins = OrderedDict()
with open(args.def_file) as lines:
    in_pins = False
    text = ""
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            text += line
if units is None or die is None or not text:
    sys.exit(f"pin list: no units, die area or PINS section in {args.def_file}")

for entry in text.split(";"):
    entry = " ".join(entry.split())
    if not entry.startswith("- "):
        continue
    name = entry.split()[1]
    if "+ SPECIAL" in entry:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if not (direction and shape and place):
        sys.exit(f"pin list: cannot read the DEF pin '{entry[:120]}'")
    if place.group(3) != "N" or len(re.findall(r"\+ LAYER", entry)) != 1:
        sys.exit(f"pin list: {name} is not one rectangle placed N")
    x0, y0, x1, y1 = (int(value) for value in shape.group(2, 3, 4, 5))
    x, y = int(place.group(1)), int(place.group(2))
    rect = (x + x0, y + y0, x + x1, y + y1)
    gaps = {"left": rect[0] - die[0], "bottom": rect[1] - die[1], "right": die[2] - rect[2], "top": die[3] - rect[3]}
    pins[name] = {
        "direction": direction.group(1).lower(),
        "layer": shape.group(1),
        "edge": EDGES[min(gaps, key=gaps.get)],
        "x": (rect[0] + rect[2]) / 2 / units,
        "y": (rect[1] + rect[3]) / 2 / units,
    }

# CONSTRAINTS
# write_sdc puts one port on each delay line. Continued lines are joined first.
with open(args.sdc) as sdc:
    commands = sdc.read().replace("\\\n", " ").splitlines()


def ports_of(command):
    names = []
    for group in re.findall(r"\[get_ports \{([^}]*)\}\]", command):
        names += group.split()
    return names


budgets = {}
notes = {}
clocks = {}
for command in commands:
    words = command.split()
    if not words:
        continue
    if words[0] in ("set_input_delay", "set_output_delay"):
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command)
        side = "max" if "-max" in words else "min" if "-min" in words else "both"
        if not clock:
            sys.exit(f"pin list: no clock in '{command[:120]}'")
        for port in ports_of(command):
            budget = budgets.setdefault(port, {"delay": words[0].split("_")[1], "clock": clock.group(1)})
            for key in (("max", "min") if side == "both" else (side,)):
                budget[key] = float(words[1])
    elif words[0] == "create_clock":
        name = re.search(r"-name (\S+)", command)
        for port in ports_of(command):
            clocks[port] = name.group(1) if name else port
    elif words[0] == "set_case_analysis":
        for port in ports_of(command):
            notes.setdefault(port, []).append(f"held at {words[1]} in func")
    elif words[0] == "set_max_delay" and "-from [get_ports" in command:
        for port in ports_of(command):
            notes.setdefault(port, []).append(f"asynchronous, at most {float(words[-1]):g} ps to its synchronizer")

# ROWS
rows = []
for name, pin in pins.items():
    match = BIT.match(name)
    bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    budget = budgets.get(name, {})
    note = notes.get(name, [])
    if name in clocks:
        note = [f"source of clock {clocks[name]}"] + note
    rows.append({
        "name": name,
        "bus": bus,
        "bit": "" if bit is None else bit,
        "direction": pin["direction"],
        "edge": pin["edge"],
        "layer": pin["layer"],
        "x_um": f"{pin['x']:.3f}",
        "y_um": f"{pin['y']:.3f}",
        "clock": clocks.get(name, budget.get("clock", "")),
        "delay": budget.get("delay", ""),
        "max_ps": f"{budget['max']:g}" if "max" in budget else "",
        "min_ps": f"{budget['min']:g}" if "min" in budget else "",
        "note": "; ".join(note),
    })
widths = {}
for row in rows:
    widths[row["bus"]] = widths.get(row["bus"], 0) + 1
for row in rows:
    row["width"] = widths[row["bus"]]

unknown = [port for port in list(budgets) + list(notes) + list(clocks) if port not in pins]
if unknown:
    sys.exit(f"pin list: the constraints name ports that the DEF lacks: {sorted(set(unknown))[:10]}")

# CSV
# One row a port bit, in the DEF's order. width is the width of the bit's bus.
columns = ["name", "bus", "bit", "width", "direction", "edge", "layer", "x_um", "y_um",
           "clock", "delay", "max_ps", "min_ps", "note"]
with open(args.csv, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=columns)
    writer.writeheader()
    for row in sorted(rows, key=lambda row: (row["bus"], row["bit"] if row["bit"] != "" else -1)):
        writer.writerow({key: row[key] for key in columns})


# RESTRUCTUREDTEXT
# One line a bus, split where its bits differ in edge, layer, clock or budget.
def bit_ranges(bits):
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


groups = OrderedDict()
for row in sorted(rows, key=lambda row: float(row["x_um"] if row["edge"] in ("north", "south") else row["y_um"])):
    key = (row["bus"], row["direction"], row["edge"], row["layer"], row["clock"], row["delay"],
           row["max_ps"], row["min_ps"], row["note"])
    groups.setdefault(key, []).append(row)

edge_order = ["north", "south", "east", "west"]
lines = [
    ".. Generated by make handoff (flow/views/pin_list.py) from the final DEF and the func constraints.",
    "   Included by the integration notes. Do not edit.",
    "",
]
lines += [
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - port",
    "     - direction",
    "     - edge",
    "     - layer",
    "     - span (um)",
    "     - clock",
    "     - max (ps)",
    "     - min (ps)",
    "     - note",
]
for key in sorted(groups, key=lambda key: edge_order.index(key[2])):
    members = groups[key]
    bus, direction, edge, layer, clock, delay, max_ps, min_ps, note = key
    bits = [row["bit"] for row in members if row["bit"] != ""]
    name = f"{bus}[{bit_ranges(bits)}]" if bits else bus
    axis = "x_um" if edge in ("north", "south") else "y_um"
    positions = sorted(float(row[axis]) for row in members)
    span = f"{positions[0]:.2f}" if len(positions) == 1 else f"{positions[0]:.2f} to {positions[-1]:.2f}"
    cells = [f"``{name}``", direction, edge, layer, f"{'x' if axis == 'x_um' else 'y'} {span}",
             clock, max_ps, min_ps, note]
    lines.append(f"   * - {cells[0]}")
    lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
with open(args.rst, "w") as document:
    document.write("\n".join(lines) + "\n")

print(f"pin list: {len(rows)} port bits in {len(widths)} ports, {len(groups)} lines in {args.rst}")
