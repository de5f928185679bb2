#!/usr/bin/env python3
# Hop latency from the bench's latency run, against the specification's limits

import argparse
import os
import re
import sys

LIMITS = {
    "latency_narrow_per_xp": 4.0,
    "latency_data_per_xp": 6.0,
}
NAMES = {
    "latency_narrow_per_xp": "narrow hop (cycles per crosspoint)",
    "latency_data_per_xp": "data hop, first beat in to first beat out (cycles per crosspoint)",
}

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--report", default="build/reports/hop_latency.txt")
arguments = parser.parse_args()

lines = []
problems = []
figures = {}


def say(line=""):
    lines.append(line)
    print(line)


say(f"Hop latency from {arguments.log}")
if not os.path.isfile(arguments.log):
    problems.append(f"bench log missing: {arguments.log}")
    text = ""
else:
    with open(arguments.log, errors="replace") as file:
        text = file.read()

if text:
    if not re.search(r"^test latency$", text, re.M):
        problems.append("the log is not from the latency run (no 'test latency' line)")
    if re.search(r"^BENCH FAIL", text, re.M) or not re.search(r"^BENCH PASS$", text, re.M):
        problems.append("the latency run did not end in BENCH PASS")
    for name in LIMITS:
        found = re.findall(rf"^FIGURE {name} (\S+)$", text, re.M)
        if len(found) != 1:
            problems.append(f"expected one FIGURE {name} line, found {len(found)}")
            continue
        try:
            figures[name] = float(found[0])
        except ValueError:
            problems.append(f"unparsed figure: FIGURE {name} {found[0]}")
    delivered = re.search(r"^delivered (\d+) narrow flits and (\d+) lines", text, re.M)
    if not delivered:
        problems.append("no 'delivered' line, so the traffic is unknown")
    elif int(delivered.group(1)) == 0 or int(delivered.group(2)) == 0:
        problems.append(f"the run measured nothing: {delivered.group(0)}")
    else:
        say(f"traffic: {delivered.group(0)}")

say()
say(f"{'figure':<68} {'measured':>8} {'limit':>6}")
for name, limit in LIMITS.items():
    if name not in figures:
        continue
    say(f"{NAMES[name]:<68} {figures[name]:>8.2f} {limit:>6.0f}")
    if figures[name] > limit:
        problems.append(f"{NAMES[name]} is {figures[name]:.2f}, over the limit of {limit:.0f}")
say()

for name, value in figures.items():
    say(f"FIGURE {name} {value:.2f}")
for problem in problems:
    say(f"FAIL {problem}")
say("FAIL" if problems else "PASS")

os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
with open(arguments.report, "w") as file:
    file.write("\n".join(lines) + "\n")
sys.exit(1 if problems else 0)
