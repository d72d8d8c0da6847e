#!/usr/bin/env python3
# SLVT share check

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def netlist_cells(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                yield match.group(1)


def def_cells(path):
    inside = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = component.match(line)
                if match:
                    yield match.group(1)


parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF")
parser.add_argument("design", help="gate netlist (.v) or placed design (.def)")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

print(f"check_vt_share: reading {arguments.design}")
reader = def_cells if arguments.design.endswith(".def") else netlist_cells
counts = {}
for cell in reader(arguments.design):
    if PHYSICAL.match(cell):
        continue
    match = FLAVOR.search(cell)
    if match:
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1

total = sum(counts.values())
if total == 0:
    print("check_vt_share: FAIL, no standard cells found")
    sys.exit(1)

for flavor in ("L", "R", "SL", "SRAM"):
    if flavor in counts:
        print(f"check_vt_share: {flavor:4} {counts[flavor]:7d} cells {100.0 * counts[flavor] / total:5.1f}%")
share = 100.0 * counts.get("SL", 0) / total
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"check_vt_share: {verdict}, SLVT {share:.1f}% of {total} cells, limit {arguments.limit:.1f}%")
sys.exit(0 if verdict == "PASS" else 1)
