#!/usr/bin/env python3
"""Planted faults for the read-back check: a LEF pin renamed or moved to another layer, or a setup value raised."""

import re
import sys

SETUP_RAISE_PS = 30.0


def main():
    fault, source, pin, target = sys.argv[1:5]
    lines = open(source).read().split("\n")
    changed = 0
    inside = False
    kind = None
    for number, line in enumerate(lines):
        words = line.split()
        if fault in ("rename", "layer"):
            if words == ["PIN", pin]:
                inside = True
                if fault == "rename":
                    lines[number] = line.replace(pin, re.sub(r"\W", "_", pin) + "x")
                    changed += 1
            elif inside and words == ["END", pin]:
                inside = False
                if fault == "rename":
                    lines[number] = line.replace(pin, re.sub(r"\W", "_", pin) + "x")
            elif inside and fault == "layer" and words[:1] == ["LAYER"]:
                lines[number] = line.replace(words[1], "M2" if words[1] != "M2" else "M3")
                changed += 1
        elif fault == "setup":
            if re.match(rf'\s*pin\("{re.escape(pin)}"\)', line):
                inside = True
            elif re.match(r'\s*pin\("', line):
                inside = False
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if inside and match:
                kind = match.group(1)
            match = re.match(r'(\s*values\(")([-0-9.eE+, ]+)("\).*)$', line)
            if inside and kind == "setup_rising" and match:
                raised = [float(value) + SETUP_RAISE_PS for value in match.group(2).split(",")]
                lines[number] = f"{match.group(1)}{', '.join(f'{value:.5f}' for value in raised)}{match.group(3)}"
                changed += 1
        else:
            sys.exit(f"unknown fault {fault}")
    if not changed:
        sys.exit(f"{source}: {pin} not found for {fault}")
    open(target, "w").write("\n".join(lines))
    print(f"{target}: {fault} planted on {pin} ({changed} lines)")


if __name__ == "__main__":
    main()
