#!/usr/bin/env python3
# Scan shift simulation set-up and check

import argparse
import csv
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prepare = commands.add_parser("prepare")
prepare.add_argument("--chains", default="build/flow/reports/scan_chains.tsv")
prepare.add_argument("--netlist", default="build/flow/7_eco.v")
prepare.add_argument("--top", default="corbina_ht")
prepare.add_argument("--out", default="build/scan_sim")
check = commands.add_parser("check")
check.add_argument("--out", default="build/scan_sim")
check.add_argument("log")
args = parser.parse_args()


def prepare_run():
    os.makedirs(os.path.join(args.out, "cells"), exist_ok=True)

    # Count the flops of each chain
    flops = {}
    lockups = {}
    with open(args.chains) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            chain = int(row["chain"])
            flops.setdefault(chain, 0)
            lockups.setdefault(chain, 0)
            if row["kind"] == "flop":
                flops[chain] += 1
            elif row["kind"] == "lockup":
                lockups[chain] += 1
            else:
                sys.exit(f"scan_shift_sim: unknown kind {row['kind']} in {args.chains}")
    chains = sorted(flops)
    if chains != list(range(len(chains))) or not chains:
        sys.exit(f"scan_shift_sim: chains in {args.chains} are not numbered from 0")
    for chain in chains:
        print(f"scan_shift_sim: chain {chain} has {flops[chain]} flops and {lockups[chain]} lockup latches")

    # Read the ports of the top module
    with open(args.netlist) as netlist:
        text = netlist.read()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not header:
        sys.exit(f"scan_shift_sim: no module {args.top} in {args.netlist}")
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*;", header.group(1), re.MULTILINE)
    names = {name for _, _, name in ports}
    for needed in ("clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if needed not in names:
            sys.exit(f"scan_shift_sim: {args.top} has no port {needed}")

    # Write the chain figures and the instance for the testbench
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as include:
        include.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        include.write("localparam int FLOPS [CHAIN_COUNT] = '{" + ", ".join(str(flops[c]) for c in chains) + "};\n")
        include.write(f"localparam int LONGEST = {max(flops.values())};\n")
        for direction, width, name in ports:
            if name in ("clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
                continue
            include.write(f"logic {width} {name};\n")
        include.write(f"{args.top} dut (\n")
        include.write(",\n".join(f"  .{name}({name})" for _, _, name in ports))
        include.write("\n);\n")
        include.write("task automatic hold_inputs;\n")
        for direction, width, name in ports:
            if direction != "input" or name in ("clk", "scan_en", "scan_mode", "scan_in"):
                continue
            level = "'1" if name.endswith("_n") or name.endswith("resetn") else "'0"
            include.write(f"  {name} = {level};\n")
        include.write("endtask\n")

    # Copy the kit's cell models for every threshold flavour
    # The flops and latches get a small output delay in the copy. In a
    # zero-delay netlist a flop behind more clock buffers can otherwise take
    # its neighbour's new value in the same edge, depending on the order in
    # which the simulator runs the events.
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) != 5:
        sys.exit(f"scan_shift_sim: expected five cell model files in {platform}, found {len(sources)}")
    cell_files = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            with open(source) as model:
                body = model.read()
            if flavour != "R":
                body = re.sub(r"^primitive\b.*?^endprimitive\s*$", "", body, flags=re.MULTILINE | re.DOTALL)
                body = body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            body = re.sub(r"(module\s+(?:DFF|SDF|DLL|DHL)\w+.*?)(?=^endmodule)",
                          lambda match: re.sub(r"\bbuf \((QN?),", r"buf #0.02 (\1,", match.group(1)),
                          body, flags=re.MULTILINE | re.DOTALL)
            target = os.path.join(args.out, "cells", f"{flavour}_{os.path.basename(source)}")
            with open(target, "w") as copy:
                copy.write(body)
            cell_files.append(target)

    # List the sources
    repository = os.getcwd()
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for path in cell_files:
            listing.write(os.path.abspath(path) + "\n")
        for path in sorted(glob.glob(os.path.join(repository, "model", "fakeram*.sv"))):
            listing.write(path + "\n")
        listing.write(os.path.abspath(args.netlist) + "\n")
        listing.write(os.path.join(repository, "scripts", "scan_shift_sim.sv") + "\n")
    print(f"scan_shift_sim: testbench inputs written to {args.out}")


def check_run():
    with open(os.path.join(args.out, "scan_chains.svh")) as include:
        count = int(re.search(r"CHAIN_COUNT = (\d+)", include.read()).group(1))
    with open(args.log) as log:
        text = log.read()
    passed = set(int(chain) for chain in re.findall(r"^scan_shift_sim: chain (\d+) passed", text, re.MULTILINE))
    failures = re.findall(r"^scan_shift_sim: chain \d+ .*(?:mismatch|unknown).*$", text, re.MULTILINE)
    for line in failures[:20]:
        print(line)
    if failures or passed != set(range(count)) or "scan_shift_sim: all chains shift" not in text:
        sys.exit(f"scan_shift_sim: FAIL, {len(passed)} of {count} chains passed")
    print(f"scan_shift_sim: PASS, {count} chains shift without a lost or corrupted bit")


if args.command == "prepare":
    prepare_run()
else:
    check_run()
