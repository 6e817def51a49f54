import glob
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


# Sign-off cuts the die into windows of about 10 um and runs the deck on a draw of them, one
# GDS clip per window. A clip keeps whole every shape that touches its window, so the window
# is the grid cell, near the shapes' median centre, that most shapes touch. Long straps touch
# several cells alike, and then the shapes' area inside each cell decides.
def window_cell(path, columns, rows, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = db.Region()
    shapes.merged_semantics = False
    centres_x = []
    centres_y = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        centres_x.append(box.center().x)
        centres_y.append(box.center().y)
        shapes.insert(top.begin_shapes_rec(index))
    if not centres_x:
        fail(f"{path} holds no shapes")
    guess_column = int(statistics.median(centres_x) // pitch_x)
    guess_row = int(statistics.median(centres_y) // pitch_y)
    scores = []
    for column in range(guess_column - 3, guess_column + 4):
        for row in range(guess_row - 3, guess_row + 4):
            if not (0 <= column < columns and 0 <= row < rows):
                continue
            cell = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
            cell_region = db.Region(cell.to_itype(layout.dbu))
            touching = shapes.interacting(cell_region).count()
            scores.append([touching, 0, column, row, cell_region])
    if not scores or max(score[0] for score in scores) == 0:
        fail(f"{path} lies outside the die")
    best_touching = max(score[0] for score in scores)
    tied = [score for score in scores if score[0] == best_touching]
    if len(tied) > 1:
        for score in tied:
            score[1] = (shapes & score[4]).area()
    best = max(tied, key=lambda score: score[1])
    return best[2], best[3]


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


if __name__ == "__main__":
    main()
