#!/usr/bin/env python3
"""A partition's SPEF made ready for flat timing of the top.

    spef_port_caps.py PARTITION.spef OUT.spef

Flat timing reads the top's SPEF and then the partition's once per copy
(read_spef -path u_xpN). OpenSTA joins each boundary net's two networks at
the partition's pin, but it drops every coupling capacitor that the
partition's SPEF attaches to the net's port node: the port is a hierarchical
pin in the flat design, and such a capacitor is neither kept on the node nor
grounded. On the last layout a partition output lost 0.81 of its 2.37 fF of
wire that way (runs/handoff_views.rst). Grounded capacitors on the port node
are kept, and the timer grounds every coupling capacitor anyway (no
crosstalk analysis), so this script rewrites each coupling capacitor in a
net's *CAP section whose node in that net is one of the net's own ports as a
grounded capacitor on the port node, with the same value. Nothing else
changes: every net keeps its total, and the other net's copy of the same
capacitor, which the timer keeps, stays as it is.

The copy starts with a comment that names this script, and flat timing
refuses a partition SPEF without it. The counts go to stderr.
"""

import sys

MARK = "// coupling capacitors on port nodes grounded by scripts/spef_port_caps.py"


def convert(source, target):
    nets = converted = 0
    moved = 0.0
    ports = set()
    section = None
    header_done = False
    with open(source) as lines, open(target, "w") as out:
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if not header_done:
                out.write(line)
                if stripped.startswith("*SPEF"):
                    out.write(MARK + "\n")
                    header_done = True
                continue
            if stripped.startswith("*D_NET"):
                nets += 1
                ports = set()
                section = None
            elif stripped == "*CONN":
                section = "conn"
            elif stripped == "*CAP":
                section = "cap"
            elif stripped in ("*RES", "*INDUC") or stripped.startswith("*END"):
                section = None
            elif section == "conn" and stripped.startswith("*P "):
                words = stripped.split()
                if len(words) < 3:
                    sys.exit(f"{source}:{number}: unreadable port line: {stripped}")
                ports.add(words[1])
            elif section == "cap" and stripped and not stripped.startswith("//"):
                words = stripped.split()
                if len(words) == 4:
                    index, first, second, value = words
                    own = [node for node in (first, second) if node in ports]
                    if len(own) == 1:
                        try:
                            moved += float(value)
                        except ValueError:
                            sys.exit(f"{source}:{number}: unreadable capacitance: {stripped}")
                        converted += 1
                        out.write(f"{index} {own[0]} {value}\n")
                        continue
                elif len(words) != 3:
                    sys.exit(f"{source}:{number}: unreadable capacitor line: {stripped}")
            out.write(line)
    if not header_done:
        sys.exit(f"{source}: no *SPEF header")
    if nets == 0:
        sys.exit(f"{source}: no nets")
    return nets, converted, moved


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2].strip())
    nets, converted, moved = convert(sys.argv[1], sys.argv[2])
    sys.stderr.write(f"spef_port_caps: {nets} nets, {converted} coupling capacitors on port nodes "
                     f"grounded ({moved:.6g} in the file's unit)\n")


if __name__ == "__main__":
    main()
