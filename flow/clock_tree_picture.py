import argparse
import os
import re
import sys
from collections import deque

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the clock tree of a build, free-running and gated parts apart.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])
parser.add_argument("--vt", nargs="+", default=["L", "R", "SL"])
parser.add_argument("--macros", nargs="+", default=["fakeram7_256x34", "fakeregfile_128x64"])
args = parser.parse_args()


def fail(message):
    sys.exit(f"clock tree picture: {message}")


lef_files = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in args.vt]
lef_files += [os.path.join(args.platform, "lef", f"{macro}.lef") for macro in args.macros]
for path in lef_files + [args.def_file, args.netlist]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# CELL SIZES AND PINS
# Macro pins keep their first rectangle, so that the SRAM clock lines end on the pin and not in
# the middle of the macro.
sizes = {}
directions = {}
pin_spots = {}
for path in lef_files:
    master = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                directions[master] = {}
            elif master and words[0] == "SIZE" and len(words) >= 4:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif pin and words[0] == "RECT" and master in args.macros and (master, pin) not in pin_spots:
                left, bottom, right, top = (float(word) for word in words[1:5])
                pin_spots[(master, pin)] = db.DPoint((left + right) / 2, (bottom + top) / 2)
            elif words[0] == "END" and words[1] == pin:
                pin = None

# NETLIST
tokens = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},.;:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def read_tokens(path):
    with open(path) as source:
        text = source.read()
    line = 1
    found = []
    for match in tokens.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            line += match.group().count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected '{match.group()}'")
        found.append((match.group().replace("\\", "") if kind == "name" else match.group(), line, kind))
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = read_tokens(path)
        self.at = 0

    def peek(self):
        return self.tokens[self.at][0] if self.at < len(self.tokens) else None

    def peek_kind(self):
        return self.tokens[self.at][2] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise NetlistError(f"{self.path}: ends early")
        word, line, _ = self.tokens[self.at]
        if expected is not None and word != expected:
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{word}'")
        self.at += 1
        return word

    def error(self, message):
        line = self.tokens[min(self.at, len(self.tokens) - 1)][1]
        return NetlistError(f"{self.path}:{line}: {message}")

    # A net is a name with an optional bit, and a connection is a net, a constant, a part
    # select or a concatenation of these. Only single bits are kept, since a clock pin is one bit.
    def connection(self):
        word = self.peek()
        if word == ")":
            return []
        if word == "{":
            self.take()
            bits = self.connection()
            while self.peek() == ",":
                self.take()
                bits += self.connection()
            self.take("}")
            return bits
        if self.peek_kind() == "number":
            self.take()
            return []
        if self.peek_kind() != "name":
            raise self.error(f"'{word}' is no net")
        name = self.take()
        if self.peek() != "[":
            return [name]
        self.take()
        first = self.take()
        if self.peek() == ":":
            self.take()
            self.take()
            self.take("]")
            return []
        self.take("]")
        return [f"{name}[{first}]"]


instances = {}
loads = {}
aliases = {}
ports = set()
try:
    reader = Reader(args.netlist)
    reader.take("module")
    reader.take()
    reader.take("(")
    while reader.take() != ")":
        pass
    reader.take(";")
    while True:
        kind = reader.peek_kind()
        word = reader.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            names = []
            while reader.peek() != ";":
                if reader.peek_kind() == "name":
                    names.append(reader.take())
                else:
                    reader.take()
            reader.take(";")
            if word != "wire":
                ports.update(names)
            continue
        if word == "assign":
            left = reader.connection()
            reader.take("=")
            right = reader.connection()
            reader.take(";")
            if len(left) == 1 and len(right) == 1:
                aliases.setdefault(left[0], []).append(right[0])
                aliases.setdefault(right[0], []).append(left[0])
            continue
        if kind != "name" or reader.peek_kind() != "name":
            raise reader.error(f"'{word} {reader.peek()}' is no cell and instance")
        cell, name = word, reader.take()
        pins = {}
        reader.take("(")
        while reader.peek() != ")":
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            bits = reader.connection()
            reader.take(")")
            pins[pin] = bits
            for net in bits:
                loads.setdefault(net, []).append((name, pin))
            if reader.peek() == ",":
                reader.take()
        reader.take(")")
        reader.take(";")
        if name in instances:
            raise reader.error(f"instance {name} appears twice")
        instances[name] = (cell, pins)
    if reader.peek() is not None:
        raise reader.error("a second module follows, the netlist must be flat")
except NetlistError as error:
    fail(f"cannot parse the netlist, {error}")

for clock in args.clocks:
    if clock not in ports:
        fail(f"the netlist has no port {clock}")

# DEF
die = None
scale = 1000.0
components = {}
port_spots = {}
section = None
pin = None
with open(args.def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "PINS":
                break
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
                components[words[1].replace("\\", "")] = (words[2], x, y, words[at + 5])
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1].replace("\\", "")
            if pin in args.clocks and ("PLACED" in words or "FIXED" in words):
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                port_spots[pin] = db.DPoint(float(words[at + 2]) / scale, float(words[at + 3]) / scale)

if die is None or not components:
    fail(f"no outline or no components in {args.def_file}")
for clock in args.clocks:
    if clock not in port_spots:
        fail(f"the DEF does not place the pin {clock}")

orientations = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def placement(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    turn = db.DTrans(orientations[orient])
    box = turn * db.DBox(0, 0, width, height)
    return db.DTrans(db.DVector(x - box.left, y - box.bottom)) * turn, master


def outline(name):
    place, master = placement(name)
    width, height = sizes[master]
    return place * db.DBox(0, 0, width, height)


# TRACE
# Every net is walked once from its driver. A net is gated from the first clock gate on, and the
# gates behind a gate stay gated.
buffer_cell = re.compile(r"^(BUF|INV|HB)")
gate_cell = re.compile(r"^ICG")
kinds = {}
gated = {}
edges = []
others = []
queue = deque((clock, f"port {clock}", False) for clock in args.clocks)
walked = set()
while queue:
    net, driver, behind_gate = queue.popleft()
    group = [net] + aliases.get(net, [])
    if any(member in walked for member in group):
        continue
    walked.update(group)
    for member in group:
        for name, pin in loads.get(member, []):
            cell, pins = instances[name]
            if cell not in directions:
                fail(f"no LEF for {cell} ({name}) on the clock network")
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"{cell} has no pin {pin} in the LEF ({name})")
            if direction == "OUTPUT":
                continue
            if gate_cell.match(cell) and pin == "CLK":
                kind, outputs = "gate", pins.get("GCLK", [])
            elif buffer_cell.match(cell):
                kind = "buffer"
                outputs = [bit for output, bits in pins.items() if directions[cell].get(output) == "OUTPUT"
                           for bit in bits]
            elif cell in args.macros:
                kind, outputs = "sram", []
            elif pin == "CLK":
                kind, outputs = "flop", []
            else:
                others.append((name, cell, pin))
                continue
            if name in kinds and kind != "sram":
                fail(f"{name} is reached twice on the clock network")
            kinds[name] = kind
            gated[name] = gated.get(name, False) or behind_gate
            edges.append((driver, name, pin, behind_gate))
            for output in outputs:
                queue.append((output, name, behind_gate or kind == "gate"))

unplaced = sorted(name for name in kinds if name not in components)
if unplaced:
    described = ", ".join(f"{kinds[name]} {name}" for name in unplaced[:5])
    more = f" and {len(unplaced) - 5} more" if len(unplaced) > 5 else ""
    fail(f"the DEF does not place the clock network's {described}{more}")
missing = sorted({components[name][0] for name in kinds if components[name][0] not in sizes})
if missing:
    fail(f"no LEF size for {', '.join(missing[:5])}")


def spot(name, pin=None):
    if name.startswith("port "):
        return port_spots[name[5:]]
    if kinds.get(name) == "sram" and (components[name][0], pin) in pin_spots:
        place, master = placement(name)
        return place * pin_spots[(master, pin)]
    return outline(name).center()


# COUNTS
def count(kind, behind_gate):
    return sum(1 for name, found in kinds.items() if found == kind and gated[name] == behind_gate)


counts = {
    "buffers free": count("buffer", False),
    "buffers gated": count("buffer", True),
    "gates": sum(1 for found in kinds.values() if found == "gate"),
    "gates behind gates": count("gate", True),
    "flops free": count("flop", False),
    "flops gated": count("flop", True),
    "sram pins free": sum(1 for _, name, _, behind_gate in edges if kinds[name] == "sram" and not behind_gate),
    "sram pins gated": sum(1 for _, name, _, behind_gate in edges if kinds[name] == "sram" and behind_gate),
}

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
flop_layer = layout.layer(3, 0)
free_edge_layer = layout.layer(4, 0)
gated_edge_layer = layout.layer(5, 0)
free_buffer_layer = layout.layer(6, 0)
gated_buffer_layer = layout.layer(7, 0)
gate_layer = layout.layer(8, 0)
port_layer = layout.layer(9, 0)
label_layer = layout.layer(10, 0)


def glyphs(string, height):
    return db.TextGenerator.default_generator().text(string, layout.dbu, height / 0.8)


def text(string, height, x, y, align="left"):
    region = glyphs(string, height)
    box = region.bbox()
    dx = -box.center().x if align == "center" else -box.left
    region.move(int(round(x / layout.dbu)) + dx, int(round(y / layout.dbu)) - box.center().y)
    top.shapes(label_layer).insert(region)


def square(center, side):
    return db.DBox(center.x - side / 2, center.y - side / 2, center.x + side / 2, center.y + side / 2)


corners = [die.p1, db.DPoint(die.left, die.top), die.p2, db.DPoint(die.right, die.bottom), die.p1]
top.shapes(die_layer).insert(db.DPath(corners, 0.3))

macros = [name for name, (master, *_) in components.items() if master in args.macros]
for name in macros:
    top.shapes(macro_layer).insert(outline(name))

# Lines are 0.15 um wide, about one pixel at the default width, and the leaf lines to the flops
# still merge into a fan where the flops sit close together.
for driver, load, pin, behind_gate in edges:
    layer = gated_edge_layer if behind_gate else free_edge_layer
    top.shapes(layer).insert(db.DPath([spot(driver), spot(load, pin)], 0.15))

marks = {"flop": 0.5, "buffer": 1.2, "gate": 1.8}
for name, kind in kinds.items():
    if kind == "flop":
        layer = flop_layer
    elif kind == "buffer":
        layer = gated_buffer_layer if gated[name] else free_buffer_layer
    elif kind == "gate":
        layer = gate_layer
    else:
        continue
    top.shapes(layer).insert(square(spot(name), marks[kind]))

# Port marks sit outside the die edge they are placed on, with the port name beside them.
for clock in args.clocks:
    at = port_spots[clock]
    top.shapes(port_layer).insert(square(at, 2.4))
    if at.y <= die.bottom + 0.5:
        text(clock, 2.8, at.x + 2.0, die.bottom - 2.5)
    elif at.x <= die.left + 0.5:
        text(clock, 2.8, die.left - 2.0 - glyphs(clock, 2.8).bbox().width() * layout.dbu, at.y - 3.0)
    else:
        text(clock, 2.8, at.x + 2.0, at.y + 2.5)

# LEGEND
swatch = 3.6
letter = 2.8
row_pitch = 5.0
entries = [
    (f"free-running lines and buffers ({counts['buffers free']} buffers)", free_buffer_layer),
    (f"gated lines and buffers ({counts['buffers gated']} buffers)", gated_buffer_layer),
    (f"clock gates ({counts['gates']})", gate_layer),
    (f"flops ({counts['flops free']} free-running, {counts['flops gated']} gated)", flop_layer),
    (f"SRAM macros ({len(macros)}, {counts['sram pins free'] + counts['sram pins gated']} clock pins, "
     f"{counts['sram pins gated']} gated)", macro_layer),
]
label_width = max(glyphs(label, letter).bbox().width() * layout.dbu for label, _ in entries)
columns = max(1, int(die.width() // (swatch + 1.2 + label_width + 3.0)))
column_width = die.width() / columns
top_row = die.bottom - 9.0
for number, (label, layer) in enumerate(entries):
    row, column = divmod(number, columns)
    x = die.left + column * column_width
    y = top_row - row * row_pitch
    top.shapes(layer).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    text(label, letter, x + swatch + 1.2, y)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()


def style(layer, fill, frame=None, dither=0, width=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int((frame or fill).lstrip("#"), 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


colors = {
    "free line": "#7f9fdf", "free buffer": "#1f3f9f",
    "gated line": "#7fc78f", "gated buffer": "#1f7f3f",
    "gate": "#ff2a00", "flop": "#c8c8c8",
}
style(die_layer, "#202020")
style(macro_layer, "#909090", "#909090", dither=1, width=2)
style(flop_layer, colors["flop"])
style(free_edge_layer, colors["free line"])
style(gated_edge_layer, colors["gated line"])
style(free_buffer_layer, colors["free buffer"])
style(gated_buffer_layer, colors["gated buffer"])
style(gate_layer, colors["gate"], "#000000", width=1)
style(port_layer, "#000000")
style(label_layer, "#000000")

view.max_hier()
frame = top.dbbox().enlarged(2.0, 2.0)
height = int(round(args.width * frame.height() / frame.width()))
view.save_image_with_options(args.png, args.width, height, 0, 2, 0, frame, False)

# RECORD
record = os.path.splitext(args.png)[0] + ".txt"
rows = [
    ("clock buffers, free-running", counts["buffers free"],
     f"boxes {colors['free buffer']}, lines {colors['free line']}"),
    ("clock buffers, behind gates", counts["buffers gated"],
     f"boxes {colors['gated buffer']}, lines {colors['gated line']}"),
    ("clock gates", counts["gates"], f"large boxes {colors['gate']}"),
    ("clock gates behind another gate", counts["gates behind gates"], ""),
    ("flops, free-running", counts["flops free"], f"dots {colors['flop']}"),
    ("flops, gated", counts["flops gated"], f"dots {colors['flop']}"),
    ("SRAM clock pins, free-running", counts["sram pins free"], "lines end on the pin"),
    ("SRAM clock pins, gated", counts["sram pins gated"], "lines end on the pin"),
    ("other loads of clock nets", len(others), "not drawn"),
]
with open(record, "w") as out:
    out.write(f"Clock tree of {args.def_file}, traced in {args.netlist} from {', '.join(args.clocks)}.\n\n")
    for label, number, key in rows:
        out.write(f"{label:34} {number:6}   {key}".rstrip() + "\n")
    for name, cell, pin in others[:20]:
        out.write(f"other load: {name} ({cell}, pin {pin})\n")

for label, number, _ in rows:
    print(f"clock tree picture: {label}: {number}")
print(f"clock tree picture: {args.png}, {record}")
