#!/usr/bin/env python3
"""Ports of a block in its database, abstract, netlist and Liberty views, compared."""

import argparse
import re
import sys

DBU = 1000

# Edges of the top's pins (doc/integration.rst, Outline and pins)
MESH_SIDES = [
    (r"agent[0-3]_", "south"),
    (r"agent[4-7]_", "north"),
    (r"mem[01]_", "west"),
    (r"mem[23]_", "east"),
    (r"", "west"),
]


def box(words):
    return tuple(round(float(word) * DBU) for word in words)


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_shapes(path, kind):
    """Pins and obstructions of a database dump (kind db) or a LEF dump (kind lef)."""
    shapes = {"outline": None, "pins": {}, "obstructions": {}, "straps": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if kind == "db" and words[0] == "die" and len(words) == 5:
                shapes["outline"] = box(words[1:])
            elif kind == "lef" and words[0] == "size" and len(words) == 3:
                shapes["outline"] = (0, 0) + box(words[1:])
            elif words[0] == "pin" and len(words) == 9:
                name, direction, use, layer = words[1:5]
                pin = shapes["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": set()})
                pin["shapes"].add((layer, box(words[5:])))
            elif words[0] == "obstruction" and len(words) == 6:
                shapes["obstructions"].setdefault(words[1], []).append(box(words[2:]))
            elif kind == "db" and words[0] == "strap" and len(words) == 8:
                shapes["straps"].setdefault((words[1], words[2]), set()).add((words[3], box(words[4:])))
            else:
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if shapes["outline"] is None:
        sys.exit(f"{path}: no outline")
    return shapes


def read_netlist_ports(path):
    ports = {}
    with open(path) as lines:
        for line in lines:
            name, direction = line.split()
            ports[name] = direction.upper()
    return ports


def read_liberty_pins(path):
    pins = {}
    pin = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r'\s*pin\("(.+)"\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
            if match and pin is not None and pin not in pins:
                pins[pin] = match.group(1).upper()
    if not pins:
        sys.exit(f"{path}: no pins")
    return pins


def side_of(rect, outline):
    sides = []
    if rect[0] <= outline[0]:
        sides.append("west")
    if rect[2] >= outline[2]:
        sides.append("east")
    if rect[1] <= outline[1]:
        sides.append("south")
    if rect[3] >= outline[3]:
        sides.append("north")
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database dump (flow/handoff/db_dump.tcl)")
    parser.add_argument("--lef", required=True, help="LEF dump (flow/handoff/lef_dump.tcl)")
    parser.add_argument("--netlist", required=True, help="port list (flow/handoff/wrapper.py --ports)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--mesh", action="store_true", help="the top: its pin edges, supply mesh and M7 reserve")
    parser.add_argument("--label", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    db = read_shapes(args.db, "db")
    lef = read_shapes(args.lef, "lef")
    netlist = read_netlist_ports(args.netlist)
    problems = []
    lines = [f"Ports of {args.label}: database, abstract, netlist and {len(args.liberty)} Liberty views", ""]

    if db["outline"] != lef["outline"]:
        problems.append(f"abstract size {lef['outline']} differs from the database's outline {db['outline']}")

    # Names and directions
    db_signals = {name: pin for name, pin in db["pins"].items() if pin["use"] == "SIGNAL"}
    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    views = {"abstract": {name: pin["direction"] for name, pin in lef_signals.items()}, "netlist": netlist}
    for path in args.liberty:
        views[path.rsplit("/", 1)[-1]] = read_liberty_pins(path)
    reference = {name: pin["direction"] for name, pin in db_signals.items()}
    lines.append(f"{'view':<34} {'ports':>6} {'inputs':>7} {'outputs':>8} {'missing':>8} {'extra':>6} {'direction':>10}")
    lines.append(f"{'database':<34} {len(reference):>6} {sum(d == 'INPUT' for d in reference.values()):>7} "
                 f"{sum(d == 'OUTPUT' for d in reference.values()):>8} {'':>8} {'':>6} {'':>10}")
    for view, ports in views.items():
        missing = sorted(set(reference) - set(ports))
        extra = sorted(set(ports) - set(reference))
        wrong = sorted(name for name in set(reference) & set(ports) if ports[name] != reference[name])
        lines.append(f"{view:<34} {len(ports):>6} {sum(d == 'INPUT' for d in ports.values()):>7} "
                     f"{sum(d == 'OUTPUT' for d in ports.values()):>8} {len(missing):>8} {len(extra):>6} {len(wrong):>10}")
        if missing:
            problems.append(f"{view}: {len(missing)} ports of the database missing, such as {' '.join(missing[:3])}")
        if extra:
            problems.append(f"{view}: {len(extra)} ports not in the database, such as {' '.join(extra[:3])}")
        for name in wrong[:5]:
            problems.append(f"{view}: {name} is {ports[name]}, {reference[name]} in the database")
        if len(wrong) > 5:
            problems.append(f"{view}: {len(wrong)} ports with the wrong direction in all")
    lines.append("")

    # Layers and shapes of the signal pins
    moved = sorted(name for name in set(db_signals) & set(lef_signals) if db_signals[name]["shapes"] != lef_signals[name]["shapes"])
    for name in moved[:5]:
        problems.append(f"abstract: pin {name} has {sorted(lef_signals[name]['shapes'])}, "
                        f"the database {sorted(db_signals[name]['shapes'])}")
    if len(moved) > 5:
        problems.append(f"abstract: {len(moved)} pins differ in layer or shape in all")
    layers = {}
    sides = {}
    for name, pin in lef_signals.items():
        for layer, rect in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
            for side in side_of(rect, lef["outline"]) or ["inside"]:
                sides[side] = sides.get(side, 0) + 1
    lines.append("Signal pin shapes of the abstract by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    lines.append("and by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    if args.mesh:
        # Edges
        wrong_side = []
        for name, pin in sorted(lef_signals.items()):
            expected = next(side for pattern, side in MESH_SIDES if re.match(pattern, name))
            for _, rect in pin["shapes"]:
                if expected not in side_of(rect, lef["outline"]):
                    wrong_side.append(f"{name} ({'/'.join(side_of(rect, lef['outline'])) or 'inside'}, not {expected})")
        for entry in wrong_side[:5]:
            problems.append(f"abstract: pin {entry}")
        if len(wrong_side) > 5:
            problems.append(f"abstract: {len(wrong_side)} pins on the wrong edge in all")

        # Supply pins: the database's M8 and M9 straps, on nothing else
        for (net, use), straps in sorted(db["straps"].items()):
            expected = {(layer, rect) for layer, rect in straps if layer in ("M8", "M9")}
            pin = lef["pins"].get(net)
            if pin is None or pin["use"] != use or pin["direction"] != "INOUT":
                problems.append(f"abstract: no INOUT {use} pin {net}")
                continue
            if pin["shapes"] != expected:
                problems.append(f"abstract: {net} has {len(pin['shapes'])} shapes, the database's M8 and M9 straps {len(expected)}")
            lines.append(f"Supply pin {net} ({use}): {len(pin['shapes'])} shapes, "
                         f"{sum(layer == 'M8' for layer, _ in pin['shapes'])} on M8 and {sum(layer == 'M9' for layer, _ in pin['shapes'])} on M9")

        # Obstructions
        outline = lef["outline"]
        obstructions = lef["obstructions"]
        for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
            covered = sum(area(rect) for rect in obstructions.get(layer, []))
            if covered != area(outline):
                problems.append(f"abstract: {layer} is obstructed over {covered / area(outline):.1%} of the outline, not all of it")
        bands = db["obstructions"].get("M7", [])
        if not bands:
            problems.append("database: no M7 reserve")
        m7 = obstructions.get("M7", [])
        crossing = [rect for rect in m7 if any(overlaps(rect, band) for band in bands)]
        if crossing:
            problems.append(f"abstract: {len(crossing)} M7 obstructions lie in the chip's reserved bands")
        if sum(area(rect) for rect in m7) + sum(area(band) for band in bands) != area(outline):
            problems.append("abstract: M7 obstructions and the reserved bands do not tile the outline")
        lines.append(f"M7: {len(bands)} reserved bands open ({sum(area(band) for band in bands) / area(outline):.1%} of the area), "
                     f"{len(m7)} obstructions")
        for layer in ("M8", "M9"):
            straps = [rect for shapes in db["straps"].values() for strap_layer, rect in shapes if strap_layer == layer]
            blocked = obstructions.get(layer, [])
            if any(overlaps(rect, strap) for rect in blocked for strap in straps):
                problems.append(f"abstract: a {layer} obstruction covers a supply strap")
            if sum(area(rect) for rect in blocked) + sum(area(strap) for strap in straps) != area(outline):
                problems.append(f"abstract: {layer} obstructions and straps do not tile the outline")
            lines.append(f"{layer}: {len(straps)} supply straps, {len(blocked)} obstructions between them")
        for layer in sorted(set(obstructions) - {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"}):
            problems.append(f"abstract: unexpected obstruction layer {layer}")

    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("FAIL" if problems else "PASS")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
