#!/usr/bin/env python3
# Windows of the drc deck's draws
"""Usage: drc_windows.py [--map] DRC_FOLDER...

Each folder is the drc folder of a sign-off run, with one windowN.gds per window that the deck
checked. A window's GDS holds the shapes that reach into it and the die's boundary, so a window
is known by the extent of its shapes on each layer but the boundary's, which two draws of the same
layout give alike. The script prints each draw's count, and how many distinct windows the draws
checked together. With --map it also prints where the checked windows lie, each placed by the
middle of its small shapes on a grid of the die's 49 by 13 windows, north row first. The deck's own
window edges are not known here, so the map is approximate.
"""
import glob
import os
import sys

import pya

BOUNDARY = (235, 0)
DIE_UM = (483.84, 120.96)
GRID = (49, 13)


def window_place(top, layout):
    middles = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if (info.layer, info.datatype) != BOUNDARY and not box.empty() and box.width() < 15 and box.height() < 15:
            middles.append(box.center())
    if not middles:
        return None
    middles.sort(key=lambda point: point.x)
    x = middles[len(middles) // 2].x
    middles.sort(key=lambda point: point.y)
    y = middles[len(middles) // 2].y
    return (min(int(x * GRID[0] / DIE_UM[0]), GRID[0] - 1), min(int(y * GRID[1] / DIE_UM[1]), GRID[1] - 1))


def window_keys(folder, places=None):
    keys = set()
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit(f"drc windows: FAIL, no window GDS in {folder}")
    for path in paths:
        layout = pya.Layout()
        layout.read(path)
        top = layout.top_cell()
        key = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            box = top.dbbox_per_layer(index)
            if (info.layer, info.datatype) == BOUNDARY or box.empty():
                continue
            key.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                        round(box.right, 3), round(box.top, 3)))
        if not key:
            sys.exit(f"drc windows: FAIL, {path} holds no shape")
        keys.add(tuple(sorted(key)))
        if places is not None:
            place = window_place(top, layout)
            if place is None:
                sys.exit(f"drc windows: FAIL, {path} holds no shape to place it by")
            places.add(place)
    return keys


def main():
    folders = [argument for argument in sys.argv[1:] if argument != "--map"]
    places = set() if "--map" in sys.argv[1:] else None
    if not folders:
        sys.exit(__doc__)
    union = set()
    for folder in folders:
        keys = window_keys(folder, places)
        new = len(keys - union)
        union |= keys
        print(f"drc windows: {folder}: {len(keys)} windows, {new} not in an earlier draw")
    print(f"drc windows: {len(union)} distinct windows in {len(folders)} draws")
    print(f"FIGURE drc_windows_checked {len(union)}")

    # Approximate map of the checked windows
    if places is not None:
        print(f"drc windows: map of {len(places)} grid places, # checked, . never drawn")
        for row in range(GRID[1] - 1, -1, -1):
            print("".join("#" if (column, row) in places else "." for column in range(GRID[0])))


if __name__ == "__main__":
    main()
