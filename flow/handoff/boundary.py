#!/usr/bin/env python3
"""The partition's boundary nets in its timing view.

write_timing_model models an output pin as its driver's gate at the net's
whole capacitance, with the delay to the pin but the driver's own slew, and
an input pin as a lumped capacitance, so the resistance of the partition's
side of each boundary net is partly lost. From the table that
flow/handoff/liberty.tcl writes beside the view, this script

* adds each output's slew change from its driver to the pin to the output's
  transition tables, by transition (the delay to the pin is already in the
  delay tables, and the wire delay in the table is only reported);
* replaces each input's capacitance, the clock's included, by the effective
  capacitance that gives a reference driver (the top's BUFx2 on data inputs,
  the top's clock buffer on the clock) the same delay as the routed net: the
  capacitance at which the driver's own delay table, at the same input slew,
  gives that delay. The rise and fall values are written as rise_capacitance
  and fall_capacitance, and the larger as capacitance. An effective
  capacitance is never more than the pin's whole capacitance. The timer
  gives a driving cell's delay less its delay at no load, and so does the
  table beside the view.
"""

import argparse
import gzip
import re
import sys


def read_boundary(path):
    outputs = {}
    inputs = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[0] not in ("output", "input") or words[3] not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            try:
                first, second = float(words[4]), float(words[5])
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable numbers: {line.rstrip()}")
            if words[0] == "output":
                outputs[(words[1], words[3])] = (first, second)
            else:
                inputs[(words[1], words[3])] = (words[2], first, second)
    return outputs, inputs


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace('"', " ").split(",") if value.strip()]


def read_table(liberties, cell, table):
    """A 2-D delay table of a cell in one of the kit's Liberty files: (slews, loads, rows)."""
    for liberty in liberties:
        opener = gzip.open if liberty.endswith(".gz") else open
        with opener(liberty, "rt") as source:
            text = source.read()
        start = text.find(f"cell ({cell})")
        if start >= 0:
            break
    else:
        sys.exit(f"no cell {cell} in {' '.join(liberties)}")
    # The first table of that name inside the cell's output pin
    match = re.compile(table + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                       r"\s*values\s*\((.*?)\);", re.S).search(text, start)
    if not match:
        sys.exit(f"{liberty}: no {table} table in {cell}")
    slews = numbers(match.group(1))
    loads = numbers(match.group(2))
    values = numbers(match.group(3))
    if len(values) != len(slews) * len(loads):
        sys.exit(f"{liberty}: {cell} {table} has {len(values)} values for {len(slews)} x {len(loads)}")
    rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
    return slews, loads, rows


def interpolate(xs, ys, x):
    # Linear, and extrapolated from the end segments, as the timer does
    if x <= xs[0]:
        i = 0
    elif x >= xs[-1]:
        i = len(xs) - 2
    else:
        i = max(k for k in range(len(xs) - 1) if xs[k] <= x)
    return ys[i] + (ys[i + 1] - ys[i]) * (x - xs[i]) / (xs[i + 1] - xs[i])


def delay_at(table, slew, load):
    slews, loads, rows = table
    column = [interpolate(loads, row, load) for row in rows]
    return interpolate(slews, column, slew)


def load_for(table, slew, delay):
    """The load at which the table gives the delay (the table rises with load)."""
    low, high = 0.0, table[1][-1] * 4
    if delay <= delay_at(table, slew, low):
        return 0.0
    for _ in range(60):
        middle = (low + high) / 2
        if delay_at(table, slew, middle) < delay:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("boundary")
    parser.add_argument("output")
    parser.add_argument("--kit-liberty", required=True, action="append",
                        help="a kit Liberty that may hold a reference driver; may be given more than once")
    args = parser.parse_args()

    outputs, inputs = read_boundary(args.boundary)
    if not outputs or not inputs:
        sys.exit(f"{args.boundary}: {len(outputs)} output and {len(inputs)} input values; both are needed")
    references = {reference for reference, _, _ in inputs.values()}
    tables = {}
    for reference in references:
        for rf in ("rise", "fall"):
            tables[(reference, rf)] = read_table(args.kit_liberty, reference, f"cell_{rf}")

    lines = open(args.liberty).read().split("\n")
    out = []
    pin = direction = table = None
    shifted = capacitances = 0
    largest = {"wire": 0.0, "slew": 0.0, "cap": 0.0}
    for line in lines:
        match = re.match(r'\s*pin\("(.+)"\)', line)
        if match:
            pin, direction = match.group(1), None
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match and pin:
            direction = match.group(1)
        match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(", line)
        if match:
            table = match.group(1)

        # Inputs: effective capacitance
        match = re.match(r"(\s*)capacitance\s*:\s*([-0-9.eE+]+)\s*;\s*$", line)
        if match and pin and direction == "input" and (pin, "rise") in inputs and (pin, "fall") in inputs:
            whole = float(match.group(2))
            effective = {}
            for rf in ("rise", "fall"):
                reference, drive, slew = inputs[(pin, rf)]
                # The timer gives a driving cell's delay less its delay at no load.
                delays = tables[(reference, rf)]
                effective[rf] = min(whole, load_for(delays, slew, delay_at(delays, slew, 0.0) + drive))
            largest["cap"] = max(largest["cap"], whole - min(effective.values()))
            indent = match.group(1)
            out.append(f"{indent}capacitance : {max(effective.values()):.4f};")
            out.append(f"{indent}rise_capacitance : {effective['rise']:.4f};")
            out.append(f"{indent}fall_capacitance : {effective['fall']:.4f};")
            capacitances += 1
            continue

        # Outputs: slew change
        match = re.match(r'(\s*values\(")([^"]*)("\).*)$', line)
        if match and pin and direction == "output" and table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            rf = "rise" if table in ("cell_rise", "rise_transition") else "fall"
            if (pin, rf) in outputs and table.endswith("_transition"):
                wire, slew = outputs[(pin, rf)]
                largest["wire"] = max(largest["wire"], wire)
                largest["slew"] = max(largest["slew"], abs(slew))
                values = [float(value) + slew for value in match.group(2).split(",")]
                line = f'{match.group(1)}{",".join(f"{value:.5f}" for value in values)}{match.group(3)}'
                shifted += 1
        out.append(line)

    if not shifted:
        sys.exit(f"{args.liberty}: no output transition table was changed")
    if not capacitances:
        sys.exit(f"{args.liberty}: no input capacitance was changed")
    with open(args.output, "w") as view:
        view.write("\n".join(out))
    print(f"{args.output}: {shifted} output transition tables with the slew change to the pin (up to "
          f"{largest['slew']:.2f} ps; wire delay up to {largest['wire']:.2f} ps, already in the delay tables), "
          f"{capacitances} input capacitances made effective (up to {largest['cap']:.2f} fF less)")


if __name__ == "__main__":
    main()
