#!/usr/bin/env python3
# Hold-repair cell count against a limit

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("census", help="table written by the hold buffer census")
    parser.add_argument("--max", type=int, required=True, dest="limit")
    arguments = parser.parse_args()

    # Read the census
    figures = {}
    try:
        with open(arguments.census) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"check_hold_census: FAIL: {error}")
    if not lines or lines[0] != "figure\tcount":
        sys.exit(f"check_hold_census: FAIL: {arguments.census} has no census header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].isdigit():
            sys.exit(f"check_hold_census: FAIL: {arguments.census} line {number} unparsed: {line!r}")
        figures[fields[0]] = int(fields[1])
    if "hold buffers" not in figures:
        sys.exit(f"check_hold_census: FAIL: {arguments.census} gives no count of hold buffers")

    # Judge the count
    count = figures["hold buffers"]
    print(f"check_hold_census: {count} hold-repair cells in {figures.get('buffer chains', 0)} chains, at most {arguments.limit}")
    if count > arguments.limit:
        sys.exit(f"check_hold_census: FAIL: {count} hold-repair cells, over {arguments.limit}")
    print("check_hold_census: PASS")


if __name__ == "__main__":
    main()
