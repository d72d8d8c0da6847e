#!/usr/bin/env python3
"""Metal-only ECO from spare cells."""

import argparse
import csv
import itertools
import math
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
from eco_cones import MASK, PATTERNS, Netlist, Signatures  # noqa: E402

# Patterns that the solver gives, in the low bits of every vector
MODEL_PATTERNS = 64
SOLVER_SECONDS = 120
# Layers that a rerouted net may already use, since it is routed again on these only
LOW_LAYERS = {"M1", "M2", "M3", "M4"}
LOW_VIAS = {"V1", "V2", "V3"}


def log(message):
    print(f"eco_spares: {message}", flush=True)


def fail(message):
    print(f"eco_spares: FAIL: {message}", flush=True)
    sys.exit(1)


# Turn a Liberty function into an SMT-LIB term
# The bit-vector function of the cone script is evaluated on terms instead of
# vectors: MASK stands for true, 0 for false, and XOR with MASK for NOT.
class Term:
    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value.text
        if value == MASK:
            return "true"
        if value == 0:
            return "false"
        raise ValueError(f"unexpected constant {value}")

    def __and__(self, other):
        return Term(f"(and {self.text} {Term.of(other)})")

    def __or__(self, other):
        return Term(f"(or {self.text} {Term.of(other)})")

    def __xor__(self, other):
        if not isinstance(other, Term) and other == MASK:
            return Term(f"(not {self.text})")
        return Term(f"(xor {self.text} {Term.of(other)})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def smt_function(expression, pins):
    function = eco_cones.compile_function(expression)
    return Term.of(function({name: Term(term) for name, term in pins.items()}))


def leaf_symbol(leaf):
    return "leaf_" + re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group(0)):x}_", leaf)


# Write a net's cone as SMT-LIB definitions over its leaves
class Cones:
    def __init__(self, values, tag):
        self.values = values
        self.netlist = values.netlist
        self.tag = tag
        self.symbols = {}
        self.lines = []
        self.leaves = set()

    def leaf(self, instance, pin):
        if instance == "<port>":
            name = "port:" + pin
            self.leaves.add(name)
            return leaf_symbol(name)
        master = self.netlist.cells[instance][0]
        if master.startswith(("DFF", "SDF")):
            name = "register:" + instance
            self.leaves.add(name)
            return f"(not {leaf_symbol(name)})" if pin == "QN" else leaf_symbol(name)
        name = f"source:{instance}/{pin}"
        self.leaves.add(name)
        return leaf_symbol(name)

    def term(self, net):
        if net in self.symbols:
            return self.symbols[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.symbols:
                stack.pop()
                continue
            driver = self.values.driver.get(current)
            if driver is None:
                self.symbols[current] = "false"
                stack.pop()
                continue
            instance, pin = driver
            if instance == "<port>":
                self.symbols[current] = self.leaf(instance, pin)
                stack.pop()
                continue
            master, pins = self.netlist.cells[instance]
            if eco_cones.SEQUENTIAL.match(master) or eco_cones.MACRO.match(master) or master not in self.values.compiled:
                self.symbols[current] = self.leaf(instance, pin)
                stack.pop()
                continue
            inputs = [name for name, direction in self.values.directions[master].items() if direction == "input"]
            missing = [pins[name] for name in inputs if name in pins and pins[name] not in self.symbols]
            if missing:
                stack.extend(missing)
                continue
            arguments = {name: self.symbols.get(pins.get(name), "false") for name in inputs}
            symbol = f"{self.tag}_{len(self.lines)}"
            expression = smt_function(self.values.functions[master][pin], arguments)
            self.lines.append(f"(define-fun {symbol} () Bool {expression})")
            self.symbols[current] = symbol
            stack.pop()
        return self.symbols[net]


class Solver:
    def __init__(self):
        self.calls = 0

    def run(self, cones, assertion, leaves=()):
        """Return None when the assertion can't hold, else one model over the leaves."""
        self.calls += 1
        declared = set()
        for cone in cones:
            declared |= cone.leaves
        text = ["(set-logic QF_UF)"]
        text += [f"(declare-const {leaf_symbol(leaf)} Bool)" for leaf in sorted(declared)]
        for cone in cones:
            text += cone.lines
        text.append(f"(assert {assertion})")
        text.append("(check-sat)")
        asked = [leaf for leaf in leaves if leaf in declared]
        if asked:
            text.append("(get-value (" + " ".join(leaf_symbol(leaf) for leaf in asked) + "))")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(text) + "\n")
            path = handle.name
        try:
            result = subprocess.run(["z3", "-smt2", f"-T:{SOLVER_SECONDS}", path], capture_output=True, text=True)
        finally:
            os.unlink(path)
        lines = result.stdout.split("\n")
        verdict = lines[0].strip() if lines else ""
        if verdict == "unsat":
            return None
        if verdict != "sat":
            fail(f"the solver gave no answer ({result.stdout.strip()[:200]} {result.stderr.strip()[:200]})")
        model = {}
        for leaf in asked:
            match = re.search(r"\(" + re.escape(leaf_symbol(leaf)) + r"\s+(true|false)\)", result.stdout)
            if not match:
                fail(f"the solver's model has no value for {leaf}")
            model[leaf] = match.group(1) == "true"
        return model


# Value vectors with chosen patterns in the low bits
class PatternSignatures(Signatures):
    def __init__(self, netlist, functions, directions, compiled, models):
        super().__init__(netlist, functions, directions, compiled)
        self.models = models

    def variable(self, name):
        vector = (super().variable(name) << MODEL_PATTERNS) & MASK
        for bit, model in enumerate(self.models):
            if model.get(name, random.Random(f"{name}:{bit}").random() < 0.5):
                vector |= 1 << bit
        return vector


# Places, masters and wiring layers from the DEF
def read_def(path):
    components = {}
    layers = {}
    units = None
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                entry = []
                continue
            if section is None:
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    fail(f"cannot read a net of {path}: {text[:80]}")
                name = match.group(1).replace("\\", "")
                used = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", text))
                used |= set(re.findall(r"\b(VIA\d\d?\w*)\b", text))
                layers[name] = used
    if units is None or not components:
        fail(f"{path} has no units or no components")
    return units, components, layers


def via_layers(names):
    """V1 to V9 from the via names of the kit's rules (VIA12, VIA23 and so on)."""
    result = set()
    for name in names:
        match = re.match(r"VIA(\d)(\d)", name)
        if match:
            result.add(f"V{min(int(match.group(1)), int(match.group(2)))}")
        else:
            result.add(name)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--changed", required=True, help="registers that the RTL change touches")
    parser.add_argument("--routed", required=True, help="netlist of the spare layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the spare layout")
    parser.add_argument("--groups", required=True, help="spare groups of the spare layout")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--nets", required=True, help="nets to reroute, one a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="metal1")
    arguments = parser.parse_args()

    # Load the kit's views
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        libraries += sorted(p for p in os.listdir(os.path.join(platform, "lib", "NLDM"))
                            if re.match(rf"asap7sc7p5t_\w+_{vt}_TT_nldm_2\d+\.lib", p))
    libraries = [os.path.join(platform, "lib", "NLDM", name) for name in libraries]
    functions, directions = eco_cones.read_liberty(libraries)
    lef_dir = os.path.join(platform, "lef")
    lef_pins = eco_cones.read_lef_pins([os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                                        if re.match(r"(asap7sc7p5t_28_\w+_1x_220121a|fakeram.*)\.lef$", name)])
    for master, table in lef_pins.items():
        if master not in directions or eco_cones.MACRO.match(master):
            directions[master] = dict(table)
    compiled = {}
    for cell, outputs in functions.items():
        if not eco_cones.SEQUENTIAL.match(cell):
            compiled[cell] = {pin: eco_cones.compile_function(expression) for pin, expression in outputs.items()}
    log(f"{len(compiled)} combinational cells read")

    synth = Netlist(arguments.synth)
    routed = Netlist(arguments.routed)
    log(f"new synthesis {len(synth.cells)} cells, spare layout {len(routed.cells)}")
    synth_values = Signatures(synth, functions, directions, compiled)
    routed_values = Signatures(routed, functions, directions, compiled)
    for values in (synth_values, routed_values):
        values.functions = functions

    # Take the registers that the RTL comparison found
    # Every other register was proved equal between the two RTLs, so only
    # these can change function. Sign-off's equivalence check proves the whole
    # patched netlist against the new synthesis later.
    wanted = {line.strip() for line in open(arguments.changed) if line.strip()}
    if not wanted:
        fail(f"{arguments.changed} names no register")
    candidates = []
    found = set()
    for instance, (master, pins) in sorted(synth.cells.items()):
        if not (eco_cones.SEQUENTIAL.match(master) or eco_cones.MACRO.match(master)):
            continue
        if instance not in routed.cells:
            fail(f"register or macro {instance} of the new synthesis is not in the spare layout")
        register = re.sub(r"\[\d+\]$", "", instance.split("$")[0])
        if register not in wanted:
            continue
        found.add(register)
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin, directions[master].get(pin.split("[")[0])) == "input" and pin != "CLK":
                candidates.append((instance, pin))
    for instance, (master, _) in routed.cells.items():
        if master.startswith("SDF") and instance not in synth.cells:
            fail(f"register {instance} is gone in the new synthesis")
    missing = wanted - found
    if missing:
        fail(f"the new synthesis has no register of {', '.join(sorted(missing))}")
    log(f"{len(candidates)} inputs of {len(found)} changed RTL registers to compare")

    # Prove each changed cone against the spare layout
    # Random values tell most changed functions apart. The rest are proved in
    # one solver run for all, split in halves where one of them differs.
    solver = Solver()
    for instance, pin in candidates:
        if instance == "<port>":
            fail(f"output {pin} changes, which this script does not patch")
    new_cone = Cones(synth_values, "new")
    old_cone = Cones(routed_values, "old")
    pairs = []
    changed = []
    for instance, pin in candidates:
        new_net = synth.cells[instance][1][pin]
        old_net = routed.cells[instance][1].get(pin, "")
        if synth_values.get(new_net) != routed_values.get(old_net):
            changed.append((instance, pin))
            continue
        pairs.append(((instance, pin), f"(xor {new_cone.term(new_net)} {old_cone.term(old_net)})"))

    def differing(group):
        if not group:
            return []
        if solver.run([new_cone, old_cone], "(or false " + " ".join(term for _, term in group) + ")") is None:
            return []
        if len(group) == 1:
            return [group[0][0]]
        middle = len(group) // 2
        return differing(group[:middle]) + differing(group[middle:])

    changed += differing(pairs)
    changed.sort()
    for instance, pin in changed:
        log(f"{instance}/{pin}: function changed")
    log(f"{len(candidates) - len(changed)} inputs keep their function, "
        f"{len(changed)} inputs change function ({solver.calls} solver runs)")
    if not changed:
        fail("every changed cone has the released function")

    # Find each change as an OR term over the spare layout's nets
    # A register input that only turns from 0 to 1 becomes old OR term, where
    # the term is a net of the layout or the AND of two.
    units, components, net_layers = read_def(arguments.def_file)
    log(f"{len(components)} components and {len(net_layers)} nets read from the DEF")

    def low_wiring(net):
        used = net_layers.get(net)
        if used is None:
            return False
        metals = {layer for layer in used if not layer.startswith("VIA")}
        vias = via_layers(layer for layer in used if layer.startswith("VIA"))
        return metals <= LOW_LAYERS and vias <= LOW_VIAS

    plans = []
    for instance, pin in changed:
        new_net = synth.cells[instance][1][pin]
        old_net = routed.cells[instance][1][pin]
        new_cone = Cones(synth_values, "new")
        old_cone = Cones(routed_values, "old")
        new_term = new_cone.term(new_net)
        old_term = old_cone.term(old_net)
        if solver.run([new_cone, old_cone], f"(and {old_term} (not {new_term}))") is not None:
            fail(f"{instance}/{pin} also turns from 1 to 0, which this script does not patch")
        if not low_wiring(old_net):
            fail(f"the released net {old_net} at {instance}/{pin} has wiring above M4")

        # Draw patterns where the term must be 1
        leaves = sorted(synth_values.support(new_net) | routed_values.support(old_net))
        models = []
        blocking = []
        while len(models) < MODEL_PATTERNS:
            assertion = f"(and {new_term} (not {old_term}) {' '.join(blocking)})"
            model = solver.run([new_cone, old_cone], assertion, leaves)
            if model is None:
                break
            models.append(model)
            blocking.append("(not (and " + " ".join(leaf_symbol(leaf) if value else f"(not {leaf_symbol(leaf)})"
                                                    for leaf, value in model.items()) + "))")
        log(f"{instance}/{pin}: {len(models)} patterns where the new term is 1")
        need = (1 << len(models)) - 1
        old_patterns = PatternSignatures(routed, functions, directions, compiled, models)
        new_patterns = PatternSignatures(synth, functions, directions, compiled, models)
        zero = MASK ^ new_patterns.get(new_net)
        if old_patterns.get(old_net) & need:
            fail("the solver's patterns disagree with the simulation")

        # Rank the routed nets that can give the term
        support = synth_values.support(new_net)
        ones, zeros = [], []
        for net, (driver, _) in routed_values.driver.items():
            if driver != "<port>":
                master = routed.cells[driver][0]
                if master.startswith(("ICG", "DLL", "DHL")) or driver.startswith(("clkbuf", "spare")):
                    continue
            if not routed_values.support(net) <= support or not low_wiring(net):
                continue
            vector = old_patterns.get(net)
            if vector & need == need:
                ones.append((net, vector))
            if (MASK ^ vector) & need == need:
                zeros.append((net, MASK ^ vector))
        log(f"{instance}/{pin}: {len(ones)} nets are 1 and {len(zeros)} are 0 wherever the term must be 1")

        def confirm(term):
            check = Cones(routed_values, "old")
            check.lines = list(old_cone.lines)
            check.symbols = dict(old_cone.symbols)
            check.leaves = set(old_cone.leaves)
            expression = term(check)
            return solver.run([new_cone, check], f"(xor {new_term} (or {old_term} {expression}))") is None

        term_found = None
        for polarity, pool in (("true", ones), ("inverted", zeros)):
            for net, vector in pool:
                if vector & zero:
                    continue
                term = (lambda cone, net=net, polarity=polarity:
                        cone.term(net) if polarity == "true" else f"(not {cone.term(net)})")
                if confirm(term):
                    term_found = ("net", polarity, [net])
                    break
            if term_found:
                break
        if not term_found:
            pairs = 0
            for polarity, pool in (("true", ones), ("inverted", zeros)):
                for first in range(len(pool)):
                    for second in range(first + 1, len(pool)):
                        if pool[first][1] & pool[second][1] & zero:
                            continue
                        pairs += 1
                        names = [pool[first][0], pool[second][0]]
                        term = (lambda cone, names=names, polarity=polarity:
                                "(and " + " ".join(cone.term(name) if polarity == "true" else f"(not {cone.term(name)})"
                                                   for name in names) + ")")
                        if confirm(term):
                            term_found = ("and", polarity, names)
                            break
                    if term_found:
                        break
                if term_found:
                    break
            log(f"{instance}/{pin}: {pairs} pairs tried")

        # Try the AND of three or four nets
        # A decode that the layout keeps only on a net with wiring above M4 is
        # rebuilt from the inputs of its gates, which stay on low layers.
        for size in (3, 4):
            if term_found:
                break
            tried = 0
            for group in itertools.combinations(range(len(ones)), size):
                vector = MASK
                for index in group:
                    vector &= ones[index][1]
                if vector & zero:
                    continue
                tried += 1
                names = [ones[index][0] for index in group]
                term = (lambda cone, names=names:
                        "(and " + " ".join(cone.term(name) for name in names) + ")")
                if confirm(term):
                    term_found = (f"and{size}", "true", names)
                    break
            log(f"{instance}/{pin}: {tried} sets of {size} nets tried")
        if not term_found:
            fail(f"no net or AND of up to four nets of the spare layout gives the new term of {instance}/{pin}")
        log(f"{instance}/{pin}: new = old OR {term_found[0]} {term_found[1]} {' '.join(term_found[2])}")
        plans.append((instance, pin, old_net, term_found))

    # Share one term between inputs that need the same one
    terms = {}
    for instance, pin, old_net, term in plans:
        terms.setdefault((term[0], term[1], tuple(term[2])), []).append((instance, pin, old_net))

    # List the gates that each term and each input needs
    # A term that is a net is ORed in as NOR2 and INV, or as INV and NAND2
    # when only its complement exists. An AND of two nets is NAND2 of the
    # two (or NOR2 of their complements), then NAND2 with the inverted old input.
    needs = []
    for (kind, polarity, names), users in terms.items():
        term_gate = None
        if kind == "and":
            term_gate = ("NAND2" if polarity == "true" else "NOR2", list(names))
        elif kind in ("and3", "and4"):
            term_gate = ("NOR2", list(names))
        needs.append((kind, polarity, list(names), term_gate, users))

    # Pick the spares, nearest first
    with open(arguments.groups) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or len(rows) < 2:
        fail(f"{arguments.groups} lists no groups")
    header = rows[0]
    if header[:3] != ["group", "x_um", "y_um"]:
        fail(f"{arguments.groups} has an unexpected header {header}")
    free = {}
    for row in rows[1:]:
        for name in row[3].split(","):
            name = name.strip()
            if name not in components:
                fail(f"spare {name} is not in the DEF")
            master = components[name][0]
            kind = re.match(r"([A-Z]+\d?)", master).group(1)
            free[name] = (kind, components[name][1] / units, components[name][2] / units)

    def place_of(instance):
        if instance not in components:
            fail(f"{instance} is not in the DEF")
        return components[instance][1] / units, components[instance][2] / units

    def take(kind, x, y):
        best = None
        for name, (cell_kind, cell_x, cell_y) in free.items():
            if cell_kind != kind:
                continue
            distance = abs(cell_x - x) + abs(cell_y - y)
            if best is None or distance < best[1]:
                best = (name, distance)
        if best is None:
            fail(f"no free spare {kind} is left")
        del free[best[0]]
        return best[0], best[1]

    edits = []
    new_nets = []
    touched = set()
    spares_used = []

    def new_net():
        name = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets.append(name)
        touched.add(name)
        return name

    def connect(instance, pin, net):
        edits.append((instance, pin, net))
        touched.add(net)

    for kind, polarity, names, term_gate, users in needs:
        points = [place_of(instance) for instance, _, _ in users]
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        # The term as a net of the wanted polarity for the OR
        if kind == "net":
            term_net = names[0]
            term_is_complement = polarity == "inverted"
        elif kind == "and":
            gate, inputs = term_gate
            cell, distance = take(gate, centre_x, centre_y)
            spares_used.append((cell, gate, distance))
            term_net = new_net()
            connect(cell, "A", inputs[0])
            connect(cell, "B", inputs[1])
            connect(cell, "Y", term_net)
            term_is_complement = True
        else:
            # Three or four nets as NOR2 of two complements
            # a AND b AND c is NOR2 of NAND2(a, b) and INV(c), and four nets
            # take NAND2 on both sides, so one group's cells serve.
            _, inputs = term_gate
            halves = []
            for half in (inputs[:2], inputs[2:]):
                if len(half) == 2:
                    cell, distance = take("NAND2", centre_x, centre_y)
                    spares_used.append((cell, "NAND2", distance))
                    complement = new_net()
                    connect(cell, "A", half[0])
                    connect(cell, "B", half[1])
                else:
                    cell, distance = take("INV", centre_x, centre_y)
                    spares_used.append((cell, "INV", distance))
                    complement = new_net()
                    connect(cell, "A", half[0])
                connect(cell, "Y", complement)
                halves.append(complement)
            cell, distance = take("NOR2", centre_x, centre_y)
            spares_used.append((cell, "NOR2", distance))
            term_net = new_net()
            connect(cell, "A", halves[0])
            connect(cell, "B", halves[1])
            connect(cell, "Y", term_net)
            term_is_complement = False
        touched.add(term_net)
        for instance, pin, old_net in users:
            x, y = place_of(instance)
            data = new_net()
            if term_is_complement:
                inverter, distance = take("INV", x, y)
                spares_used.append((inverter, "INV", distance))
                gate, distance = take("NAND2", x, y)
                spares_used.append((gate, "NAND2", distance))
                inverted = new_net()
                connect(inverter, "A", old_net)
                connect(inverter, "Y", inverted)
                connect(gate, "A", inverted)
                connect(gate, "B", term_net)
                connect(gate, "Y", data)
            else:
                gate, distance = take("NOR2", x, y)
                spares_used.append((gate, "NOR2", distance))
                inverter, distance = take("INV", x, y)
                spares_used.append((inverter, "INV", distance))
                either = new_net()
                connect(gate, "A", old_net)
                connect(gate, "B", term_net)
                connect(gate, "Y", either)
                connect(inverter, "A", either)
                connect(inverter, "Y", data)
            connect(instance, pin, data)
            touched.add(old_net)

    # Check the patched netlist against the new synthesis
    patched = Netlist.__new__(Netlist)
    patched.path = "patched netlist"
    patched.inputs = routed.inputs
    patched.outputs = routed.outputs
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in routed.cells.items()}
    for instance, pin, net in edits:
        if instance not in patched.cells:
            fail(f"{instance} is not in the spare layout's netlist")
        patched.cells[instance][1][pin] = net
    patched_values = Signatures(patched, functions, directions, compiled)
    patched_values.functions = functions
    for instance, pin in changed:
        new_cone = Cones(synth_values, "new")
        patched_cone = Cones(patched_values, "patched")
        new_term = new_cone.term(synth.cells[instance][1][pin])
        patched_term = patched_cone.term(patched.cells[instance][1][pin])
        if solver.run([new_cone, patched_cone], f"(xor {new_term} {patched_term})") is not None:
            fail(f"the patched {instance}/{pin} differs from the new synthesis")
    log(f"{len(changed)} patched register inputs proved equal to the new synthesis ({solver.calls} solver runs)")

    # Name the tie nets that the reconnected spare inputs leave
    for instance, pin, net in edits:
        old = routed.cells[instance][1].get(pin)
        if old is not None:
            touched.add(old)
    for net in sorted(touched):
        if net in net_layers and not low_wiring(net):
            fail(f"net {net} to be rerouted has wiring above M4")

    # Write the database edits and the nets to reroute
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/eco_spares.py from the spare layout and the new synthesis\n\n")
        for net in new_nets:
            tcl.write(f"metal_net {{{net}}}\n")
        for instance, pin, net in edits:
            tcl.write(f"metal_connect {{{instance}}} {pin} {{{net}}}\n")
    with open(arguments.nets, "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")

    # Report the change list
    with open(arguments.report, "w") as report:
        report.write(f"registers named by the RTL comparison\t{len(found)}\n")
        report.write(f"register inputs compared\t{len(candidates)}\n")
        report.write(f"inputs with a changed function\t{len(changed)}\n")
        report.write(f"spares used\t{len(spares_used)}\n")
        report.write(f"new nets\t{len(new_nets)}\n")
        report.write(f"nets to reroute\t{len(touched)}\n")
        report.write(f"solver runs\t{solver.calls}\n")
        for instance, pin, old_net, term in plans:
            report.write(f"changed\t{instance}/{pin}\told {old_net} OR {term[0]} {term[1]} {' '.join(term[2])}\n")
        for cell, kind, distance in spares_used:
            report.write(f"spare\t{cell}\t{kind}\t{distance:.1f} um from its load\n")
        for instance, pin, net in edits:
            report.write(f"connect\t{instance}/{pin}\t{net}\n")
        for net in sorted(touched):
            report.write(f"reroute\t{net}\n")
    log(f"{len(spares_used)} spares, {len(new_nets)} new nets, {len(touched)} nets to reroute; edits in {arguments.tcl}")


if __name__ == "__main__":
    main()
