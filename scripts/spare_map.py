#!/usr/bin/env python3
"""Picture of the spare groups over the logic cells."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^spare_(\d+)_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_def(path):
    units = None
    die = None
    components = []
    section = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if match:
                        components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or die is None or not components:
        sys.exit(f"spare_map: {path} has no units, die or placed components")
    return units, die, components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="reach drawn around each group, in um")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
            if re.match(r"(asap7sc7p5t_28_\w+_1x_220121a|fakeram.*)\.lef$", name)]
    sizes = read_sizes(lefs)
    units, die, components = read_def(arguments.def_file)
    print(f"spare_map: {len(components)} components of {arguments.def_file}", flush=True)

    # Draw the die, macros, logic cells and groups on layers of their own
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spare_map")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "macro", "logic", "reach", "group"), 1)}
    outline = [db.Point(die[0], die[1]), db.Point(die[0], die[3]), db.Point(die[2], die[3]), db.Point(die[2], die[1]),
               db.Point(die[0], die[1])]
    top.shapes(layers["die"]).insert(db.Path(outline, units))
    groups = {}
    logic = 0
    for name, master, x, y in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"spare_map: no size for {master}")
        width, height = sizes[master]
        box = db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))
        spare = SPARE.match(name)
        if spare:
            groups[spare.group(1)] = groups.get(spare.group(1), db.Box()) + box
        elif master.startswith("fakeram"):
            top.shapes(layers["macro"]).insert(box)
        else:
            top.shapes(layers["logic"]).insert(box)
            logic += 1
    reach = int(arguments.reach * units)
    for box in groups.values():
        centre = box.center()
        corners = [db.Point(centre.x - reach, centre.y), db.Point(centre.x, centre.y + reach),
                   db.Point(centre.x + reach, centre.y), db.Point(centre.x, centre.y - reach)]
        top.shapes(layers["reach"]).insert(db.Path(corners + corners[:1], units // 4))
        top.shapes(layers["group"]).insert(box.enlarged(int(1.5 * units), int(1.5 * units)))
    print(f"spare_map: {logic} logic cells, {len(groups)} groups", flush=True)

    # Render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    styles = {"die": "#000000", "macro": "#9fb6cd", "logic": "#808080", "reach": "#e07b00", "group": "#d00000"}
    for name, layer in layers.items():
        color = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / units - 2, die[1] / units - 2, die[2] / units + 2, die[3] / units + 2))
    view.save_image(arguments.out, 800, 580)
    print(f"spare_map: wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
