#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells from their Liberty functions."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clocked_on|next_state|enable|data_in|clear|preset"
                       r"|clear_preset_var1|clear_preset_var2|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")


def expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                kind, name = match.groups()
                stack.append(kind)
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "other": False}
                    pin = None
                elif kind == "pin" and cell is not None and stack[-2] == "cell":
                    pin = cell["pins"].setdefault(name, {})
                elif kind in ("ff", "latch") and cell is not None:
                    cell[kind] = {"state": [part.strip() for part in name.split(",")]}
                elif kind == "statetable" and cell is not None:
                    cell["other"] = True
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack and cell is not None:
                    key, value = attribute.groups()
                    kind = stack[-1]
                    if kind == "pin" and stack[-2] == "cell":
                        pin[key] = value.strip()
                    elif kind in ("ff", "latch"):
                        cell[kind][key] = value.strip()
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell["other"] = True
            depth = line.count("{") - line.count("}") - (1 if match else 0)
            stack += ["group"] * max(depth, 0)
            for _ in range(-depth):
                if stack:
                    kind = stack.pop()
                    if kind == "cell" and cell is not None:
                        cells[cell["name"]] = cell
                        cell = None
    return cells


def model(cell):
    """Verilog text of one cell, or None for cells modelled by hand."""
    if cell["other"]:
        return None
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]

    sequential = cell["ff"] or cell["latch"]
    functions = {name: pins[name].get("function") for name in outputs}
    if None in functions.values():
        return None
    if sequential:
        state, inverse = sequential["state"]

        # An output that is the state itself becomes the register, and the
        # inverse is built only where a function uses it. Each saves an event
        # per flop toggle in a long shift simulation.
        for name, function in functions.items():
            if function.strip() == state:
                lines.remove(f"  output {name};")
                lines.append(f"  output reg {name};")
                functions = {other: re.sub(rf"\b{state}\b", name, text) for other, text in functions.items()}
                del functions[name]
                state = name
                break
        else:
            lines.append(f"  reg {state};")
        if any(re.search(rf"\b{inverse}\b", text) for text in functions.values()):
            lines.append(f"  wire {inverse} = ~{state};")
        if any(key in sequential for key in ("clear", "preset")):
            clear = expression(sequential.get("clear", "0"))
            preset = expression(sequential.get("preset", "0"))
            lines.append(f"  wire clear = {clear};")
            lines.append(f"  wire preset = {preset};")
        if cell["ff"]:
            clock = sequential["clocked_on"]
            edge = f"negedge {clock[1:].strip('() ')}" if clock.startswith("!") else f"posedge {clock}"
            data = expression(sequential["next_state"])
            if "clear" in sequential or "preset" in sequential:
                lines.append(f"  always @({edge} or posedge clear or posedge preset)")
                lines.append(f"    if (clear) {state} <= 1'b0;")
                lines.append(f"    else if (preset) {state} <= 1'b1;")
                lines.append(f"    else {state} <= {data};")
            else:
                lines.append(f"  always @({edge}) {state} <= {data};")
        else:
            enable = expression(sequential["enable"])
            data = expression(sequential["data_in"])
            lines.append(f"  always @*")
            lines.append(f"    if ({enable}) {state} = {data};")

    for name, function in functions.items():
        lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    written = {}
    skipped = []
    for path in args.liberty:
        for name, cell in read_cells(path).items():
            text = model(cell)
            if text is None:
                skipped.append(name)
            elif name not in written:
                written[name] = text
    with open(args.out, "w") as handle:
        handle.write("// Zero-delay cell models from Liberty functions\n")
        for name in sorted(written):
            handle.write(written[name])
    print(f"{len(written)} cell models, {len(set(skipped))} cells left to hand models")
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main())
