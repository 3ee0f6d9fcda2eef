import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser(description="Check that the pin list has every port of the netlist once.")
parser.add_argument("--csv", required=True)
parser.add_argument("--netlist", required=True)
args = parser.parse_args()

failures = 0


def check(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name:<20} {detail}")
    if not passed:
        failures += 1


# NETLIST PORTS
# The declarations stand at the top of the module, ahead of the first wire.
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
ports = {}
with open(args.netlist) as netlist:
    for line in netlist:
        if line.lstrip().startswith(("wire", "endmodule")):
            break
        match = DECLARATION.match(line)
        if not match:
            continue
        direction, high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
if not ports:
    sys.exit(f"pin check: no port declarations in {args.netlist}")

# PIN LIST
with open(args.csv, newline="") as table:
    rows = list(csv.DictReader(table))
counts = collections.Counter(row["name"] for row in rows)
missing = sorted(set(ports) - set(counts))
extra = sorted(set(counts) - set(ports))
twice = sorted(name for name, count in counts.items() if count > 1)
check("ports_once", not (missing or extra or twice) and rows,
      f"missing {missing[:5]}, not in the netlist {extra[:5]}, listed more than once {twice[:5]}"
      if missing or extra or twice else f"{len(ports)} port bits, each listed once")

# FIELDS
faults = []
widths = collections.Counter(row["bus"] for row in rows)
for row in rows:
    name = row["name"]
    if name in ports and row["direction"] != ports[name]:
        faults.append(f"{name} {row['direction']}, netlist {ports[name]}")
    if row["edge"] not in ("north", "south", "east", "west") or not re.fullmatch(r"M\d", row["layer"]):
        faults.append(f"{name} edge '{row['edge']}' layer '{row['layer']}'")
    try:
        float(row["x_um"]), float(row["y_um"])
    except ValueError:
        faults.append(f"{name} location '{row['x_um']}, {row['y_um']}'")
    if row["width"] != str(widths[row["bus"]]):
        faults.append(f"{name} width {row['width']}, {widths[row['bus']]} bits listed")
    if row["delay"] and not (row["clock"] and row["max_ps"] and row["min_ps"]):
        faults.append(f"{name} {row['delay']} delay without its clock or bounds")
check("pin_fields", not faults, "; ".join(faults[:5]) if faults else
      "direction, edge, layer, location and width on every row, each delay with its clock")

if failures:
    print(f"{failures} pin list check(s) failed")
    sys.exit(1)
