#!/usr/bin/env python3
import argparse
import sys

# The copy of the scoreboard loses the reset of its release register (rl_valid, rl_queue,
# rl_pointer), so the four-state reset check must find these outputs unknown.
RESET_BRANCH = """    if (rst) begin
      rl_valid <= 1'b0;"""
NO_RESET_BRANCH = """    if (1'b0) begin
      rl_valid <= 1'b0;"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    if text.count(RESET_BRANCH) != 1:
        sys.exit(f'release_unreset: the reset of the release register is not found once in {args.source}')

    with open(args.output, 'w') as copy:
        copy.write(text.replace(RESET_BRANCH, NO_RESET_BRANCH))


if __name__ == '__main__':
    main()
