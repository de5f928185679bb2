#!/usr/bin/env python3
"""Two scan flops of one chain trade their SI nets.

The chain then skips the flops between them, and those flops form a loop of
their own, so only that chain may fail.

usage: scan_link_swapped.py NETLIST CHAIN_RECORD CHAIN OUTPUT
"""

import re
import sys


def statement(text, name):
    """Span of the instance statement of one escaped instance name."""
    match = re.search(r"\\" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end


def main():
    source, record, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    with open(record) as handle:
        flops = [line.split(None, 1)[1].strip().replace("\\", "")
                 for line in handle if line.strip() and int(line.split()[0]) == chain]
    if len(flops) < 20:
        sys.exit(f"chain {chain} has {len(flops)} flops")
    first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 3]

    with open(source) as handle:
        text = handle.read()
    spans = sorted([statement(text, first), statement(text, second)])
    connections = []
    for start, end in spans:
        found = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not found:
            sys.exit("no SI connection")
        connections.append((start + found.start(1), start + found.end(1), found.group(1)))

    (start_a, end_a, net_a), (start_b, end_b, net_b) = connections
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"chain {chain}: SI of {first} and {second} swapped ({net_a.strip()}, {net_b.strip()})")


if __name__ == "__main__":
    main()
