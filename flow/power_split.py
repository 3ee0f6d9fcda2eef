#!/usr/bin/env python3
"""Split the sign-off's power of each build into standard cells, the SRAMs by their models and the
SRAMs at the assumed figures, and print the figure for the chip's budget.

The sign-off adds the assumed SRAM figures of the configuration to the power that the SRAM models
give themselves, so its total counts the SRAMs twice. The chip's budget takes the standard cells,
clock tree included, and the assumed SRAM power only.
"""

import argparse
import csv
import json
import os
import re
import sys

SRAMS = ("fakeram7_256x34", "fakeregfile_128x64")


def assumed_figures(config):
    """SRAM figures in mW from the configuration's [power] table."""
    figures = {}
    for line in open(config):
        match = re.match(r"\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in SRAMS if name not in figures]
    if missing:
        sys.exit(f"power split: {config} gives no assumed power for {', '.join(missing)}")
    return figures


def split(name, config, folder):
    report = os.path.join(folder, "report.json")
    instances = os.path.join(folder, "power", "instances.tsv")
    for path in (report, instances):
        if not os.path.isfile(path):
            sys.exit(f"power split: {path} is missing, run the sign-off of {name}")
    power = json.load(open(report))["checks"]["power"]
    if power["status"] != "pass" or "power_mw" not in power["figures"]:
        sys.exit(f"power split: the power check of {name} did not pass")
    total = power["figures"]["power_mw"]["value"]

    cells = 0.0
    models = 0.0
    counts = {sram: 0 for sram in SRAMS}
    with open(instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = float(row["total_w"])
            if row["cell"] in SRAMS:
                models += watts
                counts[row["cell"]] += 1
            else:
                cells += watts
    cells *= 1e3
    models *= 1e3
    figures = assumed_figures(config)
    assumed = sum(figures[sram] * count for sram, count in counts.items())
    if abs(cells + models + assumed - total) > 0.05:
        sys.exit(f"power split: {name}: {cells:.2f} + {models:.2f} + {assumed:.2f} mW is not the total {total:.2f} mW")
    return total, cells, models, assumed, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("builds", nargs="+", help="NAME=CONFIG=SIGNOFF_FOLDER for each build")
    args = parser.parse_args()

    print(f"{'build':<14} {'sign-off':>9} {'cells':>8} {'SRAM models':>12} {'SRAM assumed':>13} {'budget':>8}")
    for entry in args.builds:
        name, config, folder = entry.split("=")
        total, cells, models, assumed, counts = split(name, config, folder)
        print(f"{name:<14} {total:>9.1f} {cells:>8.1f} {models:>12.1f} {assumed:>13.1f} {cells + assumed:>8.1f}")
    print("mW at TT on the workload run; budget = cells (clock tree included) + SRAMs at the assumed figures")


if __name__ == "__main__":
    main()
