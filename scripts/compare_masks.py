#!/usr/bin/env python3
"""Mask comparison of two DEFs"""

import argparse
import collections
import os
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "NONDEFAULTRULES",
            "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "PINPROPERTIES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "TECHNOLOGY", "HISTORY"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PIN_SHAPES = {"LAYER", "POLYGON", "VIA"}


class DefError(Exception):
    pass


class Technology:
    def __init__(self):
        self.order = {}
        self.types = {}
        self.via_layers = {}

    def index(self, layer):
        if layer not in self.order:
            raise DefError(f"layer {layer} is not in the technology LEF")
        return self.order[layer]

    def metals(self, layers):
        return sorted((layer for layer in layers if self.types.get(layer) == "ROUTING"), key=self.index)


def default_lef():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return []
    return [os.path.join(flow_home, "platforms/asap7/lef/asap7_tech_1x_201209.lef")]


def read_technology(paths):
    """Layers in order, with their type, and the layers of each fixed via."""
    technology = Technology()
    if not paths:
        raise DefError("no technology LEF: give --lef or set FLOW_HOME")
    for path in paths:
        block = None
        name = None
        with open(path) as stream:
            for line in stream:
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if block is None:
                    if tokens[0] == "LAYER" and len(tokens) == 2:
                        block, name = "LAYER", tokens[1]
                        technology.order[name] = len(technology.order)
                        technology.types[name] = None
                    elif tokens[0] == "VIA" and len(tokens) >= 2:
                        block, name = "VIA", tokens[1]
                        technology.via_layers[name] = []
                    elif tokens[0] in ("VIARULE", "SITE", "MACRO", "SPACING", "PROPERTYDEFINITIONS", "UNITS",
                                       "NONDEFAULTRULE"):
                        block, name = "OTHER", tokens[1] if len(tokens) > 1 else tokens[0]
                    continue
                if tokens == ["END", name]:
                    block = None
                elif block == "LAYER" and tokens[0] == "TYPE" and technology.types[name] is None:
                    technology.types[name] = tokens[1]
                elif block == "VIA" and tokens[0] == "LAYER":
                    technology.via_layers[name].append(tokens[1])
        if block is not None:
            raise DefError(f"{path}: {block} {name} has no END")
    for name, layers in technology.via_layers.items():
        for layer in layers:
            technology.index(layer)
    return technology


def line_tokens(line):
    """Split a DEF line into tokens, with a closing ';' as a token of its own."""
    tokens = line.split()
    if tokens and tokens[-1].endswith(";") and tokens[-1] != ";" and not tokens[-1].startswith('"'):
        tokens[-1:] = [tokens[-1][:-1], ";"]
    return tokens


def def_statements(stream):
    """Yield (line number, tokens) for each statement, and for END lines."""
    pending = []
    first = 0
    for line_number, line in enumerate(stream, 1):
        tokens = line_tokens(line)
        if not tokens or tokens[0].startswith("#"):
            continue
        if not pending and tokens[0] == "END":
            if len(tokens) != 2:
                raise DefError(f"line {line_number}: cannot parse: {line.strip()}")
            yield line_number, tokens
            continue
        if not pending:
            first = line_number
        pending.extend(tokens)
        if pending[-1] == ";":
            yield first, pending
            pending = []
    if pending:
        raise DefError(f"line {first}: statement without ';'")


def number(token, line):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"line {line}: expected a number, found {token}") from None


def point(tokens, index, previous, line, extension=True):
    """Read '( x y [ext] )' at index; '*' repeats the previous coordinate."""
    if tokens[index] != "(":
        raise DefError(f"line {line}: expected '(', found {tokens[index]}")
    end = index + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    values = tokens[index + 1:end]
    if len(values) not in ((2, 3) if extension else (2,)):
        raise DefError(f"line {line}: bad point ( {' '.join(values)} )")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError(f"line {line}: '*' with no previous point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(number(value, line))
    ext = values[2] if len(values) == 3 else ""
    return (coordinates[0], coordinates[1], ext), end + 1


class Entry:
    """One net of NETS or SPECIALNETS: connections, other attributes and shapes."""

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.attributes = []
        self.shapes = []

    def add(self, layer, key):
        self.shapes.append((layer, key))


class NetParser:
    def __init__(self, technology, vias):
        self.technology = technology
        self.vias = vias

    def via_layers(self, name, line):
        if name in self.vias:
            return self.vias[name]
        if name in self.technology.via_layers:
            return self.technology.via_layers[name]
        raise DefError(f"line {line}: via {name} is neither in VIAS nor in the technology LEF")

    def add_via(self, entry, name, at, extra, line):
        key = f"via {name} {at[0]} {at[1]}{extra}"
        for layer in self.via_layers(name, line):
            entry.add(layer, key)

    def other_metal(self, name, layer, line):
        metals = self.technology.metals(self.via_layers(name, line))
        if layer not in metals or len(metals) != 2:
            raise DefError(f"line {line}: via {name} does not land on {layer}")
        return metals[1] if metals[0] == layer else metals[0]

    def parse(self, tokens, line, special):
        if tokens[0] != "-" or len(tokens) < 3:
            raise DefError(f"line {line}: expected a net entry")
        entry = Entry(tokens[1])
        index = 2
        last = len(tokens) - 1
        while index < last and tokens[index] in ("(", "MUSTJOIN"):
            start = index + 1 if tokens[index] == "MUSTJOIN" else index
            if tokens[start] != "(":
                raise DefError(f"line {line}: bad connection in net {entry.name}")
            end = start + 1
            while end < last and tokens[end] != ")":
                end += 1
            if end >= last or end - start < 3:
                raise DefError(f"line {line}: bad connection in net {entry.name}")
            label = " ".join(tokens[start + 1:end])
            entry.connections.append(label if start == index else "MUSTJOIN " + label)
            index = end + 1
        wiring = []
        while index < last:
            if tokens[index] != "+" or index + 1 >= last:
                raise DefError(f"line {line}: unexpected {tokens[index]} in net {entry.name}")
            keyword = tokens[index + 1]
            if keyword in WIRING or (special and keyword == "SHIELD"):
                start = index
                index = self.skip_wiring(tokens, index + 2, last, special)
                wiring.append(tokens[start:index])
            elif special and keyword in ("RECT", "POLYGON"):
                start = index
                index += 2
                while index < last and tokens[index] != "+":
                    index += 1
                wiring.append(tokens[start:index])
            elif keyword in ("SUBNET", "VPIN", "SHIELDNET") and not special:
                raise DefError(f"line {line}: + {keyword} is not read (net {entry.name})")
            else:
                start = index
                index += 2
                while index < last and tokens[index] != "+":
                    index += 1
                entry.attributes.append(" ".join(tokens[start:index]))
        rule = ""
        for attribute in entry.attributes:
            if attribute.startswith("+ NONDEFAULTRULE "):
                rule = attribute.split()[2]
        for part in wiring:
            if special:
                self.special_shapes(entry, part, line)
            else:
                self.regular_shapes(entry, part, rule, line)
        return entry

    def skip_wiring(self, tokens, index, last, special):
        while index < last:
            if tokens[index] == "+" and not (special and tokens[index + 1] in ("SHAPE", "MASK", "STYLE")):
                break
            index += 1
        return index

    def regular_shapes(self, entry, tokens, rule, line):
        index = 2
        while index < len(tokens):
            layer = tokens[index]
            self.technology.index(layer)
            index += 1
            taper = rule
            style = ""
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    taper = ""
                    index += 1
                elif tokens[index] == "TAPERRULE":
                    taper = tokens[index + 1]
                    index += 2
                else:
                    style = tokens[index + 1]
                    index += 2
            previous = None
            mask = ""
            while index < len(tokens) and tokens[index] != "NEW":
                token = tokens[index]
                if token == "(":
                    at, index = point(tokens, index, previous, line)
                    if previous is not None:
                        ends = sorted([previous, at])
                        key = f"wire {ends[0][0]} {ends[0][1]} {ends[0][2]} {ends[1][0]} {ends[1][1]} {ends[1][2]}"
                        entry.add(layer, f"{key} rule {taper} style {style} mask {mask}")
                    previous = at
                    mask = ""
                elif token == "MASK":
                    mask = tokens[index + 1]
                    index += 2
                elif token == "RECT":
                    if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise DefError(f"line {line}: bad RECT in net {entry.name}")
                    x1, y1, x2, y2 = (number(value, line) for value in tokens[index + 2:index + 6])
                    x, y = previous[0], previous[1]
                    entry.add(layer, f"rect {x + x1} {y + y1} {x + x2} {y + y2} mask {mask}")
                    mask = ""
                    index += 7
                elif token == "VIRTUAL":
                    previous, index = point(tokens, index + 1, previous, line, extension=False)
                else:
                    if previous is None:
                        raise DefError(f"line {line}: via {token} with no point in net {entry.name}")
                    orient = ""
                    if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                        orient = " " + tokens[index + 1]
                        index += 1
                    self.add_via(entry, token, previous, f"{orient} mask {mask}", line)
                    layer = self.other_metal(token, layer, line)
                    mask = ""
                    index += 1
            index += 1

    def special_shapes(self, entry, tokens, line):
        keyword = tokens[1]
        if keyword in ("RECT", "POLYGON"):
            layer = tokens[2]
            self.technology.index(layer)
            index = 3
            mask = ""
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                mask = tokens[index + 2]
                index += 3
            corners = []
            while index < len(tokens):
                at, index = point(tokens, index, None, line, extension=False)
                corners.append(f"{at[0]} {at[1]}")
            if keyword == "RECT" and len(corners) != 2:
                raise DefError(f"line {line}: bad + RECT in special net {entry.name}")
            entry.add(layer, f"{keyword.lower()} {' '.join(corners)} mask {mask}")
            return
        index = 2
        if keyword == "SHIELD":
            index += 1
        while index < len(tokens):
            layer = tokens[index]
            self.technology.index(layer)
            width = number(tokens[index + 1], line)
            index += 2
            options = {"MASK": "", "STYLE": ""}
            previous = None
            while index < len(tokens) and tokens[index] != "NEW":
                token = tokens[index]
                if token == "+":
                    if tokens[index + 1] not in ("SHAPE", "MASK", "STYLE"):
                        raise DefError(f"line {line}: unexpected + {tokens[index + 1]} in special net {entry.name}")
                    options[tokens[index + 1]] = tokens[index + 2]
                    index += 3
                elif token == "(":
                    at, index = point(tokens, index, previous, line)
                    if previous is not None:
                        ends = sorted([previous, at])
                        key = f"swire {width} {ends[0][0]} {ends[0][1]} {ends[0][2]} {ends[1][0]} {ends[1][1]} {ends[1][2]}"
                        entry.add(layer, f"{key} style {options['STYLE']} mask {options['MASK']}")
                    previous = at
                else:
                    if previous is None:
                        raise DefError(f"line {line}: via {token} with no point in special net {entry.name}")
                    extra = ""
                    if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                        extra = " " + " ".join(tokens[index + 1:index + 8])
                        if len(tokens) < index + 8 or tokens[index + 3] != "BY" or tokens[index + 5] != "STEP":
                            raise DefError(f"line {line}: bad via array in special net {entry.name}")
                        index += 7
                    self.add_via(entry, token, previous, f"{extra} mask {options['MASK']}", line)
                    index += 1
            index += 1


class Design:
    def __init__(self):
        self.header = []
        self.vias = {}
        self.via_texts = {}
        self.components = {}
        self.nets = {}
        self.other = collections.defaultdict(list)
        self.counts = {}


def read_def(path, technology):
    """Read every section of a DEF; any statement that is not understood stops the run."""
    design = Design()
    parser = NetParser(technology, design.vias)
    section = None
    found = 0
    ended = False
    with open(path) as stream:
        for line, tokens in def_statements(stream):
            if ended:
                raise DefError(f"line {line}: text after END DESIGN")
            keyword = tokens[0]
            if keyword == "END":
                if section is not None and tokens[1] == section:
                    if section in design.counts and design.counts[section] != found:
                        raise DefError(f"line {line}: {section} gives {design.counts[section]} entries, found {found}")
                    section = None
                elif section is None and tokens[1] == "DESIGN":
                    ended = True
                else:
                    raise DefError(f"line {line}: unexpected END {tokens[1]}")
                continue
            if section is None:
                if keyword in SECTIONS:
                    section = keyword
                    found = 0
                    if keyword != "PROPERTYDEFINITIONS":
                        if len(tokens) != 3:
                            raise DefError(f"line {line}: cannot parse: {' '.join(tokens)}")
                        design.counts[section] = number(tokens[1], line)
                elif keyword in HEADER:
                    design.header.append(" ".join(tokens))
                else:
                    raise DefError(f"line {line}: cannot parse: {' '.join(tokens)}")
                continue
            if section == "PROPERTYDEFINITIONS":
                design.other[section].append(" ".join(tokens))
                continue
            if keyword != "-":
                raise DefError(f"line {line}: cannot parse in {section}: {' '.join(tokens)}")
            found += 1
            try:
                read_entry(design, parser, section, tokens, line)
            except IndexError:
                raise DefError(f"line {line}: entry of {section} ends early") from None
    if not ended:
        raise DefError("no END DESIGN")
    return design


def read_entry(design, parser, section, tokens, line):
    technology = parser.technology
    if section == "VIAS":
        read_via(design, tokens, line, technology)
    elif section == "COMPONENTS":
        read_component(design, tokens, line)
    elif section == "PINS":
        read_pin(design, parser, tokens, line)
    elif section == "BLOCKAGES":
        read_blockage(design, tokens, line, technology)
    elif section == "FILLS":
        read_fill(design, parser, tokens, line)
    elif section in ("NETS", "SPECIALNETS"):
        entry = parser.parse(tokens, line, section == "SPECIALNETS")
        owner = ("special " if section == "SPECIALNETS" else "") + entry.name
        if owner in design.nets:
            raise DefError(f"line {line}: {owner} appears twice")
        design.nets[owner] = entry
    else:
        design.other[section].append(" ".join(tokens))


def read_via(design, tokens, line, technology):
    name = tokens[1]
    layers = []
    for index, token in enumerate(tokens):
        if token == "LAYERS" and tokens[index - 1] == "+":
            layers.extend(tokens[index + 1:index + 4])
        elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
            layers.append(tokens[index + 1])
    if not layers:
        raise DefError(f"line {line}: via {name} has no layers")
    for layer in layers:
        technology.index(layer)
    design.vias[name] = sorted(set(layers), key=technology.index)
    design.via_texts[name] = " ".join(tokens[2:])


def read_component(design, tokens, line):
    known = {"EEQMASTER", "SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "ROUTEHALO", "WEIGHT",
             "REGION", "PROPERTY", "MASKSHIFT"}
    for index, token in enumerate(tokens):
        if token == "+" and tokens[index + 1] not in known:
            raise DefError(f"line {line}: unknown component field + {tokens[index + 1]}")
    if len(tokens) < 4:
        raise DefError(f"line {line}: bad component")
    design.components[tokens[1]] = " ".join(tokens[2:-1])


def read_pin(design, parser, tokens, line):
    name = tokens[1]
    entry = Entry("pin " + name)
    port = 0
    shapes = []
    placements = {}
    index = 2
    last = len(tokens) - 1
    while index < last:
        if tokens[index] != "+":
            raise DefError(f"line {line}: unexpected {tokens[index]} in pin {name}")
        keyword = tokens[index + 1]
        end = index + 2
        while end < last and tokens[end] != "+":
            end += 1
        fields = tokens[index + 2:end]
        if keyword == "PORT":
            if shapes or placements:
                port += 1
        elif keyword in PIN_SHAPES:
            shapes.append((port, keyword, fields))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            placements[port] = " ".join(fields)
        elif keyword == "MASK" and shapes:
            shapes[-1] = (shapes[-1][0], shapes[-1][1], shapes[-1][2] + ["MASK"] + fields)
        elif keyword not in ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
                             "GROUNDSENSITIVITY", "UNPLACED") and not keyword.startswith("ANTENNA"):
            raise DefError(f"line {line}: unknown pin field + {keyword} in pin {name}")
        if keyword not in PIN_SHAPES:
            entry.attributes.append(" ".join(tokens[index:end]))
        index = end
    for port_index, keyword, fields in shapes:
        placed = placements.get(port_index, "unplaced")
        if keyword == "VIA":
            via = fields[0]
            for layer in parser.via_layers(via, line):
                entry.add(layer, f"port {port_index} via {' '.join(fields)} at {placed}")
        else:
            layer = fields[0]
            parser.technology.index(layer)
            entry.add(layer, f"port {port_index} {keyword.lower()} {' '.join(fields[1:])} at {placed}")
    if entry.name in design.nets:
        raise DefError(f"line {line}: pin {name} appears twice")
    design.nets[entry.name] = entry


def read_fill(design, parser, tokens, line):
    entry = design.nets.setdefault("fills", Entry("fills"))
    if tokens[1] == "LAYER":
        layer = tokens[2]
        parser.technology.index(layer)
        entry.add(layer, " ".join(tokens[3:-1]))
    elif tokens[1] == "VIA":
        for layer in parser.via_layers(tokens[2], line):
            entry.add(layer, " ".join(tokens[2:-1]))
    else:
        raise DefError(f"line {line}: cannot parse fill {' '.join(tokens)}")


def read_blockage(design, tokens, line, technology):
    if tokens[1] == "LAYER":
        layer = tokens[2]
        technology.index(layer)
        entry = design.nets.setdefault("blockages", Entry("blockages"))
        entry.add(layer, " ".join(tokens[3:-1]))
    elif tokens[1] == "PLACEMENT":
        design.other["BLOCKAGES"].append(" ".join(tokens))
    else:
        raise DefError(f"line {line}: cannot parse blockage {' '.join(tokens)}")


def compare(before, after, technology):
    """Per layer: shapes before and after, added, removed, and the owners that changed."""
    totals = {"before": collections.Counter(), "after": collections.Counter()}
    for label, design in (("before", before), ("after", after)):
        for entry in design.nets.values():
            for layer, key in entry.shapes:
                totals[label][layer] += 1
    added = collections.defaultdict(collections.Counter)
    removed = collections.defaultdict(collections.Counter)
    owners = collections.defaultdict(set)
    for owner in sorted(set(before.nets) | set(after.nets)):
        old = before.nets.get(owner)
        new = after.nets.get(owner)
        old_shapes = collections.Counter(old.shapes) if old else collections.Counter()
        new_shapes = collections.Counter(new.shapes) if new else collections.Counter()
        if old_shapes == new_shapes:
            continue
        for (layer, key), count in (new_shapes - old_shapes).items():
            added[layer][key] += count
            owners[layer].add(owner)
        for (layer, key), count in (old_shapes - new_shapes).items():
            removed[layer][key] += count
            owners[layer].add(owner)
    # A shape that only changed owner leaves the mask as it was.
    changes = {}
    for layer in set(added) | set(removed):
        plus = added[layer] - removed[layer]
        minus = removed[layer] - added[layer]
        changes[layer] = (sum(plus.values()), sum(minus.values()), sorted(owners[layer]))
    layers = sorted(set(totals["before"]) | set(totals["after"]) | set(changes), key=technology.index)
    return [(layer, totals["before"][layer], totals["after"][layer], *changes.get(layer, (0, 0, [])))
            for layer in layers]


def describe(names, limit=8):
    if len(names) <= limit:
        return " ".join(names)
    return " ".join(names[:limit]) + f" and {len(names) - limit} more"


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring and placement of two DEFs layer by layer.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--held", help="comma-separated layers that must not change")
    parser.add_argument("--lef", action="append", help="technology LEF (default: the platform's)")
    arguments = parser.parse_args()

    try:
        technology = read_technology(arguments.lef or default_lef())
        held = []
        if arguments.held:
            held = [layer.strip() for layer in arguments.held.split(",") if layer.strip()]
            for layer in held:
                technology.index(layer)
        designs = []
        for path in (arguments.before, arguments.after):
            print(f"compare_masks: reading {path}", flush=True)
            try:
                designs.append(read_def(path, technology))
            except DefError as error:
                raise DefError(f"{path}: {error}") from None
    except (DefError, OSError) as error:
        print(f"compare_masks: FAIL: {error}", file=sys.stderr)
        return 2
    before, after = designs

    rows = compare(before, after, technology)
    print()
    print(f"{'layer':<6} {'before':>9} {'after':>9} {'added':>7} {'removed':>7}  changed")
    for layer, old, new, plus, minus, owners in rows:
        print(f"{layer:<6} {old:>9} {new:>9} {plus:>7} {minus:>7}  {describe(owners)}")
    changed = sorted({owner for row in rows for owner in row[5]})
    print()
    print(f"wiring changed on {len(changed)} nets, pins or blockages: {' '.join(changed) or 'none'}")

    # Compare what is not wiring
    faults = []
    if before.header != after.header:
        print(f"header, rows and tracks: {len(set(before.header) ^ set(after.header))} statements differ")
    else:
        print("header, rows and tracks: identical")
    moved = [name for name in before.components if after.components.get(name, None) != before.components[name]]
    new_cells = [name for name in after.components if name not in before.components]
    if moved or new_cells:
        print(f"components: placement differs ({len(moved)} cells moved, changed or removed, {len(new_cells)} added: "
              f"{describe(sorted(moved + new_cells))})")
    else:
        print(f"components: placement identical ({len(before.components)} cells)")
    changed_vias = sorted(name for name in set(before.via_texts) | set(after.via_texts)
                          if before.via_texts.get(name) != after.via_texts.get(name))
    if changed_vias:
        print(f"via definitions: {describe(changed_vias)} differ")
        for name in changed_vias:
            layers = set(before.vias.get(name, [])) | set(after.vias.get(name, []))
            for layer in sorted(layers & set(held)):
                faults.append(f"via definition {name} on {layer}")
    else:
        print("via definitions: identical")
    for section in sorted(set(before.other) | set(after.other)):
        state = "identical" if before.other[section] == after.other[section] else "differ"
        print(f"{section.lower()}: {state}")
    pins = sorted(owner for owner in set(before.nets) | set(after.nets) if owner.startswith("pin ")
                  and (owner not in before.nets or owner not in after.nets
                       or before.nets[owner].attributes != after.nets[owner].attributes))
    if pins:
        print(f"pin attributes: {describe(pins)} differ")

    # Judge the held layers
    if held:
        for layer, old, new, plus, minus, owners in rows:
            if layer in held and (plus or minus):
                faults.append(f"{layer} has {plus} shape(s) added and {minus} removed ({describe(owners)})")
        print()
        if faults:
            for fault in faults:
                print(f"compare_masks: FAIL: held {fault}")
            return 1
        print(f"compare_masks: PASS: held layers {' '.join(held)} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
