#!/usr/bin/env python3
"""Functional ECO cones: from a resynthesized netlist into a routed netlist."""

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 4096
BLOCK = 256
# Each block of patterns draws its inputs with its own probability of a 1, so
# that wide AND and OR terms (a counter at its last value, say) are exercised.
BIASES = [0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.04, 0.96, 0.02, 0.98, 0.5, 0.3, 0.7, 0.5]
MASK = (1 << PATTERNS) - 1
# A second, independent draw checks every reused net and the patched netlist.
CHECK_DRAWS = 8
# Nets whose value is nearly constant over the patterns are never reused.
MIN_SPREAD = 16

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def log(message):
    print(f"eco_cones: {message}", flush=True)


# Read the cell functions
def read_liberty(paths):
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.DOTALL):
                name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    pins[name] = direction.group(1)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if function and direction and direction.group(1) == "output":
                    functions.setdefault(cell, {})[name] = function.group(1)
            directions[cell] = pins
    return functions, directions


def compile_function(expression):
    """Turn a Liberty function into Python over bit vectors."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = orterm()
            if take() != ")":
                raise ValueError(expression)
            result = inner
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def andterm():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def xorterm():
        result = andterm()
        while peek() == "^":
            take()
            result = f"({result} ^ {andterm()})"
        return result

    def orterm():
        result = xorterm()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xorterm()})"
        return result

    code = orterm()
    if position != len(tokens):
        raise ValueError(f"unparsed function {expression}")
    return eval(f"lambda v: {code}", {"MASK": MASK})


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            table = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.MULTILINE | re.DOTALL):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                table[pin.group(1)] = direction.group(1).lower() if direction else "input"
            pins[macro.group(1)] = table
    return pins


# Read a flat netlist
class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.DOTALL)
        if not module:
            sys.exit(f"eco_cones: no module in {path}")
        body = module.group(2)
        statements = self.split(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                width = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.DOTALL)
                names = [name.strip() for name in width.group(5).split(",")]
                for name in names:
                    bits = [name]
                    if width.group(2):
                        high, low = int(width.group(3)), int(width.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if keyword == "input" else self.outputs).extend(bits)
            elif keyword in ("wire", "assign"):
                if keyword == "assign":
                    sys.exit(f"eco_cones: assign statements are not handled ({statement[:60]})")
            else:
                self.read_cell(statement)

    @staticmethod
    def split(body):
        statements = []
        current = []
        index = 0
        length = len(body)
        while index < length:
            character = body[index]
            if character == "\\":
                end = index
                while end < length and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if character == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(character)
            index += 1
        return [statement for statement in statements if statement]

    @staticmethod
    def name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    def read_cell(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.DOTALL)
        if not match:
            sys.exit(f"eco_cones: cannot read '{statement[:80]}' in {self.path}")
        master, instance, connections = match.group(1), self.name(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [self.name(part) for part in self.split_concatenation(value[1:-1])]
                width = len(parts)
                for position, part in enumerate(parts):
                    pins[f"{pin.group(1)}[{width - 1 - position}]"] = part
            else:
                pins[pin.group(1)] = self.name(value)
        self.cells[instance] = (master, pins)

    @staticmethod
    def split_concatenation(text):
        parts = []
        current = ""
        index = 0
        while index < len(text):
            character = text[index]
            if character == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[index:end]
                index = end
                continue
            if character == ",":
                parts.append(current.strip())
                current = ""
            else:
                current += character
            index += 1
        if current.strip():
            parts.append(current.strip())
        return parts


# Give every net a value vector over the random patterns
class Signatures:
    def __init__(self, netlist, functions, directions, compiled):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.compiled = compiled
        self.driver = {}
        self.loads = defaultdict(list)
        self.value = {}
        for instance, (master, pins) in netlist.cells.items():
            if PHYSICAL.match(master):
                continue
            table = directions.get(master)
            if table is None:
                sys.exit(f"eco_cones: no pin directions for {master}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = table.get(pin, table.get(base))
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers in {netlist.path}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in netlist.inputs:
            self.driver[port] = ("<port>", port)

    salt = ""

    def support(self, net):
        """Ports, registers and macro pins that a net depends on."""
        if not hasattr(self, "supports"):
            self.supports = {}
        if net in self.supports:
            return self.supports[net]
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver:
                continue
            instance, pin = self.driver[current]
            if instance == "<port>":
                leaves.add("port:" + pin)
                continue
            master, pins = self.netlist.cells[instance]
            if master.startswith(("DFF", "SDF")):
                leaves.add("register:" + instance)
                continue
            if SEQUENTIAL.match(master) or MACRO.match(master) or master not in self.compiled:
                leaves.add(f"source:{instance}/{pin}")
                continue
            for name, direction in self.directions[master].items():
                if direction == "input" and name in pins:
                    stack.append(pins[name])
        self.supports[net] = frozenset(leaves)
        return self.supports[net]

    def variable(self, name):
        generator = random.Random(self.salt + name)
        vector = 0
        for block, bias in enumerate(BIASES):
            for bit in range(BLOCK):
                if generator.random() < bias:
                    vector |= 1 << (block * BLOCK + bit)
        return vector

    def source_value(self, instance, pin):
        if instance == "<port>":
            return self.variable("port:" + pin)
        master = self.netlist.cells[instance][0]
        if SEQUENTIAL.match(master) and master.startswith(("DFF", "SDF")):
            state = self.variable("register:" + instance)
            return MASK ^ state if pin == "QN" else state
        return self.variable(f"source:{instance}/{pin}")

    def get(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if instance == "<port>":
                self.value[current] = self.source_value(instance, pin)
                stack.pop()
                continue
            master, pins = self.netlist.cells[instance]
            if SEQUENTIAL.match(master) or MACRO.match(master) or master not in self.compiled:
                self.value[current] = self.source_value(instance, pin)
                stack.pop()
                continue
            function = self.compiled[master][pin]
            inputs = [name for name, direction in self.directions[master].items() if direction == "input"]
            missing = [pins[name] for name in inputs if name in pins and pins[name] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.value.get(pins.get(name), 0) for name in inputs}
            self.value[current] = function(values)
            stack.pop()
        return self.value[net]


# Prove two cones equal with ABC's combinational equivalence check
# Each cone is written as BLIF over the same leaves (ports, register states
# and other sources), and yosys-abc's cec decides it. A register output on QN
# is the complement of the register's state, as in the simulation.
def write_cone_blif(values, net, leaves, path):
    names = {}
    lines = []

    def name(current):
        if current not in names:
            names[current] = f"n{len(names)}"
            define(current)
        return names[current]

    def define(current):
        out = names[current]
        if current not in values.driver:
            lines.append(f".names {out}")
            return
        instance, pin = values.driver[current]
        if instance == "<port>":
            lines.append(f".names {leaves['port:' + pin]} {out}\n1 1")
            return
        master, pins = values.netlist.cells[instance]
        if master.startswith(("DFF", "SDF")):
            leaf = leaves["register:" + instance]
            lines.append(f".names {leaf} {out}\n{'0' if pin == 'QN' else '1'} 1")
            return
        if SEQUENTIAL.match(master) or MACRO.match(master) or master not in values.compiled:
            lines.append(f".names {leaves[f'source:{instance}/{pin}']} {out}\n1 1")
            return
        inputs = [pin_name for pin_name, direction in values.directions[master].items()
                  if direction == "input" and pin_name in pins]
        width = 1 << len(inputs)
        table = {}
        for position, pin_name in enumerate(inputs):
            vector = 0
            for row in range(width):
                if row >> position & 1:
                    vector |= 1 << row
            table[pin_name] = vector
        for pin_name, direction in values.directions[master].items():
            if direction == "input" and pin_name not in pins:
                table[pin_name] = 0
        result = values.compiled[master][pin](table) & ((1 << width) - 1)
        operands = [name(pins[pin_name]) for pin_name in inputs]
        rows = ["".join("1" if row >> position & 1 else "0" for position in range(len(inputs))) + " 1"
                for row in range(width) if result >> row & 1]
        lines.append(" ".join([".names"] + operands + [out]) + "".join("\n" + row for row in rows))

    root = name(net)
    with open(path, "w") as blif:
        blif.write(".model cone\n.inputs " + " ".join(leaves[leaf] for leaf in sorted(leaves)) + "\n")
        blif.write(".outputs y\n")
        blif.write("\n".join(lines) + "\n")
        blif.write(f".names {root} y\n1 1\n.end\n")


def cones_equal(synth_values, synth_net, routed_values, routed_net, folder):
    support = synth_values.support(synth_net) | routed_values.support(routed_net)
    leaves = {leaf: f"x{number}" for number, leaf in enumerate(sorted(support))}
    os.makedirs(folder, exist_ok=True)
    new_path = os.path.join(folder, "new.blif")
    old_path = os.path.join(folder, "old.blif")
    write_cone_blif(synth_values, synth_net, leaves, new_path)
    write_cone_blif(routed_values, routed_net, leaves, old_path)
    result = subprocess.run(["yosys-abc", "-c", f"cec {old_path} {new_path}"],
                            capture_output=True, text=True, timeout=600)
    if "Networks are equivalent" in result.stdout:
        return True
    if "Networks are NOT EQUIVALENT" in result.stdout:
        return False
    sys.exit(f"eco_cones: cec gave no answer for {synth_net}:\n{result.stdout}{result.stderr}")


def spread(vector):
    ones = bin(vector).count("1")
    return min(ones, PATTERNS - ones)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="final netlist of the frozen layout")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--outputs", action="store_true",
                        help="patch output ports whose value changes, at the input of their port buffers")
    parser.add_argument("--buffered-inputs", action="store_true",
                        help="take an input port's value from its port buffer rather than from the port")
    parser.add_argument("--prove-support", metavar="FOLDER",
                        help="prove each register input and output whose support changed but whose values agree, with cones written to FOLDER")
    arguments = parser.parse_args()

    # Load the kit's views
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        libraries += glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*"))
    functions, directions = read_liberty(libraries)
    lef_pins = read_lef_pins(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
                             + glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
    for master, table in lef_pins.items():
        if master not in directions or MACRO.match(master):
            directions[master] = {pin: direction for pin, direction in table.items()}
    compiled = {}
    for cell, outputs in functions.items():
        if SEQUENTIAL.match(cell):
            continue
        compiled[cell] = {pin: compile_function(expression) for pin, expression in outputs.items()}
    log(f"{len(compiled)} combinational cells and {len(directions)} masters read")

    routed = Netlist(arguments.routed)
    synth = Netlist(arguments.synth)
    log(f"routed netlist {len(routed.cells)} cells, new netlist {len(synth.cells)} cells")
    routed_values = Signatures(routed, functions, directions, compiled)
    synth_values = Signatures(synth, functions, directions, compiled)

    # Index the routed nets by value
    # Nets of the clock tree, the scan path and fill are left out, and a net
    # driven by logic is preferred over one behind a hold buffer.
    by_value = {}
    patched_ports = set(routed.outputs) if arguments.outputs else set()
    for net, (instance, pin) in routed_values.driver.items():
        # A new cone that took an output's old value from the port's own net
        # would close a loop through the port buffer that it feeds.
        if net in patched_ports:
            continue
        if instance != "<port>":
            master = routed.cells[instance][0]
            if master.startswith(("ICG", "DLL", "DHL")) or instance.startswith(("clkbuf", "scan_en_buf")):
                continue
        vector = routed_values.get(net)
        if spread(vector) < MIN_SPREAD:
            continue
        rank = 0 if instance == "<port>" or not instance.startswith(("hold", "rebuffer")) else 1
        if instance == "<port>" and arguments.buffered_inputs:
            rank = 2
        by_value.setdefault(vector, []).append((rank, net))
    for candidates in by_value.values():
        candidates.sort()
    log(f"{len(by_value)} distinct routed net values")

    # Compare every sink of the two netlists
    changed = []
    added = []
    proved_equal = 0
    for instance, (master, pins) in sorted(synth.cells.items()):
        if SEQUENTIAL.match(master) or MACRO.match(master):
            if instance not in routed.cells:
                if not master.startswith("DFF"):
                    sys.exit(f"eco_cones: new cell {instance} ({master}) is not a plain flop")
                added.append(instance)
                continue
            routed_pins = routed.cells[instance][1]
            for pin, net in sorted(pins.items()):
                if directions[master].get(pin, directions[master].get(pin.split("[")[0])) != "input":
                    continue
                if pin in ("CLK", "SE", "SI"):
                    continue
                new_value = synth_values.get(net)
                old_value = routed_values.get(routed_pins.get(pin, ""))
                if new_value != old_value:
                    changed.append((instance, pin))
                elif arguments.prove_support and \
                        synth_values.support(net) != routed_values.support(routed_pins.get(pin, "")):
                    # A change under a wide condition can escape every pattern
                    # (a window write in one state, with one operation, after
                    # eight quiet cycles and at the AXI4-Lite reset), but it
                    # changes the register's support. Synthesis also changes
                    # supports without a change of function, so each such
                    # input is decided by a proof.
                    if cones_equal(synth_values, net, routed_values, routed_pins.get(pin, ""),
                                   arguments.prove_support):
                        proved_equal += 1
                    else:
                        log(f"{instance}/{pin} equals the new netlist on every pattern, and a proof tells them apart")
                        changed.append((instance, pin))
    # Scan outputs are tied low before the chains are stitched
    # A changed output takes its new cone at the input of its port buffer, so
    # that the port keeps its buffer.
    outputs = []
    for port in synth.outputs:
        if port.startswith("scan_out"):
            continue
        if synth_values.get(port) != routed_values.get(port) or \
                (arguments.prove_support and synth_values.support(port) != routed_values.support(port)
                 and not cones_equal(synth_values, port, routed_values, port, arguments.prove_support)):
            if not arguments.outputs:
                sys.exit(f"eco_cones: output {port} changes, which this script does not patch")
            instance, pin = routed_values.driver.get(port, (None, None))
            if instance is None or instance == "<port>" or not routed.cells[instance][0].startswith("BUF"):
                sys.exit(f"eco_cones: output {port} changes and has no port buffer to take the new value")
            outputs.append((instance, port))
    removed = [instance for instance, (master, _) in routed.cells.items()
               if master.startswith("SDF") and instance not in synth.cells]
    if removed:
        sys.exit(f"eco_cones: {len(removed)} registers are gone in the new netlist, such as {removed[0]}")
    if arguments.prove_support:
        log(f"{proved_equal} register inputs with a changed support proved equal to the new netlist")
    log(f"{len(changed)} changed register inputs, {len(outputs)} changed outputs, {len(added)} new registers")

    # Name the clock source of each new flop, a port or a clock gate
    clocks = {}
    for instance in added:
        master, pins = synth.cells[instance]
        source, _ = synth_values.driver.get(pins["CLK"], (None, None))
        if source == "<port>":
            clocks[instance] = pins["CLK"]
        elif source is not None and synth.cells[source][0].startswith("ICG"):
            clocks[instance] = source
        else:
            sys.exit(f"eco_cones: the clock of {instance} comes from neither a port nor a clock gate")

    # Copy each changed cone, reusing routed nets of equal value
    def plan(rejected):
        new_cells = []
        new_nets = []
        mapped = {}
        reused = {}
        for instance in added:
            master, pins = synth.cells[instance]
            mapped[pins["QN"]] = f"{arguments.prefix}_net_{len(new_nets)}"
            new_nets.append(mapped[pins["QN"]])

        def build(net):
            if net in mapped:
                return mapped[net]
            vector = synth_values.get(net)
            if net not in rejected and vector in by_value and spread(vector) >= MIN_SPREAD:
                support = synth_values.support(net)
                for rank, candidate in by_value[vector]:
                    if routed_values.support(candidate) == support:
                        mapped[net] = candidate
                        reused[net] = candidate
                        return candidate
            instance, pin = synth_values.driver.get(net, (None, None))
            if instance is None or instance == "<port>":
                sys.exit(f"eco_cones: net {net} of the new netlist has no counterpart")
            master, pins = synth.cells[instance]
            if SEQUENTIAL.match(master) or MACRO.match(master):
                sys.exit(f"eco_cones: {instance}/{pin} of the new netlist has no counterpart")
            cell = f"{arguments.prefix}_cell_{len(new_cells)}"
            output = f"{arguments.prefix}_net_{len(new_nets)}"
            new_nets.append(output)
            mapped[net] = output
            connections = {pin: output}
            new_cells.append((cell, master, connections, instance))
            for input_pin, input_net in sorted(pins.items()):
                if directions[master].get(input_pin) == "input":
                    connections[input_pin] = build(input_net)
            return output

        rewires = [(instance, pin, build(synth.cells[instance][1][pin])) for instance, pin in changed]
        rewires += [(instance, "A", build(port)) for instance, port in outputs]
        flops = []
        for instance in added:
            master, pins = synth.cells[instance]
            flops.append((instance, master, build(pins["D"]), mapped[pins["QN"]], clocks[instance]))
        return new_cells, new_nets, reused, rewires, flops

    # Check every reused net on independent draws
    # Two nets can agree on the first patterns and differ on a rare input
    # combination. Each reused net is checked again on other draws, and a net
    # that differs there is built from gates instead.
    checks = []
    for draw in range(CHECK_DRAWS):
        routed_check = Signatures(routed, functions, directions, compiled)
        synth_check = Signatures(synth, functions, directions, compiled)
        routed_check.salt = synth_check.salt = f"check {draw}:"
        checks.append((routed_check, synth_check))
    rejected = set()
    while True:
        new_cells, new_nets, reused, rewires, flops = plan(rejected)
        wrong = {net for net, routed_net in reused.items()
                 if any(synth_check.get(net) != routed_check.get(routed_net) for routed_check, synth_check in checks)}
        if not wrong:
            break
        log(f"{len(wrong)} reused nets differ on the check draws and are built from gates, such as {sorted(wrong)[0]}")
        rejected |= wrong

    # Check the patched netlist against the new one
    patched = Netlist.__new__(Netlist)
    patched.path = "patched netlist"
    patched.inputs = routed.inputs
    patched.outputs = routed.outputs
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in routed.cells.items()}
    for cell, master, connections, origin in new_cells:
        patched.cells[cell] = (master, dict(connections))
    for instance, master, data, output, clock in flops:
        patched.cells[instance] = (master, {"D": data, "QN": output})
    for instance, pin, net in rewires:
        patched.cells[instance][1][pin] = net
    for draw in range(CHECK_DRAWS):
        patched_check = Signatures(patched, functions, directions, compiled)
        patched_check.salt = checks[draw][1].salt
        for instance, pin in changed + [(instance, "D") for instance in added]:
            patched_net = patched.cells[instance][1][pin]
            synth_net = synth.cells[instance][1][pin]
            if patched_check.get(patched_net) != checks[draw][1].get(synth_net):
                sys.exit(f"eco_cones: the patched {instance}/{pin} differs from the new netlist on check draw {draw}")
            if draw == 0 and patched_check.support(patched_net) != checks[draw][1].support(synth_net):
                sys.exit(f"eco_cones: the patched {instance}/{pin} depends on other registers or ports than in the new netlist")
        for instance, port in outputs:
            if patched_check.get(port) != checks[draw][1].get(port):
                sys.exit(f"eco_cones: the patched output {port} differs from the new netlist on check draw {draw}")
            if draw == 0 and patched_check.support(port) != checks[draw][1].support(port):
                sys.exit(f"eco_cones: the patched output {port} depends on other registers or ports than in the new netlist")
    log(f"patched register inputs and outputs have the new netlist's support and values on {CHECK_DRAWS} independent draws of {PATTERNS} patterns")
    if arguments.prove_support:
        patched_proof = Signatures(patched, functions, directions, compiled)
        synth_proof = Signatures(synth, functions, directions, compiled)
        for instance, pin in changed + [(instance, "D") for instance in added]:
            if not cones_equal(synth_proof, synth.cells[instance][1][pin], patched_proof,
                               patched.cells[instance][1][pin], arguments.prove_support):
                sys.exit(f"eco_cones: a proof tells the patched {instance}/{pin} from the new netlist")
        for instance, port in outputs:
            if not cones_equal(synth_proof, port, patched_proof, port, arguments.prove_support):
                sys.exit(f"eco_cones: a proof tells the patched output {port} from the new netlist")
        log(f"each patched register input and output proved equal to the new netlist")

    # Write the database edits
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/eco_cones.py from the routed and the new netlist\n\n")
        for net in new_nets:
            tcl.write(f"eco_net {{{net}}}\n")
        for cell, master, connections, origin in new_cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            tcl.write(f"eco_cell {{{cell}}} {master} {{{pins}}}\n")
        for instance, master, data, output, clock in flops:
            tcl.write(f"eco_flop {{{instance}}} {master} {{{data}}} {{{output}}} {{{clock}}}\n")
        for instance, pin, net in rewires:
            tcl.write(f"eco_rewire {{{instance}}} {pin} {{{net}}}\n")

    # Report what the patch holds
    with open(arguments.report, "w") as report:
        report.write(f"new registers\t{len(added)}\n")
        report.write(f"changed register inputs\t{len(changed)}\n")
        report.write(f"changed outputs\t{len(outputs)}\n")
        report.write(f"new cells\t{len(new_cells) + len(flops)}\n")
        report.write(f"new nets\t{len(new_nets)}\n")
        report.write(f"routed nets reused\t{len(set(reused.values()))}\n")
        report.write(f"reused nets rejected by the check draws\t{len(rejected)}\n")
        for instance in added:
            report.write(f"register added\t{instance}\n")
        for instance, port in outputs:
            report.write(f"output patched\t{port}\tat {instance}/A\n")
        for instance, pin, net in rewires:
            report.write(f"input rewired\t{instance}/{pin}\t{net}\n")
        for cell, master, connections, origin in new_cells:
            report.write(f"cell\t{cell}\t{master}\tfrom {origin}\n")
    log(f"{len(new_cells)} gates and {len(flops)} flops to add, {len(rewires)} inputs to rewire; "
        f"edits in {arguments.tcl}")


if __name__ == "__main__":
    main()
