#!/usr/bin/env python3
"""Tile core for a placed utilization."""

import argparse
import math
import sys

from check_targets import InputError, default_lef_paths, is_physical, master_of, cell_area, progress, read_def

TARGET_PCT = 58.0


def placed_figures(design):
    """Core rows, logic area and utilization, measured as the targets check measures them."""
    if not design.rows:
        raise InputError(f"{design.path}: no rows")
    dbu = design.dbu
    site = design.rows[0]["site"]
    site_width, site_height = (value / dbu for value in design.sites[site][:2])
    row_area = sum(row["count"] * row["step"] * design.sites[row["site"]][1] for row in design.rows) / dbu ** 2
    logic_area = 0.0
    for component in design.components.values():
        macro = master_of(component["master"], design)
        if not is_physical(macro):
            logic_area += cell_area(macro, dbu)
    return site_width, site_height, row_area, logic_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--place-def", default="build/dsm_tile/place.def", help="placed tile")
    parser.add_argument("--lef", nargs="+", help="technology and cell LEF (default the kit's)")
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="placed utilization in percent")
    args = parser.parse_args()

    try:
        design = read_def(args.place_def, args.lef or default_lef_paths())
        site_width, site_height, row_area, logic_area = placed_figures(design)
    except (InputError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    if logic_area <= 0.0:
        print(f"ERROR: {args.place_def}: no placed logic cells", file=sys.stderr)
        return 1
    progress(f"placed: {logic_area:.2f} um2 of cells in {row_area:.2f} um2 of rows, "
             f"{100.0 * logic_area / row_area:.2f}%")

    # Take whole row pairs for the height, nearest to a square, and set the width by sites
    # A row pair is about 1.2% of the height, too coarse for the target, so the width takes up the rest.
    core_area = logic_area * 100.0 / args.target
    pair = 2.0 * site_height
    height = round(math.sqrt(core_area) / pair) * pair
    width = round(core_area / height / site_width) * site_width
    progress(f"core for {args.target:g}%: {width:.3f} x {height:.3f} um, {width * height:.2f} um2, "
             f"{100.0 * logic_area / (width * height):.2f}% with these cells")
    print(f"CORE_WIDTH = {width:.3f}")
    print(f"CORE_HEIGHT = {height:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
