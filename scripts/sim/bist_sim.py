#!/usr/bin/env python3
"""Memory BIST on the final netlists of both levels, in Verilator."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

SCRIPT_DIR = pathlib.Path(__file__).resolve().parent
REPO = SCRIPT_DIR.parent.parent
TB_DIR = REPO / "tb" / "bist_sim"
MACROS = "weva"
CONTROL_PORTS = {"clk", "rst_n", "pclk", "presetn", "apb_paddr", "apb_psel", "apb_penable", "apb_pwrite",
                 "apb_pwdata", "apb_pstrb", "apb_pprot", "apb_prdata", "apb_pready", "apb_pslverr", "scan_en",
                 "test_mode", "scan_in", "scan_out", "mbist_en", "mbist_done", "mbist_fail"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", re.MULTILINE)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;",
                         re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"BIST-SIM FAIL: {message}")
    return 1


def cells_used(paths):
    """Cell of every instance, and whether any instance of it has pins."""
    used = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for cell, _, first in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            used[cell] = used.get(cell, False) or first != ")"
    return used


def link_connections(mesh_netlist):
    """Port connections of the mesh's link pins: inputs tied off, tx_ready gathered."""
    text = pathlib.Path(mesh_netlist).read_text()
    body = text[:text.index("endmodule")]
    lines = []
    ready = []
    declared = set()
    for direction, _, _, name in DECLARATION.findall(body):
        declared.add(name)
        if name in CONTROL_PORTS:
            continue
        if direction == "input":
            value = "1'b1" if name.endswith("_rx_ready") else "'0"
        elif name.endswith("_tx_ready"):
            value = f"tx_ready[{len(ready)}]"
            ready.append(name)
        else:
            value = ""
        lines.append(f"    .{name} ({value})")
    header = body[body.index("(") + 1:body.index(");")]
    unconnected = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", header)) - declared - CONTROL_PORTS
    return ",\n".join(lines) + "\n", ready, sorted(unconnected)


def run_case(binary, out, name, plusargs, seed, timeout):
    log = out / f"{name}.log"
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + plusargs
    began = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return name, log, code, time.monotonic() - began


def parse(log):
    lines = log.read_text(errors="replace").splitlines()
    checks = {}
    measure = {}
    for line in lines:
        words = line.split()
        if line.startswith("BIST CHECK") and len(words) >= 4:
            checks[words[2]] = words[3]
        elif line.startswith("BIST MEASURE"):
            measure = dict(word.split("=", 1) for word in words[2:] if "=" in word)
    verdict = "PASS" if "BIST PASS" in lines else "FAIL"
    return lines, checks, measure, verdict


def hex_value(text):
    try:
        return int(text, 16)
    except (TypeError, ValueError):
        return -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mesh-netlist", required=True)
    parser.add_argument("--xp-netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models from Liberty")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault-node", type=int, choices=range(8), default=5)
    parser.add_argument("--fault-macro", choices=list(MACROS), default="v")
    parser.add_argument("--fault-row", type=int, choices=range(64), default=37, metavar="0..63")
    parser.add_argument("--fault-bit", type=int, choices=range(256), default=130, metavar="0..255")
    parser.add_argument("--fault-value", type=int, choices=[0, 1], default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds per simulation")
    parser.add_argument("--verilator-option", action="append", default=[])
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlists = [args.mesh_netlist, args.xp_netlist]
    sources = [TB_DIR / "bist_sim_pkg.sv", TB_DIR / "fakeram7_64x256.sv", SCRIPT_DIR / "icg_model.v",
               pathlib.Path(args.cells)]
    for path in netlists + sources + [TB_DIR / "bist_tb.sv", TB_DIR / "bist_sim.vlt"]:
        if not pathlib.Path(path).is_file():
            return fail(f"{path} is missing")

    # cells without a model
    defined = set()
    for path in sources:
        defined.update(MODULE.findall(pathlib.Path(path).read_text()))
    used = cells_used(netlists)
    netlist_modules = set()
    for path in netlists:
        netlist_modules.update(MODULE.findall(pathlib.Path(path).read_text()))
    if netlist_modules != {"mesh", "xp"}:
        return fail(f"the netlists define {sorted(netlist_modules)}, expected mesh and xp")
    missing = sorted(cell for cell, has_pins in used.items()
                     if has_pins and cell not in defined and cell not in netlist_modules)
    if missing:
        return fail("no model for " + " ".join(missing))
    physical = sorted(cell for cell, has_pins in used.items() if not has_pins and cell not in defined)
    (out / "physical_cells.v").write_text("".join(f"module {name};\nendmodule\n" for name in physical))
    print(f"{len(used)} cell types in the netlists, {len(physical)} physical cells without pins")

    # fault site
    xp_text = pathlib.Path(args.xp_netlist).read_text()
    macros = re.findall(r"^\s*fakeram7_64x256\s+\\?(\S+)", xp_text, re.MULTILINE)
    print(f"macros per partition: {len(macros)} ({' '.join(macros)})")
    if len(macros) != 4:
        return fail(f"{args.xp_netlist} has {len(macros)} fakeram7_64x256 instances, expected 4")
    if not any(name.startswith(f"u_port_{args.fault_macro}.") for name in macros):
        return fail(f"no macro of port {args.fault_macro} in {args.xp_netlist}")
    mesh_text = pathlib.Path(args.mesh_netlist).read_text()
    nodes = re.findall(r"^\s*xp\s+u_xp(\d)\s", mesh_text, re.MULTILINE)
    if sorted(nodes) != [str(n) for n in range(8)]:
        return fail(f"{args.mesh_netlist} instantiates xp as {nodes}, expected u_xp0 to u_xp7")
    fault_mask = 1 << (4 * args.fault_node + MACROS.index(args.fault_macro))

    # testbench
    connections, ready, unconnected = link_connections(args.mesh_netlist)
    if unconnected:
        return fail(f"mesh ports without a declaration the testbench can read: {' '.join(unconnected[:10])}")
    if len(ready) != 12:
        return fail(f"found {len(ready)} tx_ready pins on mesh, expected 12")
    (out / "mesh_links.svh").write_text(connections)

    # compile
    # DFG optimisation took two thirds of the conversion time on these
    # netlists and gains nothing in a run of a few thousand cycles, so it is off.
    obj = out / "obj"
    compile_log = out / "compile.log"
    command = ["verilator", "--binary", "--timing", "--top-module", "bist_tb", "--Mdir", str(obj), "-o", "bist_sim",
               "-j", str(args.threads), "-fno-dfg", "--x-initial", "unique", "--x-assign", "unique",
               "--timescale", "1ps/100fs", "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-I{out}"]
    command += args.verilator_option
    command += [str(TB_DIR / "bist_sim.vlt"), str(TB_DIR / "bist_sim_pkg.sv"), str(TB_DIR / "bist_tb.sv"),
                str(out / "physical_cells.v")] + [str(path) for path in sources[1:]] + netlists
    compile_began = time.monotonic()
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = obj / "bist_sim"
    if result.returncode != 0 or not binary.is_file():
        print(compile_log.read_text(errors="replace")[-3000:])
        return fail(f"verilator stopped (exit {result.returncode}), log {compile_log}")
    print(f"verilator: built in {time.monotonic() - compile_began:.0f} s")

    # runs
    fault = [f"+bist_fault_node={args.fault_node}", f"+bist_fault_macro={args.fault_macro}",
             f"+bist_fault_row={args.fault_row}", f"+bist_fault_bit={args.fault_bit}",
             f"+bist_fault_value={args.fault_value}"]
    planted = f"u_xp{args.fault_node} {args.fault_macro}"
    cases = [
        ("apb", "none", ["+start=apb"], 0),
        ("pin", "none", ["+start=pin"], 0),
        ("apb", planted, ["+start=apb"] + fault, fault_mask),
        ("pin", planted, ["+start=pin"] + fault, fault_mask),
    ]
    names = [f"{start}_{'fault' if mask else 'clean'}" for start, _, _, mask in cases]
    workers = max(1, min(args.threads, len(cases)))
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        futures = [pool.submit(run_case, binary, out, name, plusargs, 1 + k, args.timeout)
                   for k, (name, (_, _, plusargs, _)) in enumerate(zip(names, cases))]
        runs = [future.result() for future in futures]

    # verdicts
    # A clean run passes every check. The planted run is checked as if clean,
    # so its result check must fail, with the planted macro's bit alone set
    # and every other check passing.
    rows = []
    problems = []
    for (start, site, _, mask), (name, log, code, seconds) in zip(cases, runs):
        lines, checks, measure, verdict = parse(log)
        failed = sorted(check for check, state in checks.items() if state != "PASS")
        sites = [line.split()[2] for line in lines if line.startswith("BIST FAULT")]
        expected_sites = [f"bist_tb.dut.u_xp{args.fault_node}.u_port_{args.fault_macro}.u_collar.u_sram.u_macro"]
        if sites != (expected_sites if mask else []):
            problems.append(f"{name}: planted faults {sites or 'none'}, expected {expected_sites if mask else 'none'}")
        if code == "timeout" or not measure:
            passed = False
            problems.append(f"{name}: no result (exit {code}), log {log}")
            print("\n".join(lines[-20:]))
        elif mask == 0:
            passed = verdict == "PASS" and code == 0
            if not passed:
                problems.append(f"{name}: checks failed: {' '.join(failed) or 'none listed'}, log {log}")
        else:
            result = hex_value(measure.get("result"))
            pins = hex_value(measure.get("pins"))
            passed = (verdict == "FAIL" and failed == ["result"] and result == mask and pins == mask
                      and measure.get("fail_pin") == "1" and measure.get("status") == "0x0000000e")
            if not passed:
                problems.append(f"{name}: expected the result check alone to fail with 0x{mask:08x}, "
                                f"got result {measure.get('result')} pins {measure.get('pins')}, "
                                f"failed checks {' '.join(failed) or 'none'}, log {log}")
        for line in lines:
            if line.startswith("BIST FAULT") or (line.startswith("BIST CHECK") and "FAIL" in line):
                print(f"{name}: {line}")
        rows.append((start, site, measure.get("macros", "-"), measure.get("result", "-"),
                     measure.get("cycles", "-"), verdict, "PASS" if passed else "FAIL", f"{seconds:.0f} s"))

    header = ("start", "fault", "macros", "fail bits", "cycles", "clean check", "verdict", "run")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    for problem in problems:
        print(f"BIST-SIM FAIL: {problem}")
    if problems:
        return 1
    print(f"bist-sim: passed; the planted stuck bit set result bit {fault_mask.bit_length() - 1} alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
