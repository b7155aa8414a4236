#!/usr/bin/env python3
# ============================================================================
# views_read_gds.py : GDS view read back in KLayout
# ============================================================================

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"views_read_gds: FAIL, {args.gds} does not read: {error}")
        return 1

    failures = []
    top = layout.cell(args.top)
    if top is None:
        failures.append(f"no cell {args.top}")
    else:
        if top.parent_cells() != 0:
            failures.append(f"{args.top} is placed inside another cell")
        box = top.dbbox()
        shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"views_read_gds: {args.top} {box.width():.3f} x {box.height():.3f} um, "
              f"{top.child_instances()} instances, {shapes} shapes of its own, "
              f"{layout.cells()} cells in the file")
        if box.empty() or box.width() <= 0 or box.height() <= 0:
            failures.append(f"{args.top} is empty")
        if top.child_instances() == 0:
            failures.append(f"{args.top} places no cell")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"views_read_gds: FAIL, {args.gds}")
        return 1
    print(f"views_read_gds: pass, {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
