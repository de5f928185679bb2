#!/usr/bin/env python3
"""Port slacks through mesh's Liberty against flat timing, at one mode and corner."""

import argparse
import fnmatch
import re
import sys


def read_table(path):
    table = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[1] not in ("input", "output", "inout"):
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            values = [None if word == "-" else float(word) for word in words[2:]]
            table[words[0]] = (words[1], values)
    if not table:
        sys.exit(f"{path}: no ports")
    return table


def read_constraints(path, slew):
    """Largest setup and hold value of each input pin of the Liberty at a data input slew (ps)."""
    constraints = {}
    pin = None
    kind = None
    index = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r'\s*pin\("(.+)"\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*timing_type\s*:\s*(setup|hold)_\w+\s*;", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r'\s*index_1\("([^"]*)"\)', line)
            if match:
                index = [float(value) for value in match.group(1).split(",")]
                continue
            match = re.match(r'\s*values\("([-0-9.eE+, ]+)"\)', line)
            if match and pin and kind:
                values = [float(value) for value in match.group(1).split(",")]
                value = values[0] if len(values) == 1 else interpolate(index, values, slew)
                key = (pin, kind)
                constraints[key] = max(constraints.get(key, float("-inf")), value)
                continue
            if re.match(r"\s*timing\(\)", line):
                kind = None
                index = None
    return constraints


def interpolate(index, values, point):
    if not index or len(index) != len(values):
        sys.exit("a constraint table without a matching index")
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            share = (point - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


def text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--ports", nargs="+", default=["agent*", "mem*"])
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--slew", type=float, required=True, help="data input slew of both runs (ps)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flat = read_table(args.flat)
    model = read_table(args.model)
    constraints = read_constraints(args.liberty, args.slew)
    lines = [f"Port timing of mesh through its Liberty against flat timing, {args.label}",
             f"ports {' '.join(args.ports)}, tolerance {args.tolerance:g} ps on slack without derates", ""]
    problems = []
    figures = []

    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        problems.append(f"{len(only)} ports are in one table only, such as {' '.join(only[:4])}")

    # Differences by check: slack through the view minus flat slack
    checks = [("setup", 0, 2), ("hold", 1, 3)]
    judged = sorted(name for name in flat if name in model and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.ports))
    if not judged:
        problems.append("no port matches " + " ".join(args.ports))
    rows = []
    for name in judged:
        direction, flat_values = flat[name]
        model_direction, model_values = model[name]
        if direction != model_direction:
            problems.append(f"{name} is {direction} flat and {model_direction} in the view")
            continue
        for check, derated, nominal in checks:
            flat_nominal, model_nominal = flat_values[nominal], model_values[nominal]
            if (flat_nominal is None) != (model_nominal is None):
                problems.append(f"{name} {check}: constrained only {'flat' if model_nominal is None else 'in the view'}")
                continue
            if flat_nominal is None:
                continue
            flat_derated, model_derated = flat_values[derated], model_values[derated]
            difference = model_nominal - flat_nominal
            derated_difference = None if None in (flat_derated, model_derated) else model_derated - flat_derated
            rows.append((name, direction, check, constraints.get((name, check)), flat_nominal, model_nominal,
                         difference, derated_difference))

    # Summary by port group, direction and check
    lines.append(f"{'group':<8} {'direction':<9} {'check':<6} {'ports':>6} {'worst flat':>11} {'worst view':>11} "
                 f"{'max |diff|':>11} {'max |diff| derated':>19}")
    groups = {}
    for row in rows:
        group = re.match(r"[a-z]+", row[0]).group(0)
        groups.setdefault((group, row[1], row[2]), []).append(row)
    for (group, direction, check), members in sorted(groups.items()):
        worst_flat = min(row[4] for row in members)
        worst_model = min(row[5] for row in members)
        largest = max(abs(row[6]) for row in members)
        derated = [abs(row[7]) for row in members if row[7] is not None]
        lines.append(f"{group:<8} {direction:<9} {check:<6} {len(members):>6} {worst_flat:>11.1f} {worst_model:>11.1f} "
                     f"{largest:>11.1f} {text(max(derated) if derated else None):>19}")
        figures.append((f"{args.label}_{group}_{direction}_{check}_max_diff_ps", f"{largest:.1f}"))
        figures.append((f"{args.label}_{group}_{direction}_{check}_max_diff_derated_ps", text(max(derated) if derated else None)))
    lines.append("")

    # Worst differences
    lines.append(f"Largest differences (slack in ps; Liberty value at {args.slew:g} ps of input slew, the larger of rise and fall)")
    lines.append(f"  {'port':<28} {'dir':<6} {'check':<6} {'Liberty':>8} {'flat':>8} {'view':>8} {'diff':>7} {'derated diff':>13}")
    for row in sorted(rows, key=lambda row: -abs(row[6]))[:15]:
        name, direction, check, constraint, flat_nominal, model_nominal, difference, derated_difference = row
        lines.append(f"  {name:<28} {direction:<6} {check:<6} {text(constraint):>8} {flat_nominal:>8.1f} "
                     f"{model_nominal:>8.1f} {difference:>7.1f} {text(derated_difference):>13}")
    lines.append("")

    outside = [row for row in rows if abs(row[6]) > args.tolerance]
    if outside:
        lines.append(f"Port checks outside the tolerance ({len(outside)})")
        lines += [f"OUTSIDE {row[0]} {row[2]} {row[6]:+.1f}" for row in sorted(outside, key=lambda row: -abs(row[6]))]
        lines.append("")
        worst = max(outside, key=lambda row: abs(row[6]))
        problems.append(f"{len(outside)} port checks differ by more than {args.tolerance:g} ps, worst {worst[0]} "
                        f"{worst[2]} by {worst[6]:+.1f} ps")
    figures.append((f"{args.label}_port_checks", str(len(rows))))

    lines += [f"FIGURE {name} {value}" for name, value in figures]
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("FAIL" if problems else "PASS")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
