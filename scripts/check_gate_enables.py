#!/usr/bin/env python3
# Clock-gate test enable trace

import argparse
import bisect
import glob
import gzip
import os
import re
import sys

GATE = re.compile(r"^ICG\w*_ASAP7_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_")
TEST_PIN = "SE"
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
REPEATER_LIBS = "asap7sc7p5t_INVBUF_*_SS_nldm_*.lib*"
BAD_PREFIX = "gate_trace_bad"


class CheckError(Exception):
    pass


def say(message):
    print(f"check_gate_enables: {message}", flush=True)


# Read pin directions from the LEFs
def read_lef(path, cells):
    say(f"reading {path}")
    macro = None
    pin = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                cells[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) == 2:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                if len(words) < 2 or words[1] not in ("INPUT", "OUTPUT", "INOUT"):
                    raise CheckError(f"{path}:{number}: can't read the DIRECTION line")
                cells[macro][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                    pin = None


def platform_dir(given, folder):
    if given:
        return given
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the cell views can't be found")
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", *folder)


# Sort the repeater cells into buffers and inverters by their Liberty function
LIB_PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
LIB_DIRECTION = re.compile(r"\bdirection\s*:\s*(\w+)\s*;")
LIB_FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"\s*;")


def read_repeaters(directory):
    paths = sorted(glob.glob(os.path.join(directory, REPEATER_LIBS)))
    if not paths:
        raise CheckError(f"no repeater Liberty ({REPEATER_LIBS}) in {directory}")
    kinds = {}
    for path in paths:
        say(f"reading {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for chunk in re.split(r"\bcell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            inputs = []
            functions = []
            pins = LIB_PIN.split(chunk)
            for pin, body in zip(pins[1::2], pins[2::2]):
                direction = LIB_DIRECTION.search(body)
                function = LIB_FUNCTION.search(body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin)
                elif direction and direction.group(1) == "output" and function:
                    functions.append(function.group(1).replace(" ", ""))
            if len(inputs) != 1 or len(functions) != 1:
                continue
            function = functions[0]
            while function.startswith("(") and function.endswith(")"):
                function = function[1:-1]
            if function == inputs[0]:
                kinds[name] = "buffer"
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                kinds[name] = "inverter"
    buffers = sum(1 for kind in kinds.values() if kind == "buffer")
    if not buffers or buffers == len(kinds):
        raise CheckError(f"found {buffers} buffers and {len(kinds) - buffers} inverters in {directory}")
    say(f"{buffers} buffer and {len(kinds) - buffers} inverter cells")
    return kinds


def read_cells(directory, masters):
    cells = {}
    for name in CELL_LEFS:
        read_lef(os.path.join(directory, name), cells)
    for master in sorted(masters - set(cells)):
        path = os.path.join(directory, f"{master}.lef")
        if os.path.exists(path):
            read_lef(path, cells)
    missing = sorted(masters - set(cells))
    if missing:
        raise CheckError(f"no LEF macro for {len(missing)} cells of the netlist, such as {', '.join(missing[:3])}")
    return cells


# Split the netlist into tokens
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\].,;:{}=])
  | (?P<bad>.)
""", re.VERBOSE | re.DOTALL)
SKIPPED = ("space", "line_comment", "block_comment", "attribute")


class Netlist:
    def __init__(self, path, top):
        self.path = path
        try:
            with open(path) as stream:
                self.text = stream.read()
        except OSError as error:
            raise CheckError(f"cannot read the netlist: {error}")
        self.line_starts = [0] + [match.end() for match in re.finditer(r"\n", self.text)]
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "bad":
                raise CheckError(f"unparsed text on line {self.line(match.start())} of {path}: "
                                 f"{self.text[match.start():match.start() + 40]!r}")
            if kind not in SKIPPED:
                self.tokens.append((kind, match.group(), match.start(), match.end()))
        self.index = 0
        self.modules = {}
        while self.peek()[0] != "end":
            self.module()
        if top not in self.modules:
            raise CheckError(f"no module {top} in {path}")
        self.top = top
        self.ports, self.ranges, self.instances, self.assigns = self.modules[top]

    def line(self, offset):
        return bisect.bisect_right(self.line_starts, offset)

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", "", len(self.text), len(self.text))

    def unparsed(self, token, wanted):
        return CheckError(f"unparsed line {self.line(token[2])} of {self.path}: expected {wanted}, found '{token[1]}'")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise self.unparsed(token, f"'{value}'" if value else "more text")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] == "escaped":
            return token[1][1:]
        if token[0] != "name":
            raise self.unparsed(token, "a name")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise self.unparsed(token, "an index")
        return int(token[1])

    def bit_range(self):
        self.take("[")
        left = self.integer()
        self.take(":")
        right = self.integer()
        self.take("]")
        step = 1 if right >= left else -1
        return list(range(left, right + step, step))

    # A list of declared names, with an optional range
    def declaration(self, ranges, ports, direction):
        self.take()
        indices = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            ranges[name] = indices
            if direction:
                ports[name] = direction
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                raise self.unparsed(token, "',' or ';'")

    # Net bits of a reference, a constant or a concatenation
    def expression(self, ranges):
        token = self.peek()
        if token[1] == ")":
            return []
        if token[0] == "number":
            self.take()
            return [("constant", token[1])]
        if token[1] == "{":
            self.take("{")
            bits = self.expression(ranges)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(ranges)
            self.take("}")
            return bits
        name = self.identifier()
        if self.peek()[1] == "[":
            start = self.index
            self.take("[")
            index = self.integer()
            if self.peek()[1] == ":":
                self.index = start
                return [("net", f"{name}[{bit}]") for bit in self.bit_range()]
            self.take("]")
            return [("net", f"{name}[{index}]")]
        if ranges.get(name):
            return [("net", f"{name}[{bit}]") for bit in ranges[name]]
        return [("net", name)]

    def module(self):
        self.take("module")
        name = self.identifier()
        while self.take()[1] != ";":
            pass
        ports = {}
        ranges = {}
        instances = {}
        assigns = []
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                self.modules[name] = (ports, ranges, instances, assigns)
                return
            if token[1] in ("input", "output", "inout"):
                self.declaration(ranges, ports, token[1])
            elif token[1] in ("wire", "tri", "supply0", "supply1"):
                self.declaration(ranges, ports, None)
            elif token[1] == "assign":
                self.take()
                left = self.expression(ranges)
                self.take("=")
                right = self.expression(ranges)
                self.take(";")
                if len(left) != len(right) or any(kind != "net" for kind, _ in left):
                    raise CheckError(f"unparsed line {self.line(token[2])} of {self.path}: "
                                     "assign of unequal widths or to a constant")
                assigns.extend(zip(left, right))
            elif token[0] in ("name", "escaped"):
                master = self.identifier()
                instance = self.identifier()
                pins = {}
                spans = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    start = self.peek()[2]
                    pins[pin] = self.expression(ranges)
                    spans[pin] = (start, self.peek()[2])
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                        if self.peek()[1] == ")":
                            raise self.unparsed(self.peek(), "a pin")
                self.take(")")
                end = self.take(";")[3]
                if instance in instances:
                    raise CheckError(f"instance {instance} appears twice in {self.path}")
                instances[instance] = (master, pins, spans, (token[2], end))
            else:
                raise self.unparsed(token, "a declaration, assign or instance")


# Drivers of every net of the top module
class Connectivity:
    def __init__(self, netlist, cells, repeaters):
        self.netlist = netlist
        self.cells = cells
        self.repeaters = repeaters
        self.root = {}
        for (_, left), (kind, right) in netlist.assigns:
            if kind == "constant":
                continue
            self.root[self.find(left)] = self.find(right)
        self.drivers = {}
        for (_, left), (kind, right) in netlist.assigns:
            if kind == "constant":
                self.add(left, ("constant", right, None))
        for name, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                indices = netlist.ranges.get(name)
                for bit in ([f"{name}[{index}]" for index in indices] if indices else [name]):
                    self.add(bit, ("port", bit, None))
        for instance, (master, pins, _, _) in netlist.instances.items():
            directions = cells[master]
            for pin, bits in pins.items():
                if pin not in directions:
                    raise CheckError(f"instance {instance} connects pin {pin}, which {master} does not have")
                if directions[pin] == "INPUT":
                    continue
                for kind, net in bits:
                    if kind == "net":
                        self.add(net, ("cell", instance, pin))

    def find(self, name):
        while self.root.get(name, name) != name:
            name = self.root[name]
        return name

    def add(self, net, driver):
        self.drivers.setdefault(self.find(net), []).append(driver)

    # Walk back from a gate's test pin to what drives it
    def trace(self, gate, port):
        master, pins, _, _ = self.netlist.instances[gate]
        bits = pins.get(TEST_PIN)
        chain = [f"{gate}/{TEST_PIN}"]
        counts = {"buffer": 0, "inverter": 0}
        if not bits:
            return chain, f"pin {TEST_PIN} is unconnected", counts
        if len(bits) != 1:
            return chain, f"pin {TEST_PIN} takes {len(bits)} bits", counts
        kind, net = bits[0]
        inversions = 0
        seen = set()
        while True:
            if kind == "constant":
                chain.append(f"constant {net}")
                return chain, f"ends at the constant {net}", counts
            net = self.find(net)
            chain.append(net)
            if net in seen:
                return chain, "ends in a loop", counts
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if not drivers:
                return chain, f"ends at the undriven net {net}", counts
            if len(drivers) > 1:
                names = ", ".join(driver[1] for driver in drivers[:3])
                return chain, f"ends at net {net}, which has {len(drivers)} drivers ({names})", counts
            source, name, pin = drivers[0]
            if source == "constant":
                chain.append(f"constant {name}")
                return chain, f"ends at the constant {name}", counts
            if source == "port":
                chain.append(f"port {name}")
                if name != port:
                    return chain, f"ends at the port {name}, not {port}", counts
                if inversions % 2:
                    return chain, f"reaches {port} through {inversions} inverters, an odd count", counts
                return chain, None, counts
            cell = self.netlist.instances[name][0]
            chain.append(f"{cell} {name}/{pin}")
            if TIE.match(cell):
                return chain, f"ends at the tie cell {name} ({cell})", counts
            role = self.repeaters.get(cell)
            if role is None:
                return chain, f"ends at the logic cell {name} ({cell})", counts
            inputs = [p for p, direction in self.cells[cell].items() if direction == "INPUT"]
            if len(inputs) != 1:
                return chain, f"ends at {name} ({cell}), which has {len(inputs)} inputs", counts
            input_bits = self.netlist.instances[name][1].get(inputs[0])
            if not input_bits or len(input_bits) != 1:
                return chain, f"ends at {name} ({cell}), whose input {inputs[0]} is open", counts
            counts[role] += 1
            if role == "inverter":
                inversions += 1
            kind, net = input_bits[0]


def load(path, top, lefs, libs):
    say(f"reading {path}")
    netlist = Netlist(path, top)
    others = sorted(set(netlist.modules) - {top})
    if others:
        raise CheckError(f"{path} holds modules other than {top} ({', '.join(others[:3])}), "
                         "and only a flat netlist is read")
    masters = {master for master, _, _, _ in netlist.instances.values()}
    cells = read_cells(platform_dir(lefs, ["lef"]), masters)
    repeaters = read_repeaters(platform_dir(libs, ["lib", "NLDM"]))
    say(f"{len(netlist.instances)} instances, {len(netlist.ports)} ports in {top}")
    return netlist, Connectivity(netlist, cells, repeaters)


def gates_of(netlist):
    return sorted(instance for instance, (master, _, _, _) in netlist.instances.items() if GATE.match(master))


# Port that each gate must reach
def expected_ports(netlist, port, exceptions):
    gates = gates_of(netlist)
    if not gates:
        raise CheckError(f"no clock gates (ICG cells) in {netlist.path}")
    ports = {gate: port for gate in gates}
    for exception in exceptions:
        gate, _, other = exception.partition("=")
        if gate not in ports or not other:
            raise CheckError(f"the exception {exception} names no clock gate of {netlist.path}")
        ports[gate] = other
        say(f"gate {gate} must reach port {other}")
    for name in sorted(set(ports.values())):
        if netlist.ports.get(name) != "input":
            raise CheckError(f"{netlist.top} has no input port {name}")
    return ports


# Trace every gate, print each chain and return the findings
def check(netlist, connectivity, port, exceptions, report):
    ports = expected_ports(netlist, port, exceptions)
    gates = sorted(ports)
    say(f"tracing pin {TEST_PIN} of {len(gates)} clock gates back to port {port}")
    rows = []
    findings = []
    for gate in gates:
        chain, problem, counts = connectivity.trace(gate, ports[gate])
        cell = netlist.instances[gate][0]
        text = " <- ".join(chain)
        rows.append((gate, cell, "finding" if problem else "pass", counts["buffer"], counts["inverter"],
                     problem or "", text))
        if problem:
            findings.append(gate)
            say(f"FINDING {gate} ({cell}): {problem}")
            say(f"  chain: {text}")
        else:
            say(f"pass {gate} ({cell}), {counts['buffer']} buffers and {counts['inverter']} inverters: {text}")
    if report:
        os.makedirs(os.path.dirname(report) or ".", exist_ok=True)
        with open(report, "w") as stream:
            stream.write("gate\tcell\tresult\tbuffers\tinverters\tfinding\tchain\n")
            for row in rows:
                stream.write("\t".join(str(field) for field in row) + "\n")
        say(f"wrote {report}")
    return gates, findings


# Write damaged copies, each feeding the test pin of one passing gate wrongly
DAMAGES = {
    "inverter": "single inverter",
    "tie": "tie cell",
    "logic": "logic cell",
    "port": "other port",
    "undriven": "undriven net",
    "nogates": "no clock gates",
    "unparsed": "unparsed line",
}


def damage(netlist, connectivity, port, other_port, directory):
    victim = None
    for gate in gates_of(netlist):
        if connectivity.trace(gate, port)[1] is None:
            victim = gate
            break
    if victim is None:
        raise CheckError("no gate passes, so there is none to damage")
    _, pins, spans, _ = netlist.instances[victim]
    start, end = spans[TEST_PIN]
    old = pins[TEST_PIN][0][1]
    # Keep the space that ends an escaped name
    old_text = netlist.text[start:end].strip()
    if old_text.startswith("\\"):
        old_text += " "
    net = f"{BAD_PREFIX}_net"
    if other_port == port or netlist.ports.get(other_port) != "input" or netlist.ranges.get(other_port):
        raise CheckError(f"{other_port} is not another scalar input port of {netlist.top}")
    added = {
        "inverter": f" INVx1_ASAP7_75t_R {BAD_PREFIX}_inv (.A({old_text}),\n    .Y({net}));\n",
        "tie": f" TIELOx1_ASAP7_75t_R {BAD_PREFIX}_tie (.L({net}));\n",
        "logic": f" AND2x2_ASAP7_75t_R {BAD_PREFIX}_and (.A({old_text}),\n    .B({old_text}),\n    .Y({net}));\n",
        "undriven": "",
    }
    head = netlist.text[:start]
    tail = netlist.text[end:]
    close = tail.rindex("endmodule")
    os.makedirs(directory, exist_ok=True)
    for mode in DAMAGES:
        path = os.path.join(directory, f"{mode}.v")
        if mode in added:
            body = head + net + tail[:close] + added[mode] + tail[close:]
            body = re.sub(r"\n([ \t]*)wire ", lambda match: f"\n{match.group(1)}wire {net};{match.group(0)}",
                          body, count=1)
        elif mode == "port":
            body = head + other_port + tail
        elif mode == "nogates":
            body = remove_gates(netlist)
        else:
            body = netlist.text.replace("\nendmodule", "\n assign ;\nendmodule", 1)
        with open(path, "w") as stream:
            stream.write(body)
        say(f"wrote {path} ({DAMAGES[mode]})")
    say(f"damaged gate {victim}, whose pin {TEST_PIN} was on {old}")


def remove_gates(netlist):
    pieces = []
    position = 0
    for gate in gates_of(netlist):
        start, end = netlist.instances[gate][3]
        pieces.append(netlist.text[position:start])
        position = end
    pieces.append(netlist.text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_command = commands.add_parser("check")
    check_command.add_argument("netlist")
    check_command.add_argument("--report")
    damage_command = commands.add_parser("damage")
    damage_command.add_argument("netlist")
    damage_command.add_argument("directory")
    damage_command.add_argument("--other-port", default="scan_mode")
    for command in (check_command, damage_command):
        command.add_argument("--top", default="corbina_ht")
        command.add_argument("--port", default="scan_en")
        command.add_argument("--lef-dir")
        command.add_argument("--lib-dir")
    check_command.add_argument("--expect", action="append", default=[], metavar="GATE=PORT",
                               help="a gate that must reach another input port")
    args = parser.parse_args()

    try:
        netlist, connectivity = load(args.netlist, args.top, args.lef_dir, args.lib_dir)
        if args.command == "damage":
            damage(netlist, connectivity, args.port, args.other_port, args.directory)
            return 0
        gates, findings = check(netlist, connectivity, args.port, args.expect, args.report)
    except CheckError as error:
        say(f"FAIL, {error}")
        return 1
    say(f"{len(gates)} clock gates checked, {len(gates) - len(findings)} pass, {len(findings)} findings")
    if findings:
        say(f"FAIL, {len(findings)} clock gates whose pin {TEST_PIN} does not reach its port "
            "through buffers and inverter pairs alone")
        return 1
    say(f"PASS, every clock gate's pin {TEST_PIN} reaches its port through buffers and inverter pairs alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
