import argparse
import os
import re
import subprocess

import check_items
import sim_models

BENCH = os.path.join(sim_models.ROOT, "tests", "fourstate", "mrl_fourstate_tb.sv")
SUMMARY = re.compile(r"^FOURSTATE checked (\d+) clk cycles and (\d+) reg_clk cycles, (\d+) unknown, (\d+) errors$")
UNKNOWN = re.compile(r"^FOURSTATE UNKNOWN (\w+)=(\S+) at (\d+) ps, phase (.+)$")
ERROR = re.compile(r"^FOURSTATE ERROR (.+)$")
MIN_CLK_CYCLES = 500
MIN_REG_CYCLES = 100
MAX_REPORTS = 20


def simulate(sources, work, timeout):
    binary = os.path.join(work, "fourstate.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", "-s", "mrl_fourstate_tb", "-o", binary, BENCH] + sources
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(work, "iverilog.log"), "w") as log:
        log.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
    if compiled.returncode != 0 or not os.path.isfile(binary):
        raise RuntimeError("iverilog failed: " + "; ".join(errors[:5]))
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(work, "vvp.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    return run.returncode, run.stdout.splitlines()


def judge(lines):
    unknown = []
    errors = []
    summary = None
    for line in lines:
        if not line.startswith("FOURSTATE"):
            continue
        if match := UNKNOWN.match(line):
            unknown.append(f"{match.group(1)}={match.group(2)} at {match.group(3)} ps ({match.group(4)})")
        elif match := ERROR.match(line):
            errors.append(match.group(1))
        elif match := SUMMARY.match(line):
            summary = [int(value) for value in match.groups()]
        else:
            raise ValueError(f"unparsed bench line: {line}")
    if summary is None:
        raise ValueError("the bench printed no summary")
    return summary, unknown, errors


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of mrl_top from unknown flops and memories through both resets.")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist (top and slice); default: the RTL")
    parser.add_argument("--work", default=os.path.join(sim_models.ROOT, "build", "checks", "fourstate"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--pending")
    args = parser.parse_args()

    key = "fourstate_netlist" if args.netlist else "fourstate_rtl"
    report = check_items.Report("fourstate_sim", ["fourstate_"], lambda name: name in ("fourstate_rtl", "fourstate_netlist"))
    try:
        report.load_pending(args.pending)
        os.makedirs(args.work, exist_ok=True)
        macros = sim_models.macro_models(os.path.join(args.work, "models"))
        cells = sim_models.cell_models(os.path.join(args.work, "models"))
        if args.netlist:
            design = [sim_models.require(os.path.abspath(path)) for path in args.netlist]
        else:
            design = [sim_models.rtl_netlist(args.work, os.path.join(args.work, "yosys.log"))]
        print(f"simulating {', '.join(design)}")
        code, lines = simulate(design + macros + [cells], args.work, args.timeout)
        (clk_cycles, reg_cycles, unknown_count, error_count), unknown, errors = judge(lines)
        if code != 0:
            raise RuntimeError(f"vvp exited with {code}")
        if len(unknown) != min(unknown_count, MAX_REPORTS):
            raise ValueError(f"bench counted {unknown_count} unknown cycles but reported {len(unknown)}")
        enough = clk_cycles >= MIN_CLK_CYCLES and reg_cycles >= MIN_REG_CYCLES
        detail = (f"{clk_cycles} clk and {reg_cycles} reg_clk cycles checked, {unknown_count} unknown samples of a control output,"
                  f" {error_count} bench errors")
        if unknown:
            detail += f"; first: {'; '.join(unknown[:3])}"
        if errors:
            detail += f"; {'; '.join(errors[:3])}"
        if not enough:
            detail += f"; fewer than {MIN_CLK_CYCLES} clk or {MIN_REG_CYCLES} reg_clk cycles checked"
        report.item(key, enough and unknown_count == 0 and error_count == 0 and not errors, detail)
    except Exception as error:
        report.fail(key, f"could not complete: {type(error).__name__}: {error}")
    report.finish()


if __name__ == "__main__":
    main()
