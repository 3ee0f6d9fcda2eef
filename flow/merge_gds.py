import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--vt", nargs="+", default=["L", "R", "SL"])
parser.add_argument("--macros", nargs="+", default=["fakeram7_256x34", "fakeregfile_128x64"])
parser.add_argument("--no-gds", nargs="+", default=["fakeram7_*", "fakeregfile_*"],
                    help="masters that have no layout of their own and stay empty cells")
args = parser.parse_args()

platform = os.path.abspath(args.platform)
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
lef_files = [tech_lef]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in args.vt]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in args.macros]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in args.vt]
for path in lef_files + cell_gds + [args.def_file]:
    if not os.path.isfile(path):
        sys.exit(f"merge: missing {path}")

# CELLS WITH A LAYOUT
drawn = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# READER
# The layer map and reader settings come from the platform's technology file. The LEF paths are
# given in full, because the file's own paths count from the DEF's folder and the vias would be
# lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"merge: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# MASTERS
# The DEF reader makes a cell of each via it places, named after the via.
children = {layout.cell(index).name for index in top.each_child_cell()}
vias = {name for name in children if name.startswith("VIA_")}
masters = children - vias
undrawn = sorted(name for name in masters if name not in drawn)
unexpected = [name for name in undrawn if not any(fnmatch.fnmatch(name, pattern) for pattern in args.no_gds)]
if unexpected:
    sys.exit(f"merge: no layout for {unexpected}")

# The SRAM models have no layout. Their cells stay empty, as the sign-off decks take such a macro
# as a black box by its LEF. Drawn from the LEF instead, their 24 nm pins break the M4 width rule.
for name in undrawn:
    layout.cell(name).clear()
print(f"merge: {len(masters)} masters, {len(masters) - len(undrawn)} from the cell layouts, "
      f"{len(undrawn)} left empty: {' '.join(undrawn)}")

# VIAS
# Signal vias come from the technology LEF. Without it the streamed layout would be open.
signal_vias = [name for name in vias if name.upper().startswith(("VIA_VIA12", "VIA_VIA23", "VIA_VIA34", "VIA_VIA45"))]
via_count = sum(1 for instance in top.each_inst() if instance.cell.name in signal_vias)
if via_count == 0:
    sys.exit("merge: no signal vias in the layout")

layout.write(args.gds)
print(f"merge: wrote {args.gds}, top cell {top.name}, {via_count} signal vias on M1 to M5")
