#!/usr/bin/env python3
import argparse
import csv
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;', re.M)

OUTPUT_PINS = {'Y', 'QN', 'Q', 'H', 'L', 'CON', 'SN', 'GCLK'}


def net_name(text):
    return text.strip().lstrip('\\')


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[net_name(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (master, pins)
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    return cells, drivers, aliases


# Buffers and inverters between a net and the flop or port that drives it.
def cells_behind(net, drivers, aliases):
    buffers = 0
    inverters = 0
    for _ in range(1000):
        net = aliases.get(net, net)
        master, pins = drivers.get(net, ('', {}))
        if master.startswith(('INV', 'CKINV')):
            inverters += 1
        elif master.startswith(('BUF', 'HB')):
            buffers += 1
        else:
            return buffers, inverters
        net = pins['A']
    raise SystemExit(f'chain_table: no end behind net {net}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chain list: chain, position, instance, clock, scan_in, scan_out')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    cells, drivers, aliases = read_netlist(args.netlist)
    if not cells:
        sys.exit(f'chain_table: no cells in {args.netlist}')

    chains = {}
    with open(args.chains) as listing:
        for row in csv.DictReader(listing, delimiter='\t'):
            chains.setdefault(int(row['chain']), []).append(row)

    # PARITY
    # Every scan flop of the kit has only QN, so each stage inverts, and so does each inverter
    # that repair put on a scan input or a scan output.
    lines = []
    total_buffers = 0
    total_inverters = 0
    for chain in sorted(chains):
        stages = sorted(chains[chain], key=lambda row: int(row['position']))
        nets = []
        for row in stages:
            master, pins = cells.get(row['instance'], ('', {}))
            if not master.startswith('SDFH') or 'SI' not in pins:
                sys.exit(f'chain_table: chain {chain} stage {row["position"]} {row["instance"]} is no scan flop in the netlist')
            nets.append(pins['SI'])
        nets.append(stages[-1]['scan_out'])
        inversions = len(stages)
        for net in nets:
            buffers, inverters = cells_behind(net, drivers, aliases)
            total_buffers += buffers
            total_inverters += inverters
            inversions += inverters
        lines.append(f'{chain} {len(stages)} {inversions % 2} {stages[0]["clock"]}')

    with open(args.output, 'w') as table:
        table.write('\n'.join(lines) + '\n')
    scan_flops = sum(1 for master, _ in cells.values() if master.startswith('SDFH'))
    stage_count = sum(len(stages) for stages in chains.values())
    print(f'chain_table: {len(lines)} chains, {stage_count} stages of {scan_flops} scan flops, '
          f'{total_buffers} buffers and {total_inverters} inverters between stages, table {args.output}')


if __name__ == '__main__':
    main()
