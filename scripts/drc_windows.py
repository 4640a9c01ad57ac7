"""Windows of the die that sign-off DRC runs checked, from the clips that each run leaves in its drc folder.

Each clip holds the layout of one window with a margin, and the window is the cell of the die's grid that holds the
clip's centre.
"""
import argparse
import glob
import math
import os
import re

import klayout.db as db

VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def window_of(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    cell = layout.top_cell()
    # rails, straps and cells reach past the window, so only the via cuts (V1 to V8 of the kit's map) place it
    clip = db.DBox()
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            clip += region.bbox().to_dtype(layout.dbu)
    if clip.empty():
        raise SystemExit(f"drc_windows: {path} holds no cut shapes to place it")
    if clip.width() > 1.5 * width / columns or clip.height() > 1.5 * height / rows:
        raise SystemExit(f"drc_windows: {path} is not clipped to one window")
    centre = clip.center()
    column = min(columns - 1, int(centre.x / (width / columns)))
    row = min(rows - 1, int(centre.y / (height / rows)))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc folder")
    arguments = parser.parse_args()
    width, height = arguments.die
    columns = math.ceil(width / arguments.window)
    rows = math.ceil(height / arguments.window)
    union = set()
    for run in arguments.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not clips:
            raise SystemExit(f"drc_windows: {run} has no window clips")
        windows = sorted(window_of(path, columns, rows, width, height) for path in clips)
        if len(set(windows)) != len(windows):
            raise SystemExit(f"drc_windows: {run} names a window twice")
        union.update(windows)
        markers = sum(1 for line in open(os.path.join(run, "drc", "violations.txt")) if line.strip())
        print(f"{os.path.basename(run.rstrip('/'))}: {len(windows)} windows, {markers} markers (stock rules included)")
        print("  " + " ".join(f"{column},{row}" for column, row in windows))
    total = columns * rows
    print(f"together: {len(union)} of {total} windows ({100.0 * len(union) / total:.0f}%), columns and rows of "
          f"{width / columns:.2f} x {height / rows:.2f} um from the southwest corner")


if __name__ == "__main__":
    main()
