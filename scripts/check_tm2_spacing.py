"""TopMetal2 wide-line spacing (the kit's recommended rule TM2.bR) on a GDS or a DEF."""

import argparse
import sys

import klayout.db as kdb
import klayout.rdb as rdb

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
# TopMetal2 drawing and pin purposes in the kit's GDS layer map
GDS_LAYERS = [(134, 0), (134, 2)]


def fail(text):
    print(f"FAIL tm2_spacing: {text}")
    sys.exit(1)


def load(path, lefs):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    if path.endswith(".def"):
        config = kdb.LEFDEFReaderConfiguration()
        config.lef_files = lefs
        config.produce_special_routing = True
        config.produce_routing = True
        config.produce_pins = True
        config.produce_cell_outlines = False
        options.lefdef_config = config
    layout.read(path, options)
    return layout


def topmetal2(layout):
    region = kdb.Region()
    top = layout.top_cell()
    if top is None:
        fail("the layout has no top cell")
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        by_number = (info.layer, info.datatype) in GDS_LAYERS
        # The DEF reader names its layers after the LEF, with a purpose suffix
        by_name = info.name == "TopMetal2" or info.name.startswith("TopMetal2.") and not info.name.endswith(
            (".LABEL", ".BLK", ".OBS"))
        if by_number or by_name:
            found.append(str(info))
            region += kdb.Region(top.begin_shapes_rec(index))
    return region.merged(), found, top.name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS, or DEF with --lef")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--markers", help="write violations as a KLayout marker database")
    arguments = parser.parse_args()

    try:
        layout = load(arguments.layout, arguments.lef)
    except Exception as error:  # noqa: BLE001
        fail(f"could not read {arguments.layout}: {error}")
    dbu = layout.dbu
    lines, layers, top_name = topmetal2(layout)
    if lines.is_empty():
        fail(f"no TopMetal2 shapes in {top_name} (layers read: {layers or 'none'})")

    # Parts of lines wider than 5 um survive shrinking by half that width
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.sized(-half).sized(half) & lines
    widths = sorted(min(box.width(), box.height()) * dbu for box in (p.bbox() for p in lines.each()))

    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    pairs = lines.separation_check(wide, space, False, kdb.Region.Euclidian, None, run, None)

    print(f"layout {arguments.layout}, top cell {top_name}, layers {', '.join(layers)}")
    print(f"TopMetal2 shapes {lines.count()}, narrowest {widths[0]:.2f} um, widest {widths[-1]:.2f} um")
    print(f"parts wider than {WIDE_UM} um: {wide.count()}")
    print(f"rule: {SPACE_UM} um beside a line wider than {WIDE_UM} um over a run of more than {RUN_UM} um")
    worst = None
    for pair in pairs.each():
        distance = pair.distance() * dbu
        box = pair.bbox()
        print(f"violation {distance:.3f} um at ({box.left * dbu:.2f} {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f} {box.top * dbu:.2f})")
        worst = distance if worst is None else min(worst, distance)

    if arguments.markers:
        report = rdb.ReportDatabase("TopMetal2 wide-line spacing")
        category = report.create_category("TM2.bR")
        cell = report.create_cell(top_name)
        report.create_items(cell.rdb_id(), category.rdb_id(), kdb.CplxTrans(dbu), pairs)
        report.save(arguments.markers)

    if pairs.count():
        fail(f"{pairs.count()} violations under {SPACE_UM} um, worst {worst:.3f} um")
    print(f"PASS tm2_spacing: no place under {SPACE_UM} um beside the {wide.count()} wide parts")


if __name__ == "__main__":
    main()
