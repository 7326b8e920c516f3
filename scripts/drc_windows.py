#!/usr/bin/env python3
# Windows of the drc deck's draws
"""Usage: drc_windows.py DRC_FOLDER...

Each folder is the drc folder of a sign-off run, with one windowN.gds per window that the deck
checked. A window's GDS holds the shapes that reach into it and the die's boundary, so a window
is known by the extent of its shapes on each layer but the boundary's, which two draws of the same
layout give alike. The script prints each draw's count, and how many distinct windows the draws
checked together.
"""
import glob
import os
import sys

import pya

BOUNDARY = (235, 0)


def window_keys(folder):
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
    return keys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        keys = window_keys(folder)
        new = len(keys - union)
        union |= keys
        print(f"drc windows: {folder}: {len(keys)} windows, {new} not in an earlier draw")
    print(f"drc windows: {len(union)} distinct windows in {len(sys.argv) - 1} draws")
    print(f"FIGURE drc_windows_checked {len(union)}")


if __name__ == "__main__":
    main()
