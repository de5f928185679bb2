#!/usr/bin/env python3
"""Early copy of a timing view: each clock-to-output delay less the output's late-to-early spread."""

import argparse
import re
import sys


def read_spread(path):
    spread = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or words[2] not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            spread[(words[0], words[1], words[2])] = float(words[3])
    return spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("spread")
    parser.add_argument("output")
    args = parser.parse_args()

    spread = read_spread(args.spread)
    pin = related = timing_type = table = None
    shifted = 0
    missing = set()
    out = []
    with open(args.liberty) as lines:
        for line in lines:
            match = re.match(r"(\s*library\s*\()\s*(\S+?)\s*(\).*)$", line)
            if match:
                line = f"{match.group(1)}{match.group(2)}_early{match.group(3)}\n"
            match = re.match(r'\s*pin\("(.+)"\)', line)
            if match:
                pin = match.group(1)
            if re.match(r"\s*timing\(\)", line):
                related = timing_type = None
            match = re.match(r'\s*related_pin\s*:\s*"(.+)"\s*;', line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match:
                timing_type = match.group(1)
            match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(", line)
            if match:
                table = match.group(1)
            match = re.match(r'(\s*values\(")([^"]*)("\).*)$', line)
            if match and timing_type in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
                key = (pin, related, "rise" if table == "cell_rise" else "fall")
                if key not in spread:
                    missing.add(key)
                else:
                    values = [float(value) - spread[key] for value in match.group(2).split(",")]
                    line = f'{match.group(1)}{",".join(f"{value:.5f}" for value in values)}{match.group(3)}\n'
                    shifted += 1
            out.append(line)

    if missing:
        sys.exit(f"{args.spread}: no spread for {len(missing)} clock-to-output tables, such as {sorted(missing)[:3]}")
    if not shifted:
        sys.exit(f"{args.liberty}: no clock-to-output table found")
    with open(args.output, "w") as early:
        early.writelines(out)
    print(f"{args.output}: {shifted} clock-to-output tables made early")


if __name__ == "__main__":
    main()
