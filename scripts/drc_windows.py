#!/usr/bin/env python3
"""Union of the layout windows that sign-off's DRC draws covered.

usage: drc_windows.py DEF MACRO_LEF... -- DRC_FOLDER...

Each DRC folder holds the window*.gds clips of one draw. A clip is placed on the die's grid of
14 x 21 windows (294) by the centre of the box around its clipped layers, those whose shapes span
less than 12 um: a window with its halo is about 11.2 um wide, and the top-metal straps that the
clip leaves whole span several windows. Windows never drawn are
listed with what covers them (a macro, the monitor keep-out, or neither).
"""
import re
import sys
from pathlib import Path

import klayout.db as kdb

COLUMNS = 14
ROWS = 21
KEEPOUT_UM = 24.0
CLIPPED_UM = 12.0


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


def read_die_and_macros(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail("no macro size in the LEF files")
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        fail(f"no units or die area in {def_path}")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) / scale, int(y) / scale
            macros.append((name, left, bottom, left + width, bottom + height))
    if not macros:
        fail(f"no macro placed in {def_path}")
    return die_box, macros


def window_index(gds_path, die_box):
    layout = kdb.Layout()
    layout.read(str(gds_path))
    top = layout.top_cell()
    width = (die_box[2] - die_box[0]) / COLUMNS
    height = (die_box[3] - die_box[1]) / ROWS
    box = None
    for layer in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        layer_box = region.bbox().to_dtype(layout.dbu)
        if layer_box.width() > CLIPPED_UM or layer_box.height() > CLIPPED_UM:
            continue
        box = layer_box if box is None else box + layer_box
    if box is None:
        fail(f"{gds_path} holds no clipped layer to place it by")
    column = int((box.center().x - die_box[0]) // width)
    row = int((box.center().y - die_box[1]) // height)
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        fail(f"{gds_path} lies outside the die")
    return column, row


def main(arguments):
    if "--" not in arguments:
        fail("usage: drc_windows.py DEF MACRO_LEF... -- DRC_FOLDER...")
    split = arguments.index("--")
    inputs, folders = arguments[:split], arguments[split + 1:]
    if len(inputs) < 2 or not folders:
        fail("usage: drc_windows.py DEF MACRO_LEF... -- DRC_FOLDER...")
    die_box, macros = read_die_and_macros(inputs[0], inputs[1:])

    covered = {}
    for folder in folders:
        clips = sorted(Path(folder).glob("window*.gds"))
        if not clips:
            fail(f"no window in {folder}")
        drawn = {window_index(clip, die_box) for clip in clips}
        if len(drawn) != len(clips):
            fail(f"{folder}: {len(clips)} windows fall on {len(drawn)} grid places")
        print(f"{folder}: {len(clips)} windows")
        for window in drawn:
            covered.setdefault(window, []).append(folder)

    width = (die_box[2] - die_box[0]) / COLUMNS
    height = (die_box[3] - die_box[1]) / ROWS
    never = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            if (column, row) in covered:
                continue
            left, bottom = die_box[0] + column * width, die_box[1] + row * height
            right, top = left + width, bottom + height
            area = width * height
            macro_share = sum(max(0.0, min(right, x2) - max(left, x1)) * max(0.0, min(top, y2) - max(bottom, y1))
                              for _, x1, y1, x2, y2 in macros) / area
            keepout = (max(0.0, right - max(left, die_box[2] - KEEPOUT_UM))
                       * max(0.0, top - max(bottom, die_box[3] - KEEPOUT_UM))) / area
            if macro_share >= 0.5:
                where = "macro"
            elif keepout >= 0.5:
                where = "keep-out"
            else:
                where = "logic"
            never.append((column, row, where, macro_share, keepout))

    total = COLUMNS * ROWS
    print(f"union: {len(covered)} of {total} windows drawn at least once")
    counts = {}
    for _, _, where, _, _ in never:
        counts[where] = counts.get(where, 0) + 1
    print(f"never drawn: {len(never)} ({', '.join(f'{key} {value}' for key, value in sorted(counts.items()))})")
    for column, row, where, macro_share, keepout in never:
        print(f"  window column {column} row {row} ({column * width:.1f}, {row * height:.1f} um): "
              f"{where}, {macro_share:.0%} macro, {keepout:.0%} keep-out")


if __name__ == "__main__":
    main(sys.argv[1:])
