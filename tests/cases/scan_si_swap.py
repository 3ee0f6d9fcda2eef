#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# The copy exchanges the scan inputs of these two stages, so chains 3 and 9 each run into the
# other's tail and the shift simulation must fail on both.
SWAPPED = [(3, 200), (9, 100)]  # (chain, position from scan_in)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    names = {}
    with open(args.chains) as listing:
        for row in csv.DictReader(listing, delimiter='\t'):
            names[(int(row['chain']), int(row['position']))] = row['instance']

    with open(args.netlist) as netlist:
        text = netlist.read()

    # SCAN INPUT OF EACH STAGE
    spans = []
    for stage in SWAPPED:
        if stage not in names:
            sys.exit(f'scan_si_swap: chain {stage[0]} has no stage {stage[1]}')
        head = re.search(r'\s\\' + re.escape(names[stage]) + r' \s*\(', text)
        if head is None:
            sys.exit(f'scan_si_swap: {names[stage]} is not in {args.netlist}')
        pin = re.compile(r'\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)').search(text, head.end())
        if pin is None or ';' in text[head.end():pin.start()]:
            sys.exit(f'scan_si_swap: {names[stage]} has no SI pin')
        spans.append(pin.span(1))
        print(f'scan_si_swap: chain {stage[0]} stage {stage[1]} {names[stage]} SI {pin.group(1).strip()}')

    # EXCHANGE
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]
    text = (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])

    with open(args.output, 'w') as copy:
        copy.write(text)


if __name__ == '__main__':
    main()
