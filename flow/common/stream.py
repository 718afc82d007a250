"""GDS stream-out of a routed DEF, with its blocks merged"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cell and block layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # Give every LEF and layout by its full path. The technology file names
    # its LEF relative to a flow folder, and KLayout takes other paths from
    # the DEF's folder. A file that is not found there only costs the vias
    # or leaves a cell empty.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(name) for name in args.cells]
    config.macro_resolution_mode = 2
    print(f"reading {args.def_file}", flush=True)
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Check that every cell but the allowed ones has a layout, and that the
    # vias came through
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty()
    )
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit(f"cells without a layout: {' '.join(missing[:10])}")
    vias = sum(1 for instance in top.each_inst() if instance.cell.name.upper().startswith("VIA"))
    if vias == 0:
        sys.exit("no vias were streamed")
    print(f"cells {len(top.called_cells())}, instances {top.child_instances()}, vias {vias}")

    # List the merged blocks and the cells that stay empty
    blocks = sorted({instance.cell.name for instance in top.each_inst() if not instance.cell.is_empty()
                     and not instance.cell.name.upper().startswith("VIA") and "ASAP7" not in instance.cell.name})
    if blocks:
        print(f"blocks with a layout: {' '.join(blocks)}")
    if allowed:
        print(f"cells left empty: {' '.join(empty) if empty else 'none'}")

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file}")


if __name__ == "__main__":
    main()
