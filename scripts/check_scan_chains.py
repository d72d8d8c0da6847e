#!/usr/bin/env python3
# Scan chain check against the chain table

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--top", default="corbina_ht")
parser.add_argument("--expect-mismatch", action="store_true",
                    help="pass only if the table and the netlist disagree on an order")
args = parser.parse_args()

COLUMNS = ["chain", "position", "kind", "instance", "clocks", "x_um", "y_um"]
REPEATER = re.compile(r"^(BUF|INV|HB)[^_]*_ASAP7")
INVERTER = re.compile(r"^INV[^_]*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^DLLx")
AND_GATE = re.compile(r"^AND2x")


class CheckError(Exception):
    pass


def fail(message):
    print(f"check_scan_chains: FAIL, {message}")
    sys.exit(1)


# Split the netlist into tokens
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\].,;:{}=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed text on line {line} of {args.netlist}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "line_comment", "block_comment"):
            tokens.append((kind, value[1:] if kind == "escaped" else value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            wanted = f"'{value}'" if value else "more text"
            raise CheckError(f"unparsed line {token[2]} of {args.netlist}: expected {wanted}, found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            raise CheckError(f"unparsed line {token[2]} of {args.netlist}: expected a name, found '{token[1]}'")
        return token[1]

    # A net reference, a constant, a concatenation or nothing
    def expression(self):
        token = self.peek()
        if token[1] == ")":
            return None
        if token[0] == "number":
            self.take()
            return None
        if token[1] == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            if self.peek()[1] == ":":
                raise CheckError(f"unparsed line {index[2]} of {args.netlist}: part-select of {name}")
            self.take("]")
            name = f"{name}[{index[1]}]"
        return name

    def skip_to_semicolon(self):
        while self.take()[1] != ";":
            pass

    def module(self):
        self.take("module")
        name = self.identifier()
        self.skip_to_semicolon()
        instances = {}
        aliases = []
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                return name, instances, aliases
            if token[1] in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.skip_to_semicolon()
            elif token[1] == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                aliases.append((left, right, token[2]))
            elif token[0] in ("name", "escaped"):
                cell = self.identifier()
                instance = self.identifier()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = self.expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                instances[instance] = (cell, pins)
            else:
                raise CheckError(f"unparsed line {token[2]} of {args.netlist}: '{token[1]}'")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            name, instances, aliases = self.module()
            found[name] = (instances, aliases)
        return found


# Read the netlist
try:
    with open(args.netlist) as stream:
        text = stream.read()
except OSError as error:
    fail(f"cannot read the netlist: {error}")
try:
    modules = Parser(tokenize(text)).modules()
except CheckError as error:
    fail(str(error))
if args.top not in modules:
    fail(f"no module {args.top} in {args.netlist}")
instances, aliases = modules[args.top]
print(f"check_scan_chains: {len(instances)} cells in {args.top} of {args.netlist}")

# Index the loads and drivers of every net
# An assign joins two names into one net.
root = {}


def find(name):
    while root.get(name, name) != name:
        name = root[name]
    return name


for left, right, line in aliases:
    if not isinstance(left, str) or not isinstance(right, str):
        fail(f"unparsed line {line} of {args.netlist}: assign of a concatenation or constant")
    root[find(left)] = find(right)

def bits(expression):
    if expression is None:
        return []
    if isinstance(expression, str):
        return [expression]
    return [name for part in expression[1] for name in bits(part)]


loads = {}
drivers = {}
for instance, (cell, pins) in instances.items():
    for pin, expression in pins.items():
        for net in bits(expression):
            net = find(net)
            if pin in ("Y", "Q", "QN", "GCLK"):
                drivers.setdefault(net, []).append((instance, pin))
            else:
                loads.setdefault(net, []).append((instance, pin))


def cell_of(instance):
    return instances[instance][0]


# Follow repeaters from a net to the chain pins it reaches
def chain_pins(net, out_gate):
    found = []
    pending = [(find(net), 0)]
    while pending:
        net, inversions = pending.pop()
        for instance, pin in loads.get(net, []):
            cell = cell_of(instance)
            if (SCAN_FLOP.match(cell) and pin == "SI") or (LATCH.match(cell) and pin == "D") \
                    or (instance == out_gate[0] and pin == out_gate[1]):
                found.append((instance, pin, inversions))
            elif REPEATER.match(cell) and pin == "A":
                output = instances[instance][1].get("Y")
                if output is not None:
                    pending.append((find(output), inversions + (1 if INVERTER.match(cell) else 0)))
    return found


# Walk back from a net over repeaters to the cell that drives it
def source_cell(net):
    while net is not None:
        net = find(net)
        driven_by = drivers.get(net, [])
        if len(driven_by) != 1:
            return None
        instance, pin = driven_by[0]
        cell = cell_of(instance)
        if not REPEATER.match(cell):
            return instance
        net = instances[instance][1].get("A")
    return None


# Check that a net comes from a port over repeaters alone
def behind_port(net, port):
    if net is None:
        return False
    net = find(net)
    while True:
        if net == find(port):
            return True
        driven_by = drivers.get(net, [])
        if len(driven_by) != 1 or not REPEATER.match(cell_of(driven_by[0][0])):
            return False
        net = instances[driven_by[0][0]][1].get("A")
        if net is None:
            return False
        net = find(net)


# Find the gates of one chain
def chain_gates(chain):
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    in_gates = []
    pending = [find(port_in)]
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            cell = cell_of(instance)
            if AND_GATE.match(cell):
                in_gates.append((instance, pin))
            elif REPEATER.match(cell) and pin == "A":
                pending.append(find(instances[instance][1]["Y"]))
    if len(in_gates) != 1:
        raise CheckError(f"port {port_in} reaches {len(in_gates)} AND gates, not one")
    in_gate, data_pin = in_gates[0]
    other = "B" if data_pin == "A" else "A"
    if not behind_port(instances[in_gate][1].get(other), "scan_mode"):
        raise CheckError(f"input gate {in_gate} of chain {chain} is not gated by scan_mode")

    out_gate = source_cell(port_out)
    if out_gate is None or not AND_GATE.match(cell_of(out_gate)):
        raise CheckError(f"port {port_out} is not driven through repeaters by an AND gate")
    gate_pins = instances[out_gate][1]
    data_pins = [pin for pin in ("A", "B") if not behind_port(gate_pins.get(pin), "scan_mode")]
    if len(data_pins) != 1:
        raise CheckError(f"output gate {out_gate} of chain {chain} is not gated by scan_mode")
    return in_gate, (out_gate, data_pins[0])


# Trace one chain from port to port
def trace(chain):
    in_gate, out_gate = chain_gates(chain)
    order = []
    seen = set()
    net = instances[in_gate][1]["Y"]
    while True:
        found = chain_pins(net, out_gate)
        if len(found) != 1:
            after = order[-1] if order else in_gate
            names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in found[:4])
            raise CheckError(f"chain {chain} has {len(found)} successors after {after} ({names})")
        instance, pin, inversions = found[0]
        if inversions % 2:
            raise CheckError(f"chain {chain} inverts between {order[-1] if order else in_gate} and {instance}")
        if (instance, pin) == out_gate:
            return order
        if instance in seen:
            raise CheckError(f"chain {chain} loops at {instance}")
        seen.add(instance)
        kind = "flop" if SCAN_FLOP.match(cell_of(instance)) else "lockup"
        order.append((kind, instance))
        net = instances[instance][1].get("QN" if kind == "flop" else "Q")
        if net is None:
            raise CheckError(f"chain {chain} stops at {instance}, whose output is open")


# Read the chain table
table = {}
try:
    with open(args.chains, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{args.chains} has the columns {header}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS) or not row[0].isdigit() or not row[1].isdigit() or row[2] not in ("flop", "lockup"):
                fail(f"unparsed line {number} of {args.chains}: {row}")
            table.setdefault(int(row[0]), []).append((int(row[1]), row[2], row[3]))
except OSError as error:
    fail(f"cannot read the chain table: {error}")
if not table or sorted(table) != list(range(len(table))):
    fail(f"chains in {args.chains} are not numbered from 0")
print(f"check_scan_chains: {len(table)} chains in {args.chains}")

# Compare each chain
mismatches = []
traced_flops = set()
for chain in sorted(table):
    rows = sorted(table[chain])
    if [row[0] for row in rows] != list(range(len(rows))):
        fail(f"chain {chain} of {args.chains} skips or repeats a position")
    expected = [(kind, instance) for _, kind, instance in rows]
    try:
        traced = trace(chain)
    except CheckError as error:
        fail(str(error))
    traced_flops.update(instance for kind, instance in traced if kind == "flop")
    flops = sum(1 for kind, _ in traced if kind == "flop")
    if traced == expected:
        print(f"check_scan_chains: chain {chain} matches, {flops} flops and {len(traced) - flops} lockup latches")
        continue
    for position in range(max(len(traced), len(expected))):
        table_entry = expected[position] if position < len(expected) else ("end", "of chain")
        netlist_entry = traced[position] if position < len(traced) else ("end", "of chain")
        if table_entry != netlist_entry:
            break
    mismatches.append(chain)
    print(f"check_scan_chains: chain {chain} differs at position {position}: "
          f"table {table_entry[0]} {table_entry[1]}, netlist {netlist_entry[0]} {netlist_entry[1]}")

# Check that no scan flop is left off the chains
loose = sorted(instance for instance, (cell, _) in instances.items()
               if SCAN_FLOP.match(cell) and instance not in traced_flops)
if loose:
    fail(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")

if args.expect_mismatch:
    if not mismatches:
        fail(f"expected the table to differ from the netlist, but all {len(table)} chains match")
    print(f"check_scan_chains: PASS, the table differs from the netlist on {len(mismatches)} chains as expected")
elif mismatches:
    fail(f"{len(mismatches)} of {len(table)} chains differ from {args.chains}")
else:
    print(f"check_scan_chains: PASS, {len(table)} chains match {args.chains}")
