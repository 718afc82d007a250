"""GDS stream-out of a routed DEF"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and every LEF named here by
    # its full path. The technology file names its LEF relative to a flow
    # folder, and a LEF that is not found costs the vias without an error.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.cells
    config.macro_resolution_mode = 2
    print(f"reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Check that every cell has a layout and that the vias came through
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")
    empty = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty()
    )
    if empty:
        sys.exit(f"cells without a layout: {' '.join(empty[:10])}")
    vias = sum(1 for instance in top.each_inst() if instance.cell.name.upper().startswith("VIA"))
    if vias == 0:
        sys.exit("no vias were streamed")
    print(f"cells {len(top.called_cells())}, instances {top.child_instances()}, vias {vias}")

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file}")


if __name__ == "__main__":
    main()
