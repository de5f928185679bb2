#!/usr/bin/env python3
"""Port list of a netlist's module, and a chip-level wrapper that instantiates it."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*;\s*$")


def module_ports(path, module):
    """Ports of the module in declaration order: (name, direction, msb, lsb)."""
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                    inside = True
                continue
            if re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*\S+\s+\S+\s*\(", line):
                break
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if name.startswith("\\"):
                        sys.exit(f"{path}: escaped port name {name} is not handled")
                    ports.append((name, direction, None if msb is None else int(msb), None if lsb is None else int(lsb)))
    if not inside:
        sys.exit(f"{path}: no module {module}")
    if not ports:
        sys.exit(f"{path}: module {module} declares no ports")
    return ports


def bits(ports):
    for name, direction, msb, lsb in ports:
        if msb is None:
            yield name, direction
        else:
            step = -1 if msb > lsb else 1
            for index in range(msb, lsb + step, step):
                yield f"{name}[{index}]", direction


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", default="mesh")
    parser.add_argument("--wrapper", help="chip-level Verilog to write")
    parser.add_argument("--ports", help="port bits and directions to write")
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.module)
    if args.ports:
        with open(args.ports, "w") as listing:
            for name, direction in bits(ports):
                listing.write(f"{name} {direction}\n")
    if args.wrapper:
        names = [name for name, *_ in ports]
        lines = [f"// {args.module} as a macro of a chip, for reading its views back (flow/handoff/wrapper.py)"]
        lines.append(f"module chip ({', '.join(names)});")
        for name, direction, msb, lsb in ports:
            width = "" if msb is None else f"[{msb}:{lsb}] "
            lines.append(f"  {direction} {width}{name};")
        connections = ",\n".join(f"    .{name}({name})" for name in names)
        lines.append(f"  {args.module} u_{args.module} (\n{connections});")
        lines.append("endmodule")
        with open(args.wrapper, "w") as wrapper:
            wrapper.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
