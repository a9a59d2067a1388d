import argparse
import json
import os
import random
import re
import subprocess

import check_items
import sim_models

LIBRARY = os.path.join(sim_models.PLATFORM, "lib", "NLDM")
LIBRARY_GROUPS = ["AO_{}_SS_nldm_211120.lib.gz", "INVBUF_{}_SS_nldm_220122.lib.gz", "OA_{}_SS_nldm_211120.lib.gz",
                  "SIMPLE_{}_SS_nldm_211120.lib.gz", "SEQ_{}_SS_nldm_220123.lib"]
MACROS = ["fakeram7_256x32", "fakeram7_128x64", "fakeram_256x128", "fakeram_256x64"]
LEVELS = {"slice": ("mrl_slice", 4), "top": ("mrl_top", 10)}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(R|L|SL)$")
CLOCKS = ("clk", "reg_clk")
SHIFT_HALF_NS = 5.0
EXTRA_BITS = 64
RESULT = re.compile(r"^SCAN chain (\d+) first known after edge (-?\d+), (\d+) mismatches in (\d+) bits$")


# FLAT CONNECTIVITY
def flatten(netlists, top, work, timeout):
    script = os.path.join(work, "flatten.ys")
    path = os.path.join(work, f"{top}_flat.json")
    with open(script, "w") as commands:
        for threshold in ("RVT", "LVT", "SLVT"):
            for group in LIBRARY_GROUPS:
                library = os.path.join(LIBRARY, "asap7sc7p5t_" + group.format(threshold))
                commands.write(f"read_liberty -lib {sim_models.require(library)}\n")
        for macro in MACROS:
            commands.write(f"read_liberty -lib {sim_models.require(os.path.join(LIBRARY, macro + '.lib'))}\n")
        commands.write(f"read_verilog {' '.join(netlists)}\n")
        commands.write(f"hierarchy -check -top {top}\nflatten\nwrite_json {path}\n")
    if os.path.exists(path):
        os.remove(path)
    with open(os.path.join(work, "flatten.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not os.path.isfile(path):
        raise RuntimeError(f"yosys could not flatten {', '.join(netlists)}, see {work}/flatten.log")
    with open(path) as design:
        return json.load(design)["modules"][top]


class Connectivity:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input":
                    continue
                for bit in bits:
                    self.loads.setdefault(bit, []).append((name, pin))
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    self.loads.setdefault(bit, []).append((None, f"{name}[{index}]"))

    def port_bit(self, name, index):
        return self.ports[name]["bits"][index]

    def output_bit(self, cell, pins):
        connections = self.cells[cell]["connections"]
        for pin in pins:
            if pin in connections:
                return connections[pin][0]
        raise ValueError(f"{cell} has none of the outputs {pins}")

    # Next scan inputs and ports fed by a bit, through buffers and inverters.
    def scan_sinks(self, bit, parity):
        flops, ports = [], []
        pending = [(bit, parity)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell, pin in self.loads.get(bit, []):
                if cell is None:
                    ports.append((pin, parity))
                    continue
                kind = self.cells[cell]["type"]
                if BUFFER.match(kind):
                    pending.append((self.output_bit(cell, ["Y"]), parity))
                elif INVERTER.match(kind):
                    pending.append((self.output_bit(cell, ["Y"]), parity ^ 1))
                elif SCAN_FLOP.match(kind) and pin == "SI":
                    flops.append((cell, parity))
        return flops, ports


# CHAINS
def trace_chain(connectivity, index, limit):
    bit = connectivity.port_bit("scan_in", index)
    parity = 0
    flops = []
    end = f"scan_out[{index}]"
    while True:
        next_flops, ports = connectivity.scan_sinks(bit, parity)
        reached = [port_parity for port, port_parity in ports if port == end]
        if len(next_flops) > 1:
            raise ValueError(f"chain {index} forks after {len(flops)} flops into {', '.join(f for f, _ in next_flops[:3])}")
        if next_flops and reached:
            raise ValueError(f"{end} taps chain {index} after {len(flops)} flops, before its end")
        if reached:
            return flops, reached[0]
        if not next_flops:
            raise ValueError(f"chain {index} ends after {len(flops)} flops without reaching {end}")
        cell, parity = next_flops[0]
        if len(flops) > limit:
            raise ValueError(f"chain {index} loops")
        if connectivity.cells[cell]["type"].startswith("SDFL"):
            raise ValueError(f"chain {index} holds {cell}, a falling-edge flop")
        flops.append(cell)
        if "QN" in connectivity.cells[cell]["connections"]:
            bit, parity = connectivity.output_bit(cell, ["QN"]), parity ^ 1
        else:
            bit = connectivity.output_bit(cell, ["Q"])


def trace_chains(connectivity, count):
    scan_flops = {name for name, cell in connectivity.cells.items() if SCAN_FLOP.match(cell["type"])}
    if len(connectivity.ports.get("scan_in", {}).get("bits", [])) != count:
        raise ValueError(f"the level has no scan_in port of {count} bits")
    chains = []
    problems = []
    on_chains = set()
    for index in range(count):
        try:
            flops, parity = trace_chain(connectivity, index, len(scan_flops))
        except ValueError as error:
            problems.append(str(error))
            continue
        shared = on_chains.intersection(flops)
        if shared:
            problems.append(f"chain {index} shares flops with another chain ({', '.join(sorted(shared)[:3])})")
        on_chains.update(flops)
        chains.append((flops, parity))
        print(f"chain {index}: {len(flops)} flops, parity {parity}")
    missing = sorted(scan_flops - on_chains)
    if missing:
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flops on no chain ({', '.join(missing[:3])})")
    return chains, problems, len(scan_flops)


# SHIFT BENCH
# All flops start unknown, so scan_out of a chain of L flops turns known
# after exactly L edges and then repeats scan_in L edges late, inverted by
# the chain's parity.
def write_bench(path, connectivity, top, chains, seed):
    edges = max(len(flops) for flops, _ in chains) + EXTRA_BITS
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name, port in connectivity.ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 or name in ("scan_in", "scan_out") else ""
        if port["direction"] == "output":
            lines.append(f"  wire {vector}{name};")
        else:
            value = "1'b1" if name in ("scan_en", "test_mode") or name.endswith("_n") else "'0"
            lines.append(f"  reg {vector}{name} = {value};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {top} dut ({', '.join(connections)});", ""]
    lines += ["  reg shift_clk = 1'b0;", f"  always #({SHIFT_HALF_NS}) shift_clk = ~shift_clk;"]
    for clock in CLOCKS:
        if clock in connectivity.ports:
            lines.append(f"  always @* {clock} = shift_clk;")
    lines += ["", f"  localparam int EDGES = {edges};", "  int edge_count = 0;"]
    for index, (flops, parity) in enumerate(chains):
        lines += [f"  logic [0:EDGES] pattern_{index};", f"  int first_known_{index} = -1;",
                  f"  int mismatches_{index} = 0;", f"  int compared_{index} = 0;"]
    generator = random.Random(seed)
    lines += ["", "  initial begin"]
    for index in range(len(chains)):
        bits = "".join(str(generator.randint(0, 1)) for _ in range(edges + 1))
        lines.append(f"    pattern_{index} = {edges + 1}'b{bits};")
        lines.append(f"    scan_in[{index}] = pattern_{index}[0];")
    lines += ["  end", "", "  always @(negedge shift_clk) begin", "    if (edge_count > 0) begin"]
    for index, (flops, parity) in enumerate(chains):
        length = len(flops)
        lines += [f"      if (first_known_{index} < 0 && !$isunknown(scan_out[{index}])) first_known_{index} = edge_count;",
                  f"      if (edge_count >= {length}) begin",
                  f"        compared_{index}++;",
                  f"        if (scan_out[{index}] !== (pattern_{index}[edge_count - {length}] ^ 1'b{parity})) mismatches_{index}++;",
                  "      end"]
    lines += ["    end"]
    for index in range(len(chains)):
        lines.append(f"    scan_in[{index}] = pattern_{index}[edge_count];")
    lines += ["    if (edge_count == EDGES) begin"]
    for index in range(len(chains)):
        lines.append(f'      $display("SCAN chain {index} first known after edge %0d, %0d mismatches in %0d bits",'
                     f" first_known_{index}, mismatches_{index}, compared_{index});")
    lines += ["      $finish;", "    end", "  end", "",
              "  always @(posedge shift_clk) edge_count <= edge_count + 1;", "", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))
    return edges


def simulate(bench, netlists, work, timeout):
    binary = os.path.join(work, "scan_shift.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    sources = [bench] + netlists + sim_models.macro_models(os.path.join(work, "models")) \
        + [sim_models.cell_models(os.path.join(work, "models"))]
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources,
                              capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(work, "iverilog.log"), "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        raise RuntimeError("iverilog failed: " + "; ".join(errors[:5]))
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(work, "vvp.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise RuntimeError(f"vvp exited with {run.returncode}")
    results = {}
    for line in run.stdout.splitlines():
        if not line.startswith("SCAN"):
            continue
        match = RESULT.match(line)
        if not match:
            raise ValueError(f"unparsed bench line: {line}")
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    return results


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist; the top also needs the slice's")
    parser.add_argument("--work", default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--pending")
    args = parser.parse_args()

    top, count = LEVELS[args.level]
    key = f"scan_shift_{args.level}"
    work = args.work or os.path.join(sim_models.ROOT, "build", "checks", "scan", args.level)
    report = check_items.Report("scan_shift", ["scan_shift_"], lambda name: name in ("scan_shift_slice", "scan_shift_top"))
    try:
        report.load_pending(args.pending)
        os.makedirs(work, exist_ok=True)
        netlists = [sim_models.require(os.path.abspath(path)) for path in args.netlist]
        connectivity = Connectivity(flatten(netlists, top, work, args.timeout))
        chains, problems, scan_flops = trace_chains(connectivity, count)
        if problems:
            raise ValueError("; ".join(problems))
        edges = write_bench(os.path.join(work, "scan_shift_tb.sv"), connectivity, top, chains, args.seed)
        results = simulate(os.path.join(work, "scan_shift_tb.sv"), netlists, work, args.timeout)

        for index, (flops, parity) in enumerate(chains):
            if index not in results:
                problems.append(f"chain {index} has no result")
                continue
            first_known, mismatches, compared = results[index]
            if first_known != len(flops):
                problems.append(f"chain {index} output known after edge {first_known}, expected {len(flops)}")
            if mismatches or compared < EXTRA_BITS:
                problems.append(f"chain {index} {mismatches} of {compared} bits wrong")
        lengths = [len(flops) for flops, _ in chains]
        report.item(key, not problems,
                    f"{count} chains through {sum(lengths)} of {scan_flops} scan flops, lengths {min(lengths)} to {max(lengths)},"
                    f" {edges} shift edges" + (f"; {'; '.join(problems[:5])}" if problems else ""))
    except Exception as error:
        report.fail(key, f"could not complete: {type(error).__name__}: {error}")
    report.finish()


if __name__ == "__main__":
    main()
