#!/usr/bin/env python3
"""ID read back on a level's final netlist, against the value that level must report."""

import argparse
import re
import sys

# ID of each level: part number, REVISION, GRADE and the primaries
EXPECTED = {
    "corbina_ht": 0x4854_0010,
    "corbina_ht_r11": 0x4854_0010,
    "corbina_ht_900": 0x4854_0010,
    "corbina_ht_900_spares": 0x4854_0010,
    "corbina_ht_900_metal": 0x4854_1110,
    "corbina_ht_r14": 0x4854_0010,
    "corbina_ht_4096": 0x4834_0010,
    "corbina_ht_r14_metal": 0x4854_1010,
    "corbina_ht_4096_metal": 0x4834_1010,
    "corbina_ht_900_r17": 0x4854_2110,
    "corbina_ht_compact": 0x4854_2010,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(EXPECTED))
    parser.add_argument("log", help="log of the bench run on the final netlist")
    arguments = parser.parse_args()

    # Read every ID that the bench reported
    try:
        text = open(arguments.log).read()
    except OSError as error:
        sys.exit(f"check_id: FAIL, can't read {arguments.log}: {error}")
    values = {int(value, 16) for value in re.findall(r"\bID ([0-9a-fA-F]{8})\b", text)}
    expected = EXPECTED[arguments.level]
    print(f"check_id: {arguments.level} must read {expected:08x}; {arguments.log} reports "
          f"{', '.join(f'{value:08x}' for value in sorted(values)) or 'no ID'}")
    if values != {expected}:
        sys.exit("check_id: FAIL")
    print("check_id: PASS")


if __name__ == "__main__":
    main()
