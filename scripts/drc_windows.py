"""Counts the die's 10 um windows that signoff's DRC draws ran on.

signoff runs the deck on a draw of the die's windows and writes each
window's cut layout as drc/windowN.gds in its run folder. A cut holds every
shape that touches the window enlarged by its margin, whole, so long rails
and straps run far past it; the vias, which are small, do not. The centre of
the vias' extent in a cut names its window. Usage:

    python scripts/drc_windows.py FINAL.gds RUN_FOLDER [RUN_FOLDER ...]

prints each run folder's windows and the count of distinct windows so far,
then a map of the die, north up: '#' a window that some draw ran on, '.' one
that none did.
It stops with an error on a folder without cuts, a cut without vias or with
vias spread over more than a window, and a draw whose cuts do not name as
many distinct windows as it has cuts.
"""

import math
import pathlib
import sys

import klayout.db as kdb

WINDOW_UM = 10.0
# the via layers of the kit's GDS map (V1 to V6)
VIA_LAYERS = {21, 25, 35, 45, 55, 65}
# a window enlarged by signoff's margin (0.6 um each side) and a via's width
MAX_EXTENT_UM = 12.0


def read_top(path):
    layout = kdb.Layout()
    layout.read(str(path))
    return layout, layout.top_cell()


def via_extent(path):
    layout, top = read_top(path)
    extent = kdb.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIA_LAYERS:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() < 1 and box.height() < 1:
                extent += box
    return extent


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    final, folders = pathlib.Path(argv[1]), [pathlib.Path(each) for each in argv[2:]]
    if not final.is_file():
        sys.exit(f"drc windows: cannot read {final}")
    _, top = read_top(final)
    die = top.dbbox()
    columns, lines = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
    pitch_x, pitch_y = die.width() / columns, die.height() / lines
    seen = set()
    for folder in folders:
        cuts = sorted((folder / "drc").glob("window*.gds"))
        if not cuts:
            sys.exit(f"drc windows: error: no cut layouts in {folder}/drc")
        squares = set()
        for cut in cuts:
            extent = via_extent(cut)
            if extent.empty() or extent.width() > MAX_EXTENT_UM or extent.height() > MAX_EXTENT_UM:
                sys.exit(f"drc windows: error: {cut}: its vias span {extent}, which is no window")
            centre = extent.center()
            squares.add((int((centre.x - die.left) // pitch_x), int((centre.y - die.bottom) // pitch_y)))
        if len(squares) != len(cuts):
            sys.exit(f"drc windows: error: {folder}: {len(cuts)} cuts name {len(squares)} windows")
        seen |= squares
        print(f"{folder}: {len(cuts)} windows, {len(seen)} distinct so far")
    print(f"drc windows: {len(seen)} of the die's {columns * lines} windows")
    for line in reversed(range(lines)):
        print("".join("#" if (column, line) in seen else "." for column in range(columns)))


if __name__ == "__main__":
    main(sys.argv)
