#!/usr/bin/env python3
import argparse
import re
import sys

# The copy moves one vertical M7 segment of a signal net onto the nearest reserved track, so the
# floorplan check must find a signal wire where the top level's buses run.
RESERVED_PERIOD = 3
RESERVED_PHASE = 0

SEGMENT = re.compile(r'^(\s*NEW M7 \( )(\d+)( \d+ \) \( \* \d+ \))\s*$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    with open(args.def_path) as layout:
        lines = layout.readlines()

    tracks = None
    for line in lines:
        found = re.match(r'TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;', line)
        if found:
            tracks = [int(value) for value in found.groups()]
            break
    if tracks is None:
        sys.exit('no M7 tracks in ' + args.def_path)
    start, count, step = tracks
    reserved = [start + index * step for index in range(count) if index % RESERVED_PERIOD == RESERVED_PHASE]

    in_nets = False
    for number, line in enumerate(lines):
        if line.startswith('NETS '):
            in_nets = True
        elif line.startswith('END NETS'):
            break
        found = SEGMENT.match(line) if in_nets else None
        if found:
            x = int(found.group(2))
            target = min(reserved, key=lambda track: abs(track - x))
            lines[number] = '%s%d%s\n' % (found.group(1), target, found.group(3))
            print('m7 segment on line %d moved from x %d to the reserved track at x %d' % (number + 1, x, target))
            break
    else:
        sys.exit('no vertical M7 signal segment in ' + args.def_path)

    with open(args.output, 'w') as layout:
        layout.writelines(lines)


if __name__ == '__main__':
    main()
