#!/usr/bin/env python3
"""Hold chain trace summary"""

import argparse
import collections
import csv
import re
import statistics
import sys

MODES = ("func", "shift", "flow")
CORNERS = ("ff", "ss")
MARGINS = (15, 18, 20, 22, 25)
MACRO_STEPS = (0, 10, 20, 30)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "none"
    return f"{min(values):.1f} / {statistics.median(values):.1f} / {max(values):.1f}"


def read_tables(folder):
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            path = f"{folder}/trace_{mode}_{corner}.tsv"
            try:
                with open(path) as stream:
                    rows = list(csv.DictReader(stream, delimiter="\t"))
            except OSError as error:
                sys.exit(f"hold_trace: cannot read {path}: {error}")
            untimed = [row for row in rows if row["status"] == "untimed"]
            print(f"hold_trace: {path}, {len(rows)} rows, {len(untimed)} untimed")
            tables[(mode, corner)] = rows
    return tables


def leaf_hops(tables):
    print("\nScan hops on one clock leaf")
    for key, rows in tables.items():
        chained = [row for row in rows if row["row"] == "chain" and row["leaf"] == "same"]
        print(f"  {key[0]:5} {key[1]}: {len(chained)} chained loads, slack min/median/max {spread(number(r['slack']) for r in chained)}, "
              f"less the chain {spread(number(r['slack_less']) for r in chained)}")

    # Find the mode and corner that bind each chained hop
    binding = collections.Counter()
    loads = {}
    for key, rows in tables.items():
        for row in rows:
            if row["row"] == "chain" and row["leaf"] == "same":
                loads.setdefault(row["load"], []).append((number(row["slack_less"]), key))
    for entries in loads.values():
        worst = min(value for value, _ in entries)
        for value, key in entries:
            if value == worst:
                binding[key] += 1
    print(f"  binding mode and corner per chained hop (ties counted in each): {dict(binding)}")

    hops = [row for row in tables[("shift", "ff")] if row["row"] == "hop" and row["leaf"] == "same"]
    for label, group in (("with a chain", [r for r in hops if r["hold_cells"] != "0"]),
                         ("without", [r for r in hops if r["hold_cells"] == "0"])):
        skew = [number(r["capture"]) + number(r["crpr"]) - number(r["launch"]) for r in group]
        print(f"  shift ff, {len(group)} hops {label}: clock to output {spread(number(r['clock_to_output']) for r in group)}, "
              f"hold time {spread(number(r['hold_time']) for r in group)}, skew after CRPR {spread(skew)}, "
              f"slack less the chain {spread(number(r['slack_less']) for r in group)}")
    for margin in MARGINS:
        count = sum(1 for r in hops if number(r["slack_less"]) < margin)
        print(f"  hops under {margin} ps without their chain: {count}")
    launchers = collections.Counter((r["launcher"], r["hold_cells"] != "0") for r in hops)
    for (launcher, chained), count in sorted(launchers.items()):
        print(f"  launcher {launcher} {'chained' if chained else 'free'}: {count}")


def memory_inputs(tables):
    print("\nMemory inputs, shift and func at ff")
    rows = [row for row in tables[("func", "ff")] if row["row"] == "macro"]
    groups = collections.defaultdict(list)
    for row in rows:
        instance, pin = row["load"].rsplit("/", 1)
        memory = "error line" if "error_line" in instance else "tile" if "u_tile" in instance else "table"
        groups[(memory, re.sub(r"\[\d+\]", "", pin))].append(row)
    for (memory, pin), group in sorted(groups.items()):
        chained = [r for r in group if r["hold_cells"] not in ("0", "NA")]
        skew = [number(r["capture"]) + number(r["crpr"]) - number(r["launch"]) for r in group if number(r["launch"]) is not None]
        print(f"  {memory:10} {pin:9} pins {len(group):3}, with hold cells {len(chained):3}, cells {sum(int(r['hold_cells']) for r in chained):3}, "
              f"slack less the cells {spread(number(r['slack_less']) for r in group)}, skew after CRPR {spread(skew)}, "
              f"hold time {spread(number(r['hold_time']) for r in group)}")
    for step in MACRO_STEPS:
        count = sum(1 for r in rows if number(r["slack_less"]) is not None and number(r["slack_less"]) + step < 25)
        print(f"  memory clock {step} ps earlier: {count} inputs under 25 ps without hold cells")
    for mode in MODES:
        same = all(a["slack"] == b["slack"] for a, b in zip(rows, [r for r in tables[(mode, "ff")] if r["row"] == "macro"]))
        print(f"  {mode} ff equals func ff on every memory input: {same}")


def cell_delays(tables):
    print("\nHold cells on traced paths, ff")
    delays = collections.defaultdict(list)
    for row in tables[("func", "ff")]:
        if row["row"] not in ("chain", "macro") or row["cells"] in ("-", "NA"):
            continue
        for cell in row["cells"].split(","):
            master, delay = cell.split("=")
            delays[master].append(float(delay))
    for master, values in sorted(delays.items()):
        print(f"  {master:12} {len(values):5} arcs, delay {spread(values)} ps")


def main():
    parser = argparse.ArgumentParser(description="Summarize the hold chain trace tables")
    parser.add_argument("folder", help="folder with trace_<mode>_<corner>.tsv")
    arguments = parser.parse_args()
    tables = read_tables(arguments.folder)
    leaf_hops(tables)
    memory_inputs(tables)
    cell_delays(tables)


if __name__ == "__main__":
    main()
