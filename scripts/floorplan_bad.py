#!/usr/bin/env python3
# Doctored copies of the compact floorplan, each failing one rule

import os
import re
import subprocess
import sys

LINE = r"u_core\.u_error_line\.g_bank\\\[{bank}\\\]\.g_slice\\\[{slice}\\\]\.u_sram\.u_macro fakeram7_2048x39 \+ FIXED \( (-?\d+) (-?\d+) \) (\w+)"


def die(text, width, height):
    return re.sub(r"DIEAREA \( 0 0 \) \( \d+ \d+ \)", f"DIEAREA ( 0 0 ) ( {width} {height} )", text, count=1)


def macro(text, bank, slice_, x=None, orient=None):
    pattern = LINE.format(bank=bank, slice=slice_)
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"floorplan_bad: no macro of bank {bank} slice {slice_}")
    new_x = match.group(1) if x is None else str(x(int(match.group(1))))
    new_orient = match.group(3) if orient is None else orient
    replacement = match.group(0).replace(f"( {match.group(1)} {match.group(2)} ) {match.group(3)}",
                                         f"( {new_x} {match.group(2)} ) {new_orient}")
    return text.replace(match.group(0), replacement)


def swap_pins(text, first, second):
    places = {}
    for name in (first, second):
        match = re.search(rf"- {re.escape(name)} \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.S)
        places[name] = match
    a, b = places[first], places[second]
    text = text.replace(a.group(0), a.group(0).replace(f"PLACED ( {a.group(1)} {a.group(2)} )", f"PLACED ( {b.group(1)} {b.group(2)} )"))
    return text.replace(b.group(0), b.group(0).replace(f"PLACED ( {b.group(1)} {b.group(2)} )", f"PLACED ( {a.group(1)} {a.group(2)} )"))


def move_tile(text):
    match = re.search(r"(u_core\.u_tile\.u_tile\.u_macro fakeram7_128x64 \+ FIXED \( -?\d+ )(-?\d+)( \))", text)
    return text.replace(match.group(0), f"{match.group(1)}190000{match.group(3)}")


def main():
    source, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    text = open(source).read()
    width, height = (int(value) for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    cases = [
        ("compact width", "wide", die(text, 310000, round(310000 / 1.4))),
        ("outline", "tall", die(text, width, round(width / 1.3))),
        ("error-line pairing", "orient", macro(text, 0, 0, orient="S")),
        ("error-line pairing", "banks", macro(macro(text, 0, 0, x=lambda x: x + 73790, orient="S"), 1, 0, x=lambda x: x - 73790, orient="FS")),
        ("channel widths", "narrow", macro(macro(text, 0, 2, x=lambda x: x - 4000), 1, 0, x=lambda x: x - 4000)),
        ("table and tile", "tile", move_tile(text)),
        ("pin order", "order", swap_pins(text, "s_px_tdata[0]", "s_px_tdata[1]")),
    ]
    misses = 0
    for rule, label, doctored in cases:
        path = os.path.join(out, f"{label}.def")
        with open(path, "w") as stream:
            stream.write(doctored)
        run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--compact", path], capture_output=True, text=True)
        failed = [line.split(":")[0].replace("FAIL", "").strip() for line in run.stdout.splitlines() if line.strip().startswith("FAIL ")]
        if run.returncode != 0 and rule in failed:
            print(f"floorplan_bad: {label}: fails {rule}, as it must (also: {', '.join(f for f in failed if f != rule) or 'nothing else'})")
        else:
            print(f"floorplan_bad: {label}: MISS, {rule} did not fail (exit {run.returncode}, failed: {', '.join(failed) or 'none'})")
            misses += 1
    print(f"floorplan_bad: {len(cases) - misses} of {len(cases)} doctored floorplans fail their rule")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
