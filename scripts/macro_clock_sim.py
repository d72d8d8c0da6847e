#!/usr/bin/env python3
# Macro clock simulation set-up and check

import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prepare = commands.add_parser("prepare")
prepare.add_argument("--design", default="design.json")
prepare.add_argument("--netlist")
prepare.add_argument("--out", required=True)
prepare.add_argument("--force", help="MACRO=VALUE, hold one macro clock pin at 0, 1 or x")
check = commands.add_parser("check")
check.add_argument("--macros", type=int, required=True)
check.add_argument("--gated", type=int, choices=(0, 1), required=True)
check.add_argument("--status", type=int, required=True, help="exit status of the simulator")
check.add_argument("--expect-miss", action="append", default=[],
                   help="MACRO:CLAUSES that must miss, or *:CLAUSES for every macro")
check.add_argument("--expect-count-miss", action="store_true")
check.add_argument("--expect-cut", action="store_true", help="the run must end before its verdict")
check.add_argument("log")
args = parser.parse_args()

TAG = "macro_clock"


def stop(message):
    sys.exit(f"{TAG}: {message}")


def prepare_run():
    os.makedirs(args.out, exist_ok=True)
    repository = os.getcwd()
    with open(args.design) as handle:
        design = json.load(handle)
    masters = design.get("macros") or []
    if not masters:
        stop(f"no macros listed in {args.design}")

    # Find the memory models of the listed macros
    models = []
    for master in masters:
        path = os.path.join(repository, "model", f"{master}.sv")
        if not os.path.isfile(path):
            stop(f"no model {path} for macro {master}")
        models.append(path)

    # Take the sources of RTL or netlist
    # A netlist takes the cell models of every flavour as the scan simulation
    # prepares them. Only the RVT copies define the primitives, so their order
    # is kept.
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    if args.netlist:
        if not os.path.isfile(args.netlist):
            stop(f"no netlist {args.netlist}")
        cells_dir = os.path.join(args.out, "cells_prep")
        subprocess.run([sys.executable, os.path.join(repository, "scripts", "scan_shift_sim.py"), "prepare",
                        "--netlist", args.netlist, "--out", cells_dir],
                       check=True, stdout=subprocess.DEVNULL)
        with open(os.path.join(cells_dir, "files.f")) as listing:
            cells = [line.strip() for line in listing if "/cells/" in line]
        if len(cells) != 15:
            stop(f"expected 15 cell model files, found {len(cells)}")
        sources = [os.path.abspath(args.netlist)]
    else:
        cells = [os.path.join(platform, "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
        sources = [os.path.abspath(path) for path in design["files"]]
    for path in cells + sources:
        if not os.path.isfile(path):
            stop(f"missing source {path}")

    # Bind a probe into every macro of the listed types
    with open(os.path.join(args.out, "macro_clock_bind.sv"), "w") as binds:
        binds.write("// Macro clock probes\n\n")
        for master in masters:
            binds.write(f"bind {master} macro_clock_probe u_clock_probe (.clk(clk));\n")

    # Write the held pin, if any
    # In the netlist every macro instance name is one escaped identifier.
    defines = dict((design.get("defines") or {}).items())
    with open(os.path.join(args.out, "macro_clock_force.svh"), "w") as include:
        if args.force:
            macro, _, value = args.force.partition("=")
            if value not in ("0", "1", "x") or not re.fullmatch(r"[\w.\[\]]+", macro):
                stop(f"bad force {args.force}, expected MACRO=0, 1 or x")
            path = f"dut.\\{macro} .clk" if args.netlist else f"dut.{macro}.clk"
            include.write(f"initial force {path} = 1'b{value};\n")
            defines["MACRO_CLOCK_FORCE"] = "1"
            print(f"{TAG}: holding {macro} clk at {value}")

    # List the sources
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for name, value in defines.items():
            listing.write(f"+define+{name}={value}\n")
        for path in models + cells + sources:
            listing.write(path + "\n")
        listing.write(os.path.join(repository, "scripts", "macro_clock_sim.sv") + "\n")
        listing.write(os.path.abspath(os.path.join(args.out, "macro_clock_bind.sv")) + "\n")
    kind = "netlist" if args.netlist else "RTL"
    print(f"{TAG}: {kind} sources, {len(masters)} macro types and defines "
          f"{' '.join(f'{n}={v}' for n, v in defines.items()) or 'none'} written to {args.out}")


ROW = re.compile(r"^macro_clock: pin\s+(\S+)\s+(\d+)\s+(\d+)/(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(pass|miss:[abc,]+)\s*$")


def check_run():
    with open(args.log, errors="replace") as log:
        lines = log.read().splitlines()

    # Read the table
    rows = {}
    problems = []
    for line in lines:
        if not line.startswith(f"{TAG}: pin "):
            continue
        match = ROW.match(line)
        if not match:
            problems.append(f"unparsed table line: {line}")
            continue
        name = match.group(1)
        if name in rows:
            problems.append(f"{name} listed twice")
        unknown, followed, cycles, shift_rises, idle_high, idle_rises = (int(match.group(i)) for i in range(2, 8))
        verdict = match.group(8)

        # Judge each clause again from the figures
        clauses = set()
        if unknown != 0:
            clauses.add("a")
        if cycles == 0 or followed != cycles or shift_rises != cycles:
            clauses.add("b")
        if args.gated and (idle_high != 0 or idle_rises != 0):
            clauses.add("c")
        bench_clauses = set() if verdict == "pass" else set(verdict[5:].split(","))
        if clauses != bench_clauses:
            problems.append(f"{name}: the bench says {verdict}, the figures say {','.join(sorted(clauses)) or 'pass'}")
        rows[name] = clauses

    # Read the verdict
    counted = [int(m.group(1)) for m in (re.match(rf"^{TAG}: (\d+) macro clock pins found", l) for l in lines) if m]
    passed = [l for l in lines if l.startswith(f"{TAG}: PASS")]
    failed = [l for l in lines if l.startswith(f"{TAG}: FAIL")]
    ended = bool(passed or failed)

    # Print the misses
    misses = {name: clauses for name, clauses in rows.items() if clauses}
    for name, clauses in sorted(misses.items()):
        print(f"{TAG}: miss {name} clause {','.join(sorted(clauses))}")
    count_ok = len(rows) == args.macros and counted == [args.macros]
    if not count_ok:
        found = ", ".join(str(number) for number in counted) or "no count"
        print(f"{TAG}: {len(rows)} table rows and {found} from the bench, {args.macros} macros expected")
    for problem in problems:
        print(f"{TAG}: {problem}")
    if not ended:
        print(f"{TAG}: the run ended before its verdict")

    # Compare with the expectation
    if args.expect_cut:
        if ended:
            stop("FAIL, the cut run reached its verdict")
        print(f"{TAG}: the cut run gave no verdict, as it must")
        return
    if args.expect_count_miss:
        if count_ok or args.status == 0 or passed:
            stop("FAIL, a wrong macro count was not reported")
        print(f"{TAG}: the wrong macro count failed the run, as it must")
        return
    if problems:
        stop("FAIL, the table does not agree with itself")
    if not ended:
        stop("FAIL, no verdict line")
    if not count_ok:
        stop("FAIL, macro count differs")
    expected = {}
    for spec in args.expect_miss:
        macro, _, clauses = spec.partition(":")
        for name in (rows if macro == "*" else [macro]):
            expected[name] = set(clauses.split(","))
    if misses != expected:
        wanted = ", ".join(f"{n}:{','.join(sorted(c))}" for n, c in sorted(expected.items())) or "none"
        stop(f"FAIL, {len(misses)} macros miss, expected {wanted}")
    if expected:
        if args.status == 0 or passed or not failed:
            stop("FAIL, the bench passed a run with misses")
        print(f"{TAG}: exactly the expected {len(expected)} macros miss, so the check sees the fault")
        return
    if args.status != 0 or not passed or failed:
        stop(f"FAIL, simulator exit {args.status}, {'a PASS line' if passed else 'no PASS line'}")
    gating = "idle clause applied" if args.gated else "idle clause not applied, macros clocked directly"
    print(f"{TAG}: PASS, {len(rows)} macro clock pins, {gating}")


if args.command == "prepare":
    prepare_run()
else:
    check_run()
