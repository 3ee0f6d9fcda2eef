import argparse
import csv
import io
import re
import sys

parser = argparse.ArgumentParser(description="Write a damaged copy of one hand-off view, for its check to fail on.")
parser.add_argument("view", choices=["lef", "lef_pins", "lef_order", "liberty", "liberty_arcs", "spef", "sdc", "pins",
                                        "netlist", "spares"])
parser.add_argument("input")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.input) as source:
    text = source.read()


def replace_once(text, old, new, what):
    if old not in text:
        sys.exit(f"damage: no {what} in {args.input}")
    return text.replace(old, new, 1)


# LEF
# The first M5 pin moves by one track, an M4 obstruction covers the west edge's pins, and an M7
# obstruction closes the first reserved tracks.
if args.view == "lef":
    pin = re.search(r"(  PIN \S+\n(?:(?!  END).*\n)*?      LAYER M5 ;\n        RECT )(\S+) (\S+) (\S+) (\S+) ;", text)
    if not pin:
        sys.exit(f"damage: no M5 pin in {args.input}")
    x0, y0, x1, y1 = (float(value) for value in pin.group(2, 3, 4, 5))
    moved = f"{pin.group(1)}{x0 + 0.048:.3f} {y0:.3f} {x1 + 0.048:.3f} {y1:.3f} ;"
    text = text[:pin.start()] + moved + text[pin.end():]
    height = re.search(r"SIZE \S+ BY (\S+) ;", text).group(1)
    for layer, width in (("M4", "0.108"), ("M7", "0.500")):
        layer_start = text.find(f"\n    LAYER {layer} ;\n", text.index("  OBS"))
        if layer_start < 0:
            sys.exit(f"damage: no {layer} obstruction in {args.input}")
        at = layer_start + len(f"\n    LAYER {layer} ;\n")
        text = text[:at] + f"      RECT 0.000 0.000 {width} {height} ;\n" + text[at:]

# LEF AGAINST THE EARLIER RELEASE
# The M5 pin of rq_valid moves east by one track and scan_en takes another name.
elif args.view == "lef_pins":
    pin = re.search(r"(  PIN rq_valid\n(?:(?!  END).*\n)*?      LAYER M5 ;\n        RECT )(\S+) (\S+) (\S+) (\S+) ;", text)
    if not pin:
        sys.exit(f"damage: no M5 pin rq_valid in {args.input}")
    x0, y0, x1, y1 = (float(value) for value in pin.group(2, 3, 4, 5))
    moved = f"{pin.group(1)}{x0 + 0.048:.3f} {y0:.3f} {x1 + 0.048:.3f} {y1:.3f} ;"
    text = text[:pin.start()] + moved + text[pin.end():]
    text = replace_once(text, "  PIN scan_en\n", "  PIN scan_en_spare\n", "pin scan_en")
    text = replace_once(text, "  END scan_en\n", "  END scan_en_spare\n", "end of pin scan_en")

# LEF IN A NEW OUTLINE
# The two westmost signal pins of the north edge exchange places, each keeping its own shapes.
elif args.view == "lef_order":
    height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
    rect = re.compile(r"(RECT )(\S+) (\S+) (\S+) (\S+) ;")
    north = []
    for pin in re.finditer(r"  PIN (\S+)\n.*?\n  END \1\n", text, re.S):
        if re.search(r"USE (POWER|GROUND) ;", pin.group(0)):
            continue
        shapes = [[float(value) for value in shape.group(2, 3, 4, 5)] for shape in rect.finditer(pin.group(0))]
        if any(abs(shape[3] - height) < 0.0005 for shape in shapes):
            north.append((min((shape[0] + shape[2]) / 2 for shape in shapes), pin.start(), pin.end()))
    if len(north) < 2:
        sys.exit(f"damage: fewer than two signal pins on the north edge in {args.input}")
    first, second = sorted(north)[:2]
    offset = second[0] - first[0]
    names = [re.match(r"  PIN (\S+)", text[pin[1]:pin[2]]).group(1) for pin in (first, second)]
    print(f"damage: exchanged {names[0]} and {names[1]}")

    def shifted(pin, dx):
        return rect.sub(lambda shape: f"{shape.group(1)}{float(shape.group(2)) + dx:.3f} {shape.group(3)} "
                                      f"{float(shape.group(4)) + dx:.3f} {shape.group(5)} ;", pin)

    for (_, start, end), dx in sorted(((first, offset), (second, -offset)), key=lambda item: -item[0][1]):
        text = text[:start] + shifted(text[start:end], dx) + text[end:]

# LIBERTY
# One input pin takes a name that the netlist does not have.
elif args.view == "liberty":
    text = replace_once(text, 'pin("rq_valid")', 'pin("rq_valid_spare")', "pin rq_valid")

# LIBERTY AGAINST THE EARLIER RELEASE
# The setup arc of reg_write is left out and scan_en takes another name.
elif args.view == "liberty_arcs":
    def group_end(text, start):
        depth = 0
        for at in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            if depth == 0:
                return text.index("\n", at) + 1
        sys.exit(f"damage: group at {start} is not closed in {args.input}")

    pin_start = text.find('pin("reg_write")')
    if pin_start < 0:
        sys.exit(f"damage: no pin reg_write in {args.input}")
    pin_end = group_end(text, pin_start)
    for arc in re.finditer(r"^ *timing\(\) \{\n", text[pin_start:pin_end], re.M):
        arc_start = pin_start + arc.start()
        arc_end = group_end(text, arc_start)
        if re.search(r"timing_type : setup_rising;", text[arc_start:arc_end]):
            text = text[:arc_start] + text[arc_end:]
            break
    else:
        sys.exit(f"damage: no setup arc on reg_write in {args.input}")
    text = replace_once(text, 'pin("scan_en")', 'pin("scan_en_spare")', "pin scan_en")

# SPEF
# The first net with a load loses its parasitics.
elif args.view == "spef":
    for net in re.finditer(r"\*D_NET .*?\*END\n", text, re.S):
        connections = re.search(r"\*CONN\n(.*?)\n\*(?:CAP|RES|END)", net.group(0), re.S)
        if connections and len(connections.group(1).split("\n")) >= 2:
            text = text[:net.start()] + text[net.end():]
            break
    else:
        sys.exit(f"damage: no net with a load in {args.input}")

# SDC
# A port that the block lacks, and a variable in place of a number.
elif args.view == "sdc":
    text = replace_once(text, "[get_ports {ws_turn[3]}]", "[get_ports {ws_turn[7]}]", "ws_turn[3]")
    clock = re.search(r"create_clock -name clk -period (\S+)", text)
    if not clock:
        sys.exit(f"damage: no clk period in {args.input}")
    text = (text[:clock.start()] + f"set clk_period {clock.group(1)}\ncreate_clock -name clk -period $clk_period"
            + text[clock.end():])

# PIN LIST
# One port is left out and another listed twice.
elif args.view == "pins":
    lines = text.splitlines(keepends=True)
    if len(lines) < 4:
        sys.exit(f"damage: too few rows in {args.input}")
    text = "".join(lines[:1] + lines[2:] + lines[2:3])

# NETLIST
# The last stage of chain 5 no longer reaches its port.
elif args.view == "netlist":
    if "assign scan_out[5] = scan_out_net_5;\n" in text:
        text = replace_once(text, "assign scan_out[5] = scan_out_net_5;\n", "", "scan_out[5] assignment")
    else:
        # A buffer of the last repair can drive the port instead of an assignment.
        text = replace_once(text, "(scan_out[5]));", "());", "scan_out[5] driver")

# SPARE LIST
# The first spare is listed one site east of its place, and the first tied input of another spare
# on the net of the port rq_valid.
elif args.view == "spares":
    rows = list(csv.DictReader(io.StringIO(text)))
    if not rows or "x_um" not in rows[0]:
        sys.exit(f"damage: no spare rows in {args.input}")
    moved = rows[0]["instance"]
    for row in rows:
        if row["instance"] == moved:
            row["x_um"] = f"{float(row['x_um']) + 0.054:.3f}"
    tied = next((row for row in rows if row["state"] == "tied" and row["instance"] != moved), None)
    if tied is None:
        sys.exit(f"damage: no tied input in {args.input}")
    tied["net"] = "rq_valid"
    table = io.StringIO()
    writer = csv.DictWriter(table, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
    text = table.getvalue()

with open(args.output, "w") as copy:
    copy.write(text)
