"""Small picture of a placed or routed DEF: macros, and standard cells coloured by
the region that the floorplan gives their unit. Runs in KLayout's Python."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

# unit prefixes by region, in the floorplan's order (flow/regions.tcl)
REGIONS = [
    ("slice r", ("u_tap_r.", "u_filter_r."), 0xe05050),
    ("slice g", ("u_tap_g.", "u_filter_g."), 0x50c050),
    ("slice b", ("u_tap_b.", "u_filter_b."), 0x5080f0),
    ("coordinate channel", ("u_coord.g_plane", "u_coord.grid_", "u_coord.tag_", "u_coord.column_",
                            "u_coord.multiply_", "u_coord.cell_", "u_coord.access_", "u_coord.walk_state",
                            "u_coord.token_weight_", "u_coord.token_column", "u_coord.token_row"), 0xe0a030),
    ("east column", ("u_axis_out.",), 0xc060e0),
    ("west column", ("u_",), 0x40c0c0),
]
OTHER = 0x808080
MACRO = 0xd8d8d8


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def region_of(name):
    name = name.replace("\\", "")
    if "u_coord.fanout" in name:
        return len(REGIONS)
    for index, (_, prefixes, _) in enumerate(REGIONS):
        if name.startswith(prefixes):
            return index
    return len(REGIONS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("overview")
    layers = [layout.layer(index + 1, 0) for index in range(len(REGIONS) + 3)]
    macro_layer, die_layer, other_layer = layers[-3], layers[-2], layers[-1]

    units = 1000.0
    in_components = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(arguments.def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                x0, y0, x1, y1 = (value / units for value in numbers[:4])
                edge = (x1 - x0) / 400.0
                for box in (db.DBox(x0, y0, x1, y0 + edge), db.DBox(x0, y1 - edge, x1, y1),
                            db.DBox(x0, y0, x0 + edge, y1), db.DBox(x1 - edge, y0, x1, y1)):
                    top.shapes(die_layer).insert(box)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placed.match(line)
                if not match:
                    continue
                name, master, _, x, y, orient = match.groups()
                if master not in sizes or "fill" in master or "tap" in master.lower() or "decap" in master:
                    continue
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
                if master.startswith("RM_"):
                    top.shapes(macro_layer).insert(box)
                else:
                    index = region_of(name)
                    top.shapes(layers[index] if index < len(REGIONS) else other_layer).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    colours = [colour for _, _, colour in REGIONS] + [MACRO, 0x000000, OTHER]
    for index, layer in enumerate(layers):
        properties = lay.LayerPropertiesNode()
        properties.source_layer = index + 1
        properties.source_datatype = 0
        properties.fill_color = colours[index]
        properties.frame_color = colours[index]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.max_hier()
    die = top.dbbox()
    height = int(arguments.width * die.height() / die.width())
    view.save_image(arguments.png, arguments.width, height)
    print("overview picture: %s, %d x %d" % (arguments.png, arguments.width, height))


if __name__ == "__main__":
    main()
