#!/usr/bin/env python3
"""Registers whose next state a change of the RTL touches."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

FLOP_TYPES = "$dff,$dffe,$sdff,$sdffe,$sdffce,$adff,$adffe,$aldff,$aldffe,$dffsr,$dffsre"


def log(message):
    print(f"rtl_changes: {message}", flush=True)


def fail(message):
    print(f"rtl_changes: FAIL: {message}", flush=True)
    sys.exit(1)


# Empty modules for the macros and the clock gate cell
def write_stubs(path, models):
    lines = ["module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);",
             "endmodule"]
    for model in models:
        text = open(model).read()
        header = re.search(r"^module\s+\w+\s*\(.*?\);", text, re.MULTILINE | re.DOTALL)
        if not header:
            fail(f"no module header in {model}")
        lines += [header.group(0), "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_design(name, files, stubs, defines=()):
    macros = "".join(f" -D {define}" for define in defines)
    return "\n".join([
        f"read_slang --top corbina_ht{macros} {' '.join(files)} {stubs}",
        "hierarchy -top corbina_ht",
        "proc",
        "memory",
        "flatten",
        "opt_clean",
        f"rename corbina_ht {name}",
        f"design -stash {name}",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="folder with the released rtl/")
    parser.add_argument("--revision", required=True, help="folder with the changed rtl/")
    parser.add_argument("--models", default="model", help="folder with the memory models")
    parser.add_argument("--out", required=True, help="registers to write, one a line")
    parser.add_argument("--release-define", action="append", default=[], metavar="NAME=VALUE",
                        help="macro of the released layout, such as its column count")
    parser.add_argument("--revision-define", action="append", default=[], metavar="NAME=VALUE",
                        help="macro of the revision, such as its revision number")
    arguments = parser.parse_args()

    release = sorted(glob.glob(os.path.join(arguments.release, "rtl", "*.sv")))
    revision = sorted(glob.glob(os.path.join(arguments.revision, "rtl", "*.sv")))
    if not release or [os.path.basename(p) for p in release] != [os.path.basename(p) for p in revision]:
        fail("the two RTL folders do not hold the same files")
    models = sorted(glob.glob(os.path.join(arguments.models, "fakeram*.sv")))
    if len(models) != 3:
        fail(f"expected three memory models in {arguments.models}, found {len(models)}")

    with tempfile.TemporaryDirectory() as work:
        stubs = os.path.join(work, "stubs.sv")
        write_stubs(stubs, models)

        # Match every signal of equal name and prove what the change leaves equal
        script = "\n".join([
            read_design("release", release, stubs, arguments.release_define),
            read_design("revision", revision, stubs, arguments.revision_define),
            "design -copy-from release -as release release",
            "design -copy-from revision -as revision revision",
            "equiv_make release revision equiv",
            "hierarchy -top equiv",
            "equiv_simple",
            "equiv_status",
        ])
        with open(os.path.join(work, "compare.ys"), "w") as handle:
            handle.write(script + "\n")
        log(f"comparing {len(release)} RTL files of {arguments.release} and {arguments.revision}")
        for side, defines in (("release", arguments.release_define), ("revision", arguments.revision_define)):
            if defines:
                log(f"{side} defines {' '.join(defines)}")
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "compare.log"), os.path.join(work, "compare.ys")],
                                capture_output=True, text=True)
        compare_log = open(os.path.join(work, "compare.log")).read()
        if result.returncode != 0:
            print(compare_log[-3000:])
            fail("the RTL comparison did not run")
        status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", compare_log)
        if not status:
            fail("the comparison's status line is missing")
        changed_signals = sorted(set(re.findall(r"Unproven \$equiv \S+: \\?(\S+?)_gold ", compare_log)))
        if len(changed_signals) == 0 and status.group(2) != "0":
            fail("the unproven signals could not be read")
        if status:
            log(f"{status.group(1)} signals proven equal, {status.group(2)} not")
        if not changed_signals:
            fail("the two RTLs are equal, so there is no change to make")
        for signal in changed_signals:
            log(f"changed signal {signal}")

        # Follow each changed signal to the first registers that take it
        selection = " ".join(f"w:{signal}" for signal in changed_signals)
        script = "\n".join([
            read_design("revision", revision, stubs, arguments.revision_define),
            "design -load revision",
            f"select -set cone {selection} %co*:-{FLOP_TYPES}",
            f"select -set flops @cone %co1 " + " ".join(f"t:{kind}" for kind in FLOP_TYPES.split(",")) +
            " " + " ".join("%u" for _ in range(FLOP_TYPES.count(","))) + " %i",
            "tee -o " + os.path.join(work, "registers.txt") + " select -list @flops %co1:+[Q] w:* %i",
        ])
        with open(os.path.join(work, "fanout.ys"), "w") as handle:
            handle.write(script + "\n")
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "fanout.log"), os.path.join(work, "fanout.ys")],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(open(os.path.join(work, "fanout.log")).read()[-3000:])
            fail("the fan-out search did not run")
        registers = sorted({line.strip().split("/", 1)[-1].lstrip("\\")
                            for line in open(os.path.join(work, "registers.txt")) if line.strip()})
    if not registers:
        fail("no register takes the changed signals")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(registers) + "\n")
    log(f"{len(registers)} registers take the changed signals: {', '.join(registers[:8])}")


if __name__ == "__main__":
    main()
