#!/usr/bin/env python3
"""Which 10 um windows of the die the DRC draws covered, from the window layouts they left."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0

# The clipped layouts keep whole straps and rails, so a window is found
# from its vias (V1 to V8 in the kit's layer map), which are cut at its edge.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def windows_of(folder, width, height):
    found = set()
    files = sorted(Path(folder).glob("window*.gds"))
    if not files:
        sys.exit(f"drc windows: no window layouts in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        vias = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                vias += db.Region(layout.top_cell().begin_shapes_rec(index))
        if vias.is_empty():
            sys.exit(f"drc windows: {path} has no vias to place it by")
        centre = vias.bbox().center()
        found.add((int(centre.x * layout.dbu // width), int(centre.y * layout.dbu // height)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("folders", nargs="+", help="drc folders of the sign-off runs")
    args = parser.parse_args()

    columns = int(-(-args.die[0] // WINDOW_UM))
    rows = int(-(-args.die[1] // WINDOW_UM))
    total = columns * rows
    union = set()
    for folder in args.folders:
        found = windows_of(folder, args.die[0] / columns, args.die[1] / rows)
        new = len(found - union)
        union |= found
        print(f"{folder}: {len(found)} windows, {new} not in an earlier draw")
    print(f"all draws: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%), "
          f"{total - len(union)} unchecked")


if __name__ == "__main__":
    main()
