import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


# Sign-off cuts the die into windows of about 10 um and runs the deck on a draw of them, one
# GDS clip per window. Most layers of a clip are cut to the window and a margin of about
# 0.6 um, while long straps stay whole. The window is the grid cell that the cut layers'
# extents overlap most, or, in a clip of straps alone, the one under the straps' common area.
def window_cell(path, columns, rows, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    cut = []
    common = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() <= pitch_x + 1.5 and box.height() <= pitch_y + 1.5:
            cut.append(box)
        else:
            common = box if common is None else common & box
    if not cut:
        if common is None or common.empty():
            fail(f"{path} holds no shapes that place it")
        cut = [common]
    overlaps = {}
    for box in cut:
        for column in range(max(0, int(box.left // pitch_x)), min(columns, int(box.right // pitch_x) + 1)):
            for row in range(max(0, int(box.bottom // pitch_y)), min(rows, int(box.top // pitch_y) + 1)):
                cell = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
                overlap = cell & box
                if not overlap.empty():
                    overlaps[(column, row)] = overlaps.get((column, row), 0.0) + overlap.area()
    if not overlaps:
        fail(f"{path} lies outside the die")
    return max(overlaps, key=overlaps.get)


def main():
    if len(sys.argv) < 4:
        fail("usage: drc_windows.py WIDTH_UM HEIGHT_UM RUN_FOLDER...")
    width = float(sys.argv[1])
    height = float(sys.argv[2])
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    pitch_x = width / columns
    pitch_y = height / rows
    judged = set()
    for folder in sys.argv[3:]:
        clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not clips:
            fail(f"{folder} has no DRC windows")
        cells = {window_cell(path, columns, rows, pitch_x, pitch_y) for path in clips}
        if len(cells) != len(clips):
            fail(f"{folder}: {len(clips)} windows fall on {len(cells)} grid cells")
        judged |= cells
        print(f"{folder}: {len(cells)} windows, {len(judged)} of {columns * rows} judged so far "
              f"({100.0 * len(judged) / (columns * rows):.1f} %)")

    # MAP
    # North at the top, one character a window: '#' judged, '.' not.
    for row in reversed(range(rows)):
        print("".join("#" if (column, row) in judged else "." for column in range(columns)))

    # CELLS IN THE JUDGED WINDOWS
    # With DRC_WINDOWS_DEF and DRC_WINDOWS_MASTERS (a regular expression), the placed
    # instances of those masters are counted by the window that holds their origin.
    def_path = os.environ.get("DRC_WINDOWS_DEF")
    if def_path:
        masters = re.compile(os.environ.get("DRC_WINDOWS_MASTERS", "."))
        units = None
        total = 0
        inside = 0
        with open(def_path) as handle:
            for line in handle:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"\s*- \S+ (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found and masters.fullmatch(found.group(1)):
                    if units is None:
                        fail(f"{def_path} places cells before its UNITS line")
                    x = int(found.group(2)) / units
                    y = int(found.group(3)) / units
                    total += 1
                    inside += (min(columns - 1, int(x // pitch_x)), min(rows - 1, int(y // pitch_y))) in judged
        if not total:
            fail(f"{def_path} places no instance of {masters.pattern}")
        print(f"{inside} of {total} instances of {masters.pattern} lie in judged windows")


if __name__ == "__main__":
    main()
