"""Routed picture of the top's column after ECO 2, with the wires of the nets
that the ECO touched and the spare cells that it uses marked.

The GDS's Metal2 to Metal4 are drawn faintly, the touched and new nets'
wires from the final DEF in red, and the used spare cells as blue boxes.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def net_wires(path, names):
    """Segments of the named nets' routing, as (x1, y1, x2, y2) in DEF units."""
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    found = []
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", section, re.S):
        if match.group(1) not in names:
            continue
        for clause in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            clause = re.sub(r"RECT\s*\([^)]*\)", "", clause)
            points = []
            for point in re.findall(r"\(\s*([^)]*)\)", clause):
                fields = point.split()
                if len(fields) < 2:
                    continue
                x = points[-1][0] if fields[0] == "*" and points else fields[0]
                y = points[-1][1] if fields[1] == "*" and points else fields[1]
                points.append((int(x), int(y)))
            for first, second in zip(points, points[1:]):
                found.append((*first, *second))
    return found


def placements(path, names):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        if match.group(1) in names:
            found[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--touched", required=True, help="the ECO stage's list of touched nets")
    parser.add_argument("--table", required=True, help="the connection table, for the spare cells")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    nets = {line.strip() for line in open(arguments.touched) if line.strip()}
    spares = set(re.findall(r"^(spare_\d+_[a-z0-9_]+)/", open(arguments.table).read(), re.M))
    wires = net_wires(arguments.final, nets)
    cells = placements(arguments.final, spares)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.gds, False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    scale = 1.0 / 1000.0 / layout.dbu
    wire_layer = layout.layer(250, 0)
    cell_layer = layout.layer(251, 0)
    half = int(0.8 / layout.dbu)
    for x1, y1, x2, y2 in wires:
        box = db.Box(int(min(x1, x2) * scale), int(min(y1, y2) * scale), int(max(x1, x2) * scale), int(max(y1, y2) * scale))
        top.shapes(wire_layer).insert(box.enlarged(half, half))
    grow = int(2.0 / layout.dbu)
    for x, y in cells.values():
        left = int(x * scale)
        bottom = int(y * scale)
        top.shapes(cell_layer).insert(db.Box(left, bottom, left + int(4.0 / layout.dbu), bottom + int(3.78 / layout.dbu)).enlarged(grow, grow))

    view.max_hier()
    view.clear_layers()
    layers = [("10/0", 0xd8e4f0, 1), ("30/0", 0xdcecdc, 1), ("50/0", 0xece4cc, 1),
              ("250/0", 0xd00000, 0), ("251/0", 0x0030d0, 0)]
    for source, colour, dither in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = "%s@%d" % (source, index + 1)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    x1, y1, x2, y2 = arguments.area
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = int(arguments.width * (y2 - y1) / (x2 - x1))
    view.save_image(arguments.out, arguments.width, height)
    print("wire segments marked %d, spare cells marked %d" % (len(wires), len(cells)))


if __name__ == "__main__":
    main()
