#!/usr/bin/env python3
"""Abstract LEF of mesh for chip integration, from OpenROAD's abstract and the database's geometry."""

import argparse
import sys

DBU = 1000
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SUPPLY_LAYERS = ["M8", "M9"]


def to_dbu(values):
    return tuple(round(float(value) * DBU) for value in values)


def read_geometry(path):
    geometry = {"die": None, "bands": [], "straps": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "die" and len(words) == 5:
                geometry["die"] = to_dbu(words[1:])
            elif words[0] == "obstruction" and len(words) == 6:
                if words[1] == "M7":
                    geometry["bands"].append(to_dbu(words[2:]))
            elif words[0] == "strap" and len(words) == 8:
                net, use, layer = words[1:4]
                geometry["straps"].setdefault((net, use), {}).setdefault(layer, []).append(to_dbu(words[4:]))
            elif words[0] == "pin" and len(words) == 9:
                pass
            else:
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if geometry["die"] is None:
        sys.exit(f"{path}: no die line")
    if not geometry["bands"]:
        sys.exit(f"{path}: no M7 obstructions, so the chip reservation is missing")
    return geometry


def uncovered(outline, boxes):
    """Rectangles of the outline that no box covers, merged along y."""
    x1, y1, x2, y2 = outline
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({y1, y2} | {box[1] for box in clipped} | {box[3] for box in clipped})
    slabs = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in clipped if box[1] <= low and box[3] >= high)
        gaps = []
        left = x1
        for start, end in spans:
            if start > left:
                gaps.append((left, start))
            left = max(left, end)
        if left < x2:
            gaps.append((left, x2))
        if slabs and slabs[-1][2] == gaps and slabs[-1][1] == low:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, gaps])
    return [(start, low, end, high) for low, high, gaps in slabs for start, end in gaps]


def um(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def rect_line(box, indent):
    return f"{indent}RECT  {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;"


def split_raw(path):
    """Header lines and signal pin blocks of the raw abstract."""
    header, pins = [], []
    block = None
    name = None
    in_macro = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                in_macro = True
                header.append(line.rstrip("\n"))
                continue
            if not in_macro:
                header.append(line.rstrip("\n"))
                continue
            if words[:1] == ["PIN"]:
                block, name = [line.rstrip("\n")], words[1]
                continue
            if block is not None:
                block.append(line.rstrip("\n"))
                if words == ["END", name]:
                    pins.append((name, block))
                    block = None
                continue
            if words[:1] in (["FOREIGN"], ["CLASS"], ["SIZE"], ["ORIGIN"], ["SYMMETRY"]):
                header.append(line.rstrip("\n"))
            elif words and words[0] not in ("OBS", "END", "LAYER", "RECT", "POLYGON"):
                sys.exit(f"{path}: unexpected line in the macro: {line.rstrip()}")
    return header, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("geometry")
    parser.add_argument("output")
    args = parser.parse_args()

    geometry = read_geometry(args.geometry)
    header, pins = split_raw(args.raw)
    die = geometry["die"]
    supplies = geometry["straps"]
    if {use for _, use in supplies} != {"POWER", "GROUND"}:
        sys.exit(f"{args.geometry}: supply straps of both POWER and GROUND nets are needed, found {sorted(supplies)}")

    out = ["# Abstract of mesh for chip integration, written by flow/handoff/abstract.py"]
    out += header

    # Signal pins as OpenROAD wrote them
    signal_names = {name for (name, _) in supplies}
    for name, block in pins:
        if name in signal_names:
            continue
        out += block

    # Supply pins: the M8 and M9 straps
    for (net, use), layers in sorted(supplies.items()):
        out.append(f"  PIN {net}")
        out.append("    DIRECTION INOUT ;")
        out.append(f"    USE {use} ;")
        out.append("    PORT")
        for layer in SUPPLY_LAYERS:
            boxes = sorted(layers.get(layer, []))
            if not boxes:
                sys.exit(f"{args.geometry}: {net} has no straps on {layer}")
            out.append(f"      LAYER {layer} ;")
            out += [rect_line(box, "        ") for box in boxes]
        out.append("    END")
        out.append(f"  END {net}")

    # Obstructions
    # M1 to M6 are closed, M7 is open only in the reserved bands, and M8
    # and M9 are closed between the straps, which carry power only.
    out.append("  OBS")
    for layer in BLOCKED_LAYERS:
        out.append(f"    LAYER {layer} ;")
        out.append(rect_line(die, "      "))
    out.append("    LAYER M7 ;")
    out += [rect_line(box, "      ") for box in uncovered(die, geometry["bands"])]
    for layer in SUPPLY_LAYERS:
        straps = [box for layers in supplies.values() for box in layers.get(layer, [])]
        out.append(f"    LAYER {layer} ;")
        out += [rect_line(box, "      ") for box in uncovered(die, straps)]
    out.append("  END")
    out.append("END mesh")
    out.append("")
    out.append("END LIBRARY")

    with open(args.output, "w") as lef:
        lef.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
