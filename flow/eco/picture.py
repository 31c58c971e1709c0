"""Routed picture of the top after the ECO, with the ECO's cells marked.

The cells that the final DEF holds and the start DEF does not (fill aside)
are drawn as red boxes over the routed GDS.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


def sizes(lefs):
    found = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                found[macro] = (float(words[1]), float(words[3]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    size_of = sizes(arguments.lef)
    added = [name for name in final if name not in start and not final[name][0].startswith("sg13g2_fill")]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.gds, False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    marker = layout.layer(255, 0)
    grow = int(3.0 / layout.dbu)
    for name in added:
        master, x, y = final[name]
        width, height = size_of.get(master, (1.0, 3.78))
        left = int(x / 1000.0 / layout.dbu)
        bottom = int(y / 1000.0 / layout.dbu)
        box = db.Box(left, bottom, left + int(width / layout.dbu), bottom + int(height / layout.dbu))
        top.shapes(marker).insert(box.enlarged(grow, grow))
    view.max_hier()
    view.clear_layers()
    # Metal2 to Metal4 only: the supply straps above would hide the rest
    colours = {(10, 0): "#a8c8e8", (30, 0): "#b8e0b8", (50, 0): "#e0d0a0"}
    for (number, datatype), colour in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/%d@%d" % (number, datatype, index + 1)
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = "255/0@%d" % (index + 1)
    properties.fill_color = 0xe00000
    properties.frame_color = 0xe00000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    box = top.bbox()
    height = int(arguments.width * box.height() / max(1, box.width()))
    view.save_image(arguments.out, arguments.width, height)
    print("cells marked %d" % len(added))


if __name__ == "__main__":
    main()
