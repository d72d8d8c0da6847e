#!/usr/bin/env python3
"""Design description of a release built from the patched sources: the sign-off design file
with the patched RTL and testbench, and for a speed grade its own period and constraints."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source", help="folder holding the patched rtl/ and tb/")
    parser.add_argument("--period", type=float, help="core clock period of a speed grade, in ns")
    parser.add_argument("--sdc", nargs="+", help="functional constraints of a speed grade")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="macro that the RTL and the testbench read, such as the column count")
    parser.add_argument("--then", action="append", default=[], metavar="TEST:NEXT",
                        help="test of the patched testbench that follows an existing one in the same run, "
                             "such as core_reset:reset_ports")
    parser.add_argument("--first", action="append", default=[], metavar="TEST:FIRST",
                        help="test of the patched testbench that starts an existing run from time 0, with the run's "
                             "own test following it, such as backpressure:axil_powerup")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # Point the RTL and the testbench at the patched copies
    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{arguments.source}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    # Give a speed grade its clock and constraints
    if arguments.period is not None:
        for clock in design["clocks"]:
            clock["period_ns"] = arguments.period
            clock["target_ns"] = arguments.period
    if arguments.sdc:
        design["flow"]["sdc"] = arguments.sdc

    # Set the macros of a derivative
    if arguments.define:
        design["defines"] = dict(entry.split("=", 1) for entry in arguments.define)

    # Let a test of the patched testbench follow an existing run
    # Sign-off takes at most twelve runs, and the design has twelve.
    for pair in arguments.then:
        first, second = pair.split(":", 1)
        runs = [index for index, run in enumerate(design["bench"]["plusargs"]) if run.split()[0] == f"+test={first}"]
        if len(runs) != 1:
            raise SystemExit(f"eco_design: {len(runs)} bench runs of {first}, expected one")
        design["bench"]["plusargs"][runs[0]] += f" +then={second}"

    # Put a power-up test ahead of an existing run
    # A test of the start state must be the first of its run, so the run's own
    # test follows it with its seed.
    for pair in arguments.first:
        existing, first = pair.split(":", 1)
        plusargs = design["bench"]["plusargs"]
        runs = [index for index, run in enumerate(plusargs) if run.split()[0] == f"+test={existing}"]
        if len(runs) != 1:
            raise SystemExit(f"eco_design: {len(runs)} bench runs of {existing}, expected one")
        words = plusargs[runs[0]].split()
        if any(word.startswith("+then=") for word in words):
            raise SystemExit(f"eco_design: the run of {existing} already carries a second test")
        plusargs[runs[0]] = " ".join([f"+test={first}"] + words[1:] + [f"+then={existing}"])
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
