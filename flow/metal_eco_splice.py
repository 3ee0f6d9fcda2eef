#!/usr/bin/env python3
"""Put the wiring of the changed nets, routed in a session of their own, into the netlist stage's
DEF, whose other nets keep the base layout's wires. Each changed net must keep its connections."""

import argparse
import re
import sys


def net_entries(path):
    """The NETS section of a DEF, as its text before and after and an entry for each net."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"metal_eco_splice: {path} has no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.findall(r"^ *- .*?;\n", body, re.M | re.S):
        name = entry.split(None, 2)[1]
        entries[name] = entry
        order.append(name)
    if "".join(entries[name] for name in order) != body:
        sys.exit(f"metal_eco_splice: cannot read every net of {path}")
    return text[:start.end()], text[end.start():], entries, order


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist-def", required=True, help="the change's netlist, other nets routed")
    parser.add_argument("--routed-def", required=True, help="the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    head, tail, entries, order = net_entries(args.netlist_def)
    _, _, routed, _ = net_entries(args.routed_def)
    for name in changed:
        if name not in entries or name not in routed:
            sys.exit(f"metal_eco_splice: {name} is missing from a DEF")
        if connections(entries[name]) != connections(routed[name]):
            sys.exit(f"metal_eco_splice: {name} changed its connections in the routing session")
        if "ROUTED" in entries[name]:
            sys.exit(f"metal_eco_splice: {name} still has wires in the netlist stage's DEF")
        entries[name] = routed[name]
    with open(args.output, "w") as output:
        output.write(head + "".join(entries[name] for name in order) + tail)
    print(f"metal_eco_splice: wiring of {len(changed)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
