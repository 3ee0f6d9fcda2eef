import argparse
import difflib
import os
import re
import sys
from collections import Counter


def fail(message):
    sys.exit(f"spare cost: {message}")


def plain(name):
    return name.replace("\\", "")


# LAYOUTS
# Masters and origins of the components, and the routed length of the nets asked for, by layer.
def read_components(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    components = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                for line in handle:
                    if line.startswith("END COMPONENTS"):
                        break
                    words = line.split()
                    if not words or words[0] != "-":
                        fail(f"unparsed component line in {path}: {line.strip()}")
                    place = words.index("(") if "(" in words else None
                    origin = (int(words[place + 1]) / units, int(words[place + 2]) / units) if place else None
                    components[plain(words[1])] = (words[2], origin)
                break
    if units is None or not components:
        fail(f"{path} lacks units or components")
    return components


def read_net_lengths(path, wanted):
    lengths = {}
    statement = None
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                break
        for line in handle:
            if line.startswith("END NETS"):
                break
            if statement is None:
                words = line.split()
                if len(words) > 1 and words[0] == "-" and plain(words[1]) in wanted:
                    statement = [plain(words[1]), line]
                elif len(words) > 1 and words[0] == "-":
                    statement = False
            elif statement is not False:
                statement.append(line)
            if line.rstrip().endswith(";"):
                if statement:
                    lengths[statement[0]] = sum(wire_length(" ".join(statement[1:])).values()) / units
                statement = None
    return lengths


def wire_length(text):
    total = Counter()
    words = text.split()
    at = 0
    layer = None
    last = None
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[at + 1]
            last = None
            at += 2
        elif word == "RECT":
            at = words.index(")", at) + 1
        elif word == "MASK":
            at += 2
        elif word == "(" and layer:
            close = words.index(")", at)
            x = last[0] if words[at + 1] == "*" else int(words[at + 1])
            y = last[1] if words[at + 2] == "*" else int(words[at + 2])
            if last is not None:
                total[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            at = close + 1
        else:
            at += 1
    return total


# TIMING DUMPS
POINT = re.compile(r"^\s*((?:-?[\d.]+\s+){2,5})([v^]) (\S+) \((\S+)\)$")
LABEL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^] )?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock uncertainty|clock reconvergence pessimism|library setup time|input external delay|"
                   r"output external delay|max_delay)$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(Startpoint:|Endpoint:|Path Group:|Path Type:|Corner:|Scene:|Fanout\s+Cap|-+$|\s+\(.*\)$|\s*$|"
                     r"\[WARNING STA-1010\])")


def parse_report(lines, start, where):
    points = []
    values = {}
    section = "launch"
    for line in lines:
        net = re.match(r"^\s+(\S+) \(net\)$", line)
        point = POINT.match(line)
        label = LABEL.match(line)
        total = TOTAL.match(line)
        slack = SLACK.match(line)
        if net:
            if not points:
                fail(f"{where}: net before any point")
            points[-1]["net"] = net.group(1)
        elif point:
            numbers = [float(word) for word in point.group(1).split()]
            if point.group(3) == start and section == "launch":
                section = "data"
            points.append({"section": section, "pin": point.group(3), "master": point.group(4),
                           "incr": numbers[-2], "time": numbers[-1], "slew": numbers[-3] if len(numbers) > 2 else None,
                           "driver": len(numbers) == 5, "net": None})
        elif label:
            text = label.group(3)
            if text.startswith("clock ") and text.endswith("edge)"):
                values["capture edge" if "launch edge" in values else "launch edge"] = float(label.group(2))
                if "launch edge" in values and "capture edge" in values:
                    section = "capture"
            else:
                values[text] = float(label.group(1))
        elif total:
            values.setdefault(total.group(2), float(total.group(1)))
        elif slack:
            values["slack"] = float(slack.group(1))
        elif not SKIPPED.match(line):
            fail(f"{where}: unparsed report line: {line}")
    if "slack" not in values or not any(point["section"] == "data" for point in points):
        fail(f"{where}: the report has no slack or no data path starting at {start}")
    return points, values


def read_dump(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    dump = {"classes": {}, "paths": {}, "pins": {}, "nets": {}, "spares": []}
    path_entry = None
    finished = False

    def close_path():
        if path_entry and path_entry["report"]:
            where = f"{path}, {path_entry['role']} path of {path_entry['class']}"
            path_entry["points"], path_entry["values"] = parse_report(path_entry["report"], path_entry["start"], where)

    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("| "):
                path_entry["report"].append(line[2:])
                continue
            words = line.split()
            key = words[0] if words else ""
            if key == "pin":
                dump["pins"][words[1]] = (float(words[2]), float(words[3]))
            elif key == "net":
                dump["nets"][words[1]] = {"loads": int(words[2]), "pin cap": float(words[3]), "wire cap": float(words[4])}
            elif key == "path":
                close_path()
                role, name = words[1], words[2]
                slack = None if words[3] == "none" else float(words[3])
                path_entry = {"role": role, "class": name, "slack": slack, "start": words[4], "end": words[5],
                              "report": []}
                dump["paths"][(role, name)] = path_entry
            elif key == "class":
                count = int(words[2])
                dump["classes"][words[1]] = {"count": count, "worst": float(words[3]) if count else None,
                                             "start": words[4] if count else None, "end": words[5] if count else None}
            elif key == "spare":
                dump["spares"].append((words[1], *[float(word) for word in words[2:6]]))
            elif key in ("case", "layout", "parasitics"):
                dump[key] = words[1]
            elif key in ("unannotated", "matched"):
                dump[key] = int(words[1])
            elif key == "worst":
                dump[key] = float(words[1])
            elif key == "end":
                close_path()
                finished = True
            else:
                fail(f"{path}: unparsed line: {line}")
    if not finished:
        fail(f"{path} ends early; the timing session did not finish")
    return dump


# POINT BY POINT
def nearest_spare(spares, place):
    best = None
    for name, x0, y0, x1, y1 in spares:
        distance = max(x0 - place[0], 0, place[0] - x1) + max(y0 - place[1], 0, place[1] - y1)
        if best is None or distance < best[1]:
            best = (name.rsplit("_", 1)[0], distance)
    return best


def master_change(first, second):
    size_first, _, flavour_first = first.partition("_ASAP7_75t_")
    size_second, _, flavour_second = second.partition("_ASAP7_75t_")
    if size_first == size_second:
        return f"flavour {flavour_first} to {flavour_second}"
    return f"resized {size_first} to {size_second}"


# Cells of the global placement, which both builds share, keep their name and role in both. A cell
# made later (clock tree, repair, hold buffers) is named by a counter in each build, so the same name
# can stand for other cells and is never paired across the builds.
class Comparison:
    def __init__(self, args, shared, spares):
        self.shared = shared
        self.spares = spares
        self.spare_reach = args.spare_reach

    def sides(self, names, paths, dumps, layouts, lengths):
        self.names = names
        self.paths = paths
        self.dumps = dumps
        self.layouts = layouts
        self.lengths = lengths
        self.spared_side = names.index("spared")

    def key(self, point, side):
        instance = point["pin"].rsplit("/", 1)[0] if "/" in point["pin"] else None
        if instance is None or instance in self.shared:
            return point["pin"]
        return (side, point["pin"])

    def rows(self):
        rows = []
        for section in ("launch", "data", "capture"):
            points = [[point for point in path["points"] if point["section"] == section] for path in self.paths]
            matcher = difflib.SequenceMatcher(a=[self.key(point, 0) for point in points[0]],
                                              b=[self.key(point, 1) for point in points[1]], autojunk=False)
            for tag, first_start, first_end, second_start, second_end in matcher.get_opcodes():
                if tag == "equal":
                    pairs = list(zip(points[0][first_start:first_end], points[1][second_start:second_end]))
                else:
                    pairs = [(point, None) for point in points[0][first_start:first_end]]
                    pairs += [(None, point) for point in points[1][second_start:second_end]]
                for pair in pairs:
                    rows.append(self.row(section, pair))
        return rows

    def row(self, section, pair):
        names = self.names
        point = pair[0] or pair[1]
        instance = point["pin"].rsplit("/", 1)[0] if "/" in point["pin"] else None
        kind = "cell" if point["driver"] else "wire"
        places = [dump["pins"].get(side["pin"]) if side else None for dump, side in zip(self.dumps, pair)]
        marks = []
        for index, side in enumerate(pair):
            if side is None and instance:
                if instance not in self.shared:
                    marks.append(f"added in the {names[1 - index]} build")
                elif instance not in self.layouts[index]:
                    marks.append(f"removed in the {names[index]} build")
                else:
                    marks.append(f"off the {names[index]} path")
        if pair[0] and pair[1] and kind == "cell" and pair[0]["master"] != pair[1]["master"]:
            marks.append(master_change(pair[1]["master"], pair[0]["master"]))
        moved = 0.0
        if places[0] and places[1] and instance:
            moved = abs(places[0][0] - places[1][0]) + abs(places[0][1] - places[1][1])
            if moved > 0.05:
                marks.append(f"moved {moved:.2f} um")
        spared = places[self.spared_side]
        near = None
        if spared and instance:
            group, distance = nearest_spare(self.spares, spared)
            if distance <= self.spare_reach:
                near = group
                marks.append(f"{group} at {distance:.2f} um")
        nets = []
        if kind == "cell":
            for index, side in enumerate(pair):
                if side and side["net"]:
                    report = self.dumps[index]["nets"].get(side["net"])
                    if report is None:
                        fail(f"no report of net {side['net']} in the {names[index]} dump")
                    nets.append((names[index], side["net"], report, self.lengths[index].get(side["net"], 0.0)))
                else:
                    nets.append(None)
            if nets[0] and nets[1]:
                longer = nets[0][3] - nets[1][3]
                if abs(longer) >= 1.0:
                    marks.append(f"wire {longer:+.1f} um")
                if nets[0][2]["loads"] != nets[1][2]["loads"]:
                    marks.append(f"loads {nets[1][2]['loads']} to {nets[0][2]['loads']}")
        delta = (pair[0]["incr"] if pair[0] else 0.0) - (pair[1]["incr"] if pair[1] else 0.0)
        return {"section": section, "pin": point["pin"], "kind": kind, "pair": pair, "places": places,
                "delta": delta, "marks": marks, "nets": nets, "moved": moved, "near": near,
                "shared": instance is None or instance in self.shared}


def path_parts(path):
    values = path["values"]
    launch = [point for point in path["points"] if point["section"] == "launch"]
    capture = [point for point in path["points"] if point["section"] == "capture"]
    start_time = launch[-1]["time"] if launch else values.get("launch edge", 0.0)
    # sign of each part in the slack
    return {
        "launch clock": (start_time - values.get("launch edge", 0.0), -1),
        "data path": (values["data arrival time"] - start_time, -1),
        "capture clock": ((capture[-1]["time"] if capture else values["capture edge"]) - values["capture edge"], 1),
        "reconvergence": (values.get("clock reconvergence pessimism", 0.0), 1),
        "setup time": (-values.get("library setup time", 0.0) + values.get("output external delay", 0.0), -1),
    }


def kind_of_change(row):
    if row["pair"][0] is None or row["pair"][1] is None:
        return "cells added after placement" if not row["shared"] else "placed cells on one path only"
    if any(mark.startswith(("resized", "flavour")) for mark in row["marks"]):
        return "cells of another master"
    if row["kind"] == "cell" and row["moved"] > 0.05:
        return "moved cells of the same master"
    if row["kind"] == "cell":
        return "cells in place, same master"
    return "wires to input pins"


def write_comparison(write, title, comparison):
    names = comparison.names
    own, other = comparison.paths
    write(f"  {title}: {own['start']} to {own['end']}")
    if other["slack"] is None:
        write(f"    the {names[1]} build has no such path")
        return
    write(f"    slack {names[0]} {own['slack']:.1f} ps, {names[1]} {other['slack']:.1f} ps, "
          f"change {own['slack'] - other['slack']:+.1f} ps")
    parts = [path_parts(own), path_parts(other)]
    write(f"    {'part (ps)':16} {names[0]:>9} {names[1]:>9} {'in slack':>9}")
    for key, (value, sign) in parts[0].items():
        write(f"    {key:16} {value:9.1f} {parts[1][key][0]:9.1f} {sign * (value - parts[1][key][0]):+9.1f}")

    rows = comparison.rows()
    totals = Counter()
    for row in rows:
        totals[f"{row['section']}, {kind_of_change(row)}"] += row["delta"]
    write("    delay change by kind of point (ps):")
    for key, value in sorted(totals.items()):
        write(f"      {key:50} {value:+7.1f}")
    data = [row for row in rows if row["section"] == "data"]
    cells = [row for row in data if row["kind"] == "cell" and row["shared"] and all(row["pair"])]
    moved = [row["moved"] for row in cells if row["moved"] > 0.05]
    write(f"    data path: {len(cells)} placed cells on both paths, {len(moved)} moved "
          f"(mean {sum(moved) / len(moved) if moved else 0.0:.2f} um, most {max(moved, default=0.0):.2f} um), "
          f"{sum(1 for row in cells if row['near'])} within {comparison.spare_reach:g} um of a spare group, "
          f"{sum(1 for row in cells if any(mark.startswith(('resized', 'flavour')) for mark in row['marks']))} "
          f"of another master")
    for index, name in enumerate(names):
        made = [row for row in data if row["kind"] == "cell" and not row["shared"] and row["pair"][index]]
        length = sum(net[3] for row in data for net in row["nets"] if net and net[0] == name)
        write(f"    data path in the {name} build: {sum(1 for row in data if row['kind'] == 'cell' and row['pair'][index])} "
              f"cells, {len(made)} added after placement, {length:.1f} um of routed wire")
    write("")
    write(f"    {'section':8} {'point':60} {'kind':4} {names[0] + ' master':22} {names[1] + ' master':22} "
          f"{names[0] + ' x, y':>16} {names[1] + ' x, y':>16} {'incr ' + names[0]:>11} {'incr ' + names[1]:>10} "
          f"{'change':>7}  marks")
    for row in rows:
        first, second = row["pair"]
        master = lambda side: side["master"] if side else "-"
        place = lambda spot: f"{spot[0]:.2f}, {spot[1]:.2f}" if spot else "-"
        incr = lambda side, width: f"{side['incr']:{width}.1f}" if side else f"{'-':>{width}}"
        write(f"    {row['section']:8} {row['pin'][-60:]:60} {row['kind']:4} {master(first):22} {master(second):22} "
              f"{place(row['places'][0]):>16} {place(row['places'][1]):>16} {incr(first, 11)} {incr(second, 10)} "
              f"{row['delta']:+7.1f}  {', '.join(row['marks'])}")
        for net in row["nets"]:
            if net:
                side, name, report, length = net
                write(f"    {'':8}   net {name} in {side}: {report['loads']} loads, pin {report['pin cap']:.2f} fF, "
                      f"wire {report['wire cap']:.2f} fF, {length:.1f} um routed")
    write("")


PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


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


def main():
    parser = argparse.ArgumentParser(description="Worst setup path of each class with and without spare cells.")
    parser.add_argument("--spared-def", required=True)
    parser.add_argument("--bare-def", required=True)
    parser.add_argument("--placed-def", required=True, help="global placement that both builds share")
    parser.add_argument("--spared", required=True, help="dump of the spared build with its own worst paths")
    parser.add_argument("--bare", required=True, help="dump of the bare build with its own and the spared pairs")
    parser.add_argument("--spared-pairs", required=True, help="dump of the bare pairs timed in the spared build")
    parser.add_argument("--signoff-spared", help="sign-off timing table of the spared build")
    parser.add_argument("--signoff-bare", help="sign-off timing table of the bare build")
    parser.add_argument("--limit", type=float, default=5.0)
    parser.add_argument("--spare-reach", type=float, default=2.0)
    parser.add_argument("--command", default="make spare-cost")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spared = read_dump(args.spared)
    bare = read_dump(args.bare)
    spared_pairs = read_dump(args.spared_pairs)
    if not spared["spares"]:
        fail(f"{args.spared_def} holds no spare cell")
    if bare["spares"]:
        fail(f"{args.bare_def} holds {len(bare['spares'])} spare cells")
    if list(spared["classes"]) != list(bare["classes"]):
        fail("the two dumps hold other classes")
    layouts = {"spared": read_components(args.spared_def), "bare": read_components(args.bare_def)}
    logic = {name: sum(1 for master, place in layout.values() if not PHYSICAL.match(master))
             for name, layout in layouts.items()}
    shared = {name for name, (master, place) in read_components(args.placed_def).items() if not PHYSICAL.match(master)}

    out = []
    write = out.append
    write(f"Written by {args.command}")
    write("")
    write("INPUTS")
    for label, dump in (("spared", spared), ("bare", bare)):
        write(f"  {label:7} {dump['layout']} with {dump['parasitics']}: {dump['unannotated']} drivers of nets "
              f"unannotated, {dump['matched']} endpoints timed, worst setup slack {dump['worst']:.1f} ps")
    write(f"  logic cells: {logic['spared']} spared, of which {len(spared['spares'])} spare cells, {logic['bare']} bare, "
          f"{len(shared)} in the shared global placement {args.placed_def}")
    write("")

    write("AGREEMENT WITH THE SIGN-OFF (setup, SS, func)")
    for label, dump, table in (("spared", spared, args.signoff_spared), ("bare", bare, args.signoff_bare)):
        if not table:
            write(f"  {label:7} no sign-off table given, not compared")
            continue
        worst, slacks = read_signoff(table)
        ends = [entry["end"] for entry in dump["classes"].values() if entry["count"]]
        missing = [end for end in ends if end not in slacks]
        if missing:
            fail(f"{table} lacks the endpoint {missing[0]}")
        # An SRAM read is timed from the macro, so its endpoint's worst path in the sign-off can be another one.
        agree = [name for name, entry in dump["classes"].items()
                 if entry["count"] and abs(slacks[entry["end"]] - entry["worst"]) <= 0.5]
        others = [name for name, entry in dump["classes"].items() if entry["count"] and name not in agree]
        write(f"  {label:7} worst {dump['worst']:.2f} ps here, {worst:.2f} ps in {table}")
        write(f"  {'':7} class paths whose endpoint has the same slack there: {len(agree)}"
              + (f", other endpoint slack there: {' '.join(others)}" if others else ""))
    write("")

    write("WORST SETUP SLACK BY CLASS (ps, slow corner, mode func)")
    write(f"  {'class':16} {'spared':>9} {'bare':>9} {'change':>8} {'endpoints':>15}")
    over = []
    for name, first in spared["classes"].items():
        second = bare["classes"][name]
        if not first["count"] or not second["count"]:
            write(f"  {name:16} {format(first['worst'], '9.1f') if first['count'] else '-':>9} "
                  f"{format(second['worst'], '9.1f') if second['count'] else '-':>9}")
            continue
        change = first["worst"] - second["worst"]
        marker = "  *" if abs(change) > args.limit else ""
        write(f"  {name:16} {first['worst']:9.1f} {second['worst']:9.1f} {change:+8.1f} "
              f"{first['count']:>7} {second['count']:>7}{marker}")
        if abs(change) > args.limit:
            over.append(name)
    write(f"  * the worst slacks differ by more than {args.limit:g} ps")
    table_end = len(out)
    write("")
    write("Each path below is timed in both builds. Cells of the shared global placement are paired by name.")
    write("Cells added later (clock tree, repair and hold buffers) are never paired, because each build numbers")
    write("its own. A change is the spared build's delay less the bare build's, and the part of the slack that")
    write(f"each piece of the path gives is signed so that a negative value costs the first-named build. A spare")
    write(f"group is named where one lies within {args.spare_reach:g} um of the point in the spared build.")
    write("")

    wanted = set()
    for dump in (spared, bare, spared_pairs):
        wanted |= set(dump["nets"])
    lengths = {"spared": read_net_lengths(args.spared_def, wanted), "bare": read_net_lengths(args.bare_def, wanted)}
    comparison = Comparison(args, shared, spared["spares"])
    for name in over:
        write("=" * 120)
        write(f"CLASS {name}")
        for title, first, second, names in (
                ("worst path of the spared build", spared, bare, ("spared", "bare")),
                ("worst path of the bare build", bare, spared_pairs, ("bare", "spared"))):
            own = first["paths"].get(("own", name))
            other = second["paths"].get(("other", name))
            if own is None or other is None:
                fail(f"class {name}: the {title} or its pair in the other build is missing")
            if (own["start"], own["end"]) != (other["start"], other["end"]):
                fail(f"class {name}: the {title} names other pins in the two dumps")
            comparison.sides(names, (own, other), (first, second), tuple(layouts[side] for side in names),
                             tuple(lengths[side] for side in names))
            write_comparison(write, title, comparison)
    if not over:
        write(f"No class differs by more than {args.limit:g} ps, so no path is compared point by point.")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out[:table_end]))
    print(f"spare cost: {len(over)} classes compared point by point in {args.out}")


if __name__ == "__main__":
    main()
