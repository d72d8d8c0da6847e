#!/usr/bin/env python3
# Power breakdown by role, unit and threshold voltage

import argparse
import glob
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["internal", "switching", "leakage", "total"]
TOP = "top"

FLAT_NAMES = [
    re.compile(r"_\d+_"),
    re.compile(r"rebuffer\d+"),
    re.compile(r"remap\d+"),
    re.compile(r"load_slew\d+"),
    re.compile(r"eco\d+_cell_\d+"),
]
FLOW_UNITS = [
    (re.compile(r"clkbuf_\S+"), "clock tree"),
    (re.compile(r"s_axil_aclk_buffer"), "clock tree"),
    (re.compile(r"hold\d+"), "hold repair"),
    (re.compile(r"scan_(in_gate|out_gate|en_buf|lockup)_[\d_]+"), "scan"),
    (re.compile(r"(input|output)\d+"), "ports"),
    (re.compile(r"spare_\d+_[a-z]+\d*"), "spares"),
    (re.compile(r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW|FILLER)_\S+"), "physical"),
]
TOP_REGISTER = re.compile(r"[a-z][a-z0-9_]*(\[\d+\])*\$_\w+")
HIERARCHY = re.compile(r"(u_[a-z0-9_]+)\.(u_[a-z0-9_]+)?")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

ROLE_ORDER = ["macro", "clock buffer", "clock gate", "flop", "lockup latch",
              "hold repair", "spare cell", "datapath", "physical"]


class BreakdownError(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def fail(text):
    raise BreakdownError(text)


def plain(name):
    return name.replace("\\", "").strip()


# Per-instance table

def read_table(path):
    if not os.path.isfile(path):
        fail(f"no per-instance table at {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: header lacks column(s) {', '.join(missing)}")
        where = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, expected {len(header)}: {line.strip()[:80]!r}")
            instance, cell, *values = [fields[i] for i in where]
            if not instance or not cell:
                fail(f"{path} line {number}: empty instance or cell name")
            try:
                watts = [float(value) for value in values]
            except ValueError:
                watts = []
            if len(watts) != len(values) or not all(math.isfinite(w) for w in watts):
                fail(f"{path} line {number}: non-numeric power value in {values}")
            if any(w < 0 for w in watts):
                fail(f"{path} line {number}: negative power in {values}")
            if abs(sum(watts[:3]) - watts[3]) > 1e-12 + 1e-6 * watts[3]:
                fail(f"{path} line {number}: internal, switching and leakage do not add up to total_w")
            rows.append((plain(instance), cell, [w * 1e3 for w in watts]))
    if not rows:
        fail(f"{path}: no instance rows")
    return rows


# Layout masters

def read_def_masters(path):
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    masters = {}
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            tokens = line.split()
            if tokens and tokens[0] == "-":
                masters[plain(tokens[1])] = tokens[2]
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        fail(f"{path}: COMPONENTS declares {declared}, read {len(masters)}")
    return masters


def read_lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO":
                    macro = tokens[1]
                    directions[macro] = {}
                elif tokens[0] == "PIN" and macro:
                    pin = tokens[1]
                elif tokens[0] == "DIRECTION" and macro and pin:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = tokens[1]
                elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == macro:
                    macro = pin = None
    if not directions:
        fail("no LEF macros read")
    return directions


# Netlist connectivity

def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for part in re.split(r",(?![^\[]*\])", expression):
        part = plain(part)
        if part and not re.match(r"\d+'[bh]", part):
            nets.append(part)
    return nets


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist at {path}")
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read(), flags=re.S)
    ports = {}
    instances = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
    for chunk in text.split(";"):
        head = chunk.strip()
        if not head or head.startswith(("module", "endmodule", "wire", "assign")):
            if head.startswith("assign"):
                fail(f"{path}: assign statements are not handled: {head[:60]!r}")
            continue
        if head.startswith(("input", "output", "inout")):
            direction, *rest = head.split()
            name = plain(rest[-1])
            width = re.search(r"\[(\d+):(\d+)\]", head)
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        match = statement.match(chunk)
        if not match:
            fail(f"{path}: unparsed statement {head[:80]!r}")
        master, name, body = match.groups()
        instances[plain(name)] = (master, {p: split_nets(e) for p, e in pin.findall(body)})
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances


# Rules

def named_unit(name):
    match = HIERARCHY.match(name)
    if match:
        if match.group(1) == "u_core" and match.group(2):
            return f"u_core.{match.group(2)}"
        return match.group(1)
    if TOP_REGISTER.fullmatch(name):
        return TOP
    return None


def flow_unit(name):
    for pattern, unit in FLOW_UNITS:
        if pattern.fullmatch(name):
            return unit
    return None


def is_flat(name):
    return any(pattern.fullmatch(name) for pattern in FLAT_NAMES)


def role_of(name, master):
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or flow_unit(name) == "physical":
        return "physical"
    if name.startswith("scan_lockup_"):
        return "lockup latch"
    if flow_unit(name) == "spares":
        return "spare cell"
    if master.startswith(("DHL", "DLL")):
        fail(f"latch {name} ({master}) is not a scan lockup latch")
    if master.startswith("ICG"):
        return "clock gate"
    if flow_unit(name) == "clock tree":
        return "clock buffer"
    if master.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flop"
    if flow_unit(name) == "hold repair":
        return "hold repair"
    return "datapath"


def vt_of(master, role):
    if role == "macro":
        return "macro"
    if role == "physical":
        return "physical"
    match = VT_SUFFIX.search(master)
    if not match:
        fail(f"master {master} has no threshold-voltage suffix")
    return VT_NAMES[match.group(1)]


def common_unit(units):
    if len(units) == 1:
        return next(iter(units))
    paths = [unit.split(".") for unit in units if unit != TOP]
    if len(paths) < len(units):
        return TOP
    shared = []
    for parts in zip(*paths):
        if len(set(parts)) > 1:
            break
        shared.append(parts[0])
    return ".".join(shared) if shared else TOP


def infer_units(flat, ports, instances, directions, anchors):
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"master {master} of {name} is not in the LEF")
        for pin_name, nets in pins.items():
            direction = directions[master].get(pin_name)
            if direction is None:
                fail(f"pin {pin_name} of {master} ({name}) is not in the LEF")
            for net in nets:
                if direction == "OUTPUT":
                    drivers.setdefault(net, []).append(name)
                else:
                    loads.setdefault(net, []).append(name)

    outputs = {name: [net for pin, nets in pins.items()
                      if directions[master].get(pin) == "OUTPUT" for net in nets]
               for name, (master, pins) in instances.items()}
    inputs = {name: [net for pin, nets in pins.items()
                     if directions[master].get(pin) != "OUTPUT" for net in nets]
              for name, (master, pins) in instances.items()}

    def reach(names, forward):
        nets_of = outputs if forward else inputs
        next_of = loads if forward else drivers
        port_kind = "output" if forward else "input"
        found = {}
        for root in names:
            if root in found:
                continue
            stack = [(root, False)]
            open_names = set()
            while stack:
                name, closing = stack.pop()
                if closing:
                    reached = set()
                    for net in nets_of[name]:
                        if ports.get(net) == port_kind:
                            reached.add(TOP)
                        for other in next_of.get(net, []):
                            reached |= {anchors[other]} if other in anchors else found[other]
                    found[name] = reached
                    open_names.discard(name)
                    continue
                if name in found:
                    continue
                open_names.add(name)
                stack.append((name, True))
                for net in nets_of[name]:
                    for other in next_of.get(net, []):
                        if other in anchors or other in found:
                            continue
                        if other in open_names:
                            fail(f"combinational loop through {other}")
                        stack.append((other, False))
        return found

    forward = reach(flat, True)
    units = {}
    backward = None
    driven_only = 0
    for name in flat:
        if forward[name]:
            units[name] = common_unit(forward[name])
            continue
        if backward is None:
            backward = reach(flat, False)
        if backward.get(name):
            units[name] = common_unit(backward[name])
            driven_only += 1
        else:
            fail(f"no rule assigns instance {name}: it neither drives nor is driven by a unit")
    if driven_only:
        say(f"{driven_only} flat instances drive no unit and take the unit that drives them")
    return units


# Macro clock charge

def clock_edge_energy(path):
    with open(path) as liberty:
        text = liberty.read()
    name = re.search(r"library\s*\(\s*(\S+?)\s*\)", text).group(1)
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"([\d.]+)V"', text)
    scale = {"pf": 1.0, "ff": 1e-3}.get(cap.group(2).lower())
    if scale is None or not volt:
        fail(f"{path}: unexpected capacitance or voltage unit")
    scale *= float(cap.group(1)) * float(volt.group(1)) ** 2
    clock = re.search(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*clock\s*:\s*true", text)
    if not clock:
        fail(f"{path}: no clock pin")
    block = text[clock.start():]
    rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block)
    fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block)
    if not rise or not fall:
        fail(f"{path}: no internal power on clock pin {clock.group(1)}")
    rise_pj = max(float(v) for v in rise.group(1).split(",")) * scale
    fall_pj = max(float(v) for v in fall.group(1).split(",")) * scale
    return name, clock.group(1), rise_pj, fall_pj


# Grouping

def add(groups, key, cell_count, watts, added=0.0):
    entry = groups.setdefault(key, {"cells": 0, "internal": 0.0, "switching": 0.0,
                                    "leakage": 0.0, "total": 0.0, "added": 0.0})
    entry["cells"] += cell_count
    for kind, value in zip(KINDS, watts):
        entry[kind] += value
    entry["added"] += added


def write_outputs(folder, groups, macros, levers, totals):
    os.makedirs(folder, exist_ok=True)
    tsv = os.path.join(folder, "power_groups.tsv")
    with open(tsv, "w") as out:
        out.write("grouping\tgroup\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttable_mw\tadded_mw\ttotal_mw\tshare_pct\n")
        for grouping, entries in groups.items():
            for key, entry in entries.items():
                total = entry["total"] + entry["added"]
                out.write(f"{grouping}\t{key}\t{entry['cells']}\t{entry['internal']:.4f}\t"
                          f"{entry['switching']:.4f}\t{entry['leakage']:.4f}\t{entry['total']:.4f}\t"
                          f"{entry['added']:.4f}\t{total:.4f}\t{100 * total / totals['power']:.2f}\n")
        for name, macro in macros.items():
            out.write(f"macro\t{name}\t1\t{macro['internal']:.4f}\t{macro['switching']:.4f}\t"
                      f"{macro['leakage']:.4f}\t{macro['total']:.4f}\t{macro['added']:.4f}\t"
                      f"{macro['total'] + macro['added']:.4f}\t{100 * (macro['total'] + macro['added']) / totals['power']:.2f}\n")
        for rank, (name, value, part) in enumerate(levers, start=1):
            out.write(f"lever\t{rank} {name}\t\t\t\t\t{value:.4f}\t\t{value:.4f}\t{100 * value / totals['power']:.2f}\n")
    say(f"wrote {tsv}")

    rst = os.path.join(folder, "power_breakdown.rst")
    with open(rst, "w") as out:
        for grouping, title in (("role", "Role"), ("unit", "Logic by unit"), ("vt", "Threshold voltage")):
            out.write(f".. list-table:: {title}, mW at TT on the workload\n   :header-rows: 1\n\n")
            out.write("   * - group\n     - cells\n     - internal\n     - switching\n     - leakage\n     - added\n     - total\n     - share\n")
            for key, entry in groups[grouping].items():
                if entry["cells"] == 0:
                    continue
                total = entry["total"] + entry["added"]
                out.write(f"   * - {key}\n     - {entry['cells']:,}\n     - {entry['internal']:.3f}\n"
                          f"     - {entry['switching']:.3f}\n     - {entry['leakage']:.3f}\n"
                          f"     - {entry['added']:.3f}\n     - {total:.3f}\n"
                          f"     - {100 * total / totals['power']:.1f}%\n")
            out.write("\n")
        out.write(".. list-table:: Macros, mW at TT on the workload\n   :header-rows: 1\n\n")
        out.write("   * - instance\n     - master\n     - table\n     - clock charge\n     - added\n     - total\n")
        for name, macro in macros.items():
            out.write(f"   * - ``{name}``\n     - {macro['cell']}\n     - {macro['total']:.3f}\n"
                      f"     - {macro['clock']:.3f}\n     - {macro['added']:.3f}\n"
                      f"     - {macro['total'] + macro['added']:.3f}\n")
        out.write("\n")
        out.write(".. list-table:: Levers, largest first\n   :header-rows: 1\n\n")
        out.write("   * - rank\n     - lever\n     - part\n     - mW\n     - share\n")
        for rank, (name, value, part) in enumerate(levers, start=1):
            out.write(f"   * - {rank}\n     - {name}\n     - {part}\n     - {value:.3f}\n"
                      f"     - {100 * value / totals['power']:.1f}%\n")
    say(f"wrote {rst}")


def main():
    parser = argparse.ArgumentParser(description="Group sign-off's per-instance power")
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--macro-lib", nargs="*")
    parser.add_argument("--report")
    parser.add_argument("--limits")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7")
    netlist_path = args.netlist or os.path.splitext(args.layout)[0] + ".v"
    lef_paths = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))

    # Read the table
    say(f"reading {args.table}")
    rows = read_table(args.table)
    table_total = sum(watts[3] for _, _, watts in rows)
    say(f"{len(rows):,} instances, {table_total:.3f} mW in the table")

    # Assign each instance by name
    anchors = {}
    flat = []
    for name, cell, _ in rows:
        unit = named_unit(name) or flow_unit(name)
        if unit:
            anchors[name] = unit
        elif is_flat(name):
            flat.append(name)
        else:
            fail(f"no rule assigns instance {name} ({cell})")
    say(f"{len(anchors):,} instances assigned by name, {len(flat):,} left to connectivity")

    # Check masters against the layout
    say(f"reading masters from {args.layout}")
    masters = read_def_masters(args.layout)
    table_names = set()
    for name, cell, _ in rows:
        if name in table_names:
            fail(f"instance {name} appears twice in the table")
        table_names.add(name)
        if name not in masters:
            fail(f"instance {name} of the table is not in {args.layout}")
        if masters[name] != cell:
            fail(f"instance {name} is {cell} in the table and {masters[name]} in the layout")
    if len(masters) != len(rows):
        absent = sorted(set(masters) - table_names)[:5]
        fail(f"{len(masters) - len(rows)} layout instances are not in the table, e.g. {absent}")
    say(f"{len(masters):,} layout instances match the table")

    # Assign flat cells by what they drive
    say(f"reading {netlist_path}")
    ports, instances = read_netlist(netlist_path)
    logic = {name for name, cell, _ in rows if role_of(name, cell) != "physical"}
    if logic != set(instances):
        stray = sorted(logic ^ set(instances))[:5]
        fail(f"netlist and table disagree on logic instances, e.g. {stray}")
    directions = read_lef_directions(lef_paths)
    named = {name: unit for name, unit in anchors.items() if named_unit(name)}
    units = infer_units(flat, ports, instances, directions, named)
    units.update(anchors)
    say(f"{len(flat):,} flat instances assigned by the units they drive")

    # Group
    groups = {"role": {}, "unit": {}, "vt": {}}
    macro_added = {}
    if args.limits:
        with open(args.limits, "rb") as limits:
            macro_added = tomllib.load(limits).get("power", {}).get("macro_mw", {})
        if not macro_added:
            fail(f"{args.limits}: no [power] macro_mw")
    macros = {}
    datapath = {}
    for name, cell, watts in rows:
        role = role_of(name, cell)
        vt = vt_of(cell, role)
        added = macro_added.get(cell, 0.0) if role == "macro" else 0.0
        if role == "macro" and args.limits and cell not in macro_added:
            fail(f"{args.limits}: no macro_mw for {cell}")
        unit = units[name]
        add(groups["role"], role, 1, watts, added)
        if role != "macro":
            add(groups["unit"], unit, 1, watts)
        add(groups["vt"], vt, 1, watts, added)
        if role == "datapath":
            add(datapath, unit, 1, watts)
        if role == "macro":
            macros[name] = dict(zip(KINDS, watts), cell=cell, added=added)
    groups["role"] = {role: groups["role"][role] for role in ROLE_ORDER if role in groups["role"]}
    groups["unit"] = dict(sorted(groups["unit"].items(), key=lambda item: -(item[1]["total"] + item[1]["added"])))
    groups["vt"] = {vt: groups["vt"][vt] for vt in ("RVT", "LVT", "SLVT", "macro", "physical") if vt in groups["vt"]}
    groups["datapath"] = dict(sorted(datapath.items(), key=lambda item: -item[1]["total"]))

    # Compare with the report
    added_total = sum(macro["added"] for macro in macros.values())
    power = table_total + added_total
    macro_power = sum(macro["total"] + macro["added"] for macro in macros.values())
    if args.report:
        with open(args.report) as report:
            figures = json.load(report).get("figures", {})
        missing = [key for key in ("power_mw", "macro_power_mw", "clock_power_mw") if key not in figures]
        if missing:
            fail(f"{args.report} lacks figure(s) {', '.join(missing)}")
        reported = figures["power_mw"]
        if abs(power - reported) > max(0.005, 1e-4 * reported):
            fail(f"table gives {power:.3f} mW ({table_total:.3f} in the table, {added_total:.3f} added), "
                 f"report gives power_mw {reported:.3f}")
        reported_macro = figures["macro_power_mw"]
        if abs(macro_power - reported_macro) > max(0.005, 1e-4 * reported_macro):
            fail(f"macros give {macro_power:.3f} mW, report gives macro_power_mw {reported_macro:.3f}")
        say(f"total {power:.3f} mW agrees with power_mw {reported:.3f}, macros {macro_power:.3f} with {reported_macro:.3f}")
        clock_role = groups["role"]["clock buffer"]["total"] + groups["role"].get("clock gate", {"total": 0})["total"]
        say(f"clock buffers and gates {clock_role:.3f} mW, report's clock_power_mw {figures['clock_power_mw']:.3f}")
    else:
        say("no report given, so the total is not compared")
    totals = {"power": power}

    # Macro clock charge
    with open(args.design) as design:
        period_ns = json.load(design)["clocks"][0]["period_ns"]
    libraries = args.macro_lib or [os.path.join(platform, "lib", "NLDM", f"{cell}.lib")
                                   for cell in sorted({m["cell"] for m in macros.values()})]
    edge_pj = {}
    for path in libraries:
        name, pin, rise_pj, fall_pj = clock_edge_energy(path)
        edge_pj[name] = rise_pj + fall_pj
        say(f"{name}: {rise_pj:.3f} pJ on the rising and {fall_pj:.3f} pJ on the falling edge of {pin}")
    for name, macro in macros.items():
        if macro["cell"] not in edge_pj:
            fail(f"no Liberty read for macro {macro['cell']}")
        macro["clock"] = edge_pj[macro["cell"]] / period_ns
    macro_clock = sum(macro["clock"] for macro in macros.values())
    say(f"clock charge of {len(macros)} macros at {period_ns} ns: {macro_clock:.3f} mW")

    # Rank levers
    role = groups["role"]
    levers = [
        ("clock charge of the memory views", macro_clock, "macro"),
        ("clock network (buffers and gates)",
         role["clock buffer"]["total"] + role.get("clock gate", {"total": 0.0})["total"], "logic"),
        ("flops", role["flop"]["total"], "logic"),
        ("hold repair", role["hold repair"]["total"], "logic"),
    ]
    # Fold units under 1% of the logic power into one lever
    logic_power = power - macro_power
    small = 0.0
    for unit, entry in groups["datapath"].items():
        if entry["total"] >= 0.01 * logic_power:
            levers.append((f"datapath, {unit}", entry["total"], "logic"))
        else:
            small += entry["total"]
    levers.append(("datapath, other units", small, "logic"))
    levers.sort(key=lambda lever: -lever[1])

    # Print and write
    say(f"power {power:.3f} mW, macros {macro_power:.3f} mW, logic {logic_power:.3f} mW")
    for grouping in ("role", "unit", "vt"):
        for key, entry in groups[grouping].items():
            say(f"{grouping:5s} {key:28s} {entry['cells']:8,d} {entry['total'] + entry['added']:8.3f} mW")
    for name, macro in macros.items():
        say(f"macro {name} {macro['total']:.3f} mW in the table, {macro['clock']:.3f} of it clock charge, {macro['added']:.3f} added")
    write_outputs(args.out, groups, macros, levers, totals)
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
