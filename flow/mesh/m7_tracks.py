#!/usr/bin/env python3
"""Use of the M7 tracks in a routed DEF: the chip's reserved bands, the grid
straps, signal wires and what is left free. Fails if a signal wire lies in a
reserved band or the DEF lacks what the count needs."""

import re
import sys

LAYER = "M7"
# A track is taken by a strap when a minimum-width wire on it would come
# closer than the minimum spacing to the strap.
HALF_WIDTH = 0.016
SPACING = 0.032


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    tracks = re.search(r"TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+%s\s*;" % LAYER, text)
    if not (units and die and tracks):
        sys.exit("m7_tracks.py: %s has no UNITS, DIEAREA or %s X tracks" % (path, LAYER))
    return text, int(units.group(1)), [int(value) for value in die.groups()], [int(value) for value in tracks.groups()]


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def blockages(text):
    boxes = []
    for statement in section(text, "BLOCKAGES").split(";"):
        if re.search(r"-\s*LAYER\s+%s\b" % LAYER, statement):
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                x1, y1, x2, y2 = (int(value) for value in box)
                boxes.append((min(x1, x2), max(x1, x2)))
    return boxes


def segments(body):
    """Vertical wire segments on the layer, as (x, y1, y2, width or None)."""
    found = []
    for routed in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", body):
        tokens = routed.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != LAYER:
            continue
        width = int(tokens[1]) if len(tokens) > 1 and tokens[1].isdigit() else None
        points = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                index = tokens.index(")", index) + 1
            elif tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = tokens.index(")", index) + 1
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2 and y1 != y2:
                found.append((x1, min(y1, y2), max(y1, y2), width))
    return found


def nets(body):
    return [statement for statement in re.split(r"^\s*-\s", body, flags=re.M)[1:]]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: m7_tracks.py ROUTED.def")
    text, dbu, die, tracks = read_def(sys.argv[1])
    start, count, step = tracks
    positions = [start + index * step for index in range(count)]
    height = die[3] - die[1]

    bands = blockages(text)
    if not bands:
        sys.exit("m7_tracks.py: no %s routing blockage, so the reserved bands are missing" % LAYER)
    reserved = {x for x in positions if any(left <= x <= right for left, right in bands)}

    keep_out = round((HALF_WIDTH + SPACING) * dbu)
    straps = set()
    for statement in nets(section(text, "SPECIALNETS")):
        for x, _, _, width in segments(statement):
            if width is None or width <= 2 * HALF_WIDTH * dbu:
                continue
            left, right = x - width // 2 - keep_out, x + width // 2 + keep_out
            straps.update(p for p in positions if left < p < right)
    straps -= reserved

    used = set()
    length = 0
    intruders = []
    for statement in nets(section(text, "NETS")):
        name = statement.split()[0]
        for x, y1, y2, _ in segments(statement):
            length += y2 - y1
            used.add(x)
            if any(left <= x <= right for left, right in bands):
                intruders.append(name)
    signal_tracks = (used & set(positions)) - reserved - straps
    off_track = used - set(positions)
    free = count - len(reserved) - len(straps) - len(signal_tracks)

    print("M7 tracks (%.3f um pitch) over %.3f um" % (step / dbu, (die[2] - die[0]) / dbu))
    print("%-28s %6s %7s" % ("", "tracks", "share"))
    for label, value in (("all", count), ("chip reservation", len(reserved)), ("grid straps", len(straps)),
                         ("signal wires", len(signal_tracks)), ("free", free)):
        print("%-28s %6d %6.1f%%" % (label, value, 100.0 * value / count))
    open_length = (count - len(reserved) - len(straps)) * height
    print("signal wire on M7: %.1f um, %.2f%% of the length of the tracks left for signals"
          % (length / dbu, 100.0 * length / open_length if open_length else 0.0))
    if off_track:
        print("signal wires off the track grid: %d" % len(off_track))
    if intruders:
        print("signal wires in the chip reservation: %d nets, first %s" % (len(set(intruders)), sorted(set(intruders))[0]))
        sys.exit(1)


if __name__ == "__main__":
    main()
