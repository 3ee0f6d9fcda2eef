import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser(description="Compare two Liberty models of the block at one corner, arc by arc.")
parser.add_argument("--base", required=True, help="model of the earlier release")
parser.add_argument("--model", required=True, help="model to compare with it")
parser.add_argument("--report", required=True)
parser.add_argument("--top", type=int, default=10, help="arcs printed to the log")
args = parser.parse_args()

failures = set()


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name:<20} {detail}")
    if not passed:
        failures.add(name)


def give_up(name, detail):
    check(name, False, detail)
    print(f"{len(failures)} Liberty comparison check(s) failed")
    sys.exit(1)


# READER
TOKEN = re.compile(r'(?P<space>[ \t\r\n]+|\\\r?\n)|(?P<comment>/\*.*?\*/)|(?P<string>"(?:[^"\\\n]|\\.)*")'
                   r'|(?P<punct>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class ParseError(Exception):
    pass


def tokens_of(path):
    with open(path) as source:
        text = source.read()
    tokens = []
    line = 1
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            bad_line = text.count("\n", 0, at) + 1
            raise ParseError(f"{path} line {bad_line}: cannot read '{text[at:at + 40].splitlines()[0]}'")
        kind = match.lastgroup
        if kind in ("word", "string", "punct"):
            value = match.group()
            if kind == "string":
                value = value[1:-1].replace("\\\n", "")
            tokens.append((kind, value, line))
        line += match.group().count("\n")
        at = match.end()
    return tokens


def read_liberty(path):
    tokens = tokens_of(path)
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("end", "", tokens[-1][2] if tokens else 0)

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end":
            raise ParseError(f"{path} line {token[2]}: the file ends inside a group")
        if expected is not None and token[1] != expected:
            raise ParseError(f"{path} line {token[2]}: expected '{expected}', found '{token[1]}'")
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        while peek()[1] != ")":
            kind, value, line = take()
            if kind == "punct":
                raise ParseError(f"{path} line {line}: unexpected '{value}' in a list")
            values.append(value)
            if peek()[1] == ",":
                take(",")
            elif peek()[1] != ")":
                raise ParseError(f"{path} line {peek()[2]}: expected ',' or ')', found '{peek()[1]}'")
        take(")")
        return values

    def statements(group):
        while peek()[1] != "}":
            kind, name, line = take()
            if kind != "word":
                raise ParseError(f"{path} line {line}: a statement cannot start with '{name}'")
            if peek()[1] == ":":
                take(":")
                words = []
                while peek()[1] != ";" and peek()[2] == line and peek()[0] != "end":
                    words.append(take()[1])
                if not words or peek()[1] != ";":
                    raise ParseError(f"{path} line {line}: attribute {name} is not closed by ';'")
                take(";")
                group.simple[name] = " ".join(words)
            elif peek()[1] == "(":
                values = arguments()
                if peek()[1] == "{":
                    take("{")
                    child = Group(name, values, line)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ParseError(f"{path} line {line}: '{name}' is followed by '{peek()[1]}'")

    kind, name, line = take()
    if name != "library":
        raise ParseError(f"{path} line {line}: the file does not start with a library group")
    library = Group("library", arguments(), line)
    take("{")
    statements(library)
    take("}")
    if peek()[0] != "end":
        raise ParseError(f"{path} line {peek()[2]}: text after the library group")
    return library


# UNITS
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0, "10ns": 10000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}


def units(library, path):
    time = library.simple.get("time_unit", "1ns").replace(" ", "").lower()
    load = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
    if time not in TIME_UNITS or len(load) != 2 or load[1].lower() not in CAP_UNITS:
        raise ParseError(f"{path}: time unit '{time}' or load unit {load} is not known")
    return TIME_UNITS[time], float(load[0]) * CAP_UNITS[load[1].lower()]


# MODEL
# Electrical numbers of a pin are listed as differences, and every other pin attribute must match.
PIN_NUMBERS = {"capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
               "fall_capacitance_range", "max_transition", "min_transition", "max_capacitance",
               "min_capacitance", "max_fanout", "fanout_load", "min_period", "min_pulse_width_high",
               "min_pulse_width_low"}
CAP_NUMBERS = {"capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
               "fall_capacitance_range", "max_capacitance", "min_capacitance"}
ARC_KEYS = ("related_pin", "related_bus_pins", "timing_type", "timing_sense", "when", "sdf_cond")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")


def index_of(variable, text, scales):
    time_scale, cap_scale = scales
    scale = time_scale if "transition" in variable else cap_scale if "capacitance" in variable else 1.0
    return [float(value) * scale for value in text.split(",")]


def table_of(group, templates, path, scales):
    template = group.names[0] if group.names else "scalar"
    axes = []
    if template != "scalar":
        if template not in templates:
            raise ParseError(f"{path} line {group.line}: table {group.kind} names no known template '{template}'")
        axes = [list(axis) for axis in templates[template]]
    for number in range(1, 4):
        override = group.complex.get(f"index_{number}")
        if override:
            if number > len(axes):
                raise ParseError(f"{path} line {group.line}: index_{number} beyond the template's variables")
            axes[number - 1][1] = index_of(axes[number - 1][0], override[0][0], scales)
    rows = group.complex.get("values")
    if not rows or len(rows) != 1:
        raise ParseError(f"{path} line {group.line}: table {group.kind} has no single values list")
    try:
        numbers = [[float(value) * scales[0] for value in row.split(",")] for row in rows[0]]
    except ValueError:
        raise ParseError(f"{path} line {group.line}: table {group.kind} holds a value that is not a number")
    shape = [len(index) for _, index in axes]
    if len(axes) > 2:
        raise ParseError(f"{path} line {group.line}: table {group.kind} has {len(axes)} variables, at most 2 are read")
    if len(axes) == 0:
        fits = len(numbers) == 1 and len(numbers[0]) == 1
    elif len(axes) == 1:
        fits = len(numbers) == 1 and len(numbers[0]) == shape[0]
    else:
        fits = len(numbers) == shape[0] and all(len(row) == shape[1] for row in numbers)
    if not fits:
        raise ParseError(f"{path} line {group.line}: table {group.kind} does not fit its index {shape}")

    # Variables are put in name order, so that a swapped template still compares.
    if len(axes) == 2 and axes[0][0] > axes[1][0]:
        axes.reverse()
        numbers = [list(column) for column in zip(*numbers)]
    if len(axes) == 1:
        numbers = [[value] for value in numbers[0]]
    return axes, numbers


def arc_name(pin, key):
    related, bus_pins, timing_type, sense, when, sdf_cond = key[:6]
    text = f"{pin} from {related or bus_pins or '-'} {timing_type or 'combinational'}"
    if sense:
        text += f" {sense}"
    if when:
        text += f" when {when}"
    if sdf_cond:
        text += f" sdf_cond {sdf_cond}"
    if len(key) > 6:
        text += f" #{key[6]}"
    return text


def read_model(path):
    library = read_liberty(path)
    scales = units(library, path)
    time_scale, cap_scale = scales
    templates = {}
    for template in library.children("lu_table_template"):
        variables = []
        for number in range(1, 4):
            variable = template.simple.get(f"variable_{number}")
            if variable is None:
                break
            index = template.complex.get(f"index_{number}")
            if not index:
                raise ParseError(f"{path} line {template.line}: template has variable_{number} without index_{number}")
            variables.append((variable, index_of(variable, index[0][0], scales)))
        templates[template.names[0]] = variables
    bus_types = {}
    for bus_type in library.children("type"):
        bus_types[bus_type.names[0]] = tuple(bus_type.simple.get(field) for field in ("bit_width", "bit_from", "bit_to"))
    cells = library.children("cell")
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, a block model has one")
    cell = cells[0]

    model = {
        "library": library.names[0] if library.names else "",
        "corner": {name: library.simple.get(name) for name in ("nom_process", "nom_temperature", "nom_voltage")},
        "cell": cell.names[0] if cell.names else "",
        "area": cell.simple.get("area", "unset"),
        "pins": {},
        "buses": {},
        "arcs": {},
    }

    def add_pin(group, owner):
        for name in group.names:
            if name in model["pins"]:
                raise ParseError(f"{path} line {group.line}: pin {name} is defined twice")
            attributes = {}
            numbers = {}
            for attribute, value in group.simple.items():
                if attribute in PIN_NUMBERS:
                    numbers[attribute] = float(value) * (cap_scale if attribute in CAP_NUMBERS else time_scale)
                else:
                    attributes[attribute] = value
            if owner is not None:
                attributes.setdefault("direction", owner.simple.get("direction"))
            for attribute, values in group.complex.items():
                if attribute in PIN_NUMBERS:
                    for bound, value in zip(("low", "high"), values[0]):
                        numbers[f"{attribute}_{bound}"] = float(value) * cap_scale
                else:
                    attributes[attribute] = " ".join(",".join(entry) for entry in values)
            member = f"{owner.kind} {owner.names[0]}" if owner is not None else ""
            model["pins"][name] = {"attributes": attributes, "numbers": numbers, "member": member}
            add_arcs(name, group)

    def add_arcs(name, group):
        seen = {}
        for timing in group.children("timing"):
            key = tuple(" ".join(timing.simple.get(field, "").split()) for field in ARC_KEYS)
            seen[key] = seen.get(key, 0) + 1
            if seen[key] > 1:
                key = key + (seen[key],)
            tables = {}
            for table in timing.groups:
                if "values" not in table.complex:
                    continue
                if table.kind in tables:
                    raise ParseError(f"{path} line {table.line}: table {table.kind} appears twice in one arc")
                tables[table.kind] = table_of(table, templates, path, scales)
            model["arcs"][(name, key)] = {"tables": tables}

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group, None)
        elif group.kind in ("bus", "bundle"):
            bus_name = group.names[0]
            width = bus_types.get(group.simple.get("bus_type"), (None, None, None))
            members = group.complex.get("members", [[]])[0]
            model["buses"][bus_name] = {"kind": group.kind, "direction": group.simple.get("direction"),
                                        "range": width if group.kind == "bus" else tuple(members)}
            for pin in group.children("pin"):
                add_pin(pin, group)
            add_arcs(bus_name, group)
    return model


try:
    base = read_model(args.base)
    model = read_model(args.model)
except (OSError, ParseError, ValueError, IndexError) as error:
    give_up("reads", str(error))
check("reads", True, f"{args.base} and {args.model}")

# CELL AND CORNER


def corner_name(side):
    corner = side["corner"]
    return (f"library {side['library']} cell {side['cell']}, process {corner['nom_process']}, "
            f"{corner['nom_temperature']} C, {corner['nom_voltage']} V")


same_cell = corner_name(base) == corner_name(model)
check("corner", same_cell, corner_name(base) if same_cell else f"{corner_name(base)}, against {corner_name(model)}")

# PINS
missing = sorted(set(base["pins"]) - set(model["pins"]))
extra = sorted(set(model["pins"]) - set(base["pins"]))
for name in missing:
    check("pins", False, f"missing {name} ({base['pins'][name]['attributes'].get('direction')})")
for name in extra:
    check("pins", False, f"extra {name} ({model['pins'][name]['attributes'].get('direction')})")
if not base["pins"]:
    check("pins", False, f"no pins in {args.base}")
if not (missing or extra or not base["pins"]):
    check("pins", True, f"{len(base['pins'])} pins in each model")

faults = []
for name in sorted(set(base["pins"]) & set(model["pins"])):
    before, after = base["pins"][name], model["pins"][name]
    if before["member"] != after["member"]:
        faults.append(f"{name} in {before['member'] or 'no bus'}, now in {after['member'] or 'no bus'}")
    for attribute in sorted(set(before["attributes"]) | set(after["attributes"])):
        old, new = before["attributes"].get(attribute), after["attributes"].get(attribute)
        if old != new:
            faults.append(f"{name} {attribute} {old or 'unset'}, now {new or 'unset'}")
for name in sorted(set(base["buses"]) | set(model["buses"])):
    old, new = base["buses"].get(name), model["buses"].get(name)
    if old != new:
        faults.append(f"bus {name} {old or 'missing'}, now {new or 'missing'}")
for fault in faults:
    check("pin_attributes", False, fault)
if not faults:
    clocks = sorted(name for name, pin in base["pins"].items() if pin["attributes"].get("clock") == "true")
    check("pin_attributes", True, f"same direction, bus membership and flags, {len(base['buses'])} buses, clock pins {clocks}")

# ARCS
missing = sorted(set(base["arcs"]) - set(model["arcs"]))
extra = sorted(set(model["arcs"]) - set(base["arcs"]))
for pin, key in missing:
    check("arcs", False, f"missing {arc_name(pin, key)}")
for pin, key in extra:
    check("arcs", False, f"extra {arc_name(pin, key)}")
if not base["arcs"] or not model["arcs"]:
    check("arcs", False, f"no timing arcs read ({len(base['arcs'])} and {len(model['arcs'])})")
elif not (missing or extra):
    check("arcs", True, f"{len(base['arcs'])} arcs in each model, by pin, related pin, type, sense and condition")


# TABLES
# A table whose index moved is read at the points of both indexes inside the range they share, by
# linear interpolation as the timer does. Points outside that range would only show extrapolation.
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[at], index[at + 1]
    weight = (point - low) / (high - low) if high != low else 0.0
    return values[at] + weight * (values[at + 1] - values[at])


def sample(axes, numbers, points):
    if len(axes) < 2:
        column = [row[0] for row in numbers]
        return [[interpolate(axes[0][1], column, x) if axes else column[0]] for x in points[0]]
    rows = [[interpolate(axes[1][1], row, y) for y in points[1]] for row in numbers]
    return [[interpolate(axes[0][1], [row[j] for row in rows], x) for j in range(len(points[1]))] for x in points[0]]


def shared_points(first, second):
    if len(first) == 1:
        return second
    if len(second) == 1:
        return first
    low, high = max(first[0], second[0]), min(first[-1], second[-1])
    points = sorted(value for value in set(first) | set(second) if low <= value <= high)
    return points or sorted(set(first) | set(second))


def difference(before, after):
    (old_axes, old_numbers), (new_axes, new_numbers) = before, after
    if [name for name, _ in old_axes] != [name for name, _ in new_axes]:
        return None
    if all(old[1] == new[1] for old, new in zip(old_axes, new_axes)):
        changes = [new - old for old_row, new_row in zip(old_numbers, new_numbers) for old, new in zip(old_row, new_row)]
        return changes, False
    points = [shared_points(old[1], new[1]) for old, new in zip(old_axes, new_axes)] or [[0.0]]
    if len(points) == 1:
        points.append([0.0])
    old_grid = sample(old_axes, old_numbers, points)
    new_grid = sample(new_axes, new_numbers, points)
    changes = [new - old for old_row, new_row in zip(old_grid, new_grid) for old, new in zip(old_row, new_row)]
    return changes, True


# Changes below the models' printed resolution of 0.01 ps are rounding, and are not counted.
RESOLUTION = 0.005
rows = []
table_faults = []
extremes = {group: [0.0, 0.0, ""] for group in ("delay", "transition", "constraint")}
moved_indexes = 0
for arc in sorted(set(base["arcs"]) & set(model["arcs"])):
    old_tables, new_tables = base["arcs"][arc]["tables"], model["arcs"][arc]["tables"]
    if set(old_tables) != set(new_tables):
        table_faults.append(f"{arc_name(*arc)} has tables {sorted(old_tables)}, now {sorted(new_tables)}")
        continue
    if not old_tables:
        table_faults.append(f"{arc_name(*arc)} has no tables")
        continue
    largest = {}
    moved = False
    for table in sorted(old_tables):
        result = difference(old_tables[table], new_tables[table])
        if result is None:
            table_faults.append(f"{arc_name(*arc)} {table} variables "
                                f"{[name for name, _ in old_tables[table][0]]}, now {[name for name, _ in new_tables[table][0]]}")
            continue
        changes, interpolated = result
        moved = moved or interpolated
        largest[table] = max(changes, key=abs)
        group = "delay" if table in DELAY_TABLES else "transition" if table in TRANSITION_TABLES else \
            "constraint" if table in CONSTRAINT_TABLES else None
        if group:
            if max(changes) > extremes[group][0]:
                extremes[group][0] = max(changes)
            if min(changes) < extremes[group][1]:
                extremes[group][1] = min(changes)
    moved_indexes += moved
    rows.append((max((abs(value) for value in largest.values()), default=0.0), arc, largest, moved))
for fault in table_faults:
    check("tables", False, fault)
if not table_faults:
    check("tables", bool(rows), f"{len(rows)} arcs compared table by table, {moved_indexes} of them on a moved index")

# REPORT
rows.sort(key=lambda row: (-row[0], row[1]))
changed = sum(1 for row in rows if row[0] >= RESOLUTION)
summary = (f"{len(base['pins'])} pins, {len(rows)} arcs, {changed} arcs changed; "
           f"delay +{extremes['delay'][0]:.2f}/{extremes['delay'][1]:.2f} ps, "
           f"transition +{extremes['transition'][0]:.2f}/{extremes['transition'][1]:.2f} ps, "
           f"constraint +{extremes['constraint'][0]:.2f}/{extremes['constraint'][1]:.2f} ps")
columns = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
lines = [f"base  {args.base}", f"model {args.model}", f"summary: {summary}", ""]
lines.append(f"{'largest':>8} " + " ".join(f"{name:>15}" for name in columns) + "  arc")
for size, arc, largest, moved in rows:
    cells = " ".join(f"{largest[name]:>+15.2f}" if name in largest else f"{'':>15}" for name in columns)
    others = " ".join(f"{name} {value:+.2f}" for name, value in sorted(largest.items()) if name not in columns)
    lines.append(f"{size:>8.2f} {cells}  {arc_name(*arc)}{' (moved index)' if moved else ''}{'  ' + others if others else ''}")

# Pin numbers and area
lines.append("")
lines.append(f"area {base['area']} um2, now {model['area']} um2")
capacitance = {}
for name in sorted(set(base["pins"]) & set(model["pins"])):
    old, new = base["pins"][name]["numbers"], model["pins"][name]["numbers"]
    for attribute in sorted(set(old) | set(new)):
        if old.get(attribute) != new.get(attribute):
            lines.append(f"pin {name} {attribute} {old.get(attribute, 'unset')}, now {new.get(attribute, 'unset')}")
    if "capacitance" in old and "capacitance" in new and old["capacitance"] != new["capacitance"]:
        capacitance[name] = new["capacitance"] - old["capacitance"]
largest_pin = max(capacitance, key=lambda name: abs(capacitance[name]), default=None)
pin_summary = (f"{len(capacitance)} pins with a changed capacitance"
               + (f", largest {largest_pin} {capacitance[largest_pin]:+.4f} fF" if largest_pin else ""))
lines.insert(3, f"capacitance: {pin_summary}")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")

print(f"summary: {summary}")
print(f"capacitance: {pin_summary}")
for size, arc, largest, moved in rows[:args.top]:
    tables = ", ".join(f"{name} {value:+.2f}" for name, value in sorted(largest.items()))
    print(f"  {size:8.2f} ps  {arc_name(*arc)}: {tables}")
print(f"report {args.report}")
if failures:
    print(f"{len(failures)} Liberty comparison check(s) failed")
    sys.exit(1)
