#!/usr/bin/env python3
"""One timing view from several written at different data input slews: setup and hold become tables over that slew."""

import argparse
import re
import sys

TEMPLATE = "constraint_by_input_slew"
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\)\s*;\s*$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slews", nargs="+", type=float, required=True, help="ps, one for each view, rising")
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    if len(args.slews) != len(args.views) or args.slews != sorted(args.slews):
        sys.exit("one rising slew for each view is needed")

    texts = [open(path).read().split("\n") for path in args.views]
    if len({len(text) for text in texts}) != 1:
        sys.exit("the views differ in length: " + " ".join(f"{path} {len(text)}" for path, text in zip(args.views, texts)))

    index = ", ".join(f"{slew:g}" for slew in args.slews)
    out = []
    table = None
    timing_type = None
    tables = 0
    other_differences = 0
    template_written = False
    for number, lines in enumerate(zip(*texts)):
        base = lines[0]
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", base)
        if match:
            timing_type = match.group(1)
        if re.match(r"\s*timing\(\)", base):
            timing_type = None
        match = re.match(r"^(\s*)(rise_constraint|fall_constraint)\(scalar\)\s*\{\s*$", base)
        if match and timing_type and timing_type.startswith(("setup", "hold")):
            table = match.group(2)
            out.append(f"{match.group(1)}{table}({TEMPLATE}) {{")
            out.append(f'{match.group(1)}  index_1("{index}");')
            continue
        values = [VALUES.match(line) for line in lines]
        if table and all(values):
            numbers = [float(match.group(2)) for match in values]
            out.append(f'{values[0].group(1)}values("{", ".join(f"{value:.5f}" for value in numbers)}");')
            table = None
            tables += 1
            continue
        if any(line != base for line in lines[1:]):
            if not all(values):
                sys.exit(f"line {number + 1} differs between the views beyond values: {base.strip()}")
            other_differences += 1
        out.append(base)
        # Template for the tables, ahead of the bus types
        if not template_written and re.match(r"\s*type\s*\(", base):
            out.insert(len(out) - 1, f"  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
                                     f'    index_1("{index}");\n  }}')
            template_written = True

    if not tables:
        sys.exit("no setup or hold value found")
    if not template_written:
        sys.exit("no place for the table template found")
    with open(args.output, "w") as view:
        view.write("\n".join(out))
    print(f"{args.output}: {tables} setup and hold tables over data input slews {index} ps; "
          f"{other_differences} other values differ between the views and are taken from the first")


if __name__ == "__main__":
    main()
