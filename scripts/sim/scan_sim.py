#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist, in Icarus Verilog."""

import argparse
import collections
import math
import pathlib
import random
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCRIPT_DIR = pathlib.Path(__file__).resolve().parent
PASS_THROUGH = ("BUF", "HB", "CKBUF")
INVERTING = ("INV", "CKINV")


class Design:
    def __init__(self, netlists, models):
        self.modules = netlist.read(netlists)
        self.directions = netlist.pin_directions(models)
        for module in self.modules.values():
            self.directions[module.name] = module.direction
        self.drivers = {name: self.driver_map(module) for name, module in self.modules.items()}

    def pin_bits(self, instance, pin):
        bits = instance.pins.get(pin, [])
        module = self.modules.get(instance.cell)
        if module is not None:
            names = module.port_bits(pin)
            return list(zip(names, bits))
        return [(pin, bit) for bit in bits]

    def driver_map(self, module):
        drivers = collections.defaultdict(list)
        for port, direction in module.direction.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    drivers[bit].append(("port", bit))
        for instance in module.instances:
            pins = self.directions.get(instance.cell)
            if pins is None:
                continue
            for pin in instance.pins:
                if pins.get(pin) != "output":
                    continue
                for inner, bit in self.pin_bits(instance, pin):
                    drivers[bit].append(("cell", instance, inner))
        for left, right in module.assigns:
            left = netlist.expand(module, left)
            right = netlist.expand(module, right)
            for target, source in zip(left, right):
                drivers[target].append(("assign", source))
        return drivers

    def driver(self, module, bit):
        found = self.drivers[module.name].get(bit, [])
        if len(found) != 1:
            return None, f"{len(found)} drivers on {module.name}/{bit}"
        return found[0], None

    def input_bit(self, instance, pin_bit):
        for inner, bit in self.pin_bits(instance, pin_bit.split("[")[0]):
            if inner == pin_bit:
                return bit
        return None

    def trace_chain(self, top, out_bit):
        """Walk a chain back from a scan output: flops, inverters on links, start."""
        module = self.modules[top]
        stack = []
        bit = out_bit
        flops = 0
        inverters = 0
        for _ in range(10_000_000):
            found, problem = self.driver(module, bit)
            if problem:
                return flops, inverters, None, problem
            if found[0] == "port":
                if not stack:
                    return flops, inverters, bit, None
                module, instance = stack.pop()
                bit = self.input_bit(instance, found[1])
                if bit is None:
                    return flops, inverters, None, f"{instance.name}/{found[1]} is not connected"
                continue
            if found[0] == "assign":
                bit = found[1]
                if bit.startswith("1'b"):
                    return flops, inverters, None, f"{module.name} ties the chain to {bit}"
                continue
            instance, pin = found[1], found[2]
            cell = instance.cell
            if cell in self.modules:
                stack.append((module, instance))
                module = self.modules[cell]
                bit = pin
            elif cell.startswith("SDF"):
                flops += 1
                bit = self.pin_bits(instance, "SI")[0][1] if instance.pins.get("SI") else None
            elif cell.startswith(PASS_THROUGH):
                bit = instance.pins["A"][0]
            elif cell.startswith(INVERTING):
                inverters += 1
                bit = instance.pins["A"][0]
            else:
                return flops, inverters, None, f"link through {cell} {instance.name}"
            if bit is None:
                return flops, inverters, None, f"{instance.name} has an open input"
        return flops, inverters, None, "no end"

    def clock_of(self, module, bit):
        for _ in range(10_000):
            found, problem = self.driver(module, bit)
            if problem:
                return None
            if found[0] == "port":
                return found[1]
            if found[0] == "assign":
                bit = found[1]
                continue
            instance = found[1]
            if instance.cell.startswith("ICG"):
                bit = instance.pins["CLK"][0]
            elif instance.cell.startswith(PASS_THROUGH + INVERTING):
                bit = instance.pins["A"][0]
            else:
                return None
        return None

    def shift_cone(self, module, inputs_used):
        """Instances that can reach a chain while shifting, and the input ports they read.

        A scan flop is followed back only through SI, SE and CLK, and a clock
        gate through SE and CLK, because with both enables high the data and
        functional enable pins cannot reach any flop. Everything else is cut
        away, so a flop whose SE is not 1 captures X and fails the shift.
        """
        keep = set()
        ports = set()
        pending = list(module.port_bits("scan_out")) if "scan_out" in module.direction else []
        for instance in module.instances:
            if instance.cell.startswith(("SDF", "ICG")) or instance.cell in self.modules:
                pending.append(instance)
        seen = set()
        while pending:
            item = pending.pop()
            if isinstance(item, netlist.Instance):
                if id(item) in keep:
                    continue
                keep.add(id(item))
                cell = item.cell
                if cell.startswith("SDF"):
                    pins = ["SI", "SE", "CLK"]
                elif cell.startswith("ICG"):
                    pins = ["SE", "CLK"]
                elif cell in self.modules:
                    pins = sorted({port.split("[")[0] for port in inputs_used.get(cell, ())})
                else:
                    pins = [pin for pin, direction in self.directions.get(cell, {}).items() if direction == "input"]
                for pin in pins:
                    for inner, bit in self.pin_bits(item, pin):
                        if cell in self.modules and inner not in inputs_used[cell]:
                            continue
                        pending.append(bit)
                continue
            if item in seen:
                continue
            seen.add(item)
            for found in self.drivers[module.name].get(item, []):
                if found[0] == "port":
                    ports.add(found[1])
                else:
                    pending.append(found[1])
        return keep, ports

    def write_pruned(self, source, target, keeps):
        """Copy of a netlist without the instances that the shift cannot see."""
        dropped = {}
        for name, keep in keeps.items():
            dropped[name] = {instance.name for instance in self.modules[name].instances if id(instance) not in keep}
        kept_lines = []
        module = None
        skipping = False
        count = 0
        with open(source) as handle:
            for line in handle:
                words = line.split(None, 2)
                if not skipping and words[:1] == ["module"]:
                    module = words[1].rstrip("(")
                elif (not skipping and len(words) >= 2 and words[0] not in netlist.KEYWORDS
                      and words[1].rstrip("(") in dropped.get(module, ())):
                    skipping = True
                    count += 1
                if not skipping:
                    kept_lines.append(line)
                elif line.rstrip().endswith(");"):
                    skipping = False
        with open(target, "w") as handle:
            handle.write("".join(kept_lines))
        return count


def record_lengths(path):
    lengths = collections.Counter()
    with open(path) as handle:
        for line in handle:
            if line.strip():
                lengths[int(line.split()[0])] += 1
    return [lengths[k] for k in range(max(lengths) + 1)]


def expected_chains(design, level, record):
    """Chain lengths as stitched: the partition's record, and the top's band rule."""
    xp = design.modules["xp"]
    scan_flops = sum(1 for instance in xp.instances if instance.cell.startswith("SDF"))
    if sum(record) != scan_flops:
        sys.exit(f"SCAN FAIL: the chain record lists {sum(record)} flops, the xp netlist has {scan_flops}")
    if level == "xp":
        return {k: (length, "clk") for k, length in enumerate(record)}

    top = design.modules["mesh"]
    by_clock = collections.Counter()
    for instance in top.instances:
        if instance.cell.startswith("SDF"):
            by_clock[design.clock_of(top, instance.pins["CLK"][0])] += 1
    unknown = set(by_clock) - {"clk", "pclk"}
    if unknown:
        sys.exit(f"SCAN FAIL: top scan flops clocked from {sorted(unknown)}")
    chains = {}
    for k in range(8):
        chains[k] = (4 * record[k], "clk")
        chains[8 + k] = (4 * record[k], "clk")

    # the top's own flops: three equal bands on clk, one chain on pclk
    share = math.ceil(by_clock["clk"] / 3)
    chains[16] = (share, "clk")
    chains[17] = (share, "clk")
    chains[18] = (by_clock["clk"] - 2 * share, "clk")
    chains[19] = (by_clock["pclk"], "pclk")
    return chains


def stream(chain, length):
    """Two patterns of the chain's length: 0011 repeated, then random bits."""
    generator = random.Random(1000 + chain)
    return [(i >> 1) & 1 for i in range(length)] + [generator.randint(0, 1) for _ in range(length)]


def testbench(top_module, chains, polarity, span):
    count = len(chains)
    ties = []
    for port in top_module.ports:
        direction = top_module.direction[port]
        if direction != "input":
            continue
        value = {"clk": "clk", "pclk": "clk", "scan_in": "scan_in", "scan_en": "1'b1", "test_mode": "1'b1",
                 "rst_n": "1'b1", "presetn": "1'b1"}.get(port, "'0")
        ties.append(f"    .{port}({value}),")
    ties.append("    .scan_out(scan_out)")

    setup = []
    for k in range(count):
        setup.append(f"    length[{k}] = {chains[k][0]};")
        setup.append(f"    polarity[{k}] = 1'b{polarity[k]};")
    total = 3 * max(length for length, _ in chains.values())

    return f"""`timescale 1ns/1ps
module scan_tb;
  localparam integer CHAINS = {count};
  localparam integer SPAN = {span};
  localparam integer CYCLES = {total};

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg stream [0:CHAINS*SPAN-1];
  integer length [0:CHAINS-1];
  reg polarity [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer first_bad [0:CHAINS-1];
  integer cycle;
  integer k;
  integer position;
  integer failed;
  reg expected;

  always #5 clk = ~clk;

  {top_module.name} dut (
{chr(10).join(ties)}
  );

  initial begin
    $readmemb("streams.mem", stream);
{chr(10).join(setup)}
    for (k = 0; k < CHAINS; k = k + 1) begin
      mismatches[k] = 0;
      unknowns[k] = 0;
      first_bad[k] = -1;
      scan_in[k] = stream[k * SPAN];
    end

    // A bit driven before edge t is on scan_out after edge t + length - 1.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #1;
      if (cycle % 2000 == 0) begin
        $display("cycle %0d of %0d", cycle, CYCLES);
        $fflush;
      end
      for (k = 0; k < CHAINS; k = k + 1) begin
        position = cycle - length[k] + 1;
        if (position >= 0 && position < 2 * length[k]) begin
          expected = stream[k * SPAN + position] ^ polarity[k];
          if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) begin
            unknowns[k] = unknowns[k] + 1;
            if (first_bad[k] < 0) first_bad[k] = position;
          end else if (scan_out[k] !== expected) begin
            mismatches[k] = mismatches[k] + 1;
            if (first_bad[k] < 0) first_bad[k] = position;
          end
        end
        scan_in[k] = (cycle + 1 < 2 * length[k]) ? stream[k * SPAN + cycle + 1] : 1'b0;
      end
    end

    failed = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (mismatches[k] == 0 && unknowns[k] == 0) begin
        $display("chain %0d  length %0d  PASS", k, length[k]);
      end else begin
        failed = failed + 1;
        $display("chain %0d  length %0d  FAIL  %0d of %0d bits wrong, %0d unknown, first at bit %0d", k,
                 length[k], mismatches[k], 2 * length[k], unknowns[k], first_bad[k]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["xp", "mesh"], required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level's top")
    parser.add_argument("--xp-netlist", help="the partition's netlist, for the top level")
    parser.add_argument("--chains", required=True, help="the partition's chain record")
    parser.add_argument("--cells", required=True, help="cell models from Liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [args.netlist] + ([args.xp_netlist] if args.level == "mesh" else [])
    models = [args.cells, str(SCRIPT_DIR / "icg_model.v"), "models/fakeram7_64x256.sv"]
    for path in netlists + models + [args.chains]:
        if not pathlib.Path(path).is_file():
            print(f"SCAN FAIL: {path} is missing")
            return 1

    design = Design(netlists, models)
    top = design.modules[args.level]
    chains = expected_chains(design, args.level, record_lengths(args.chains))

    # Cells without a model: physical cells with no pins get an empty one.
    empty = []
    for module in design.modules.values():
        for instance in module.instances:
            if instance.cell not in design.directions:
                if instance.pins:
                    print(f"SCAN FAIL: no model for {instance.cell}")
                    return 1
                design.directions[instance.cell] = {}
                empty.append(instance.cell)
    (out / "physical_cells.v").write_text("".join(f"module {name};\nendmodule\n" for name in sorted(set(empty))))

    # Only the shift cone is simulated. The partition goes first, because
    # the top reads from each partition instance only the ports its cone uses.
    keeps = {}
    inputs_used = {}
    for name in (["xp", "mesh"] if args.level == "mesh" else ["xp"]):
        keeps[name], inputs_used[name] = design.shift_cone(design.modules[name], inputs_used)
    simulated = []
    # Both levels' final netlists are called final.v, so each copy is
    # numbered.
    for index, path in enumerate(netlists):
        target = out / f"shift_{index}_{pathlib.Path(path).name}"
        dropped = design.write_pruned(path, target, keeps)
        simulated.append(str(target))
        print(f"{path}: {dropped} instances outside the shift cone left out")
    print(f"partition inputs read while shifting: {' '.join(sorted(inputs_used['xp']))}")

    # polarity: one inversion per flop, plus any inverter on a link
    polarity = {}
    print(f"{'chain':>5} {'clock':>5} {'length':>7} {'traced':>7} {'inverters':>9}  start")
    for k in sorted(chains):
        length, clock = chains[k]
        flops, inverters, start, problem = design.trace_chain(args.level, f"scan_out[{k}]")
        polarity[k] = (length + inverters) & 1
        print(f"{k:>5} {clock:>5} {length:>7} {flops:>7} {inverters:>9}  {start or problem}")

    # streams and bench
    span = 2 * max(length for length, _ in chains.values())
    with open(out / "streams.mem", "w") as handle:
        for k in sorted(chains):
            bits = stream(k, chains[k][0])
            bits += [0] * (span - len(bits))
            handle.write("\n".join(map(str, bits)) + "\n")
    (out / "scan_tb.v").write_text(testbench(top, chains, polarity, span))

    sources = [str(out / "scan_tb.v"), str(out / "physical_cells.v")] + simulated + models
    image = out / "scan.vvp"
    with open(out / "compile.log", "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(image)] + sources,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print((out / "compile.log").read_text()[-3000:])
        print("SCAN FAIL: iverilog stopped")
        return 1
    with open(out / "scan.log", "w") as log:
        result = subprocess.run(["vvp", "-n", image.name], cwd=out, stdout=log, stderr=subprocess.STDOUT)
    lines = (out / "scan.log").read_text().splitlines()
    print("\n".join(line for line in lines if line.startswith(("chain", "SCAN"))))
    if result.returncode != 0 or not any(line.startswith("SCAN PASS") for line in lines):
        print(f"scan-sim {args.level}: failed, log {out / 'scan.log'}")
        return 1
    print(f"scan-sim {args.level}: passed, log {out / 'scan.log'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
