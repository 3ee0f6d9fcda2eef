import argparse
import difflib
import hashlib
import json
import os
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SPEED = ["SLVT", "LVT", "RVT"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MASTER_PATTERN = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit(f"path compare: {message}")


def plain(name):
    return name.replace("\\", "")


def master_parts(master):
    match = MASTER_PATTERN.match(master)
    if not match:
        return master, ""
    return match.group(1), FLAVOURS[match.group(2)]


def short_master(master):
    size, flavour = master_parts(master)
    return f"{size}/{flavour}" if flavour else size


# ROUTED DEF
def lef_vias(platform):
    path = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    names = set()
    with open(path) as lef:
        for line in lef:
            match = re.match(r"^VIA (\S+)", line)
            if match:
                names.add(match.group(1))
    if not names:
        fail(f"no vias in {path}")
    return names


def statements(handle, end_marker):
    text = []
    for line in handle:
        if line.startswith(end_marker):
            if text:
                fail(f"statement without an end before {end_marker}")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    fail(f"no {end_marker} in the DEF")


def routing(tokens, vias, net):
    lengths = Counter()
    via_count = 0
    shapes = []
    at = 0
    while at < len(tokens):
        if tokens[at] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            fail(f"net {net}: unexpected routing word {tokens[at]}")
        at += 1
        layer = tokens[at]
        at += 1
        element = [layer]
        last = None
        while at < len(tokens) and tokens[at] not in ("NEW", "+", ";"):
            word = tokens[at]
            if word == "(":
                close = tokens.index(")", at)
                values = tokens[at + 1:close]
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                if last is not None:
                    lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                element.append(f"{x},{y}")
                at = close + 1
            elif word == "RECT":
                close = tokens.index(")", at)
                element.append("rect " + " ".join(tokens[at + 2:close]))
                at = close + 1
            elif word == "MASK":
                at += 2
            elif word in ("TAPER", "VIRTUAL"):
                at += 1
            elif word in ("TAPERRULE", "STYLE"):
                at += 2
            elif word in vias:
                via_count += 1
                element.append(word)
                at += 1
            else:
                fail(f"net {net}: unknown routing word {word}")
        shapes.append(" ".join(element))
        if at < len(tokens) and tokens[at] in ("+", ";"):
            break
    return lengths, via_count, shapes, at


def read_def(path, via_names):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    masters = {}
    nets = {}
    vias = set(via_names)
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("VIAS "):
                for words in statements(handle, "END VIAS"):
                    vias.add(words[1])
            elif line.startswith("COMPONENTS "):
                for words in statements(handle, "END COMPONENTS"):
                    masters[plain(words[1])] = words[2]
            elif line.startswith("NETS "):
                for words in statements(handle, "END NETS"):
                    name = plain(words[1])
                    pins = []
                    at = 2
                    while at < len(words) and words[at] == "(":
                        pins.append(plain(f"{words[at + 1]}/{words[at + 2]}"))
                        at += 4
                    lengths = Counter()
                    via_count = 0
                    shapes = []
                    while at < len(words) and words[at] != ";":
                        if words[at] != "+":
                            fail(f"net {name}: unexpected word {words[at]}")
                        key = words[at + 1]
                        if key in ("ROUTED", "FIXED", "COVER"):
                            more_lengths, more_vias, more_shapes, used = routing(words[at + 1:], vias, name)
                            lengths.update(more_lengths)
                            via_count += more_vias
                            shapes += more_shapes
                            at += 1 + used
                        elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "NONDEFAULTRULE"):
                            at += 3
                        else:
                            fail(f"net {name}: unknown keyword {key}")
                    nets[name] = {
                        "pins": sorted(pins),
                        "length": {layer: value / units for layer, value in sorted(lengths.items())},
                        "vias": via_count,
                        "wire": hashlib.sha1("\n".join(sorted(shapes)).encode()).hexdigest()[:12],
                    }
    if units is None or not masters or not nets:
        fail(f"{path} lacks units, components or nets")
    return masters, nets


# SPEF OVERLAY
# The overlay keeps the header and name map of 1.0's file and only the nets whose pins are the
# same in both layouts, so a net that the ECO connected differently keeps the ECO's parasitics.
SPEF_LINE = re.compile(r"^(\*CONN|\*CAP|\*RES|\*END|\*I |\*P |\d+ )")


def write_overlay(base_spef, names, known, path):
    if not os.path.isfile(base_spef):
        fail(f"missing {base_spef}")
    index_names = {}
    kept = 0
    grounded = 0
    block = None
    with open(base_spef) as source, open(path, "w") as overlay:
        section = "header"
        keep = True
        for line in source:
            if section == "header":
                overlay.write(line)
                if line.startswith("*NAME_MAP"):
                    section = "map"
                continue
            if section == "map":
                match = re.match(r"^\*(\d+) (\S+)$", line)
                if match:
                    index_names["*" + match.group(1)] = plain(match.group(2))
                    overlay.write(line)
                    continue
                if line.strip() == "":
                    overlay.write(line)
                    continue
                section = "ports" if line.startswith("*PORTS") else "nets"
            if section == "ports":
                if not line.startswith("*D_NET"):
                    if line.strip() and not re.match(r"^(\*PORTS|\S+ [IOB])", line):
                        fail(f"unparsed line in the ports of {base_spef}: {line.strip()}")
                    overlay.write(line)
                    continue
                section = "nets"
            if line.startswith(("*CONN", "*CAP", "*RES", "*END")):
                block = line.split()[0]
            if line.startswith("*D_NET"):
                words = line.split()
                name = index_names.get(words[1], plain(words[1]))
                keep = name in names
                kept += keep
            elif line.strip() and not SPEF_LINE.match(line):
                fail(f"unparsed line in {base_spef}: {line.strip()}")
            elif keep and block == "*CAP" and re.match(r"^\d+ \S+ \S+ \S+$", line):
                # a coupling to a net or pin that the ECO removed is taken as ground
                number, first, second, value = line.split()
                outside = [node for node in (first, second)
                           if index_names.get(node.split(":")[0], plain(node.split(":")[0])) not in known]
                if len(outside) == 2:
                    fail(f"coupling between two nodes the ECO lacks in {base_spef}: {line.strip()}")
                if outside:
                    inside = second if outside[0] == first else first
                    line = f"{number} {inside} {value}\n"
                    grounded += 1
            if keep:
                overlay.write(line)
    return kept, grounded


def prepare(args):
    for path in (args.base_def, args.eco_def, args.base_spef):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    vias = lef_vias(args.platform)
    base_masters, base_nets = read_def(args.base_def, vias)
    eco_masters, eco_nets = read_def(args.eco_def, vias)

    # cells of 1.0 that the ECO gave another master
    changed = sorted(name for name, master in base_masters.items()
                     if name in eco_masters and eco_masters[name] != master and not PHYSICAL.match(master))
    with open(os.path.join(args.out_dir, "masters_of_1.0.txt"), "w") as out:
        for name in changed:
            out.write(f"{name} {base_masters[name]}\n")
    moves = Counter()
    directions = Counter()
    for name in changed:
        base_size, base_flavour = master_parts(base_masters[name])
        eco_size, eco_flavour = master_parts(eco_masters[name])
        kind = "flavour" if base_size == eco_size else "size"
        moves[f"{kind} {base_flavour} to {eco_flavour}"] += 1
        speed = SPEED.index(eco_flavour) - SPEED.index(base_flavour)
        directions["slower flavour" if speed > 0 else "faster flavour" if speed < 0 else "other size only"] += 1
    added = sorted(name for name, master in eco_masters.items() if name not in base_masters and not PHYSICAL.match(master))
    removed = sorted(name for name, master in base_masters.items() if name not in eco_masters and not PHYSICAL.match(master))

    # nets with the same pins in both layouts, and whether their wires are the same
    same_pins = {name for name, net in eco_nets.items() if name in base_nets and base_nets[name]["pins"] == net["pins"]}
    same_wires = {name for name in same_pins if base_nets[name]["wire"] == eco_nets[name]["wire"]}
    known = set(eco_nets) | set(eco_masters)
    kept, grounded = write_overlay(args.base_spef, same_pins, known, os.path.join(args.out_dir, "overlay_1.0.spef"))
    if kept < 0.9 * len(same_pins):
        fail(f"the overlay holds {kept} of {len(same_pins)} nets with unchanged pins")

    summary = {
        "cells of 1.0 with another master": len(changed),
        "master changes": dict(sorted(moves.items())),
        "master changes by speed": dict(sorted(directions.items())),
        "cells of 1.0 removed": len(removed),
        "cells added": len(added),
        "nets of 1.0 with the same pins": len(same_pins),
        "of these with the same wires": len(same_wires),
        "of these with other wires": len(same_pins) - len(same_wires),
        "nets in the overlay": kept,
        "couplings in the overlay to nodes the ECO lacks, taken as ground": grounded,
        "wire length 1.0 um": round(sum(sum(net["length"].values()) for net in base_nets.values())),
        "wire length ECO um": round(sum(sum(net["length"].values()) for net in eco_nets.values())),
    }
    with open(os.path.join(args.out_dir, "layouts.json"), "w") as out:
        json.dump({"summary": summary, "added": added, "removed": removed, "base": base_nets, "eco": eco_nets}, out)
    for key, value in summary.items():
        print(f"{key}: {value}")


# TIMING DUMPS
POINT = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ([v^]) (\S+) \((\S+)\)$")
CLOCK_PIN = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ([v^]) (\S+) \((in|out)\)$")
LABEL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock uncertainty|clock reconvergence pessimism|library setup time|max_delay|"
                   r"input external delay)$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(Startpoint:|Endpoint:|Path Group:|Path Type:|Corner:|Scene:|Fanout\s+Cap|-+$|\s+\(.*\)$|\s*$|\[WARNING STA-1010\])")


def parse_report(lines, where):
    points = []
    section = "launch clock"
    values = {}
    for line in lines:
        net = re.match(r"^\s+(\S+) \(net\)$", line)
        point = POINT.match(line) or CLOCK_PIN.match(line)
        label = LABEL.match(line)
        total = TOTAL.match(line)
        slack = SLACK.match(line)
        if net:
            if not points:
                fail(f"{where}: net before any point")
            points[-1]["net"] = net.group(1)
        elif point:
            fanout, cap, slew, incr, time, edge, pin, master = point.groups()
            if section == "launch clock" and points and points[-1]["master"] not in ("in", "out") \
                    and pin.endswith(("/QN", "/Q")) and points[-1]["pin"].endswith("/CLK"):
                section = "data"
            points.append({"section": section, "pin": pin, "master": master, "edge": edge, "slew": float(slew),
                           "incr": float(incr), "time": float(time), "cap": float(cap) if cap else None,
                           "fanout": int(fanout) if fanout else None, "net": None})
        elif label:
            text = label.group(3)
            if text.startswith("clock ") and text.endswith("edge)") and section != "launch clock":
                section = "capture clock"
                values["capture edge"] = float(label.group(2))
            elif text.startswith("clock ") and text.endswith("edge)"):
                values["launch edge"] = float(label.group(2))
            else:
                values[text] = float(label.group(1))
                if text == "input external delay":
                    section = "data"
        elif total:
            if total.group(2) == "data arrival time" and "data arrival time" not in values:
                values["data arrival time"] = float(total.group(1))
                section = "between"
            elif total.group(2) == "data required time":
                values["data required time"] = float(total.group(1))
        elif slack:
            values["slack"] = float(slack.group(1))
        elif not SKIPPED.match(line):
            fail(f"{where}: unparsed report line: {line}")
    if "slack" not in values or not points:
        fail(f"{where}: the report has no slack or no points")
    return points, values


def parse_net(lines, where):
    net = {"loads": []}
    in_loads = False
    for line in lines:
        if line.startswith("Net "):
            net["name"] = line.split()[1]
        elif line.startswith(" Pin capacitance:"):
            net["pin cap"] = float(line.split()[-1].split("-")[-1])
        elif line.startswith(" Wire capacitance:"):
            net["wire cap"] = float(line.split()[-1].split("-")[-1])
        elif line.startswith(" Total capacitance:"):
            net["total cap"] = float(line.split()[-1].split("-")[-1])
        elif line.startswith(" Number of loads:"):
            net["load count"] = int(line.split()[-1])
        elif line.startswith("Load pins"):
            in_loads = True
        elif line.startswith("Driver pins"):
            in_loads = False
        elif in_loads and line.startswith(" ") and line.strip():
            net["loads"].append(line.split()[0])
    for key in ("name", "pin cap", "wire cap", "load count"):
        if key not in net:
            fail(f"{where}: report_net without {key}")
    return net


def read_dump(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    cases = {}
    case = None
    report = []
    net_lines = []
    finished = False

    def close_net():
        if net_lines:
            net = parse_net(net_lines, path)
            case["nets"][net["name"]] = net
            net_lines.clear()

    def close_path():
        if report:
            points, values = parse_report(report, f"{path}, {case['name']} path {case['paths'][-1]['index']}")
            case["paths"][-1].update(points=points, values=values)
            report.clear()

    with open(path) as dump:
        for raw in dump:
            line = raw.rstrip("\n")
            if line.startswith("| "):
                close_net()
                report.append(line[2:])
                continue
            if line.startswith("> "):
                if line.startswith("> Net "):
                    close_net()
                net_lines.append(line[2:])
                continue
            close_net()
            close_path()
            words = line.split()
            if not words:
                continue
            if words[0] == "case":
                case = {"name": words[1], "endpoints": {}, "paths": [], "nets": {}, "notes": []}
                cases[words[1]] = case
            elif case is None:
                fail(f"{path}: {words[0]} before any case")
            elif words[0] == "worst":
                case["worst"] = float(words[1])
            elif words[0] == "endpoint":
                case["endpoints"][words[2]] = float(words[1])
            elif words[0] == "path":
                slack = None if words[2] == "none" else float(words[2])
                case["paths"].append({"index": int(words[1]), "slack": slack, "start": words[3], "end": words[4]})
            elif words[0] in ("layout", "parasitics", "overlay", "masters_replaced", "masters_restored", "unannotated"):
                case["notes"].append(line)
            elif words[0] == "end":
                finished = True
            else:
                fail(f"{path}: unparsed line: {line}")
    if not finished:
        fail(f"{path} ends early; the timing session did not finish")
    return cases


def read_signoff(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    slacks = {}
    worst = None
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "max"]:
                slacks[fields[5]] = float(fields[4]) * 1000
            elif fields[:2] == ["worst", "max"]:
                worst = float(fields[2]) * 1000
    if worst is None or not slacks:
        fail(f"{path} holds no setup slacks")
    return worst, slacks


# TABLE
def clock_arrivals(path):
    values = path["values"]
    # a path from a port has no launch clock pin, and its data path starts at the clock edge
    launch = next((point["time"] for point in path["points"] if point["section"] == "launch clock"
                   and point["pin"].endswith("/CLK")), values.get("launch edge", 0.0))
    capture = [point["time"] for point in path["points"] if point["section"] == "capture clock"]
    if not capture:
        fail(f"path {path['index']}: no capture clock in the report")
    data = values["data arrival time"] - launch
    return {
        "launch clock": launch - values.get("launch edge", 0.0),
        "data path": data,
        "capture clock": capture[-1] - values["capture edge"],
        "reconvergence": values.get("clock reconvergence pessimism", 0.0),
        "setup time": values.get("library setup time", 0.0),
    }


def point_rows(base_path, eco_path, base_case, eco_case, layouts):
    rows = []
    totals = Counter()
    for section in ("launch clock", "data", "capture clock"):
        base_points = [point for point in base_path["points"] if point["section"] == section]
        eco_points = [point for point in eco_path["points"] if point["section"] == section]
        matcher = difflib.SequenceMatcher(a=[point["pin"] for point in base_points],
                                          b=[point["pin"] for point in eco_points], autojunk=False)
        for tag, base_start, base_end, eco_start, eco_end in matcher.get_opcodes():
            if tag == "equal":
                pairs = list(zip(base_points[base_start:base_end], eco_points[eco_start:eco_end]))
            else:
                pairs = [(point, None) for point in base_points[base_start:base_end]]
                pairs += [(None, point) for point in eco_points[eco_start:eco_end]]
            for base_point, eco_point in pairs:
                rows.append(point_row(section, base_point, eco_point, base_case, eco_case, layouts, totals))
    return rows, totals


def point_row(section, base_point, eco_point, base_case, eco_case, layouts, totals):
    point = eco_point or base_point
    marks = []
    instance = point["pin"].rsplit("/", 1)[0]
    if base_point is None:
        marks.append("new cell" if instance in layouts["added"] else "not on 1.0's path")
    if eco_point is None:
        marks.append("removed cell" if instance in layouts["removed"] else "not on the ECO's path")
    delta = (eco_point["incr"] if eco_point else 0.0) - (base_point["incr"] if base_point else 0.0)
    is_output = point["fanout"] is not None or point["net"] is not None and point["cap"] is not None
    kind = "cell" if is_output else "wire"
    row = {"section": section, "pin": point["pin"], "kind": kind, "delta": delta,
           "base": base_point, "eco": eco_point, "net": None}
    if kind == "cell" and base_point and eco_point and base_point["master"] != eco_point["master"]:
        base_size, base_flavour = master_parts(base_point["master"])
        eco_size, eco_flavour = master_parts(eco_point["master"])
        marks.append("flavour" if base_size == eco_size else "master")
    if kind == "cell" and point["net"]:
        base_name = base_point["net"] if base_point else None
        eco_name = eco_point["net"] if eco_point else None
        base_net = base_case["nets"].get(base_name)
        eco_net = eco_case["nets"].get(eco_name)
        base_layout = layouts["base"].get(base_name)
        eco_layout = layouts["eco"].get(eco_name)
        for name, report, layout in ((base_name, base_net, base_layout), (eco_name, eco_net, eco_layout)):
            if name and (report is None or layout is None and not point["pin"].endswith("(in)")):
                if layout is None and name in ("clk", "reg_clk"):
                    continue
                fail(f"net {name} lacks its report or its routed wires")
        row["net"] = {"name": eco_name or base_name, "base": base_net, "eco": eco_net,
                      "base layout": base_layout, "eco layout": eco_layout}
        if base_name and eco_name and base_name != eco_name:
            marks.append(f"net was {base_name}")
        if base_layout and eco_layout:
            added = set(eco_layout["pins"]) - set(base_layout["pins"])
            removed = set(base_layout["pins"]) - set(eco_layout["pins"])
            if added:
                marks.append(f"{len(added)} new loads ({' '.join(sorted(added)[:2])}{' ...' if len(added) > 2 else ''})")
            if removed:
                marks.append(f"{len(removed)} loads gone")
            if base_layout["wire"] != eco_layout["wire"]:
                marks.append("other wires")
    # delay change by what differs at the point
    if base_point and eco_point:
        if "flavour" in marks or "master" in marks:
            totals[f"{section}, cells with another master"] += delta
        elif kind == "cell" and any(mark.endswith("new loads") or " new loads (" in mark for mark in marks):
            totals[f"{section}, cells of the same master driving new loads"] += delta
        elif kind == "cell":
            totals[f"{section}, cells of the same master"] += delta
        else:
            totals[f"{section}, wires to input pins"] += delta
    elif "new cell" in marks:
        totals[f"{section}, new cells"] += delta
    else:
        totals[f"{section}, points on one side's path only"] += delta
    row["marks"] = marks
    return row


def net_text(layout, report):
    if layout is None or report is None:
        return "-"
    layers = " ".join(f"{layer} {length:.1f}" for layer, length in layout["length"].items() if length >= 0.05)
    return (f"fo {report['load count']} pin {report['pin cap']:.2f} wire {report['wire cap']:.2f} fF, "
            f"{sum(layout['length'].values()):.1f} um ({layers or 'no wire'}), {layout['vias']} vias")


def write_table(args):
    with open(args.layouts) as handle:
        layouts = json.load(handle)
    layouts["added"] = set(layouts["added"])
    layouts["removed"] = set(layouts["removed"])
    base_cases = read_dump(args.base)
    eco_cases = read_dump(args.eco)
    if "base" not in base_cases or "eco" not in eco_cases:
        fail("the dumps lack the cases base and eco")
    base_case = base_cases["base"]
    eco_case = eco_cases["eco"]
    out = []
    write = out.append
    write(f"Written by {args.command}")
    write("")
    write("LAYOUTS")
    for key, value in layouts["summary"].items():
        write(f"  {key}: {value}")
    write("")

    # agreement with the sign-off
    write("AGREEMENT WITH THE SIGN-OFF (setup, SS, func)")
    for label, case, table in (("1.0", base_case, args.signoff_base), ("ECO", eco_case, args.signoff_eco)):
        if not table:
            write(f"  {label}: no sign-off table given, not compared")
            continue
        worst, slacks = read_signoff(table)
        missing = [name for name in case["endpoints"] if name not in slacks]
        if missing:
            fail(f"{table} lacks {len(missing)} endpoints, first {missing[0]}")
        differences = [case["endpoints"][name] - slacks[name] for name in case["endpoints"]]
        write(f"  {label}: worst slack {case['worst']:.2f} ps here, {worst:.2f} ps in the sign-off; "
              f"{len(differences)} grant endpoints differ by at most {max(abs(value) for value in differences):.3f} ps")
    write("")

    # experiments
    write("EXPERIMENTS (slacks in ps)")
    names = [("base", "1.0", "1.0", base_cases), ("eco", "ECO", "ECO", eco_cases),
             ("eco_masters", "ECO, 1.0 masters", "masters", eco_cases),
             ("eco_wires", "ECO, 1.0 parasitics on unchanged nets", "parasitics", eco_cases),
             ("eco_both", "ECO, 1.0 masters and parasitics", "both", eco_cases)]
    header = f"  {'case':40} {'design worst':>12} {'grant worst':>12} {'path 0':>8} {'paths mean':>10}"
    write(header)
    for key, label, short, cases in names:
        if key not in cases:
            write(f"  {label:40} not run")
            continue
        case = cases[key]
        slacks = [path["slack"] for path in case["paths"] if path["slack"] is not None]
        if len(slacks) != len(case["paths"]):
            fail(f"case {key}: {len(case['paths']) - len(slacks)} paths were not found")
        write(f"  {label:40} {case['worst']:12.1f} {min(case['endpoints'].values()):12.1f} {slacks[0]:8.1f} "
              f"{sum(slacks) / len(slacks):10.1f}")
    write("")
    write("  slack of each path (ps)")
    write(f"  {'path':>6} " + " ".join(f"{short:>10}" for key, label, short, cases in names if key in cases))
    for index in range(len(eco_case["paths"])):
        cells = []
        for key, label, short, cases in names:
            if key in cases:
                slack = cases[key]["paths"][index]["slack"]
                cells.append(f"{slack:10.1f}" if slack is not None else f"{'none':>10}")
        write(f"  {index:>6} " + " ".join(cells))
    write("")

    # path by path
    if len(base_case["paths"]) != len(eco_case["paths"]):
        fail("the two dumps hold different numbers of paths")
    overall = Counter()
    for base_path, eco_path in zip(base_case["paths"], eco_case["paths"]):
        if (base_path["start"], base_path["end"]) != (eco_path["start"], eco_path["end"]):
            fail(f"path {eco_path['index']} names other pins in the two dumps")
        write("=" * 100)
        write(f"PATH {eco_path['index']}: {eco_path['start']} to {eco_path['end']}")
        if base_path["slack"] is None:
            write("  1.0 has no such path")
            continue
        write(f"  slack 1.0 {base_path['slack']:.1f} ps, ECO {eco_path['slack']:.1f} ps, "
              f"change {eco_path['slack'] - base_path['slack']:+.1f} ps")
        base_parts = clock_arrivals(base_path)
        eco_parts = clock_arrivals(eco_path)
        for key in base_parts:
            write(f"  {key:14} 1.0 {base_parts[key]:8.1f}  ECO {eco_parts[key]:8.1f}  change {eco_parts[key] - base_parts[key]:+7.1f}")
        rows, totals = point_rows(base_path, eco_path, base_case, eco_case, layouts)
        write("  delay change by kind of point (ps):")
        for key, value in sorted(totals.items()):
            write(f"    {key:55} {value:+7.1f}")
            overall[key] += value
        write("")
        write(f"  {'point':58} {'1.0 master':13} {'ECO master':13} {'incr 1.0':>8} {'incr ECO':>8} {'change':>7} "
              f"{'arr 1.0':>8} {'arr ECO':>8} {'slew 1.0':>8} {'slew ECO':>8}  marks")
        for row in rows:
            base_point, eco_point = row["base"], row["eco"]
            master = lambda point: short_master(point["master"]) if point and row["kind"] == "cell" else ""
            number = lambda point, key: f"{point[key]:8.1f}" if point else f"{'-':>8}"
            write(f"  {row['pin'][:58]:58} {master(base_point):13} {master(eco_point):13} {number(base_point, 'incr')} "
                  f"{number(eco_point, 'incr')} {row['delta']:+7.1f} {number(base_point, 'time')} {number(eco_point, 'time')} "
                  f"{number(base_point, 'slew')} {number(eco_point, 'slew')}  {', '.join(row['marks'])}")
            if row["net"]:
                net = row["net"]
                write(f"      net {net['name']}")
                write(f"        1.0: {net_text(net['base layout'], net['base'])}")
                write(f"        ECO: {net_text(net['eco layout'], net['eco'])}")
        write("")
    write("=" * 100)
    write(f"SUM OVER THE {len(eco_case['paths'])} PATHS, delay change by kind of point (ps)")
    for key, value in sorted(overall.items()):
        write(f"  {key:55} {value:+8.1f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out[:40]))


parser = argparse.ArgumentParser(description="Compare the worst grant paths of 1.0 and the ECO point by point.")
commands = parser.add_subparsers(dest="step", required=True)
prepare_parser = commands.add_parser("prepare")
prepare_parser.add_argument("--base-def", required=True)
prepare_parser.add_argument("--eco-def", required=True)
prepare_parser.add_argument("--base-spef", required=True)
prepare_parser.add_argument("--platform", required=True)
prepare_parser.add_argument("--out-dir", required=True)
table_parser = commands.add_parser("table")
table_parser.add_argument("--layouts", required=True)
table_parser.add_argument("--base", required=True)
table_parser.add_argument("--eco", required=True)
table_parser.add_argument("--signoff-base")
table_parser.add_argument("--signoff-eco")
table_parser.add_argument("--command", default="make path-compare")
table_parser.add_argument("--out", required=True)
arguments = parser.parse_args()
if arguments.step == "prepare":
    os.makedirs(arguments.out_dir, exist_ok=True)
    prepare(arguments)
else:
    write_table(arguments)
