#!/usr/bin/env python3
"""Four-state simulation of the mesh RTL in Icarus Verilog."""

import argparse
import json
import pathlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # sources
    design = json.loads(pathlib.Path(args.design).read_text())
    sources = []
    for name in design["files"]:
        if name.startswith("rtl/"):
            name = str(pathlib.Path(args.rtl) / name[len("rtl/"):])
        sources.append(name)
    sources += ["models/fakeram7_64x256.sv", "scripts/sim/icg_model.v", "scripts/sim/xsim_tb.sv"]
    missing = [name for name in sources if not pathlib.Path(name).is_file()]
    if missing:
        print("XSIM FAIL: missing " + " ".join(missing))
        return 1

    # compile
    image = out / "xsim.vvp"
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-s", "xsim_tb", "-o", str(image)] + sources
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not image.is_file():
        print(compile_log.read_text()[-3000:])
        print(f"XSIM FAIL: iverilog stopped (exit {result.returncode}), see {compile_log}")
        return 1

    # run
    run_log = out / "xsim.log"
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT,
                                timeout=1200)
    lines = run_log.read_text().splitlines()
    print("\n".join(lines))
    if result.returncode != 0 or "XSIM PASS" not in lines or any(line.startswith("XSIM FAIL") for line in lines):
        print(f"xsim: failed (vvp exit {result.returncode}), log {run_log}")
        return 1
    print(f"xsim: passed, log {run_log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
