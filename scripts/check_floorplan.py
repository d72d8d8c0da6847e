#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

KEEPOUT_UM = 50.0
COMPACT_WIDTH_UM = 300.0
FIRST_CHANNEL_UM = 16.423
PAIR_CHANNEL_UM = 8.490
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.5
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
CHAINS = 8
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_ONLY_LAYERS = {"M8", "M9", "Pad"}
ASYNC_INPUTS = {"rst_n", "s_axil_aresetn"}
ERROR_LINE = "fakeram7_2048x39"
TABLE = "fakeram_256x128"
TILE = "fakeram7_128x64"
EDGES = [
    ("west", re.compile(r"s_px_")),
    ("east", re.compile(r"m_pr_")),
    ("north", re.compile(r"s_axil_|scan_")),
    ("south", re.compile(r"clk$|rst_n$")),
]
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")

# DEF orientation to (x sign, y sign, swap axes)
ORIENT = {
    "N": (1, 1, False), "S": (-1, -1, False), "FN": (-1, 1, False), "FS": (1, -1, False),
    "E": (1, -1, True), "W": (-1, 1, True), "FE": (1, 1, True), "FW": (-1, -1, True),
}

failures = []


def report(name, passed, detail):
    status = "PASS" if passed else "FAIL"
    print(f"  {status}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def note(name, detail):
    print(f"  NOTE  {name}: {detail}", flush=True)


# Read the LEF views

def read_lef(paths):
    masters, vias, layers, sites = {}, {}, {}, {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^SITE (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sites[name] = (float(width), float(height))
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"TYPE (\w+)", body)
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            layers[name] = (kind.group(1) if kind else "", float(width.group(1)) if width else 0.0)
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"LAYER (\S+)", match.group(2)))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters, vias, layers, sites


# Read the DEF

def sections(text):
    found = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def segments(route, default_width, vias, layers):
    """Yield (layer, box) for each wire piece and via of a ROUTED block."""
    for piece in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", route):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] not in layers:
            continue
        layer = tokens[0]
        width = None
        if len(tokens) > 1 and tokens[1].isdigit():
            width = int(tokens[1])
        if width is None or width == 0:
            width = default_width.get(layer, 0)
        points, last, index = [], None, 1
        while index < len(tokens):
            if tokens[index] == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
            elif tokens[index] == "RECT" and last:
                numbers = [int(value) for value in tokens[index + 2:index + 6]]
                yield layer, (last[0] + numbers[0], last[1] + numbers[1], last[0] + numbers[2], last[1] + numbers[3])
                index += 6
            elif tokens[index] in vias and last:
                for via_layer in vias[tokens[index]]:
                    yield via_layer, (last[0], last[1], last[0], last[1])
            index += 1
        half = width // 2
        for start, end in zip(points, points[1:]):
            yield layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                          max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        if len(points) == 1:
            yield layer, (points[0][0] - half, points[0][1] - half, points[0][0] + half, points[0][1] + half)


def transform(box, origin, orient):
    sx, sy, swap = ORIENT[orient]
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        if swap:
            x, y = y, x
        corners.append((origin[0] + sx * x, origin[1] + sy * y))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def read_def(path, masters, vias, layers, sites):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    core = None
    for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        height = round(sites[site][1] * units)
        box = (int(x), int(y), int(x) + int(count) * int(step), int(y) + height)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3]))
    parts = sections(text)
    for statement in statements(parts.get("VIAS", "")):
        name = statement.split()[1]
        vias[name] = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)[0]) if "+ LAYERS" in statement \
            else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))

    components = {}
    for statement in statements(parts.get("COMPONENTS", "")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else "N",
        }

    pins = {}
    for statement in statements(parts.get("PINS", "")):
        name = statement.split()[1]
        shapes = []
        for port in re.split(r"\+ PORT\b", statement):
            place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            origin, orient = (int(place.group(2)), int(place.group(3))), place.group(4)
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, transform(tuple(map(int, box)), origin, orient)))
        use = re.search(r"\+ USE (\w+)", statement)
        pins[name] = {
            "special": "+ SPECIAL" in statement,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    blockages = []
    for statement in statements(parts.get("BLOCKAGES", "")):
        kind = "PLACEMENT" if statement.startswith("- PLACEMENT") else re.search(r"- LAYER (\S+)", statement).group(1)
        soft = "+ SOFT" in statement or "+ PARTIAL" in statement
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append((kind, soft, tuple(map(int, box))))

    default_width = {name: round(width * units) for name, (kind, width) in layers.items()}
    special = []
    for statement in statements(parts.get("SPECIALNETS", "")):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        for layer, box in segments(statement, default_width, vias, layers):
            special.append((name, use.group(1) if use else "SIGNAL", layer, box))
        for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            special.append((name, use.group(1) if use else "SIGNAL", layer, tuple(map(int, box))))

    nets, wires = {}, []
    for statement in statements(parts.get("NETS", "")):
        name = statement.split()[1]
        head = statement.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        if "ROUTED" in statement or "FIXED" in statement:
            for layer, box in segments(statement[len(head):], default_width, vias, layers):
                wires.append((name, layer, box))
    return units, die, core, components, pins, blockages, special, nets, wires


# Check the outline

def check_outline(units, die, compact):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    ratio = width / height
    report("outline", width > height and abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
           f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1, long side east-west (target {ASPECT}:1 +/- {ASPECT_TOLERANCE})")
    if compact:
        report("compact width", width <= COMPACT_WIDTH_UM,
               f"{width:.3f} um wide, {width * height:.1f} um2 (at most {COMPACT_WIDTH_UM} um)")
    return width, height


def placed_box(component, master, units):
    width, height = (round(value * units) for value in master["size"])
    if ORIENT[component["orient"]][2]:
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(box, limit):
    return box[0] < limit and box[1] < limit and box[2] > 0 and box[3] > 0


def check_keepout(units, components, masters, pins, blockages, special, wires):
    limit = round(KEEPOUT_UM * units)
    corner = (0, 0, limit, limit)
    covered = {kind for kind, soft, box in blockages if not soft and box[0] <= 0 and box[1] <= 0 and box[2] >= limit and box[3] >= limit}
    missing = sorted(({"PLACEMENT"} | SIGNAL_LAYERS) - covered)
    report("keep-out blockages", not missing,
           "placement and M1 to M7 blockages cover the corner" if not missing else f"missing: {', '.join(missing)}")

    inside = []
    for name, component in components.items():
        if not component["origin"]:
            continue
        master = masters.get(component["master"])
        if master and overlaps(placed_box(component, master, units), limit):
            inside.append(name)
    report("keep-out cells", not inside,
           "no cell or macro in the 50 x 50 um corner" if not inside else f"{len(inside)} inside, first {inside[0]}")

    metal = SIGNAL_LAYERS | {f"V{level}" for level in range(1, 7)}
    shapes = [(net, layer) for net, _, layer, box in special if layer in metal and overlaps(box, limit)]
    shapes += [(net, layer) for net, layer, box in wires if layer in metal and overlaps(box, limit)]
    shapes += [(name, layer) for name, pin in pins.items() for layer, box in pin["shapes"] if layer in metal and overlaps(box, limit)]
    report("keep-out wiring", not shapes,
           "no M1 to M7 shape in the corner" if not shapes else f"{len(shapes)} shapes, first {shapes[0][0]} on {shapes[0][1]}")


def check_utilization(units, core, components, masters, final, compact):
    cells = macros = 0.0
    for component in components.values():
        master = masters.get(component["master"])
        if not master:
            report("utilization", False, f"master {component['master']} is in no LEF")
            return
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif not NOT_COUNTED.match(component["master"]):
            cells += area
    corner = (min(KEEPOUT_UM * units, core[2]) - core[0]) * (min(KEEPOUT_UM * units, core[3]) - core[1])
    free = ((core[2] - core[0]) * (core[3] - core[1]) - max(0, corner)) / units ** 2
    percent = 100.0 * (cells + macros) / free
    if compact:
        note("utilization", f"{percent:.2f}% (cells and taps {cells:.1f} um2, macros {macros:.1f} um2); "
             f"the compact outline is solved from its channels, not from utilization")
        return
    # Repair, hold buffers and spares add cells after placement, where the target holds
    if final:
        note("utilization", f"{percent:.2f}% on the final layout (cells and taps {cells:.1f} um2, macros {macros:.1f} um2); "
             f"the target of {UTILIZATION_PCT}% holds at placement")
        return
    report("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"{percent:.2f}% (cells and taps {cells:.1f} um2, macros {macros:.1f} um2, core less keep-out {free:.1f} um2; "
           f"target {UTILIZATION_PCT}% +/- {UTILIZATION_TOLERANCE_PCT})")


def check_pins(units, die, pins, components, masters):
    wrong, unplaced, high = [], [], []
    first_line = min((component["origin"][0] for component in components.values()
                      if component["master"] == ERROR_LINE and component["origin"]), default=None)
    edges = {"west": lambda box: box[0] <= die[0], "east": lambda box: box[2] >= die[2],
             "north": lambda box: box[3] >= die[3], "south": lambda box: box[1] <= die[1]}
    counted = 0
    for name, pin in pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        counted += 1
        high += [name for layer, _ in pin["shapes"] if layer not in SIGNAL_LAYERS]
        bare = re.sub(r"\\?\[.*", "", name)
        edge = next((edge for edge, pattern in EDGES if pattern.match(bare)), None)
        if edge is None:
            wrong.append(f"{name} (no edge assigned)")
            continue
        box = pin["shapes"][0][1]
        if not edges[edge](box):
            wrong.append(f"{name} (not on the {edge} edge)")
        elif edge == "south" and not (KEEPOUT_UM * units <= box[0] and (first_line is None or box[2] <= first_line)):
            wrong.append(f"{name} (not between the keep-out and the first error-line macro)")
    report("pin sides", counted > 0 and not wrong and not unplaced,
           f"{counted} signal pins on their edges" if not wrong and not unplaced
           else "; ".join((wrong + [f"{name} (unplaced)" for name in unplaced])[:4]))
    report("pin layers", not high, "signal pins on M1 to M7" if not high else f"{len(high)} above M7, first {high[0]}")


def check_macros(units, core, components, masters, columns, compact):
    boxes = {}
    for name, component in components.items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["origin"]:
            boxes[name] = placed_box(component, master, units)
    lines = sorted((boxes[name][0], name) for name, component in components.items() if component["master"] == ERROR_LINE and name in boxes)
    tables = [name for name, component in components.items() if component["master"] == TABLE and name in boxes]
    tiles = [name for name, component in components.items() if component["master"] == TILE and name in boxes]
    banks = columns // 2048
    report("macro count", len(lines) == 3 * banks and len(tables) == 2 and len(tiles) == 1,
           f"{len(lines)} error-line macros, {len(tables)} table copies, {len(tiles)} tile placed")

    problems = []
    limit = KEEPOUT_UM * units
    for _, name in lines:
        orient = components[name]["orient"]
        box = boxes[name]
        if orient not in ("FS", "S"):
            problems.append(f"{name} is {orient}, not mirrored about x")
            continue
        if box[1] - core[1] > units or box[0] < limit:
            problems.append(f"{name} is not in the south row east of the keep-out")
        # Pins lie on the west edge of the unflipped macro: FS keeps them west, S turns them east.
        if orient == "FS":
            facing = [other for other in boxes.values() if other != box and other[2] > box[0] - 10 * units and other[0] < box[0] and other[1] < box[3] and other[3] > box[1]]
        else:
            facing = [other for other in boxes.values() if other != box and other[0] < box[2] + 10 * units and other[2] > box[2] and other[1] < box[3] and other[3] > box[1]]
        if facing:
            problems.append(f"{name} has its pins against another macro")
    # The derivative's and the compact outline's rows stand against the east edge of the core
    if (columns == 4096 or compact) and lines and abs(max(boxes[name][2] for _, name in lines) - core[2]) > units:
        problems.append("the row does not reach the east edge of the core")
    report("error-line macros", bool(lines) and not problems,
           f"{len(lines)} in one row along the south edge of the core, mirrored about x, pins facing open channels" if not problems else "; ".join(problems[:3]))
    if compact:
        check_row_order(units, components, boxes, lines)
        check_channels(units, boxes, lines, limit)
    if compact:
        check_compact_column(units, core, components, boxes, tables, tiles, limit)
        return
    if columns == 4096:
        check_table_column(units, core, components, boxes, tables, tiles, limit)
        return

    problems = []
    for name in tables:
        box = boxes[name]
        if components[name]["orient"] not in ("S", "FN"):
            problems.append(f"{name} is {components[name]['orient']}, pins not facing east")
        if box[0] - core[0] > units or box[1] < limit:
            problems.append(f"{name} is not in the west column above the keep-out")
    for name in tiles:
        if tables and boxes[name][0] < max(boxes[table][2] for table in tables):
            problems.append(f"{name} is not beside the table column")
    report("table and tile", bool(tables) and not problems,
           "table copies in the west column above the keep-out, pins east, tile beside them" if not problems else "; ".join(problems[:3]))


def check_row_order(units, components, boxes, lines):
    names = [name for _, name in lines]
    order = sorted(names, key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
    orients = [components[name]["orient"] for name in names]
    expected = ["FS" if index % 2 == 0 else "S" for index in range(len(names))]
    gaps = [(boxes[names[index + 1]][0] - boxes[names[index]][2]) / units for index in range(0, len(names) - 1, 2)]
    problems = []
    if names != order:
        banks = [re.sub(r".*?(g_bank.*?)\.u_sram.*", r"\1", name) for name in names[:3]]
        problems.append(f"bank order west to east starts {', '.join(banks)}")
    if orients != expected:
        problems.append(f"orientations west to east are {' '.join(orients)}")
    if any(gap > 1.5 for gap in gaps):
        problems.append(f"pairs stand {max(gaps):.3f} um apart, not back to back")
    report("error-line pairing", not problems,
           f"bank 0 at the west end, orientations {' '.join(orients)}, pairs back to back ({min(gaps):.3f} um)"
           if not problems else "; ".join(problems))


def check_channels(units, boxes, lines, limit):
    names = [name for _, name in lines]
    first = (boxes[names[0]][0] - limit) / units
    pairs = [(boxes[names[index + 1]][0] - boxes[names[index]][2]) / units for index in range(1, len(names) - 1, 2)]
    narrow = [f"{width:.3f}" for width in pairs if width < PAIR_CHANNEL_UM]
    report("channel widths", first >= FIRST_CHANNEL_UM and pairs and not narrow,
           f"first {first:.3f} um (at least {FIRST_CHANNEL_UM}), between pairs {', '.join(f'{width:.3f}' for width in pairs)} um "
           f"(at least {PAIR_CHANNEL_UM})")


def check_pin_order(units, die, pins, table_path):
    reference = {}
    width, height = None, None
    for line in open(table_path):
        if line.startswith("# die"):
            width, height = (float(value) for value in line.split()[2:4])
        if line.startswith("#") or not line.strip():
            continue
        name, layer, x, y = line.split("\t")[:4]
        reference[name] = (layer, float(x), float(y))

    def side(layer, x, y, die_width, die_height):
        if layer == "M4":
            return ("west" if x < die_width / 2 else "east"), y
        return ("south" if y < die_height / 2 else "north"), x

    expected, found = defaultdict(list), defaultdict(list)
    for name, (layer, x, y) in reference.items():
        edge, along = side(layer, x, y, width, height)
        expected[edge].append((along, name))
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    for name, pin in pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, box = pin["shapes"][0]
        edge, along = side(layer, (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units, die_width, die_height)
        found[edge].append((along, name.replace("\\", "")))
    problems = []
    for edge in ("west", "east", "north", "south"):
        wanted = [name for _, name in sorted(expected[edge])]
        placed = [name for _, name in sorted(found[edge])]
        if wanted != placed:
            first = next((index for index, (a, b) in enumerate(zip(wanted, placed)) if a != b), min(len(wanted), len(placed)))
            problems.append(f"{edge} edge differs from release 1.1's order at pin {first + 1}")
    report("pin order", not problems,
           f"{sum(len(names) for names in found.values())} pins in release 1.1's order on each edge" if not problems else "; ".join(problems))


def check_compact_column(units, core, components, boxes, tables, tiles, limit):
    problems = []
    for name in tables:
        box = boxes[name]
        if components[name]["orient"] not in ("S", "FN"):
            problems.append(f"{name} is {components[name]['orient']}, pins not facing east")
        if box[2] > limit or core[3] - box[3] > units:
            problems.append(f"{name} is not at the top of the west column")
    if len({boxes[name][1] for name in tables}) > 1:
        problems.append("the table copies do not stand side by side")
    for name in tiles:
        box = boxes[name]
        if components[name]["orient"] not in ("S", "FN"):
            problems.append(f"{name} is {components[name]['orient']}, pins not facing east")
        if box[1] < limit or box[2] > limit or (tables and box[3] > min(boxes[table][1] for table in tables)):
            problems.append(f"{name} is not on the keep-out below the table copies")
    report("table and tile", bool(tables) and not problems,
           "table copies side by side at the top of the west column, pins east, tile on the keep-out below them"
           if not problems else "; ".join(problems[:3]))


def check_table_column(units, core, components, boxes, tables, tiles, limit):
    problems = []
    for name in tables:
        box = boxes[name]
        if components[name]["orient"] not in ("S", "FN"):
            problems.append(f"{name} is {components[name]['orient']}, pins not facing east")
        if box[1] < limit or box[2] > limit:
            problems.append(f"{name} is not in the west column above the keep-out")
    if len({boxes[name][1] for name in tables}) > 1:
        problems.append("the table copies do not stand side by side")
    for name in tiles:
        box = boxes[name]
        if tables and (box[1] < max(boxes[table][3] for table in tables) or box[2] > limit):
            problems.append(f"{name} is not above the table copies")
    report("table and tile", bool(tables) and not problems,
           "table copies side by side in the west column above the keep-out, pins east, tile above them"
           if not problems else "; ".join(problems[:3]))


def check_layers(special, wires, flow_dir):
    signal_high = sorted({net for net, layer, _ in wires if layer in SUPPLY_ONLY_LAYERS})
    special_high = sorted({net for net, use, layer, _ in special if layer in SUPPLY_ONLY_LAYERS and use not in ("POWER", "GROUND")})
    report("supply-only layers", not signal_high and not special_high,
           "M8 and M9 carry only VDD and VSS" if not signal_high and not special_high
           else f"signal wiring above M7: {', '.join((signal_high + special_high)[:3])}")
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        for line in open(path):
            for option, value in re.findall(r"-(signal|clock)\s+(\S+)", line) if "set_routing_layers" in line else []:
                settings.append((os.path.basename(path), option, value))
    if not settings:
        report("routing layer settings", False, f"no set_routing_layers in {flow_dir}")
        return
    above = [f"{path} -{option} {value}" for path, option, value in settings
             if int(re.findall(r"M(\d+)", value)[-1]) > 7]
    report("routing layer settings", not above,
           f"{len(settings)} settings, none above M7" if not above else f"above M7: {', '.join(above)}")


def check_settings(flow_dir, columns, compact):
    name = "2_floorplan_compact.tcl" if compact else "2_floorplan.tcl" if columns == 6144 else f"2_floorplan_{columns}.tcl"
    path = os.path.join(flow_dir, name)
    if not os.path.exists(path):
        report("floorplan settings", False, f"no {path}")
        return
    text = open(path).read()
    wanted = {"utilization": UTILIZATION_PCT / 100, "aspect": ASPECT, "keepout": KEEPOUT_UM}
    if compact:
        del wanted["utilization"]
    found = {name: re.search(rf"^set {name} ([\d.]+)\s*$", text, re.M) for name in wanted}
    wrong = [f"{name} is {match.group(1) if match else 'not set'}" for name, match in found.items()
             if not match or abs(float(match.group(1)) - wanted[name]) > 1e-9]
    report("floorplan settings", not wrong,
           ", ".join(f"{name} {value}" for name, value in wanted.items()) if not wrong else "; ".join(wrong))


# Trace the scan chains

def check_scan(components, masters, nets, placed):
    if not placed:
        note("scan chains", "not checked: the cells are not placed yet, and chains are stitched after global placement")
        return
    driver, loads, net_of = {}, defaultdict(list), {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                net_of[("PIN", pin)] = net
                if pin.startswith("scan_out"):
                    loads[net].append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
                continue
            master = masters.get(components.get(instance, {}).get("master"), {"pins": {}})
            direction = master["pins"].get(pin, ("INOUT", "SIGNAL"))[0]
            net_of[(instance, pin)] = net
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def master_of(instance):
        return masters.get(components[instance]["master"], {"pins": {}})

    def signal_pins(instance, direction):
        return [pin for pin, (way, use) in master_of(instance)["pins"].items() if way == direction and use not in ("POWER", "GROUND")]

    def is_scan_flop(instance):
        return {"SI", "SE"} <= set(master_of(instance)["pins"])

    def passes(instance):
        inputs = signal_pins(instance, "INPUT")
        return len(inputs) == 1 or re.match(r"DLL|DHL", components[instance]["master"])

    def forward(net, gates):
        """SI pins and scan_out ports reached from a net through buffers, inverters and lockups."""
        reached = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                reached.append(("PIN", pin))
            elif pin == "SI" and is_scan_flop(instance):
                reached.append((instance, pin))
            elif passes(instance) or gates > 0:
                for output in signal_pins(instance, "OUTPUT"):
                    if (instance, output) in net_of:
                        reached += forward(net_of[(instance, output)], gates - (0 if passes(instance) else 1))
        return reached

    def backward(net):
        """The port or register output that drives a net through single-input cells."""
        source = driver.get(net)
        while source and source[0] != "PIN" and passes(source[0]) and not is_scan_flop(source[0]):
            inputs = [pin for pin in signal_pins(source[0], "INPUT") if pin not in ("CLK",)]
            source = driver.get(net_of.get((source[0], inputs[0]))) if inputs else None
        return source

    scan_ins = sorted((pin for (kind, pin) in net_of if kind == "PIN" and pin.startswith("scan_in")), key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not any(is_scan_flop(instance) for instance in components):
        report("scan chains", False, "the placed design has no scan flops")
        return

    first_stages = set()
    for instance in components:
        if is_scan_flop(instance) and (instance, "D") in net_of:
            source = backward(net_of[(instance, "D")])
            if source and source[0] == "PIN" and source[1] in ASYNC_INPUTS:
                first_stages.add(instance)

    lengths, problems, seen = [], [], set()
    for port in scan_ins:
        chain, reached = [], forward(net_of[("PIN", port)], 2)
        while True:
            flops = [item for item in reached if item[0] != "PIN"]
            if len(flops) != 1:
                if len(flops) > 1:
                    problems.append(f"{port} forks after {len(chain)} registers")
                break
            instance = flops[0][0]
            if instance in seen:
                problems.append(f"{port} loops at {instance}")
                break
            seen.add(instance)
            chain.append(instance)
            reached = []
            for output in signal_pins(instance, "OUTPUT"):
                if (instance, output) in net_of:
                    reached += forward(net_of[(instance, output)], 0)
        out = port.replace("scan_in", "scan_out")
        ending = None
        if ("PIN", out) in net_of:
            source = driver.get(net_of[("PIN", out)])
            while source and source[0] != "PIN" and not is_scan_flop(source[0]):
                candidates = [backward(net_of[(source[0], pin)]) for pin in signal_pins(source[0], "INPUT") if (source[0], pin) in net_of]
                registers = [candidate for candidate in candidates if candidate and candidate[0] != "PIN"]
                source = registers[0] if registers else None
            ending = source[0] if source and source[0] != "PIN" else None
        if not chain:
            problems.append(f"{port} reaches no scan register")
        elif ending != chain[-1]:
            problems.append(f"{port} ends at {chain[-1]}, which does not drive {out}")
        elif chain[-1] in first_stages:
            problems.append(f"{port} ends on the synchronizer first stage {chain[-1]}")
        lengths.append(len(chain))
    unchained = [instance for instance in components if is_scan_flop(instance) and instance not in seen]
    print(f"        chain lengths: {lengths}", flush=True)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report("scan chains", len(scan_ins) == CHAINS and balanced and not problems and not unchained,
           f"{len(scan_ins)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} registers, "
           f"{len(unchained)} scan registers outside them, {len(first_stages)} synchronizer first stages, none at a chain end"
           if not problems else "; ".join(problems[:3]))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed or floorplanned DEF")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the ASAP7 views that the flow reads)")
    parser.add_argument("--final", action="store_true", help="a final layout, whose utilization is only reported")
    parser.add_argument("--columns", type=int, choices=(4096, 6144), default=6144,
                        help="column count, which sets the error-line macros and the floorplan script")
    parser.add_argument("--compact", action="store_true", help="the compact outline's rules")
    parser.add_argument("--pin-table", default="flow/pins_r11.tsv", help="release 1.1's pins, for the compact pin order")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or ([os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
                        + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
                        + [os.path.join(lef_dir, f"{name}.lef") for name in (ERROR_LINE, TABLE, TILE)])
    print(f"check_floorplan: reading {len(lefs)} LEF files", flush=True)
    masters, vias, layers, sites = read_lef(lefs)
    print(f"check_floorplan: reading {args.def_file}", flush=True)
    units, die, core, components, pins, blockages, special, nets, wires = read_def(args.def_file, masters, vias, layers, sites)
    if core is None:
        sys.exit("check_floorplan: the DEF has no rows")
    placed = any(component["status"] == "PLACED" and masters.get(component["master"], {}).get("class", "").startswith("CORE")
                 and not component["master"].startswith("TAPCELL") for component in components.values())
    print(f"check_floorplan: {len(components)} instances, {len(pins)} pins, {len(nets)} nets, "
          f"{'placed' if placed else 'not placed'}", flush=True)

    check_outline(units, die, args.compact)
    check_utilization(units, core, components, masters, args.final, args.compact)
    check_keepout(units, components, masters, pins, blockages, special, wires)
    check_pins(units, die, pins, components, masters)
    check_macros(units, core, components, masters, args.columns, args.compact)
    if args.compact:
        check_pin_order(units, die, pins, args.pin_table)
    check_layers(special, wires, args.flow)
    check_settings(args.flow, args.columns, args.compact)
    check_scan(components, masters, nets, placed)

    if failures:
        print(f"check_floorplan: FAIL ({len(failures)}: {', '.join(failures)})", flush=True)
        sys.exit(1)
    print("check_floorplan: PASS", flush=True)


if __name__ == "__main__":
    main()
