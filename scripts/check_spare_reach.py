#!/usr/bin/env python3
# Spare cell reach check

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

REACH_UM = 30.0
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_(\d+)_tie$")
GROUP_MASTERS = Counter({
    "INVx1_ASAP7_75t_R": 2,
    "BUFx2_ASAP7_75t_R": 1,
    "NAND2xp5_ASAP7_75t_R": 2,
    "NOR2xp33_ASAP7_75t_R": 2,
    "AOI22xp5_ASAP7_75t_R": 1,
    "OAI22xp5_ASAP7_75t_R": 1,
    "DFFHQNx1_ASAP7_75t_R": 1,
    "TIELOx1_ASAP7_75t_R": 1,
})
ROTATED = {"E", "W", "FE", "FW"}
LISTED = 10


class CheckError(Exception):
    pass


def lef_dir():
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the cell LEFs can't be found")
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")


# Read cell sizes and classes from the cell LEFs
def read_cells():
    cells = {}
    for vt in ("R", "L", "SL"):
        path = os.path.join(lef_dir(), f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
        print(f"check_spare_reach: reading {path}", flush=True)
        macro = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "size": None}
                    cells[words[1]] = macro
                elif words[0] == "END" and len(words) == 2 and macro is not None and words[1] in cells:
                    if macro["class"] is None or macro["size"] is None:
                        raise CheckError(f"{path}:{number}: cell {words[1]} without CLASS or SIZE")
                    macro = None
                elif macro is not None and words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif macro is not None and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{path}:{number}: can't read SIZE line")
                    macro["size"] = (float(words[1]), float(words[3]))
    if not cells:
        raise CheckError("no cells in the cell LEFs")
    return cells


# Tell whether a master that no cell LEF holds is a macro
def is_macro(master, seen):
    if master not in seen:
        path = os.path.join(lef_dir(), master + ".lef")
        found = False
        if os.path.exists(path):
            with open(path) as stream:
                text = stream.read()
            found = re.search(rf"MACRO\s+{re.escape(master)}\b.*?CLASS\s+BLOCK", text, re.DOTALL) is not None
        seen[master] = found
    return seen[master]


# Split a DEF section into its statements
def statements(text, section):
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END\s+{section}\b", text, re.MULTILINE | re.DOTALL)
    if match is None:
        raise CheckError(f"no {section} section")
    count = int(match.group(1))
    entries = [entry.strip() for entry in match.group(2).split(";")]
    entries = [entry for entry in entries if entry]
    if len(entries) != count:
        raise CheckError(f"{section} declares {count} entries and holds {len(entries)}")
    return entries


# Read the placed components of a DEF
def read_def(path, cells):
    print(f"check_spare_reach: reading {path}", flush=True)
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if units is None:
        raise CheckError("no UNITS line")
    scale = float(units.group(1))
    logic = []
    groups = defaultdict(list)
    counts = Counter()
    macros = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"can't read component '{entry[:80]}'")
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if master not in cells:
            if not is_macro(master, macros):
                raise CheckError(f"component {name} has master {master}, which is neither a cell nor a macro")
            counts["macros"] += 1
            continue
        cell_class = cells[master]["class"]
        if cell_class.startswith("CORE SPACER"):
            counts["fill"] += 1
            continue
        if cell_class.startswith("CORE WELLTAP"):
            counts["taps"] += 1
            continue
        if place is None:
            raise CheckError(f"component {name} ({master}) is not placed")
        width, height = cells[master]["size"]
        if place.group(4) in ROTATED:
            width, height = height, width
        x = int(place.group(2)) / scale + width / 2
        y = int(place.group(3)) / scale + height / 2
        spare = SPARE_NAME.match(name)
        if spare:
            groups[spare.group(1)].append((name, master, x, y))
            counts["spares and ties"] += 1
        else:
            logic.append((name, x, y))
    return text, logic, groups, counts


# Check that every group holds the whole set of cells
def check_groups(groups):
    if not groups:
        raise CheckError("no spare groups (components named spare_<group>_<cell>)")
    for group, members in sorted(groups.items()):
        found = Counter(master for _, master, _, _ in members)
        if found != GROUP_MASTERS:
            missing = GROUP_MASTERS - found
            extra = found - GROUP_MASTERS
            raise CheckError(f"group {group} is incomplete: missing {dict(missing)}, extra {dict(extra)}")


# Give the reach of each group as four bounds
# The Manhattan distance from a point to the farthest cell of a group is the
# largest of sx*x + sy*y less the least of sx*cx + sy*cy over the sign pairs.
def group_bounds(groups):
    bounds = []
    for group, members in sorted(groups.items()):
        least = [min(sx * x + sy * y for _, _, x, y in members) for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1))]
        middle_x = sum(x for _, _, x, _ in members) / len(members)
        middle_y = sum(y for _, _, _, y in members) / len(members)
        bounds.append((group, least, middle_x, middle_y))
    return bounds


def reach(bound, x, y):
    least = bound[1]
    return max(x + y - least[0], x - y - least[1], -x + y - least[2], -x - y - least[3])


# Measure every logic cell against every group
def measure(logic, bounds):
    results = []
    step = max(1, len(logic) // 10)
    for index, (name, x, y) in enumerate(logic):
        if index % step == 0:
            print(f"check_spare_reach: measured {index} of {len(logic)} logic cells", flush=True)
        distances = sorted((reach(bound, x, y), bound[0]) for bound in bounds)
        covering = [group for distance, group in distances if distance <= REACH_UM]
        results.append((name, x, y, distances[0][0], distances[0][1], covering))
    return results


def load(path):
    cells = read_cells()
    text, logic, groups, counts = read_def(path, cells)
    print("check_spare_reach: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())), flush=True)
    if not logic:
        raise CheckError("no logic cells")
    check_groups(groups)
    return text, logic, groups


def check(path):
    text, logic, groups = load(path)
    print(f"check_spare_reach: {len(logic)} logic cells, {len(groups)} groups of {sum(GROUP_MASTERS.values())} cells", flush=True)
    results = measure(logic, group_bounds(groups))
    worst = max(results, key=lambda result: result[3])
    print(f"check_spare_reach: worst reach {worst[3]:.3f} um, from {worst[0]} at ({worst[1]:.3f}, {worst[2]:.3f}) to group {worst[4]}")
    short = [result for result in results if result[3] > REACH_UM]
    if short:
        print(f"check_spare_reach: FAIL, {len(short)} logic cells have no whole group within {REACH_UM:.0f} um")
        for name, x, y, distance, group, _ in sorted(short, key=lambda result: -result[3])[:LISTED]:
            print(f"  {name} at ({x:.3f}, {y:.3f}): nearest whole group {group} at {distance:.3f} um")
        return 1
    print(f"check_spare_reach: PASS, every one of {len(logic)} logic cells has a whole group within {REACH_UM:.0f} um")
    return 0


# Write a copy of the DEF without one group
# The group that is the only one within reach of the most logic cells goes,
# with its tie net, so that the copy must fail the check.
def remove_group(path, out_path):
    text, logic, groups = load(path)
    results = measure(logic, group_bounds(groups))
    alone = Counter(result[5][0] for result in results if len(result[5]) == 1)
    if not alone:
        raise CheckError("every logic cell has two groups within reach, so no single group can be removed to fail")
    group, lost = alone.most_common(1)[0]
    names = {name for name, _, _, _ in groups[group]}
    print(f"check_spare_reach: removing group {group} ({len(names)} cells), the only group within reach of {lost} logic cells")

    kept_lines = []
    section = None
    skipping = False
    removed_components = 0
    removed_nets = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["COMPONENTS"] or words[:1] == ["NETS"]:
            section = words[0]
        elif words[:1] == ["END"] and words[1:2] == [section]:
            section = None
        if section == "COMPONENTS" and words[:1] == ["-"]:
            skipping = words[1] in names
            removed_components += skipping
        if section == "NETS" and words[:1] == ["-"]:
            tie = TIE_NET.match(words[1])
            skipping = tie is not None and tie.group(1) == group
            removed_nets += skipping
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        kept_lines.append(line)
    if removed_components != len(names) or removed_nets != 1:
        raise CheckError(f"removed {removed_components} components and {removed_nets} nets for group {group}")
    out_text = "".join(kept_lines)
    out_text = re.sub(r"^COMPONENTS\s+(\d+)\s*;", lambda match: f"COMPONENTS {int(match.group(1)) - removed_components} ;",
                      out_text, count=1, flags=re.MULTILINE)
    out_text = re.sub(r"^NETS\s+(\d+)\s*;", lambda match: f"NETS {int(match.group(1)) - removed_nets} ;",
                      out_text, count=1, flags=re.MULTILINE)
    with open(out_path, "w") as stream:
        stream.write(out_text)
    print(f"check_spare_reach: wrote {out_path} without group {group} and its tie net")
    return 0


# Move new cells that are out of reach towards their nearest whole group
# Only the cells named in the movable list may move, each along the line to
# its nearest group's middle until it is MEND_MARGIN_UM inside the reach, so
# that legalization keeps it there. A cell out of reach that may not move
# fails. The moves are written as Tcl calls, in um.
MEND_MARGIN_UM = 1.0
MEND_STEP_UM = 0.054


def mend(path, movable_path, out_path):
    text, logic, groups = load(path)
    with open(movable_path) as stream:
        movable = {line.strip() for line in stream if line.strip()}
    bounds = group_bounds(groups)
    by_group = {bound[0]: bound for bound in bounds}
    results = measure(logic, bounds)
    moves = []
    fixed = []
    for name, x, y, distance, group, _ in results:
        if distance <= REACH_UM:
            continue
        if name not in movable:
            fixed.append((name, x, y, distance, group))
            continue
        bound = by_group[group]
        length = ((bound[2] - x) ** 2 + (bound[3] - y) ** 2) ** 0.5
        steps = 0
        nx, ny = x, y
        while reach(bound, nx, ny) > REACH_UM - MEND_MARGIN_UM:
            steps += 1
            if steps * MEND_STEP_UM >= length:
                raise CheckError(f"{name} can't reach group {group} on the line to its middle")
            nx = x + (bound[2] - x) * steps * MEND_STEP_UM / length
            ny = y + (bound[3] - y) * steps * MEND_STEP_UM / length
        moves.append((name, nx - x, ny - y, distance, reach(bound, nx, ny), group))
    if fixed:
        for name, x, y, distance, group in fixed:
            print(f"  {name} at ({x:.3f}, {y:.3f}): nearest whole group {group} at {distance:.3f} um, and it may not move")
        print(f"check_spare_reach: FAIL, {len(fixed)} cells of the start layout have no whole group within {REACH_UM:.0f} um")
        return 1
    with open(out_path, "w") as stream:
        stream.write("# Generated by scripts/check_spare_reach.py mend: moves of new cells into a spare group's reach\n")
        for name, dx, dy, before, after, group in moves:
            stream.write(f"reach_move {{{name}}} {dx:.4f} {dy:.4f}\n")
            print(f"check_spare_reach: {name} moves by ({dx:.3f}, {dy:.3f}) um, from {before:.3f} to {after:.3f} um of group {group}")
    print(f"check_spare_reach: {len(moves)} new cells moved into reach, {len(movable)} movable")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_command = commands.add_parser("check")
    check_command.add_argument("def_file")
    remove_command = commands.add_parser("remove-group")
    remove_command.add_argument("def_file")
    remove_command.add_argument("out_file")
    mend_command = commands.add_parser("mend")
    mend_command.add_argument("def_file")
    mend_command.add_argument("movable_file")
    mend_command.add_argument("out_file")
    args = parser.parse_args()
    try:
        if args.command == "check":
            return check(args.def_file)
        if args.command == "mend":
            return mend(args.def_file, args.movable_file, args.out_file)
        return remove_group(args.def_file, args.out_file)
    except (CheckError, OSError, ValueError) as error:
        print(f"check_spare_reach: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
