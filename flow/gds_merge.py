"""Stream the final DEF to GDS with the layouts of its cells and SRAMs."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", required=True, help="GDS files that hold the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells inside those files that may be empty")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def read_def(arguments):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # Every macro becomes an empty cell of its name, which the GDS files fill.
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    if not layout.has_cell(arguments.top):
        sys.exit(f"{arguments.def_file} holds no cell {arguments.top}")
    top = layout.cell(arguments.top)
    masters = sorted({layout.cell(index).name for index in top.each_child_cell()})
    placeholders = [name for name in masters if not name.startswith("VIA_")]
    if not placeholders:
        sys.exit(f"{arguments.def_file} places no cells")

    for path in arguments.gds:
        layout.read(path)

    # Only the design's tree is kept; the rest of each library goes.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = [name for name in placeholders if layout.cell(name).is_empty()]
    if empty:
        sys.exit(f"no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")
    inner = [layout.cell(index).name for index in top.called_cells()
             if layout.cell(index).is_empty() and not (allowed and allowed.fullmatch(layout.cell(index).name))]
    if inner:
        sys.exit(f"{len(inner)} cells inside the layouts are empty, such as {', '.join(inner[:5])}")

    wired = sum(1 for layer in layout.layer_indexes() for _ in top.each_shape(layer))
    if wired == 0:
        sys.exit(f"{arguments.def_file} gave no wires")
    layout.write(arguments.out)
    print(f"{arguments.out}: {len(placeholders)} cell masters, {top.child_instances()} cell and via instances, "
          f"{wired} shapes in the top cell")


if __name__ == "__main__":
    main()
