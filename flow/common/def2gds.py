# ---------------------------------------------------------------------------
# def2gds.py : stream a routed DEF with the cells' GDS
# ---------------------------------------------------------------------------
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(lyt_path):
    tree = ElementTree.parse(lyt_path)
    node = tree.find("./reader-options/lefdef/layer-map")
    if node is None or not node.text:
        sys.exit(f"def2gds: no LEF/DEF layer map in {lyt_path}")
    entries = re.findall(r"'([^']+)'", node.text)
    if not entries:
        sys.exit(f"def2gds: empty LEF/DEF layer map in {lyt_path}")
    return db.LayerMap.from_string("\n".join(entries))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map; cells come empty from the DEF and
    # take their layout from the cells' GDS below.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_via_geometry = True
    config.via_geometry_datatype = 0
    config.produce_routing = True
    config.routing_datatype = 0
    config.produce_cell_outlines = False
    config.dbu = 0.00025
    config.layer_map = lefdef_layer_map(args.lyt)
    config.create_other_layers = False

    layout = db.Layout()
    layout.dbu = 0.00025
    layout.read(args.def_file, options)
    top_cells = list(layout.each_top_cell())
    if len(top_cells) != 1:
        sys.exit(f"def2gds: the DEF gives {len(top_cells)} top cells")
    top = layout.cell(top_cells[0])

    # Cell layouts replace the empty cells of the same name.
    for gds in args.gds:
        cell_options = db.LoadLayoutOptions()
        cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(gds, cell_options)

    # Cells of the libraries that the design does not use are dropped, so
    # that the design's cell is the only top cell.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                continue
            empty.append(cell.name)
    if empty:
        sys.exit(f"def2gds: {len(empty)} cells have no layout, first {empty[:5]}")

    layout.write(args.out)
    print(f"def2gds: wrote {args.out} top {top.name} cells {layout.cells()}")


if __name__ == "__main__":
    main()
