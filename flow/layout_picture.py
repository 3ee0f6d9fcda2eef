import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the block: macros, cells by unit and pins by edge.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--density", help="also draw the cell density of the core to this PNG")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--vt", nargs="+", default=["L", "R", "SL"])
parser.add_argument("--macros", nargs="+", default=["fakeram7_256x34", "fakeregfile_128x64"])
args = parser.parse_args()

lef_files = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in args.vt]
lef_files += [os.path.join(args.platform, "lef", f"{macro}.lef") for macro in args.macros]
for path in lef_files + [args.def_file]:
    if not os.path.isfile(path):
        sys.exit(f"layout picture: missing {path}")

# UNITS
# Flat synthesis keeps the instance path at the front of each cell's name. Names that match no unit
# are the clock tree, the repair buffers, the reset synchronizers and top-level glue.
units = [
    ("bank slices", r"g_bank\[\d+\]\.", "#4e79a7"),
    ("intake", r"u_intake\.", "#f28e2b"),
    ("weights", r"u_weight\.", "#59a14f"),
    ("matcher", r"u_matcher\.", "#e15759"),
    ("timers, command builder", r"u_(bank_timers|cmd_builder)\.", "#b07aa1"),
    ("scoreboard", r"u_scoreboard\.", "#edc948"),
    ("register port", r"u_(regport|config)\.", "#76b7b2"),
    ("other", r"", "#a0a0a0"),
]
unit_patterns = [(index, re.compile(pattern)) for index, (_, pattern, _) in enumerate(units)]
physical_only = re.compile(r"^(TAPCELL|FILLER|DECAP)")

pin_groups = [
    ("north, queue manager", r"^(rq_|cr_|rl_)", "#08306b"),
    ("south, memory controller", r"^(cmd_|cp_|clk$|rst_n$)", "#7f2704"),
    ("east, write scheduler", r"^ws_", "#00441b"),
    ("west, register port, scan", r"^(reg_|scan_)", "#54278f"),
]
bank_number = re.compile(r"g_bank\[(\d+)\]")

# CELL SIZES
sizes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# DEF
# Only the outline, the components and the pins are read. The wiring that follows them is skipped.
die = None
scale = 1000.0
components = []
pins = []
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
                components.append((words[1].replace("\\", ""), words[2], x, y, words[at + 5]))
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1].replace("\\", ""), "special": "SPECIAL" in words, "at": None}
                pins.append(pin)
            if pin and ("PLACED" in words or "FIXED" in words):
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                pin["at"] = (float(words[at + 2]) / scale, float(words[at + 3]) / scale)

if die is None or not components:
    sys.exit(f"layout picture: no outline or no components in {args.def_file}")
missing = sorted({master for _, master, *_ in components if master not in sizes})
if missing:
    sys.exit(f"layout picture: no LEF size for {', '.join(missing[:5])}")


# Spare groups, where the layout has them, come first among the units and get a frame each, since
# a group is only a few sites tall.
spare_name = re.compile(r"^spare_(\d+)_")
if any(spare_name.match(name) for name, *_ in components):
    units.insert(0, ("spare groups", spare_name.pattern, "#000000"))
    unit_patterns = [(index, re.compile(pattern)) for index, (_, pattern, _) in enumerate(units)]


def outline(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
core_layer = layout.layer(1, 0)
die_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
label_layer = layout.layer(4, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]
spare_frame_layer = layout.layer(5, 0)
pin_layers = [layout.layer(30 + index, 0) for index in range(len(pin_groups))]


def shapes(layer, cell=top):
    return cell.shapes(layer)


def glyphs(string, height):
    return db.TextGenerator.default_generator().text(string, layout.dbu, height / 0.8)


def text(string, height, x, y, align="left", vertical=False, cell=top):
    region = glyphs(string, height)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    dx = -box.center().x if align == "center" else -box.left
    region.move(int(round(x / layout.dbu)) + dx, int(round(y / layout.dbu)) - box.center().y)
    shapes(label_layer, cell).insert(region)


def draw_die(cell):
    corners = [die.p1, db.DPoint(die.left, die.top), die.p2, db.DPoint(die.right, die.bottom), die.p1]
    shapes(die_layer, cell).insert(db.DPath(corners, 0.3))


# CELLS AND MACROS
cell_counts = [0] * len(units)
macros = []
for name, master, x, y, orient in components:
    box = outline(master, x, y, orient)
    if master in args.macros:
        macros.append((name, master, box))
        continue
    if physical_only.match(master):
        continue
    unit = next(index for index, pattern in unit_patterns if pattern.match(name))
    cell_counts[unit] += 1
    shapes(unit_layers[unit]).insert(box)

groups = {}
for name, master, x, y, orient in components:
    found = spare_name.match(name)
    if found:
        box = outline(master, x, y, orient)
        groups[found.group(1)] = groups[found.group(1)] + box if found.group(1) in groups else box
for box in groups.values():
    shapes(spare_frame_layer).insert(box.enlarged(1.0, 1.6))

draw_die(top)
shapes(core_layer).insert(die)

# Request SRAMs carry their bank number across the macro, and the narrow scoreboard macros a
# vertical name.
for name, master, box in macros:
    shapes(macro_layer).insert(box)
    found = bank_number.search(name)
    center = box.center()
    if found:
        text(found.group(1), 5.0, center.x, center.y, align="center")
    else:
        text("scoreboard", 2.8, center.x, center.y, align="center", vertical=True)

# PINS
# Pins stand 0.1 um apart, too close to draw one by one, so each is a mark 5 um long outside the
# die edge and the marks of a group merge into a bar.
mark = 5.0
pin_counts = [0] * len(pin_groups)
for pin in pins:
    if pin["special"] or pin["at"] is None:
        continue
    group = next((index for index, (_, pattern, _) in enumerate(pin_groups) if re.match(pattern, pin["name"])), None)
    if group is None:
        sys.exit(f"layout picture: pin {pin['name']} belongs to no edge group")
    pin_counts[group] += 1
    x, y = pin["at"]
    half = 0.35
    if y <= die.bottom + 0.5:
        box = db.DBox(x - half, die.bottom - mark, x + half, die.bottom)
    elif y >= die.top - 0.5:
        box = db.DBox(x - half, die.top, x + half, die.top + mark)
    elif x <= die.left + 0.5:
        box = db.DBox(die.left - mark, y - half, die.left, y + half)
    else:
        box = db.DBox(die.right, y - half, die.right + mark, y + half)
    shapes(pin_layers[group]).insert(box)

# LEGEND
# Units first, then the pin groups on a row of their own, in as many columns as the widest entry
# lets fit under the die.
swatch = 3.6
letter = 2.8
row_pitch = 5.0
entries = [(f"{unit[0]} ({count})", layer) for unit, count, layer in zip(units, cell_counts, unit_layers)]
entries += [(f"{group[0]} ({count})", layer) for group, count, layer in zip(pin_groups, pin_counts, pin_layers)]
label_width = max(glyphs(label, letter).bbox().width() * layout.dbu for label, _ in entries)
columns = max(1, int(die.width() // (swatch + 1.2 + label_width + 3.0)))
column_width = die.width() / columns
top_row = die.bottom - mark - 4.5
pin_start = -(-len(units) // columns) * columns
for number, (label, layer) in enumerate(entries):
    slot = number if number < len(units) else pin_start + number - len(units)
    row, column = divmod(slot, columns)
    x = die.left + column * column_width
    y = top_row - row * row_pitch
    shapes(layer).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    text(label, letter, x + swatch + 1.2, y)
legend_bottom = y - swatch

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()


def style(layer, fill, frame=None, dither=0, width=0, transparent=False):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int((frame or fill).lstrip("#"), 16)
    properties.dither_pattern = dither
    properties.width = width
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)


style(core_layer, "#f2f2f2")
for layer, (_, _, color) in zip(unit_layers, units):
    style(layer, color)
style(spare_frame_layer, "#000000", "#000000", dither=1, width=2)
style(macro_layer, "#e0e0e0", "#303030", width=1)
for layer, (_, _, color) in zip(pin_layers, pin_groups):
    style(layer, color)
style(die_layer, "#202020")
style(label_layer, "#000000")

view.max_hier()
frame = db.DBox(die.left - mark - 2.0, legend_bottom - 2.0, die.right + mark + 2.0, die.top + mark + 2.0)
height = int(round(args.width * frame.height() / frame.width()))
view.save_image_with_options(args.png, args.width, height, 0, 2, 0, frame, False)
print(f"layout picture: {len(macros)} macros, {sum(cell_counts)} cells, {len(groups)} spare groups, "
      f"{sum(pin_counts)} pins, {args.png}")

# DENSITY
# Cell area in bins of 4 um square, against the bin's area outside the macros and their halos.
if args.density:
    bin_size = 4.0
    columns = int(die.width() // bin_size) + 1
    rows = int(die.height() // bin_size) + 1
    filled = [[0.0] * columns for _ in range(rows)]
    for name, master, x, y, orient in components:
        if master in args.macros or physical_only.match(master):
            continue
        width, height_um = sizes[master]
        filled[int(y // bin_size)][int(x // bin_size)] += width * height_um
    blocked = db.Region()
    for _, _, box in macros:
        blocked.insert(db.Box(box.enlarged(2.0, 2.0).to_itype(layout.dbu)))
    density = layout.create_cell("density")
    levels = [(0.3, "#ffffcc"), (0.5, "#fed976"), (0.6, "#feb24c"), (0.7, "#fd8d3c"), (0.8, "#f03b20"),
              (9.9, "#bd0026")]
    level_layers = [layout.layer(50 + number, 0) for number in range(len(levels))]
    for row in range(rows):
        for column in range(columns):
            box = db.DBox(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size) & die
            if box.empty() or box.area() <= 0:
                continue
            free = db.Region(box.to_itype(layout.dbu)) - blocked
            area = free.area() * layout.dbu * layout.dbu
            if area < 0.25 * box.area():
                continue
            share = filled[row][column] / area
            level = next(number for number, (limit, _) in enumerate(levels) if share < limit)
            density.shapes(level_layers[level]).insert(box)
    for _, _, box in macros:
        density.shapes(macro_layer).insert(box)
    draw_die(density)
    x = die.left
    y = die.bottom - 5.0
    bounds = ["under 30%", "30 to 50%", "50 to 60%", "60 to 70%", "70 to 80%", "80% and over"]
    for layer, label in zip(level_layers, bounds):
        density.shapes(layer).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        x += swatch + 1.2
        text(label, letter, x, y, cell=density)
        x += glyphs(label, letter).bbox().width() * layout.dbu + 4.5
    view.clear_layers()
    view.select_cell(density.cell_index(), index)
    for layer, (_, color) in zip(level_layers, levels):
        style(layer, color)
    style(macro_layer, "#e0e0e0", "#303030", width=1)
    style(die_layer, "#202020")
    style(label_layer, "#000000")
    view.max_hier()
    frame = db.DBox(die.left - 2.0, y - swatch - 2.0, die.right + 2.0, die.top + 2.0)
    height = int(round(args.width * frame.height() / frame.width()))
    view.save_image_with_options(args.density, args.width, height, 0, 2, 0, frame, False)
    print(f"density picture: bins of {bin_size:.0f} um, {args.density}")
