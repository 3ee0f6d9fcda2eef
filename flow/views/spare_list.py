import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description="Write the list of the block's spare cells from the final DEF.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions and sizes")
parser.add_argument("--csv", required=True)
args = parser.parse_args()

SPARE = re.compile(r"^(spare_\d+)_(\w+)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
TIE_CLASSES = ("CORE TIELOW", "CORE TIEHIGH")


# LEF
# Only each macro's class, size and signal pins are read.
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin["name"]:
                        if pin["use"] not in ("POWER", "GROUND"):
                            master["pins"][pin["name"]] = pin["direction"]
                        pin = None
                    elif pin is None and words[1] in masters and masters[words[1]] is master:
                        master = None
    return masters


# DEF
# Components with their place, and the pins of each net. Wiring is skipped.
def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    entry = ""
    net = None
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                words = entry.split()
                entry = ""
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                components[words[1]] = {
                    "master": words[2],
                    "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
                }
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net = {"name": stripped.split()[1], "pins": [], "header": True}
                nets[net["name"]] = net
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if net is None:
                continue
            if net["header"]:
                words = stripped.split()
                at = 0
                while at < len(words):
                    if words[at] == "(" and at + 3 < len(words) and words[at + 3] == ")":
                        net["pins"].append((words[at + 1], words[at + 2]))
                        at += 4
                    elif words[at] in ("+", ";"):
                        net["header"] = False
                        break
                    else:
                        at += 1
            if stripped.endswith(";"):
                net = None
    if units is None or not components or not nets:
        sys.exit(f"spare list: no units, components or nets in {path}")
    return units, components, nets


masters = read_lef(args.lef)
units, components, nets = read_def(args.def_file)

net_of = {}
for net in nets.values():
    for pin in net["pins"]:
        net_of[pin] = net


def lef_of(name):
    master = components[name]["master"]
    if master not in masters:
        sys.exit(f"spare list: no LEF for {master} of {name}")
    return masters[master]


def direction(instance, pin):
    if instance == "PIN":
        return "INPUT"
    return lef_of(instance)["pins"].get(pin, "")


spares = {name: SPARE.match(name).group(1) for name in components if SPARE.match(name)}
if not spares:
    sys.exit(f"spare list: no spare cells in {args.def_file}")


# PIN STATES
# An input on a net driven by a spare tie alone is tied, and the tie is named. A tie's output that
# reaches spares only is tie, the flop's clock pin is clock, a pin with nothing else on its net is
# open, and any other pin is used, as after a metal change.
def pin_state(name, pin, pin_direction):
    net = net_of.get((name, pin))
    if net is None or len(net["pins"]) < 2:
        return "", "open", ""
    others = [other for other in net["pins"] if other != (name, pin)]
    if pin == "CLK":
        return net["name"], "clock", ""
    if pin_direction == "INPUT":
        drivers = [other for other in others if direction(*other) == "OUTPUT"]
        if len(drivers) == 1 and drivers[0][0] in spares and lef_of(drivers[0][0])["class"] in TIE_CLASSES:
            return net["name"], "tied", drivers[0][0]
    elif lef_of(name)["class"] in TIE_CLASSES and all(other[0] in spares for other in others):
        return net["name"], "tie", ""
    return net["name"], "used", ""


rows = []
for name in sorted(spares, key=lambda name: (spares[name], components[name]["place"] or (0, 0, ""))):
    component = components[name]
    if component["place"] is None:
        sys.exit(f"spare list: {name} is not placed")
    x, y, orient = component["place"]
    for pin, pin_direction in lef_of(name)["pins"].items():
        net, state, tie = pin_state(name, pin, pin_direction)
        rows.append({
            "instance": name,
            "cell": component["master"],
            "x_um": f"{x / units:.3f}",
            "y_um": f"{y / units:.3f}",
            "orient": orient,
            "pin": pin,
            "direction": pin_direction.lower(),
            "net": net,
            "state": state,
            "tie": tie,
        })

with open(args.csv, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)


# SUMMARY
def box(name):
    x, y, orient = components[name]["place"]
    width, height = lef_of(name)["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


groups = {}
for name, group in spares.items():
    x0, y0, x1, y1 = box(name)
    if group in groups:
        gx0, gy0, gx1, gy1 = groups[group]
        groups[group] = (min(gx0, x0), min(gy0, y0), max(gx1, x1), max(gy1, y1))
    else:
        groups[group] = (x0, y0, x1, y1)
centres = {group: ((x0 + x1) / 2, (y0 + y1) / 2) for group, (x0, y0, x1, y1) in groups.items()}

area = sum(lef_of(name)["size"][0] * lef_of(name)["size"][1] for name in spares)
used = sorted({row["instance"] for row in rows if row["state"] == "used"})

# Distances run from the centre of each placed logic cell to the centre of the nearest group.
farthest = (-1.0, "", "")
for name, component in components.items():
    if name in spares or component["place"] is None:
        continue
    lef_class = lef_of(name)["class"]
    if not lef_class.startswith("CORE") or lef_class in PHYSICAL_CLASSES:
        continue
    x0, y0, x1, y1 = box(name)
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    group, distance = min(((group, abs(cx - gx) + abs(cy - gy)) for group, (gx, gy) in centres.items()),
                          key=lambda item: item[1])
    if distance > farthest[0]:
        farthest = (distance, name, group)

print(f"spare list: {len(groups)} groups, {len(spares)} spares, {area:.2f} um2, {len(used)} used"
      f"{' (' + ' '.join(used) + ')' if used else ''}; farthest cell {farthest[1]} is {farthest[0]:.2f} um"
      f" from {farthest[2]}, the nearest group (Manhattan, centre to centre)")
print(f"spare list: {len(rows)} pins of {len(spares)} spares in {args.csv}")
