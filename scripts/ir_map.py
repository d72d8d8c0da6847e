#!/usr/bin/env python3
# IR drop maps
# Generates doc/ir_nominal_vdd.png and doc/ir_nominal_vss.png from the voltage files of scripts/ir_bumps.tcl.

import argparse
import csv
import math
import os
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay
import numpy as np

SUPPLY_V = 0.70
LOAD_SCALE = 1.25
PAD_UM = 25.0
BUMP_PITCH_UM = 50.0
BUMP_OFFSET_UM = 25.0
MAP_WIDTH_PX = 470
IMAGE_WIDTH_PX = 600
MARGIN_PX = 12
TITLE_PX = 30
FOOTER_PX = 38
EMPTY_RGB = (0.86, 0.86, 0.86)

# Colour ramp from no drop to the limit
RAMP = np.array([
    (0.267, 0.005, 0.329),
    (0.231, 0.322, 0.545),
    (0.129, 0.569, 0.549),
    (0.369, 0.788, 0.384),
    (0.992, 0.906, 0.145),
])

WHITE = 0xFFFFFF
BLACK = 0x000000
RED = 0xE8202A
GREY = 0x808080
LIGHT_GREY = 0xC8C8C8


def read_def(path):
    """Die box, keep-out and macros (name, master, box) of a DEF, without its nets."""
    units = None
    die = None
    macros = []
    keepout = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                if section == "BLOCKAGES":
                    break
                section = None
            elif section == "COMPONENTS" and "fakeram" in line:
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    macros.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                keepout = tuple(value / units for value in numbers[:4])
    if die is None:
        sys.exit(f"ir_map: no DIEAREA in {path}")
    if not macros:
        sys.exit(f"ir_map: no placed macro in {path}")
    return die, keepout, macros


def macro_boxes(macros):
    """Macro boxes in um from the platform's LEF sizes."""
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    boxes = []
    for name, master, x, y, orient in macros:
        path = os.path.join(lef_dir, master + ".lef")
        if not os.path.exists(path):
            sys.exit(f"ir_map: no LEF view {path}")
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(path).read())
        width, height = float(size.group(1)), float(size.group(2))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, master, (x, y, x + width, y + height)))
    return boxes


def read_voltages(path, net):
    """Instance names, locations and drops in mV of one voltage file."""
    with open(path) as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader)]
        needed = ["Instance", "X location", "Y location", "Voltage"]
        missing = [field for field in needed if field not in header]
        if missing:
            sys.exit(f"ir_map: {path} has no column {', '.join(missing)}")
        columns = [header.index(field) for field in needed]
        rows = [[row[column] for column in columns] for row in reader]
    if not rows:
        sys.exit(f"ir_map: {path} holds no instance")
    names = [row[0].strip().replace("\\", "") for row in rows]
    values = np.array([[float(row[1]), float(row[2]), float(row[3])] for row in rows])
    drop = (SUPPLY_V - values[:, 2] if net == "VDD" else values[:, 2]) * 1e3
    return names, values[:, 0], values[:, 1], drop


def read_feeds(path, net):
    with open(path, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    if net not in sources:
        sys.exit(f"ir_map: no sources.{net} in {path}")
    return [(float(x), float(y)) for _, x, y in sources[net]]


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def direction(x, y, box):
    """Compass direction of a point from a box."""
    north_south = "north" if y > box[3] else "south" if y < box[1] else ""
    east_west = "east" if x > box[2] else "west" if x < box[0] else ""
    return "-".join(part for part in (north_south, east_west) if part)


def describe(name, x, y, boxes, keepout):
    """What lies at a point: the macro itself, or the nearest macro or keep-out."""
    for macro, master, box in boxes:
        if macro == name:
            return f"macro {macro} ({master})"
    places = [(macro, box) for macro, _, box in boxes]
    if keepout:
        places.append(("the PLL keep-out", keepout))
    place, box = min(places, key=lambda item: box_distance(x, y, item[1]))
    distance = box_distance(x, y, box)
    if distance == 0.0:
        return f"cell {name}, over {place}"
    return f"cell {name}, {distance:.1f} um {direction(x, y, box)} of {place}"


def colours(fraction):
    """RGB in 0..1 along the ramp for values in 0..1."""
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    lower = np.minimum(np.floor(position).astype(int), len(RAMP) - 2)
    weight = (position - lower)[..., None]
    return RAMP[lower] * (1.0 - weight) + RAMP[lower + 1] * weight


def raster(die, x, y, drop, boxes, macro_drop):
    """Worst drop per pixel, NaN where no instance lies."""
    scale = MAP_WIDTH_PX / (die[2] - die[0])
    columns = MAP_WIDTH_PX
    rows = int(round((die[3] - die[1]) * scale))
    grid = np.full((rows, columns), -np.inf)
    column = np.clip(((x - die[0]) * scale).astype(int), 0, columns - 1)
    row = np.clip(((y - die[1]) * scale).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row, column), drop)

    # Fill pixels that a wide cell covers without its centre, from their neighbours
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=-np.inf)
        around = np.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(np.isinf(grid), around, grid)

    # Paint each macro with its own figure, because the file holds one point for it
    for name, _, box in boxes:
        left, bottom = int((box[0] - die[0]) * scale), int((box[1] - die[1]) * scale)
        right, top = int(math.ceil((box[2] - die[0]) * scale)), int(math.ceil((box[3] - die[1]) * scale))
        grid[bottom:top, left:right] = macro_drop[name]
    grid[np.isinf(grid)] = np.nan
    return grid, scale


def add_layer(view, layout, number, frame, fill=None, width=1):
    index = layout.layer(number, 0)
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.frame_color = frame
    properties.fill_color = frame if fill is None else fill
    properties.dither_pattern = 1 if fill is None else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return index


def label(shapes, text, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
    item = db.DText(text, db.DTrans(db.DVector(x, y)))
    item.halign = halign
    item.valign = valign
    shapes.insert(item)


def draw_map(path, net, grid, scale, die, keepout, boxes, feeds, worst, limit_mv, caption):
    """Render one rail's map with its bumps, worst point and colour scale to a PNG."""
    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("IR_MAP")
    view.select_cell(top.cell_index(), index)
    um_per_px = 1.0 / scale
    rows, columns = grid.shape

    # Draw the drop raster, empty pixels in grey
    rgb = colours(np.nan_to_num(grid, nan=0.0) / limit_mv)
    rgb[np.isnan(grid)] = EMPTY_RGB
    pixel = db.DCplxTrans(um_per_px, 0, False, db.DVector(die[0], die[1]))
    view.insert_image(lay.Image(columns, rows, pixel, *(rgb[..., k].ravel().tolist() for k in range(3))))

    # Draw the colour scale beside it, one row of pixels a step
    bar_columns = 14
    bar_left = die[2] + 16 * um_per_px
    bar_right = bar_left + bar_columns * um_per_px
    ramp = np.repeat(colours((np.arange(rows) + 0.5) / rows)[:, None, :], bar_columns, axis=1)
    pixel = db.DCplxTrans(um_per_px, 0, False, db.DVector(bar_left, die[1]))
    view.insert_image(lay.Image(bar_columns, rows, pixel, *(ramp[..., k].ravel().tolist() for k in range(3))))

    outline = add_layer(view, layout, 1, BLACK)
    macro_layer = add_layer(view, layout, 2, LIGHT_GREY)
    keepout_layer = add_layer(view, layout, 3, GREY, GREY)
    pad_layer = add_layer(view, layout, 4, WHITE, width=2)
    feed_layer = add_layer(view, layout, 5, WHITE, WHITE)
    worst_layer = add_layer(view, layout, 6, RED, width=2)
    text_layer = add_layer(view, layout, 7, BLACK)
    keepout_text = add_layer(view, layout, 8, WHITE)
    shapes = top.shapes

    # Outline the die, keep-out and macros
    shapes(outline).insert(db.DBox(*die))
    shapes(outline).insert(db.DBox(bar_left, die[1], bar_right, die[3]))
    if keepout:
        shapes(keepout_layer).insert(db.DBox(*keepout))
        label(shapes(keepout_text), "keep-out", (keepout[0] + keepout[2]) / 2, keepout[3] - 4 * um_per_px,
              db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
    for _, _, box in boxes:
        shapes(macro_layer).insert(db.DBox(*box))

    # Mark the rail's bump pads and feed points
    pads = set()
    dot = 1.2 * um_per_px
    for x, y in feeds:
        pads.add((BUMP_OFFSET_UM + BUMP_PITCH_UM * round((x - BUMP_OFFSET_UM) / BUMP_PITCH_UM),
                  BUMP_OFFSET_UM + BUMP_PITCH_UM * round((y - BUMP_OFFSET_UM) / BUMP_PITCH_UM)))
        shapes(feed_layer).insert(db.DBox(x - dot, y - dot, x + dot, y + dot))
    half = PAD_UM / 2
    for x, y in sorted(pads):
        shapes(pad_layer).insert(db.DBox(max(x - half, die[0]), max(y - half, die[1]),
                                         min(x + half, die[2]), min(y + half, die[3])))

    # Mark the worst point on the map and on the scale
    worst_x, worst_y, worst_mv = worst
    radius = 6 * um_per_px
    circle = [db.DPoint(worst_x + radius * math.cos(math.pi * k / 12), worst_y + radius * math.sin(math.pi * k / 12))
              for k in range(25)]
    shapes(worst_layer).insert(db.DPath(circle, 0))
    arm = 11 * um_per_px
    shapes(worst_layer).insert(db.DPath([db.DPoint(worst_x - arm, worst_y), db.DPoint(worst_x + arm, worst_y)], 0))
    shapes(worst_layer).insert(db.DPath([db.DPoint(worst_x, worst_y - arm), db.DPoint(worst_x, worst_y + arm)], 0))
    tick = die[1] + min(worst_mv / limit_mv, 1.0) * (die[3] - die[1])
    shapes(worst_layer).insert(db.DPath([db.DPoint(bar_left - 5 * um_per_px, tick), db.DPoint(bar_right, tick)], 0))

    # Label the scale, the title and the source
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = die[1] + fraction * (die[3] - die[1])
        shapes(outline).insert(db.DPath([db.DPoint(bar_right, y), db.DPoint(bar_right + 4 * um_per_px, y)], 0))
        label(shapes(text_layer), f"{fraction * limit_mv:.1f}", bar_right + 7 * um_per_px, y,
              db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
    limit_pct = 100.0 * limit_mv * 1e-3 / SUPPLY_V
    label(shapes(text_layer), f"= {limit_pct:g}%", bar_right + 7 * um_per_px, die[3] - 12 * um_per_px,
          db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
    label(shapes(text_layer), "mV", bar_left, die[3] + 5 * um_per_px)
    label(shapes(text_layer), f"{net} static drop, nominal bumps, {LOAD_SCALE:g} x workload power",
          die[0], die[3] + 9 * um_per_px)
    limit_share = 100.0 * worst_mv / limit_mv
    label(shapes(worst_layer), f"worst {worst_mv:.2f} mV ({100.0 * worst_mv * 1e-3 / SUPPLY_V:.2f}%, "
          f"{limit_share:.0f}% of the limit) at ({worst_x:.1f}, {worst_y:.1f}) um",
          die[0], die[1] - 5 * um_per_px, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)
    label(shapes(text_layer), caption, die[0], die[1] - 20 * um_per_px, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)

    # Render at the map's own scale
    height_px = rows + TITLE_PX + FOOTER_PX
    target = db.DBox(die[0] - MARGIN_PX * um_per_px, die[1] - FOOTER_PX * um_per_px,
                     die[0] + (IMAGE_WIDTH_PX - MARGIN_PX) * um_per_px, die[3] + TITLE_PX * um_per_px)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.save_image_with_options(path, IMAGE_WIDTH_PX, height_px, 1, 1, 0, target, False)


def main():
    parser = argparse.ArgumentParser(description="Draws the drop maps of the nominal bumps and prints the worst points.")
    parser.add_argument("--ir", default="build/ir", help="folder of the voltage files")
    parser.add_argument("--def", dest="def_file", default="build/flow/7_eco.def", help="DEF of the analysed layout")
    parser.add_argument("--bumps", default="signoff/corbina_ht_bumps.toml", help="feed points of the nominal bumps")
    parser.add_argument("--limits", default="signoff/corbina_ht.limits.toml")
    parser.add_argument("--out", default="doc", help="folder of the pictures")
    parser.add_argument("--run", default="", help="name of the run, shown under each map")
    args = parser.parse_args()

    with open(args.limits, "rb") as stream:
        limit_pct = tomllib.load(stream)["limits"]["ir_drop_pct"] * LOAD_SCALE
    limit_mv = limit_pct / 100.0 * SUPPLY_V * 1e3
    print(f"ir_map: limit {limit_pct:.2f}% of {SUPPLY_V:.2f} V, {limit_mv:.1f} mV per rail")

    # Read the die, the keep-out and the macros
    die, keepout, macros = read_def(args.def_file)
    boxes = macro_boxes(macros)
    print(f"ir_map: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(boxes)} macros in {args.def_file}")

    # Find the worst point of every rail and assignment
    voltage_files = [(assignment, net, os.path.join(args.ir, f"{assignment}.{net}.voltage.csv"))
            for assignment in ("nominal", "swapped") for net in ("VDD", "VSS")]
    for _, _, path in voltage_files:
        if not os.path.exists(path):
            sys.exit(f"ir_map: no voltage file {path}")
    for assignment, net, path in voltage_files:
        names, x, y, drop = read_voltages(path, net)
        macro_drop = {}
        for name, _, _ in boxes:
            if name not in names:
                sys.exit(f"ir_map: macro {name} is missing from {path}")
            macro_drop[name] = drop[names.index(name)]
        logic = np.array([name not in macro_drop for name in names])
        worst = int(np.argmax(drop))
        worst_cell = int(np.flatnonzero(logic)[np.argmax(drop[logic])])
        percent = 100.0 * drop[worst] * 1e-3 / SUPPLY_V
        print(f"ir_map: {assignment} {net} worst {drop[worst]:.2f} mV ({percent:.2f}%) "
              f"at ({x[worst]:.2f}, {y[worst]:.2f}) um, {describe(names[worst], x[worst], y[worst], boxes, keepout)}")
        print(f"ir_map: {assignment} {net} worst logic cell {drop[worst_cell]:.2f} mV "
              f"at ({x[worst_cell]:.2f}, {y[worst_cell]:.2f}) um, "
              f"{describe(names[worst_cell], x[worst_cell], y[worst_cell], boxes, keepout)}")
        for name, _, _ in sorted(boxes, key=lambda item: -macro_drop[item[0]])[:3]:
            print(f"ir_map: {assignment} {net}   {macro_drop[name]:6.2f} mV on {name}")

        if assignment != "nominal":
            continue

        # Draw the nominal map
        grid, scale = raster(die, x, y, drop, boxes, macro_drop)
        print(f"ir_map: {assignment} {net} {grid.shape[1]} x {grid.shape[0]} pixels, "
              f"{int(np.isnan(grid).sum())} without an instance")
        caption = f"{args.run}: {path}" if args.run else path
        picture = os.path.join(args.out, f"ir_{assignment}_{net.lower()}.png")
        draw_map(picture, net, grid, scale, die, keepout, boxes, read_feeds(args.bumps, net),
                 (x[worst], y[worst], drop[worst]), limit_mv, caption)
        print(f"ir_map: wrote {picture}")


if __name__ == "__main__":
    main()
