#!/usr/bin/env python3
# RTL lint for implicit nets and undriven inputs

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

TIMEOUT_S = 600
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", re.MULTILINE)
MODEL_HEADER = re.compile(r"\bmodule\s+(\w+)\s*(\(.*?\)\s*;)", re.DOTALL)
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]

# Slang warnings that carry the direction of an open pin, and the classes that fail
SLANG_FLAGS = ["implicit-net", "implicit-net-port", "empty-input-connection", "unconnected-input-port",
               "empty-output-connection", "unconnected-output-port"]
SLANG_FAILING = {"implicit-net": "implicit net", "implicit-net-port": "implicit net",
                 "empty-input-connection": "open input", "unconnected-input-port": "open input"}
SLANG_OUTPUT = {"empty-output-connection", "unconnected-output-port"}
VERILATOR_FAILING = {"IMPLICIT": "implicit net", "UNDRIVEN": "undriven signal"}
VERILATOR_PINS = {"PINMISSING", "PINCONNECTEMPTY", "PINNOCONNECT"}


class CheckError(Exception):
    pass


def say(message):
    print(f"lint_rtl: {message}", flush=True)


# Read the level's design description
def read_design(path, rtl):
    try:
        with open(path) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    for key in ("top", "files"):
        if key not in design:
            raise CheckError(f"{path} has no '{key}'")
    defines = design.get("defines", {})
    if not isinstance(defines, dict):
        raise CheckError(f"'defines' of {path} is not a table of names and values")
    files = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    if not files:
        raise CheckError(f"no RTL in {rtl}")
    listed = sorted(os.path.realpath(name) for name in design["files"])
    if listed != sorted(os.path.realpath(name) for name in files):
        raise CheckError(f"the files of {path} are not the RTL in {rtl}")
    return design["top"], defines, design.get("inc", []), files


# Write an empty module with ports for each memory and each kit cell
def write_stubs(files, models, lef_dir, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    stubs = []
    header = "/* verilator lint_off UNDRIVEN */\n/* verilator lint_off UNUSEDSIGNAL */\n"
    for model in models:
        with open(model) as stream:
            match = MODEL_HEADER.search(stream.read())
        if not match:
            raise CheckError(f"no module header in {model}")
        path = os.path.join(folder, f"{match.group(1)}.sv")
        with open(path, "w") as stream:
            stream.write(f"{header}module {match.group(1)} {match.group(2)}\nendmodule\n")
        stubs.append(path)
    cells = set()
    for name in files:
        with open(name) as stream:
            cells.update(CELL.findall(stream.read()))
    for cell in sorted(cells):
        pins = cell_pins(cell, lef_dir)
        ports = ",\n".join(f"  {direction} logic {pin}" for pin, direction in pins)
        path = os.path.join(folder, f"{cell}.sv")
        with open(path, "w") as stream:
            stream.write(f"{header}module {cell} (\n{ports}\n);\nendmodule\n")
        stubs.append(path)
    say(f"wrote {len(stubs)} stubs to {folder}: {', '.join(os.path.basename(path)[:-3] for path in stubs)}")
    return stubs


def cell_pins(cell, lef_dir):
    for name in CELL_LEFS:
        path = os.path.join(lef_dir, name)
        if not os.path.exists(path):
            raise CheckError(f"no cell LEF {path}")
        pins = []
        inside = False
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[:2] == ["MACRO", cell]:
                    inside = True
                elif not inside:
                    continue
                elif words[:2] == ["END", cell]:
                    return [(name, direction) for name, direction, use in pins if use in ("SIGNAL", "CLOCK")]
                elif words[0] == "PIN":
                    pin = [words[1], "inout", "SIGNAL"]
                    pins.append(pin)
                elif words[0] == "DIRECTION" and pin:
                    pin[1] = {"INPUT": "input", "OUTPUT": "output"}.get(words[1], "inout")
                elif words[0] == "USE" and pin:
                    pin[2] = words[1]
    raise CheckError(f"no LEF macro for cell {cell}")


def run(command, log):
    say(f"running {' '.join(command[:3])} ... ({len(command)} words), log {log}")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {TIMEOUT_S} s")
    with open(log, "w") as stream:
        stream.write(result.stdout)
    return result.returncode, result.stdout.splitlines()


# Read Verilator's diagnostics, each on one line with its notes below
VERILATOR_DIAGNOSTIC = re.compile(r"^%Warning-(\w+): (?:(.+?):(\d+):(\d+): )?(.*)$")
VERILATOR_SUMMARY = re.compile(r"^%Error: Exiting due to (.*)$")
VERILATOR_ERROR = re.compile(r"^%Error(?:-\w+)?: (.*)$")
VERILATOR_NOTE = re.compile(r"^\s+(?:(.+?):(\d+):(\d+))?: \.\.\. (.*)$")
VERILATOR_HINT = re.compile(r"^\s+\.\.\. (For warning description see|Use \"/\* verilator lint_off|See the manual) ")


def parse_verilator(code, lines):
    diagnostics = []
    errors = []
    summary = None
    for number, line in enumerate(lines, 1):
        match = VERILATOR_DIAGNOSTIC.match(line)
        if match:
            rule, path, row, column, message = match.groups()
            diagnostics.append({"tool": "Verilator", "rule": rule, "path": path, "line": int(row or 0),
                                "column": int(column or 0), "message": message, "notes": []})
            continue
        match = VERILATOR_SUMMARY.match(line)
        if match and summary is None:
            summary = match.group(1)
            continue
        match = VERILATOR_ERROR.match(line)
        if match:
            errors.append(match.group(1))
            continue
        match = VERILATOR_NOTE.match(line)
        if match and (diagnostics or errors):
            if diagnostics and not errors:
                where = f"{match.group(1)}:{match.group(2)}: " if match.group(1) else ""
                diagnostics[-1]["notes"].append(f"{where}{match.group(4)}")
            continue
        if VERILATOR_HINT.match(line) or not line.strip():
            continue
        raise CheckError(f"unparsed line {number} of Verilator's output: {line!r}")
    if errors:
        raise CheckError(f"Verilator stopped with {len(errors)} errors, the first: {errors[0]}")
    if code != 0 and summary is None:
        raise CheckError(f"Verilator stopped with exit code {code} and no warning count")
    if summary is not None and summary != f"{len(diagnostics)} warning(s)":
        raise CheckError(f"Verilator exits due to {summary}, and {len(diagnostics)} warnings were read")
    if code == 0 and diagnostics:
        raise CheckError(f"Verilator passed with {len(diagnostics)} warnings, which -Wall should stop on")
    return diagnostics


# Read slang's diagnostics between the frontend's start and its build line
SLANG_START = "Executing SLANG frontend."
SLANG_DIAGNOSTIC = re.compile(r"^(?:(.+?):(\d+):(\d+): )?(warning|error|note): (.*?)(?: \[-W([\w-]+)\])?$")
SLANG_END = re.compile(r"^Build (succeeded|failed): (\d+) errors?, (\d+) warnings?$")
SLANG_CARET = re.compile(r"^[\s~^]*\^[\s~^]*$")
YOSYS_PROBLEM = re.compile(r"^(ERROR|Warning):")


def parse_slang(code, lines):
    diagnostics = []
    state = "before"
    counts = None
    others = []
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if state == "before":
            if line.endswith(SLANG_START):
                state = "inside"
            continue
        if state == "after":
            if YOSYS_PROBLEM.match(line):
                others.append(line)
            continue
        match = SLANG_END.match(line)
        if match:
            counts = (match.group(1), int(match.group(2)), int(match.group(3)))
            state = "after"
            continue
        match = SLANG_DIAGNOSTIC.match(line)
        if match:
            path, row, column, severity, message, flag = match.groups()
            if severity == "note" and diagnostics:
                diagnostics[-1]["notes"].append(message)
            else:
                diagnostics.append({"tool": "slang", "rule": flag or severity, "severity": severity, "path": path,
                                    "line": int(row or 0), "column": int(column or 0), "message": message,
                                    "notes": []})
            continue
        if line.strip() == "Top level design units:" or not line.strip() or re.match(r"^    \w+$", line):
            continue
        if diagnostics and index < len(lines) and SLANG_CARET.match(lines[index]):
            index += 1
            continue
        raise CheckError(f"unparsed line {index} of slang's output: {line!r}")
    if state == "before":
        raise CheckError("the slang frontend did not run")
    if counts is None:
        raise CheckError("slang gave no build line")
    outcome, errors, warnings = counts
    read_errors = sum(1 for item in diagnostics if item["severity"] == "error")
    read_warnings = len(diagnostics) - read_errors
    if (errors, warnings) != (read_errors, read_warnings):
        raise CheckError(f"slang counts {errors} errors and {warnings} warnings, "
                         f"{read_errors} and {read_warnings} were read")
    if outcome != "succeeded" or errors or code != 0:
        raise CheckError(f"slang could not elaborate the RTL ({errors} errors, exit code {code})")
    for line in others:
        if line.startswith("ERROR"):
            raise CheckError(f"the RTL reader stopped: {line}")
    return diagnostics, others


def quoted_name(message):
    match = re.search(r"'([^']+)'", message)
    return match.group(1) if match else ""


# Group the failing diagnostics by place and name
def classify(verilator, slang):
    def place(item):
        path = os.path.realpath(item["path"]) if item["path"] else ""
        return (path, item["line"], quoted_name(item["message"]))

    directions = {}
    for item in slang:
        if item["rule"] in SLANG_OUTPUT:
            directions[place(item)] = "output"
        elif item["rule"] in ("empty-input-connection", "unconnected-input-port"):
            directions[place(item)] = "input"
    findings = {}
    others = []
    for item in verilator + slang:
        if item["tool"] == "slang" and item["rule"] == "unknown-warning-option":
            raise CheckError(f"slang does not know the option: {item['message']}")
        reason = None
        if item["tool"] == "Verilator" and item["rule"] in VERILATOR_FAILING:
            reason = VERILATOR_FAILING[item["rule"]]
        elif item["tool"] == "Verilator" and item["rule"] in VERILATOR_PINS:
            direction = directions.get(place(item))
            if direction == "input":
                reason = "open input"
            elif direction == "output":
                item["notes"].append("an output, as slang reports")
            else:
                reason = "open pin whose direction slang did not report"
        elif item["tool"] == "slang" and item["rule"] in SLANG_FAILING:
            reason = SLANG_FAILING[item["rule"]]
        if reason is None:
            others.append(item)
            continue
        entry = findings.setdefault(place(item), {"reasons": [], "items": []})
        if reason not in entry["reasons"]:
            entry["reasons"].append(reason)
        entry["items"].append(item)
    return findings, others


def describe(item, shown):
    path = shown.get(os.path.realpath(item["path"]), item["path"]) if item["path"] else ""
    where = f"{path}:{item['line']}:{item['column']}: " if path else ""
    notes = "".join(f" ({note})" for note in item["notes"])
    return f"{item['tool']} {item['rule']}: {where}{item['message']}{notes}"


def source_line(path, line):
    try:
        with open(path) as stream:
            for number, text in enumerate(stream, 1):
                if number == line:
                    return text.strip()
    except OSError:
        pass
    return ""


def check(args):
    top, defines, includes, files = read_design(args.design, args.rtl)
    say(f"top {top}, {len(files)} files in {args.rtl}, defines "
        f"{' '.join(f'{name}={value}' for name, value in defines.items()) or 'none'}")
    os.makedirs(args.out, exist_ok=True)
    lef_dir = args.lef_dir or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    stubs = write_stubs(files, args.model, lef_dir, os.path.join(args.out, "stubs"))
    macros = [f"-D{name}={value}" for name, value in defines.items()]
    include_flags = [f"-I{folder}" for folder in includes]
    shown = {os.path.realpath(name): name for name in files + stubs}

    # Run both readers
    code, lines = run(["verilator", "--lint-only", "-Wall", "-Wno-context", "--top-module", top]
                      + macros + include_flags + stubs + files, os.path.join(args.out, "verilator.log"))
    verilator = parse_verilator(code, lines)
    say(f"Verilator: {len(verilator)} warnings read")
    slang_options = " ".join([f"--top {top}"] + macros + include_flags + [f"-W{flag}" for flag in SLANG_FLAGS])
    script = f"read_slang {slang_options} {' '.join(stubs + files)}"
    code, lines = run(["yosys", "-p", script], os.path.join(args.out, "slang.log"))
    slang, yosys_warnings = parse_slang(code, lines)
    say(f"slang: {len(slang)} warnings read")

    # Report the findings and the rest
    findings, others = classify(verilator, slang)
    for item in others:
        say(f"other {describe(item, shown)}")
    for line in yosys_warnings:
        say(f"other yosys {line}")
    report = []
    for (path, line, name), entry in sorted(findings.items()):
        shown_path = shown.get(path, path)
        instances = sorted({note[len("note: In instance "):] for item in entry["items"] for note in item["notes"]
                            if note.startswith("note: In instance ")})
        where = f" in {', '.join(instances)}" if instances else ""
        text = f"{shown_path}:{line} '{name}'{where}: {', '.join(entry['reasons'])}: {source_line(path, line)}"
        report.append(text)
        say(f"FINDING {text}")
        for item in entry["items"]:
            say(f"  {describe(item, shown)}")
    with open(os.path.join(args.out, "findings.txt"), "w") as stream:
        stream.write("".join(f"{line}\n" for line in report))
    say(f"{len(findings)} findings (implicit nets, undriven signals, open inputs), "
        f"{len(others) + len(yosys_warnings)} other warnings")
    if findings:
        say(f"FAIL, {len(findings)} findings in {args.rtl}")
        return 1
    say(f"PASS, no implicit net, undriven signal or open input in {args.rtl}")
    return 0


# Write damaged copies of the RTL, each with one fault in the tile
DAMAGED_FILE = "threshold_tile.sv"
DAMAGED_PIN = re.compile(r"^(\s*)\.test_en(\s*)\(test_en\)(,?)\s*$")
DAMAGES = ["empty", "missing", "implicit", "undriven", "syntax"]


def damage(args):
    files = read_design(args.design, args.rtl)[3]
    source = os.path.join(args.rtl, DAMAGED_FILE)
    with open(source) as stream:
        lines = stream.read().split("\n")
    target = next((number for number, line in enumerate(lines) if DAMAGED_PIN.match(line)), None)
    if target is None:
        raise CheckError(f"no '.test_en (test_en)' connection in {source}")
    header_end = next((number for number, line in enumerate(lines) if line.startswith(");")), None)
    if header_end is None:
        raise CheckError(f"no end of the port list in {source}")
    indent, space, comma = DAMAGED_PIN.match(lines[target]).groups()
    if not comma:
        raise CheckError(f"line {target + 1} of {source} is the last connection, which can't be removed")
    for case in DAMAGES:
        changed = list(lines)
        if case == "empty":
            changed[target] = f"{indent}.test_en{space}(){comma}"
        elif case == "missing":
            del changed[target]
        elif case == "implicit":
            changed[target] = f"{indent}.test_en{space}(test_enable){comma}"
        elif case == "undriven":
            changed[target] = f"{indent}.test_en{space}(test_hold){comma}"
            changed.insert(header_end + 1, "  logic test_hold;")
        else:
            changed.insert(header_end + 1, "  logic test_hold")
        folder = os.path.join(args.out, case)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "rtl"))
        for name in files:
            shutil.copy(name, os.path.join(folder, "rtl", os.path.basename(name)))
        with open(os.path.join(folder, "rtl", DAMAGED_FILE), "w") as stream:
            stream.write("\n".join(changed))
        with open(args.design) as stream:
            design = json.load(stream)
        design["files"] = [os.path.join(folder, "rtl", os.path.basename(name)) for name in files]
        with open(os.path.join(folder, "design.json"), "w") as stream:
            json.dump(design, stream, indent=2)
        say(f"wrote {folder} ({case}, line {target + 1} of {DAMAGED_FILE}: {lines[target].strip()})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_command = commands.add_parser("check")
    check_command.add_argument("--model", action="append", default=[], help="memory model whose ports a stub takes")
    check_command.add_argument("--lef-dir")
    damage_command = commands.add_parser("damage")
    for command in (check_command, damage_command):
        command.add_argument("--rtl", required=True)
        command.add_argument("--design", required=True)
        command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else damage(args)
    except CheckError as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
