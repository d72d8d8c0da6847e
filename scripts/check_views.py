#!/usr/bin/env python3
# Hand-off view check

import argparse
import bisect
import re
import sys


class ViewError(Exception):
    pass


def statements(lines):
    # Join lines into statements that end with a semicolon
    text = " ".join(lines)
    return [part.split() for part in text.split(";") if part.strip()]


# DEF

ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise ViewError(f"{where}: '{token}' is not a number")


def place(rect, location, orient):
    corners = [ORIENT[orient](x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [x + location[0] for x, _ in corners]
    ys = [y + location[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def_pin(words, name):
    pin = {"direction": None, "use": "SIGNAL", "special": False, "shapes": []}
    ports = []
    port = None
    i = 0
    while i < len(words):
        word = words[i]
        if word != "+":
            raise ViewError(f"DEF pin {name}: unparsed '{word}'")
        key = words[i + 1]
        i += 2
        if key == "NET":
            i += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = words[i]
            i += 1
        elif key == "USE":
            pin["use"] = words[i]
            i += 1
        elif key == "PORT":
            port = {"rects": [], "location": None}
            ports.append(port)
        elif key == "LAYER":
            if port is None:
                port = {"rects": [], "location": None}
                ports.append(port)
            layer = words[i]
            i += 1
            while words[i] != "(":
                i += 2
            values = [number(w, f"DEF pin {name}") for w in words[i:i + 8] if w not in "()"]
            port["rects"].append((layer, values[:4]))
            i += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise ViewError(f"DEF pin {name}: {key} before any shape")
            port["location"] = (number(words[i + 1], name), number(words[i + 2], name))
            orient = words[i + 4]
            if orient not in ORIENT:
                raise ViewError(f"DEF pin {name}: unknown orientation {orient}")
            port["orient"] = orient
            i += 5
        else:
            raise ViewError(f"DEF pin {name}: unparsed '+ {key}'")
    for port in ports:
        if port["location"] is None:
            raise ViewError(f"DEF pin {name}: a port has no placement")
        for layer, rect in port["rects"]:
            pin["shapes"].append((layer, place(rect, port["location"], port["orient"])))
    return pin


def special_wires(words, net, layers, wires):
    # Collect the wire rectangles of one special net on the given layers
    i = 0
    while i < len(words):
        if words[i] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            i += 1
            continue
        layer = words[i + 1]
        half = number(words[i + 2], f"DEF special net {net}") / 2
        i += 3
        points = []
        while i < len(words):
            if words[i] == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
            elif words[i] == "(":
                last = points[-1] if points else None
                x = last[0] if words[i + 1] == "*" else number(words[i + 1], net)
                y = last[1] if words[i + 2] == "*" else number(words[i + 2], net)
                points.append((x, y))
                i = words.index(")", i) + 1
            elif words[i] == "NEW" or words[i] == "+":
                break
            else:
                i += 1
        if layer in layers:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                wires.setdefault((net, layer), []).append(
                    (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))


def read_def(path, supply_layers=None):
    design = {"units": None, "die": None, "pins": {}, "special": {}, "wires": {}}
    with open(path) as source:
        section = None
        block = []
        for line in source:
            head = line.split()
            if not head:
                continue
            if section is None:
                if head[0] == "UNITS":
                    design["units"] = number(head[3], "DEF UNITS")
                elif head[0] == "DIEAREA":
                    values = [number(w, "DEF DIEAREA") for w in head[1:] if w not in ("(", ")", ";")]
                    if len(values) != 4:
                        raise ViewError("DEF DIEAREA is not a rectangle")
                    design["die"] = tuple(values)
                elif head[0] in ("PINS", "SPECIALNETS"):
                    section = head[0]
                    block = []
                continue
            if head[0] == "END" and head[1] == section:
                for words in statements(block):
                    if words[0] != "-":
                        raise ViewError(f"DEF {section}: unparsed '{' '.join(words[:6])}'")
                    name = words[1]
                    if section == "PINS":
                        design["pins"][name] = read_def_pin(words[2:], name)
                    else:
                        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                        design["special"][name] = use
                        if supply_layers:
                            special_wires(words, name, supply_layers, design["wires"])
                section = None
                continue
            block.append(line)
    for key in ("units", "die"):
        if design[key] is None:
            raise ViewError(f"{path}: no {key.upper()} statement")
    return design


# LEF

def read_lef(path):
    macro = {"units": None, "name": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
    with open(path) as source:
        words_list = statements(line.split("#")[0] for line in source)
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for words in words_list:
        # END lines carry no semicolon, so one statement can hold several
        while words:
            key = words[0]
            if key == "END":
                target = words[1] if len(words) > 1 and words[1] not in ("END",) else None
                if in_port:
                    in_port = False
                    words = words[1:]
                    continue
                if in_obs:
                    in_obs = False
                    words = words[1:]
                    continue
                if pin is not None and target == pin["name"]:
                    pin = None
                    words = words[2:]
                    continue
                words = words[2:] if target else words[1:]
                continue
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "FOREIGN", "SYMMETRY", "SITE", "SHAPE"):
                words = []
            elif key == "UNITS":
                words = words[1:]
            elif key == "DATABASE":
                macro["units"] = number(words[2], "LEF UNITS")
                words = []
            elif key == "MACRO":
                macro["name"] = words[1]
                words = words[2:]
            elif key == "SIZE":
                macro["size"] = (number(words[1], "LEF SIZE"), number(words[3], "LEF SIZE"))
                words = []
            elif key == "ORIGIN":
                macro["origin"] = (number(words[1], "LEF ORIGIN"), number(words[2], "LEF ORIGIN"))
                words = []
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                words = words[2:]
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
                words = []
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
                words = []
            elif key == "PORT":
                in_port = True
                words = words[1:]
            elif key == "OBS":
                in_obs = True
                words = words[1:]
            elif key == "LAYER":
                layer = words[1]
                words = []
            elif key == "RECT":
                values = [number(w, "LEF RECT") for w in words[1:] if w != "MASK"]
                if len(values) not in (4, 5):
                    raise ViewError(f"LEF RECT: unparsed '{' '.join(words)}'")
                if in_port and pin is not None:
                    pin["shapes"].append((layer, tuple(values[-4:])))
                words = []
            elif key == "LIBRARY":
                words = []
            else:
                raise ViewError(f"{path}: unparsed LEF statement '{' '.join(words)}'")
    for key in ("units", "name", "size"):
        if macro[key] is None:
            raise ViewError(f"{path}: no {key.upper()} statement")
    return macro


def check_abstract(def_path, lef_path):
    macro = read_lef(lef_path)
    supply_layers = {layer for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for layer, _ in pin["shapes"]}
    design = read_def(def_path, supply_layers)
    scale = design["units"]
    x0, y0, x1, y1 = design["die"]
    misses = 0
    count = 0

    def report(ok, text):
        nonlocal misses, count
        count += 1
        misses += not ok
        print(f"{'ok  ' if ok else 'MISS'} {text}")

    # Compare in database units
    # Both views come from one database, so a difference of a whole unit is a real move.
    def dbu(value):
        return value * scale

    def same(a, b):
        return all(abs(p - q) < 1.0 for p, q in zip(a, b))

    size = (dbu(macro["size"][0]), dbu(macro["size"][1]))
    report(same(size, (x1 - x0, y1 - y0)),
           f"size: LEF {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, "
           f"DEF die {(x1 - x0) / scale:.3f} x {(y1 - y0) / scale:.3f} um")

    lef_names = set(macro["pins"])
    def_names = set(design["pins"])
    for name in sorted(def_names - lef_names):
        report(False, f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(lef_names - def_names):
        report(False, f"pin {name}: in the LEF, not in the DEF")

    # Shift LEF shapes onto the die
    shift_x = dbu(macro["origin"][0]) + x0
    shift_y = dbu(macro["origin"][1]) + y0
    for name in sorted(lef_names & def_names):
        lef_pin = macro["pins"][name]
        def_pin = design["pins"][name]
        lef_shapes = sorted((layer, (dbu(a) + shift_x, dbu(b) + shift_y, dbu(c) + shift_x, dbu(d) + shift_y))
                            for layer, (a, b, c, d) in lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        shapes_ok = (len(lef_shapes) == len(def_shapes) and
                     all(la == lb and same(ra, rb) for (la, ra), (lb, rb) in zip(lef_shapes, def_shapes)))
        kind_ok = lef_pin["direction"] == def_pin["direction"] and lef_pin["use"] == def_pin["use"]
        first = def_shapes[0] if def_shapes else ("-", (0, 0, 0, 0))
        lef_first = lef_shapes[0] if lef_shapes else ("-", (0, 0, 0, 0))
        report(shapes_ok and kind_ok,
               f"pin {name}: {len(lef_shapes)} LEF and {len(def_shapes)} DEF shapes, "
               f"{lef_pin['direction']}/{def_pin['direction']} {lef_pin['use']}/{def_pin['use']}, first "
               f"{lef_first[0]} ({' '.join(f'{v / scale:.3f}' for v in lef_first[1])}) / "
               f"{first[0]} ({' '.join(f'{v / scale:.3f}' for v in first[1])})")

    # Hold supply pins to the special nets
    for net, use in sorted(design["special"].items()):
        if use not in ("POWER", "GROUND"):
            continue
        pin = macro["pins"].get(net)
        if pin is None:
            report(False, f"supply {net}: special net of the DEF has no LEF pin")
            continue
        report(pin["use"] == use, f"supply {net}: LEF USE {pin['use']}, DEF special net USE {use}")
        uncovered = 0
        for layer, (a, b, c, d) in pin["shapes"]:
            rect = (dbu(a) + shift_x, dbu(b) + shift_y, dbu(c) + shift_x, dbu(d) + shift_y)
            wires = design["wires"].get((net, layer), [])
            if not any(w[0] <= rect[0] + 0.5 and w[1] <= rect[1] + 0.5 and w[2] >= rect[2] - 0.5
                       and w[3] >= rect[3] - 0.5 for w in wires):
                uncovered += 1
        report(uncovered == 0 and bool(pin["shapes"]),
               f"supply {net}: {len(pin['shapes'])} LEF shapes, {uncovered} not on a {net} special wire")
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") and name not in design["special"]:
            report(False, f"supply {name}: LEF pin without a special net in the DEF")

    print(f"abstract: {count} items, {misses} misses")
    return misses


# Liberty

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"[^"]*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"Liberty line {line}: unparsed text '{text[position:position + 20]}'")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        found.append(word[1:-1] if word.startswith('"') else word)
    return found


def parse_group(words, i):
    # A group is a list of (name, args, body) entries; simple attributes have no body
    entries = []
    while i < len(words) and words[i] != "}":
        name = words[i]
        if words[i + 1] == ":":
            entries.append((name, [words[i + 2]], None))
            i += 3
        elif words[i + 1] == "(":
            j = i + 2
            args = []
            while words[j] != ")":
                if words[j] != ",":
                    args.append(words[j])
                j += 1
            i = j + 1
            if i < len(words) and words[i] == "{":
                body, i = parse_group(words, i + 1)
                if i >= len(words):
                    raise ViewError(f"Liberty: group {name} ({', '.join(args)}) is not closed")
                entries.append((name, args, body))
                i += 1
            else:
                entries.append((name, args, None))
        else:
            raise ViewError(f"Liberty: unparsed '{' '.join(words[i:i + 4])}'")
        if i < len(words) and words[i] == ";":
            i += 1
    return entries, i


def attribute(group, name, default=None):
    for key, args, body in group:
        if key == name and body is None:
            return args
    return default


def subgroups(group, name):
    return [(args, body) for key, args, body in group if key == name and body is not None]


def floats(args):
    return [float(v) for arg in args for v in arg.split(",") if v.strip()]


def read_liberty(path):
    with open(path) as source:
        entries, _ = parse_group(tokens(source.read()), 0)
    library = subgroups(entries, "library")
    if len(library) != 1:
        raise ViewError(f"{path}: expected one library group")
    library = library[0][1]
    templates = {}
    for args, body in subgroups(library, "lu_table_template"):
        templates[args[0]] = body
    cells = subgroups(library, "cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell")
    pins = {}
    cell = cells[0][1]
    groups = subgroups(cell, "pin") + [member for _, bus in subgroups(cell, "bus") for member in subgroups(bus, "pin")]
    for args, body in groups:
        pins[args[0]] = body
    return {"time_unit": attribute(library, "time_unit", ["?"])[0],
            "cap_unit": attribute(library, "capacitive_load_unit", ["?"]),
            "templates": templates, "pins": pins}


def table(liberty, name, body):
    # Return the axes by variable and the values of one table group
    template = liberty["templates"].get(name)
    if template is None and name != "scalar":
        raise ViewError(f"Liberty table template {name} is not defined")
    axes = []
    for position in (1, 2):
        variable = attribute(template or [], f"variable_{position}")
        if variable is None:
            continue
        index = attribute(body, f"index_{position}") or attribute(template, f"index_{position}")
        axes.append((variable[0], floats(index)))
    values = floats(attribute(body, "values"))
    return axes, values


def bracket(index, x):
    # Lower index of the interval that holds x, and the weight of the upper one
    if len(index) == 1:
        return 0, 0.0
    k = min(bisect.bisect_right(index, x) - 1, len(index) - 2)
    k = max(k, 0)
    return k, (x - index[k]) / (index[k + 1] - index[k])


def clamp(variable, index, x):
    # Allow for the index's own rounding at the table's edges
    if x < index[0] - 1e-3 or x > index[-1] + 1e-3:
        raise ViewError(f"{variable} {x:.4f} lies outside the table ({index[0]} to {index[-1]})")
    return min(max(x, index[0]), index[-1])


def entry(axes, values, position):
    if len(axes) == 1:
        return values[position[0]]
    return values[position[0] * len(axes[1][1]) + position[1]]


def interpolate(axes, values, point):
    # Linear in each axis, refused outside the table
    if not axes:
        return values[0]
    spans = [bracket(index, clamp(variable, index, point[variable])) for variable, index in axes]
    value = 0.0
    for corner in range(2 ** len(axes)):
        weight = 1.0
        position = []
        for axis, (k, t) in enumerate(spans):
            upper = (corner >> axis) & 1
            weight *= t if upper else 1 - t
            position.append(min(k + upper, len(axes[axis][1]) - 1))
        if weight:
            value += weight * entry(axes, values, position)
    return value


def read_block(path):
    block = {"corner": None, "complete": False, "inputs": {}, "outputs": {}, "untimed": set(), "through": [],
             "clock_inputs": set(), "unclocked": set()}
    with open(path) as source:
        for number_, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number_}"
            if block["complete"]:
                raise ViewError(f"{where}: text after the end line")
            if words[0] == "corner" and len(words) == 2:
                block["corner"] = words[1]
            elif words == ["end"]:
                block["complete"] = True
            elif words[0] in ("input", "output") and len(words) == 3 and words[2] == "untimed":
                block["untimed"].add(words[1])
            elif words[0] == "unclocked" and len(words) == 2:
                block["unclocked"].add(words[1])
            elif words[0] == "clock_input" and len(words) == 2:
                block["clock_inputs"].add(words[1])
            elif words[0] == "through" and len(words) == 3:
                block["through"].append((words[1], words[2]))
            elif words[0] == "input" and len(words) == 11 and words[5] == "slew" and words[7] == "clock_slew":
                key = (words[1], words[2], words[3])
                block["inputs"][key] = {"value": number(words[4], where), "slew": number(words[6], where),
                                        "clock_slew": number(words[8], where), "end": words[10]}
            elif (words[0] in ("output", "clock") and len(words) == 13 and words[5] == "edge"
                  and words[9] == "load" and words[11] == "clock_slew"):
                key = (words[1], words[2], words[3], words[6])
                value = number(words[4], where)
                previous = block["outputs"].get(key)
                if previous is None or (value > previous["value"]) == (words[2] == "max"):
                    block["outputs"][key] = {"value": value, "load": number(words[10], where),
                                             "clock_slew": number(words[12], where), "kind": words[0]}
            else:
                raise ViewError(f"{where}: unparsed line '{line.strip()}'")
    if block["corner"] is None or not block["complete"]:
        raise ViewError(f"{path}: no corner line or no end line, so the block report is not whole")
    return block


def pin_load(pin, rf, side):
    # The reader adds the pin's own capacitance to the outside load, the low end of its
    # range for early arcs and the high end for late ones.
    span = attribute(pin, f"{rf}_capacitance_range")
    if span:
        low, high = floats(span)
        return low if side == "min" else high
    value = attribute(pin, f"{rf}_capacitance") or attribute(pin, "capacitance", ["0"])
    return float(value[0])


def check_timing(lib_path, block_path):
    liberty = read_liberty(lib_path)
    block = read_block(block_path)
    if liberty["time_unit"] != "1ps" or floats([liberty["cap_unit"][0]]) != [1.0] or liberty["cap_unit"][1] != "fF":
        raise ViewError(f"{lib_path}: units are {liberty['time_unit']} and {liberty['cap_unit']}, not 1ps and 1 fF")
    corner = block["corner"]
    if len(block["clock_inputs"]) != 1:
        raise ViewError(f"{block_path}: expected one clock input, found {sorted(block['clock_inputs'])}")
    clock = next(iter(block["clock_inputs"]))
    misses = 0
    count = 0

    def report(ok, text):
        nonlocal misses, count
        count += 1
        misses += not ok
        print(f"{'ok  ' if ok else 'MISS'} {corner} {text}")

    # Sort the model's arcs by pin
    arcs = {}
    for name, pin in liberty["pins"].items():
        for _, timing in subgroups(pin, "timing"):
            related = attribute(timing, "related_pin", [""])[0]
            kind = attribute(timing, "timing_type", ["combinational"])[0]
            side = "min" if attribute(timing, "sdf_cond") else "max"
            arcs.setdefault(name, []).append((related, kind, side, timing))

    for (port, check, rf), figure in sorted(block["inputs"].items()):
        pin = liberty["pins"].get(port)
        found = [t for related, kind, _, t in arcs.get(port, []) if related == clock and kind == f"{check}_rising"]
        if pin is None or len(found) != 1:
            report(False, f"{port} {check} {rf}: block {figure['value']:.3f} ps, model has {len(found)} arcs")
            continue
        groups = subgroups(found[0], f"{rf}_constraint")
        if len(groups) != 1:
            report(False, f"{port} {check} {rf}: block {figure['value']:.3f} ps, model has no {rf}_constraint")
            continue
        axes, values = table(liberty, groups[0][0][0], groups[0][1])
        point = {"related_pin_transition": figure["clock_slew"], "constrained_pin_transition": figure["slew"]}
        model = interpolate(axes, values, point)
        limit = tolerance(axes, values, point, False)
        difference = model - figure["value"]
        report(abs(difference) <= limit,
               f"{port} {check} {rf}: model {model:.3f} ps, block {figure['value']:.3f} ps, "
               f"difference {difference:+.3f}, tolerance {limit:.3f}")

    for (port, side, rf, edge), figure in sorted(block["outputs"].items()):
        pin = liberty["pins"].get(port)
        wanted = "combinational" if figure["kind"] == "clock" else ("rising_edge" if edge == "^" else "falling_edge")
        found = [t for related, kind, arc_side, t in arcs.get(port, [])
                 if related == clock and kind == wanted and arc_side == side]
        if pin is None or len(found) != 1:
            report(False, f"{port} {side} {rf}: block {figure['value']:.3f} ps, model has {len(found)} {wanted} arcs")
            continue
        groups = subgroups(found[0], f"cell_{rf}")
        if len(groups) != 1:
            report(False, f"{port} {side} {rf}: block {figure['value']:.3f} ps, model has no cell_{rf}")
            continue
        axes, values = table(liberty, groups[0][0][0], groups[0][1])
        load = figure["load"] + pin_load(pin, rf, side)
        point = {"input_net_transition": figure["clock_slew"], "total_output_net_capacitance": load,
                 "related_pin_transition": figure["clock_slew"]}
        model = interpolate(axes, values, point)
        limit = tolerance(axes, values, point, True)
        difference = model - figure["value"]
        report(abs(difference) <= limit,
               f"{port} {side} {rf}: model {model:.3f} ps at {load:.3f} fF, block {figure['value']:.3f} ps, "
               f"difference {difference:+.3f}, tolerance {limit:.3f}")

    # Hold untimed ports to arcless pins
    for port in sorted(block["untimed"]):
        timed = [kind for _, kind, _, _ in arcs.get(port, [])]
        report(not timed, f"{port}: untimed in the block, {len(timed)} arcs in the model")
    ports = ({key[0] for key in block["inputs"]} | {key[0] for key in block["outputs"]} | block["untimed"]
             | block["clock_inputs"])
    for port in sorted(set(liberty["pins"]) - ports):
        report(False, f"{port}: a pin of the model, not a port of the block report")
    for port in sorted(ports - set(liberty["pins"])):
        report(False, f"{port}: a port of the block report, not a pin of the model")
    for port in sorted(block["clock_inputs"] & set(liberty["pins"])):
        kinds = sorted({kind for _, kind, _, _ in arcs.get(port, [])})
        print(f"note {corner} {port}: clock input, its own arcs not compared ({', '.join(kinds)})")
    for source, target in block["through"]:
        report(False, f"{source} to {target}: input-to-output path, not compared")
    # An output that an unclocked input also reaches (a reset through its port
    # gate, whose paths the constraints remove) keeps its clocked arcs above;
    # the model's arcs from the unclocked input are not compared.
    for port in sorted(block["unclocked"]):
        clocked = any(key[0] == port for key in block["outputs"])
        unclocked_arcs = sorted({related for related, kind, _, _ in arcs.get(port, [])
                                 if related != clock and kind == "combinational"})
        if not clocked:
            report(False, f"{port}: only an unclocked arrival in the block")
        print(f"note {corner} {port}: an unclocked input also reaches it; the model's arcs from "
              f"{', '.join(unclocked_arcs) or 'no input'} are not compared")

    print(f"timing {corner}: {count} items, {misses} misses")
    return misses


def tolerance(axes, values, point, delay):
    # Rounding: the model prints 0.01 ps and the block report 0.001 ps
    limit = 0.01

    # Interpolation between two indices of one axis
    # A chord from x0 to x1 departs from a curve whose slope spans ds over that
    # interval by at most ds (x - x0) (x1 - x) / (x1 - x0). Delay and constraint
    # are convex or concave in each axis, so the slope inside an interval lies
    # between the chord slopes of its two neighbours. At the table's edge there
    # is one neighbour, and twice its step is taken.
    for axis, (variable, index) in enumerate(axes):
        x = clamp(variable, index, point[variable])
        k, _ = bracket(index, x)
        if len(index) == 1 or min(x - index[k], index[k + 1] - x) < 1e-6:
            continue
        if len(index) < 3:
            raise ViewError(f"{variable} has {len(index)} indices, too few to bound interpolation")
        if len(axes) == 1:
            rows = [()]
        else:
            other_variable, other_index = axes[1 - axis]
            j, u = bracket(other_index, clamp(other_variable, other_index, point[other_variable]))
            rows = [(j,)] if u < 1e-6 else ([(j + 1,)] if u > 1 - 1e-6 else [(j,), (j + 1,)])
        spread = 0.0
        for row in rows:
            def value(n):
                return entry(axes, values, [n] + list(row) if axis == 0 else list(row) + [n])
            slopes = [(value(n + 1) - value(n)) / (index[n + 1] - index[n]) for n in range(len(index) - 1)]
            if 0 < k < len(slopes) - 1:
                spread = max(spread, abs(slopes[k - 1] - slopes[k + 1]))
            else:
                neighbour = k + 1 if k == 0 else k - 1
                spread = max(spread, 2 * abs(slopes[k] - slopes[neighbour]))
        limit += spread * (x - index[k]) * (index[k + 1] - x) / (index[k + 1] - index[k])

    # Allow for the model writer's own sampling of delay arcs
    # At their own load indices, where no interpolation enters, its late delay
    # tables stand up to 0.9 ps above the block's figures and its early ones up to
    # 0.1 ps below. One picosecond covers that and is an eighth of the hold
    # uncertainty, so anything beyond it matters to the level above.
    if delay:
        limit += 1.0
    return limit


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the block.")
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract", help="LEF abstract against the final DEF")
    abstract.add_argument("def_file")
    abstract.add_argument("lef_file")
    timing = commands.add_parser("timing", help="timing model against the block's own timing")
    timing.add_argument("lib_file")
    timing.add_argument("block_file")
    arguments = parser.parse_args()

    try:
        if arguments.command == "abstract":
            print(f"check_views: {arguments.lef_file} against {arguments.def_file}")
            misses = check_abstract(arguments.def_file, arguments.lef_file)
        else:
            print(f"check_views: {arguments.lib_file} against {arguments.block_file}")
            misses = check_timing(arguments.lib_file, arguments.block_file)
    except (OSError, ViewError, ValueError, IndexError, KeyError) as error:
        print(f"check_views: FAIL: {error}")
        return 2
    print(f"check_views: {'PASS' if misses == 0 else 'FAIL'}")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
