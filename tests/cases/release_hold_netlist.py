#!/usr/bin/env python3
import argparse
import re
import sys

# The copy feeds each flop of the release register's queue and pointer from its own QN, so the
# flops keep their unknown start through reset and the four-state reset check must find the
# outputs unknown. Scan flops have only QN, so such a flop toggles, and an unknown stays unknown.
FLOPS = re.compile(r'\\u_scoreboard\.rl_(queue|pointer)\[\d+\]\S*\s*\((.*?)\);', re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    changed = {'queue': 0, 'pointer': 0}

    def hold(found):
        pins = found.group(2)
        output = re.search(r'\.QN\(([^()]*(?:\([^()]*\))?[^()]*)\)', pins)
        data = re.search(r'\.D\(([^()]*)\)', pins)
        if not output or not data:
            sys.exit('release_hold_netlist: no D or QN on ' + found.group(0)[:80])
        changed[found.group(1)] += 1
        return found.group(0).replace(data.group(0), '.D(%s)' % output.group(1), 1)

    text = FLOPS.sub(hold, text)
    if not changed['queue'] or not changed['pointer']:
        sys.exit('release_hold_netlist: release flops not found in %s (%s)' % (args.netlist, changed))
    print('release_hold_netlist: %d queue and %d pointer flops fed from their own QN' % (changed['queue'], changed['pointer']))

    with open(args.output, 'w') as copy:
        copy.write(text)


if __name__ == '__main__':
    main()
