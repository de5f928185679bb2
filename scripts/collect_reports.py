#!/usr/bin/env python3
# One report from the sections of several sessions, failing on any missing or failed section

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--title", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("sections", nargs="+")
arguments = parser.parse_args()

body = [arguments.title, ""]
figures = []
problems = []

for path in arguments.sections:
    name = os.path.splitext(os.path.basename(path))[0]
    if not os.path.isfile(path):
        problems.append(f"{name}: no report, so the session did not finish ({path})")
        continue
    with open(path) as file:
        lines = file.read().splitlines()
    verdicts = [line for line in lines if line in ("PASS", "FAIL")]
    if not lines or lines[-1] not in ("PASS", "FAIL") or len(verdicts) != 1:
        problems.append(f"{name}: the report does not end in one PASS or FAIL line ({path})")
    body.append(f"== {name}")
    before = len(problems)
    for line in lines:
        if line.startswith("FIGURE "):
            figures.append(line)
        elif line.startswith("FAIL "):
            problems.append(f"{name}: {line[5:]}")
        elif line not in ("PASS", "FAIL"):
            body.append(line)
    if lines and lines[-1] == "FAIL" and len(problems) == before:
        problems.append(f"{name}: failed")
    body.append("")

ending = figures + [f"FAIL {problem}" for problem in problems]
ending.append("FAIL" if problems else "PASS")
os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
with open(arguments.report, "w") as file:
    file.write("\n".join(body + ending) + "\n")
print(f"{arguments.title}: {arguments.report}")
print("\n".join(ending))
sys.exit(1 if problems else 0)
