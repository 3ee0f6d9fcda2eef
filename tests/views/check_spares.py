import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser(description="Check the spare list against the final DEF.")
parser.add_argument("--csv", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for pin directions")
args = parser.parse_args()

COLUMNS = ["instance", "cell", "x_um", "y_um", "orient", "pin", "direction", "net", "state", "tie"]
SPARE = re.compile(r"^spare_\d+_\w+$")
TIE_CELL = re.compile(r"^TIE(HI|LO)")

failures = 0


def check(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name:<20} {detail}")
    if not passed:
        failures += 1


def give_up(name, detail):
    check(name, False, detail)
    print(f"{failures} spare list check(s) failed")
    sys.exit(1)


def summary(faults, fine):
    return "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "") if faults else fine


# CELL PINS
# Signal pins only; the supply pins are dropped.
directions = collections.defaultdict(dict)
supplies = set()
try:
    for path in args.lef:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    supplies.add((macro, pin))
                elif words[0] == "END" and words[1] == pin:
                    pin = None
except OSError as error:
    give_up("lef_reads", str(error))
for macro, pin in supplies:
    directions[macro].pop(pin, None)

# DEF
# The connections of a net stand ahead of its first '+'; the wiring after it is not read.
units = None
cells = {}
pins_of_net = {}
net_of_pin = {}
clock_nets = set()
try:
    with open(args.def_file) as lines:
        section = None
        entry = ""
        name = None
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith(("COMPONENTS ", "NETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                entry += line
                if line.rstrip().endswith(";"):
                    words = entry.split()
                    entry = ""
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                    cells[words[1]] = (words[2], place.group(2, 3, 4) if place else None)
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name, rest = (stripped[2:].split(None, 1) + [""])[:2]
                pins_of_net[name] = []
                connecting = True
            elif name is None:
                continue
            else:
                rest = stripped
            if connecting:
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", re.split(r"[+;]", rest)[0]):
                    pins_of_net[name].append((instance, pin))
                    net_of_pin[(instance, pin)] = name
                connecting = "+" not in rest and ";" not in rest
            if "+ USE CLOCK" in stripped:
                clock_nets.add(name)
            if stripped.endswith(";"):
                name = None
except OSError as error:
    give_up("def_reads", str(error))
if units is None or not cells or not pins_of_net:
    give_up("def_reads", f"no units, components or nets in {args.def_file}")

# SPARE LIST
try:
    with open(args.csv, newline="") as table:
        reader = csv.DictReader(table)
        rows = list(reader)
        header = reader.fieldnames or []
except (OSError, csv.Error) as error:
    give_up("list_reads", str(error))
if header != COLUMNS or not rows:
    give_up("list_reads", f"columns {header}, {len(rows)} rows; expected {COLUMNS}")
listed = collections.OrderedDict()
for row in rows:
    listed.setdefault(row["instance"], []).append(row)

in_def = sorted(name for name in cells if SPARE.match(name))
if not in_def:
    give_up("spares_listed", f"no spare cells in {args.def_file}")


# A net that holds the pin alone counts as none, as in the list.
def net_name(instance, pin):
    net = net_of_pin.get((instance, pin), "")
    return net if len(pins_of_net.get(net, [])) > 1 else ""


def others(instance, pin):
    net = net_of_pin.get((instance, pin))
    return [other for other in pins_of_net.get(net, []) if other != (instance, pin)]


def pin_direction(instance, pin):
    if instance == "PIN":
        return "input"
    return directions.get(cells[instance][0], {}).get(pin, "") if instance in cells else ""


# PRESENCE
# Every spare of the DEF is listed, each with every signal pin of its cell once.
faults = []
missing = [name for name in in_def if name not in listed]
extra = [name for name in listed if name not in cells]
if missing:
    faults.append(f"not listed: {' '.join(missing[:5])}")
if extra:
    faults.append(f"not in the DEF: {' '.join(extra[:5])}")
for name, spare_rows in listed.items():
    if name not in cells:
        continue
    pins = collections.Counter(row["pin"] for row in spare_rows)
    expected = set(directions.get(cells[name][0], {}))
    if not expected:
        faults.append(f"{name}: no LEF for {cells[name][0]}")
    elif set(pins) != expected or max(pins.values()) > 1:
        faults.append(f"{name}: pins {sorted(pins.elements())}, cell has {sorted(expected)}")
check("spares_listed", not faults, summary(faults, f"{len(in_def)} spares, each listed with every signal pin once"))

# PLACE
faults = []
for name, spare_rows in listed.items():
    if name not in cells:
        continue
    master, place = cells[name]
    x, y, orient = place or (0, 0, "unplaced")
    actual = (master, f"{int(x) / units:.3f}", f"{int(y) / units:.3f}", orient)
    for row in spare_rows:
        listed_place = (row["cell"], row["x_um"], row["y_um"], row["orient"])
        if listed_place != actual:
            faults.append(f"{name} listed {' '.join(listed_place)}, DEF {' '.join(actual)}")
            break
check("spare_cells", not faults, summary(faults, f"{len(listed)} spares with the DEF's cell, place and orientation"))

# PIN STATES
STATES = {"input": ("tied", "clock", "used"), "output": ("open", "tie", "used")}
faults = []
for row in rows:
    actual = pin_direction(row["instance"], row["pin"])
    if row["direction"] != actual or row["state"] not in STATES.get(actual, ()):
        faults.append(f"{row['instance']}/{row['pin']} {row['direction']} {row['state']}, cell pin {actual or 'unknown'}")
check("pin_states", not faults, summary(faults, "inputs tied, on the clock or used; outputs open, tie or used"))

# TIED INPUTS
# The net must be the listed one, driven by the listed spare tie alone and reach spare cells only.
faults = []
tied = [row for row in rows if row["state"] == "tied"]
for row in tied:
    pin = f"{row['instance']}/{row['pin']}"
    net = net_name(row["instance"], row["pin"])
    if net != row["net"]:
        faults.append(f"{pin} on {net or 'no net'}, listed {row['net']}")
        continue
    drivers = [other for other in others(row["instance"], row["pin"]) if pin_direction(*other) != "input"]
    tie_drivers = [other for other in drivers if other[0] in cells and SPARE.match(other[0])
                   and TIE_CELL.match(cells[other[0]][0])]
    strangers = [f"{instance}/{name}" for instance, name in pins_of_net[net] if not SPARE.match(instance)]
    if len(drivers) != 1 or drivers != tie_drivers or drivers[0][0] != row["tie"]:
        faults.append(f"{pin} on {net} driven by {' '.join(f'{i}/{p}' for i, p in drivers) or 'nothing'}, "
                      f"listed {row['tie']}")
    elif strangers and f"{net} reaches {' '.join(strangers[:3])}" not in faults:
        faults.append(f"{net} reaches {' '.join(strangers[:3])}")
check("tied_inputs", bool(tied) and not faults,
      summary(faults, f"{len(tied)} inputs, each on a net driven by its listed spare tie alone and reaching spares only")
      if tied else "no input is listed as tied")

# TIE OUTPUTS AND THE CLOCK
faults = []
for row in rows:
    pin = f"{row['instance']}/{row['pin']}"
    net = net_name(row["instance"], row["pin"])
    if row["state"] == "tie":
        strangers = [f"{instance}/{name}" for instance, name in others(row["instance"], row["pin"])
                     if not SPARE.match(instance)]
        if net != row["net"] or not TIE_CELL.match(row["cell"]) or strangers:
            faults.append(f"{pin} ({row['cell']}) on {net or 'no net'} reaching "
                          f"{' '.join(strangers[:3]) or 'spares only'}, listed as a spare tie on {row['net']}")
    elif row["state"] == "clock":
        drivers = [other for other in others(row["instance"], row["pin"]) if pin_direction(*other) != "input"]
        if net != row["net"] or net not in clock_nets or len(drivers) != 1 or drivers[0][0] == "PIN":
            faults.append(f"{pin} on {net or 'no net'} driven by "
                          f"{' '.join(f'{i}/{p}' for i, p in drivers) or 'nothing'}, listed clock leaf {row['net']}")
clocks = sum(row["state"] == "clock" for row in rows)
check("ties_and_clocks", not faults, summary(faults, f"tie outputs on their listed nets, {clocks} flop clocks on their "
                                                     "listed leaf nets"))

# OPEN OUTPUTS
faults = []
opened = [row for row in rows if row["state"] == "open"]
for row in opened:
    loads = others(row["instance"], row["pin"])
    if loads or row["net"]:
        faults.append(f"{row['instance']}/{row['pin']} on {net_name(row['instance'], row['pin'])} with "
                      f"{len(loads)} loads, listed open{' on ' + row['net'] if row['net'] else ''}")
check("open_outputs", not faults, summary(faults, f"{len(opened)} outputs listed open, none with a load"))

# USED SPARES
# A spare that a revision rewired must stand on exactly the listed nets, pin by pin.
faults = []
used = [name for name, spare_rows in listed.items() if any(row["state"] == "used" for row in spare_rows)]
for name in used:
    for row in listed[name]:
        if net_name(name, row["pin"]) != row["net"]:
            faults.append(f"{name}/{row['pin']} on {net_name(name, row['pin']) or 'no net'}, "
                          f"listed {row['net'] or 'open'}")
check("used_spares", not faults, summary(faults, f"{len(used)} used spares, each on exactly its listed nets"))

if failures:
    print(f"{failures} spare list check(s) failed")
    sys.exit(1)
