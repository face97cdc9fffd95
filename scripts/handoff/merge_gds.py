#!/usr/bin/env python3
"""Writes the top's GDS with the partition's own layout in the partition's cell."""

import argparse
import sys

import klayout.db as db


def shape_count(cell):
    layout = cell.layout()
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_gds")
    parser.add_argument("partition_gds")
    parser.add_argument("--partition", required=True, help="cell name of the partition")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    partition = db.Layout()
    partition.read(arguments.partition_gds)
    tops = [cell.name for cell in partition.top_cells()]
    if tops != [arguments.partition]:
        print(f"merge_gds.py: {arguments.partition_gds} has top cells {tops}, not {arguments.partition}")
        return 1
    want = shape_count(partition.cell(arguments.partition))

    layout = db.Layout()
    layout.read(arguments.top_gds)
    if layout.cell(arguments.partition) is None:
        print(f"merge_gds.py: {arguments.top_gds} has no cell {arguments.partition}")
        return 1
    before = shape_count(layout.cell(arguments.partition))

    # Cells of the same name take the partition file's content, its standard
    # cells included, which are the kit's own in both files.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(arguments.partition_gds, options)
    have = shape_count(layout.cell(arguments.partition))
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{arguments.partition}: {before} shapes in the top's file, {have} after the merge, "
          f"{want} in {arguments.partition_gds}; top cells {tops}")
    if have != want or len(tops) != 1:
        print("merge_gds.py: the merged cell differs from the partition's file")
        return 1

    layout.write(arguments.out)
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
