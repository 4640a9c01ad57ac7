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


# windows of which macros cover more than half, from the macros' placements in the DEF and their LEF sizes
def macro_windows(def_path, lef_paths, columns, rows, width, height):
    sizes = {}
    for path in lef_paths:
        for match in re.finditer(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if match.group(2) not in sizes:
            continue
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        size_x, size_y = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        boxes.append((x, y, x + size_x, y + size_y))
    if not boxes:
        raise SystemExit(f"drc_windows: no macro of the LEF files is placed in {def_path}")
    step_x, step_y = width / columns, height / rows
    covered = set()
    for column in range(columns):
        for row in range(rows):
            x0, y0, x1, y1 = column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y
            area = sum(max(0.0, min(x1, box[2]) - max(x0, box[0])) * max(0.0, min(y1, box[3]) - max(y0, box[1]))
                       for box in boxes)
            if area > 0.5 * step_x * step_y:
                covered.add((column, row))
    return len(boxes), covered


# windows that the routed wires of the named nets cross, from the DEF's NETS section
def net_windows(def_path, names, columns, rows, width, height):
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"drc_windows: {def_path} has no NETS section")
    step_x, step_y = width / columns, height / rows
    wanted = set(names)
    found = set()
    windows = set()
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in wanted and match.group(1) not in wanted:
            continue
        found.add(name if name in wanted else match.group(1))
        for path in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", entry)[1:]:
            x = y = None
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)[^)]*\)", path):
                new_x = x if point.group(1) == "*" else int(point.group(1)) / scale
                new_y = y if point.group(2) == "*" else int(point.group(2)) / scale
                if new_x is None or new_y is None:
                    raise SystemExit(f"drc_windows: unparsed route of {name} in {def_path}")
                x0, x1 = sorted((new_x, x if x is not None else new_x))
                y0, y1 = sorted((new_y, y if y is not None else new_y))
                for column in range(max(0, int(x0 / step_x)), min(columns - 1, int(x1 / step_x)) + 1):
                    for row in range(max(0, int(y0 / step_y)), min(rows - 1, int(y1 / step_y)) + 1):
                        windows.add((column, row))
                x, y = new_x, new_y
    missing = wanted - found
    if missing:
        raise SystemExit(f"drc_windows: {len(missing)} named nets are not in {def_path}, {sorted(missing)[0]} first")
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--def", dest="def_path", help="final DEF, to count the windows away from the macros")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro, once for each")
    parser.add_argument("--nets", help="file that names nets, one a line, whose windows are counted apart")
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
    if arguments.def_path:
        count, covered = macro_windows(arguments.def_path, arguments.macro_lef, columns, rows, width, height)
        others = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in covered]
        unchecked = [window for window in others if window not in union]
        print(f"away from the {count} macros: {len(others) - len(unchecked)} of {len(others)} windows "
              f"({100.0 * (len(others) - len(unchecked)) / len(others):.0f}%); {len(covered)} windows lie more than half "
              f"under macros, {len(covered & union)} of them checked")
        print("  unchecked: " + " ".join(f"{column},{row}" for column, row in unchecked))
    if arguments.nets:
        if not arguments.def_path:
            raise SystemExit("drc_windows: --nets needs --def")
        names = [line.split()[0] for line in open(arguments.nets) if line.strip() and not line.startswith("#")]
        if not names:
            raise SystemExit(f"drc_windows: {arguments.nets} names no net")
        crossed = net_windows(arguments.def_path, names, columns, rows, width, height)
        unchecked = sorted(crossed - union)
        print(f"crossed by the {len(names)} named nets: {len(crossed) - len(unchecked)} of {len(crossed)} windows "
              f"checked")
        print("  unchecked: " + " ".join(f"{column},{row}" for column, row in unchecked))


if __name__ == "__main__":
    main()
