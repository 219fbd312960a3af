#!/usr/bin/env python3
"""Windows of the die that one or more sign-off DRC draws have checked.

Each argument is the report.json of a run with the drc check, such as
signoff run signoff/dsc_culler.toml --only drc --seed N --out DIR.
"""

import argparse
import json
import math
import re
import struct
import sys
from pathlib import Path

WINDOW_UM = 10.0

# The deck keeps every shape near a window whole, up to about half a micron
# outside it, so a window is the grid square that all its shapes reach. The one
# exception is the nearest tap cell (32 shapes), which is added even from outside.
REACH_UM = 1.0
MISSES_AT_MOST = 64
RIVAL_MISSES_AT_LEAST = 500


class Unreadable(Exception):
    pass


def gds_real(data):
    value = int.from_bytes(data, "big")
    sign = -1 if value >> 63 else 1
    exponent = (value >> 56) & 0x7F
    return sign * (value & ((1 << 56) - 1)) / 2 ** 56 * 16.0 ** (exponent - 64)


# micrometres per database unit, and the box of every shape in database units
def shape_boxes(path):
    data = path.read_bytes()
    at, unit, boxes, width = 0, None, [], 0
    while at + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, at)
        if length < 4 or at + length > len(data):
            raise Unreadable(f"{path}: broken record at byte {at}")
        body = data[at + 4:at + length]
        if kind == 0x03:
            unit = gds_real(body[8:16]) * 1e6
        elif kind in (0x0A, 0x0B):
            raise Unreadable(f"{path}: holds cell references, not flat shapes")
        elif kind in (0x08, 0x09, 0x0C, 0x2D):
            width = 0
        elif kind == 0x0F:
            width = abs(struct.unpack(">i", body[:4])[0]) // 2
        elif kind == 0x10:
            points = struct.unpack(f">{len(body) // 4}i", body)
            xs, ys = points[0::2], points[1::2]
            boxes.append((min(xs) - width, min(ys) - width, max(xs) + width, max(ys) + width))
        elif kind == 0x04:
            break
        at += length
    if unit is None or not boxes:
        raise Unreadable(f"{path}: no units or no shapes")
    return unit, boxes


# columns, lines, column and line of the window that one cut GDS holds
def locate(path):
    unit, boxes = shape_boxes(path)
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    reach = REACH_UM / unit

    def square(low, high, start, end):
        count = math.ceil(round((end - start) * unit, 3) / WINDOW_UM)
        pitch = (end - start) / count
        votes = [0] * (count + 1)
        for first, last in zip(low, high):
            lowest = max(0, math.ceil((first - reach - start) / pitch) - 1)
            highest = min(count - 1, math.floor((last + reach - start) / pitch))
            if lowest <= highest:
                votes[lowest] += 1
                votes[highest + 1] -= 1
        running, tally = 0, []
        for vote in votes[:count]:
            running += vote
            tally.append(running)
        order = sorted(range(count), key=lambda index: -tally[index])
        misses = len(boxes) - tally[order[0]]
        rival = len(boxes) - tally[order[1]] if count > 1 else len(boxes)
        if misses > MISSES_AT_MOST or rival < RIVAL_MISSES_AT_LEAST:
            raise Unreadable(f"{path}: no single window ({misses} and {rival} of {len(boxes)} shapes "
                             f"miss the two likeliest squares)")
        return count, order[0]

    columns, column = square([b[0] for b in boxes], [b[2] for b in boxes], left, right)
    lines, line = square([b[1] for b in boxes], [b[3] for b in boxes], bottom, top)
    return columns, lines, column, line


# the GDS digest, grid, drc status and windows of one report
def draw(report_path):
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{report_path}: {error}")
    drc = report.get("checks", {}).get("drc") if isinstance(report, dict) else None
    if not drc or not drc.get("items"):
        raise Unreadable(f"{report_path}: has no drc section")

    gds = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
    deck = [item["text"] for item in drc["items"] if item.get("name") == "deck"]
    found = re.search(r"markers in (\S+)/violations\.txt", deck[0]) if deck else None
    if len(gds) != 1 or not found:
        raise Unreadable(f"{report_path}: names no single GDS or no drc folder")
    folder = Path(found.group(1))
    if not folder.is_dir():
        folder = Path(report_path).parent / "drc"

    cuts = sorted(folder.glob("window*.gds"), key=lambda cut: int(re.sub(r"\D", "", cut.stem) or -1))
    if not cuts:
        raise Unreadable(f"{report_path}: no window*.gds in {folder}")
    located = [locate(cut) for cut in cuts]
    grids = {(columns, lines) for columns, lines, _, _ in located}
    if len(grids) != 1:
        raise Unreadable(f"{report_path}: windows of different grids {sorted(grids)}")
    columns, lines = grids.pop()
    total = columns * lines

    ran = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    ran = [match for match in ran if match]
    expected = (int(ran[0].group(1)), int(ran[0].group(2))) if ran else (total, total)
    windows = {(column, line) for _, _, column, line in located}
    if expected != (len(windows), total):
        raise Unreadable(f"{report_path}: found {len(windows)} of {total} windows, "
                         f"the report says {expected[0]} of {expected[1]}")
    return gds[0], (columns, lines), drc.get("status", "?"), windows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", metavar="report.json")
    parser.add_argument("--list", action="store_true", help="print the windows covered and those left")
    options = parser.parse_args()

    covered, layouts, grids = set(), set(), set()
    try:
        for report in options.reports:
            gds, grid, status, windows = draw(report)
            layouts.add(gds)
            grids.add(grid)
            fresh = windows - covered
            covered |= windows
            print(f"{report}: drc {status}, {len(windows)} windows, {len(fresh)} new, {len(covered)} so far")
    except Unreadable as error:
        print(f"drc windows: FAIL: {error}")
        return 1

    # draws of different layouts check different shapes, so their windows don't add up
    if len(layouts) != 1 or len(grids) != 1:
        print(f"drc windows: FAIL: the reports are of {len(layouts)} layouts")
        return 1

    columns, lines = grids.pop()
    left = sorted(set((column, line) for column in range(columns) for line in range(lines)) - covered)
    if options.list:
        print("covered: " + " ".join(f"c{column}r{line}" for column, line in sorted(covered)))
        print("left: " + " ".join(f"c{column}r{line}" for column, line in left))
    print(f"drc windows: {len(covered)} of {columns * lines} covered by {len(options.reports)} reports "
          f"(grid of {columns} by {lines}, column and line from the lower left)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
