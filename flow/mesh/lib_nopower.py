#!/usr/bin/env python3
"""Copy a Liberty file without its internal_power and leakage_power groups
and its cell_leakage_power attributes."""

import re
import sys

DROPPED_GROUPS = ("internal_power", "leakage_power")


def group_end(text, start):
    """Index just past the brace that closes the group opened after start."""
    depth = 0
    opened = False
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
            opened = True
        elif text[index] == "}":
            depth -= 1
            if opened and depth == 0:
                return index + 1
    raise ValueError(f"group at offset {start} is never closed")


def strip(text):
    header = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(DROPPED_GROUPS), re.M)
    kept = []
    position = 0
    for match in header.finditer(text):
        if match.start() < position:
            continue
        kept.append(text[position:match.start()])
        position = group_end(text, match.start())
        # drop the rest of the closing line
        newline = text.find("\n", position)
        position = len(text) if newline < 0 else newline + 1
    kept.append(text[position:])
    result = "".join(kept)
    return re.sub(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", "", result, flags=re.M)


def pins(text):
    return sorted(re.findall(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text, re.M))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lib_nopower.py SOURCE.lib OUTPUT.lib")
    source, output = sys.argv[1:]
    text = open(source).read()
    result = strip(text)

    # The copy must keep every pin and timing group and lose every power group.
    problems = []
    if pins(result) != pins(text) or not pins(text):
        problems.append("pins differ from the source")
    if result.count("timing()") != text.count("timing()"):
        problems.append("timing groups differ from the source")
    for word in DROPPED_GROUPS + ("cell_leakage_power",):
        if re.search(r"\b%s\b" % word, result):
            problems.append(f"{word} is still present")
    if result.count("{") != result.count("}"):
        problems.append("braces do not balance")
    if not any(re.search(r"\b%s\b" % word, text) for word in DROPPED_GROUPS):
        problems.append("the source has no power group to remove")
    if problems:
        sys.exit(f"lib_nopower.py: {source}: " + ", ".join(problems))

    with open(output, "w") as handle:
        handle.write(result)
    print(f"{output}: {len(pins(result))} pins, {text.count('internal_power')} internal_power groups removed")


if __name__ == "__main__":
    main()
