import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SCRIPTS = os.path.join(ROOT, "scripts")
ITEM = re.compile(r"^(PASS|FAIL|OPEN) (\w+):", re.M)


class Cases:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, case, result, code, items):
        """items maps a check item to the verdict the case must give it."""
        found = dict((key, verdict) for verdict, key in ITEM.findall(result.stdout))
        for verdict, key in ITEM.findall(result.stdout):
            if verdict == "FAIL":
                found[key] = "FAIL"
        wrong = [f"{key} {found.get(key, 'missing')}, expected {verdict}" for key, verdict in items.items()
                 if found.get(key) != verdict]
        ok = result.returncode == code and not wrong
        print(f"{'PASS' if ok else 'FAIL'} {case}: exit {result.returncode} (expected {code})"
              + (f"; {'; '.join(wrong)}" if wrong else ""))
        if not ok:
            print(result.stdout[-3000:] + result.stderr[-2000:])
        self.passed += ok
        self.failed += not ok


def run(command, environment=None, timeout=3600):
    merged = dict(os.environ, **(environment or {}))
    try:
        return subprocess.run(command, capture_output=True, text=True, env=merged, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        return subprocess.CompletedProcess(command, 124, str(error.stdout or ""), f"time-out after {timeout} s")


def write(path, text):
    with open(path, "w") as out:
        out.write(text)
    return path


# FOUR-STATE
# The bad design is the RTL netlist of a good run with the register port's
# acknowledge flop cut off from its reset and its next state.
def test_fourstate(cases, work):
    folder = os.path.join(work, "fourstate")
    good = run([sys.executable, os.path.join(SCRIPTS, "fourstate_sim.py"), "--work", folder])
    cases.expect("fourstate_rtl", good, 0, {"fourstate_rtl": "PASS"})

    netlist = os.path.join(folder, "mrl_top_rtl.v")
    if not os.path.isfile(netlist):
        print("FAIL fourstate_ack_without_reset: the good run wrote no RTL netlist")
        cases.failed += 1
        return
    with open(netlist) as source:
        text = source.read()
    bad, count = re.subn(r"(\\u_regport\.ack_q\s+<=\s*)[^;]+;", r"\1\\u_regport.ack_q ;", text)
    if count != 1:
        print(f"FAIL fourstate_ack_without_reset: found {count} loads of ack_q to change")
        cases.failed += 1
        return
    bad_netlist = write(os.path.join(work, "fourstate_ack_without_reset.v"), bad)
    result = run([sys.executable, os.path.join(SCRIPTS, "fourstate_sim.py"), "--netlist", bad_netlist,
                  "--work", os.path.join(work, "fourstate_bad")])
    cases.expect("fourstate_ack_without_reset", result, 1, {"fourstate_netlist": "FAIL"})
    if "reg_ack=x" not in result.stdout:
        print("FAIL fourstate_ack_without_reset: reg_ack is not named unknown")
        cases.failed += 1

    result = run([sys.executable, os.path.join(SCRIPTS, "fourstate_sim.py"), "--netlist",
                  os.path.join(work, "missing.v"), "--work", os.path.join(work, "fourstate_bad")])
    cases.expect("fourstate_missing_netlist", result, 1, {"fourstate_netlist": "FAIL"})


# SLVT SHARE
# Two of every five cells of the slice are renamed to their SLVT twins.
def test_slvt(cases, work, slice_netlist, top_netlist):
    script = os.path.join(SCRIPTS, "slvt_share.py")
    with open(slice_netlist) as source:
        lines = source.read().split("\n")
    count = 0
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*\w+_ASAP7_75t_)R(\s)", line)
        if match and not line.lstrip().startswith(("TAPCELL", "FILLER", "DECAP")):
            if count % 5 < 2:
                lines[index] = line.replace(match.group(0), f"{match.group(1)}SL{match.group(2)}", 1)
            count += 1
    bad_slice = write(os.path.join(work, "slvt_slice.v"), "\n".join(lines))

    result = run([sys.executable, script, "--slice", bad_slice, "--top", top_netlist])
    cases.expect("slvt_heavy_slice", result, 1, {"slvt_share_slice": "FAIL", "slvt_share_all": "FAIL"})

    pending = write(os.path.join(work, "slvt_pending"), "slvt_share_slice    known miss for the test\n"
                    "slvt_share_all      known miss for the test\n")
    result = run([sys.executable, script, "--slice", bad_slice, "--top", top_netlist, "--pending", pending])
    cases.expect("slvt_pending_open", result, 0, {"slvt_share_slice": "OPEN", "slvt_share_all": "OPEN"})

    stale = write(os.path.join(work, "slvt_stale"), "slvt_share_top    row left behind\n")
    result = run([sys.executable, script, "--slice", slice_netlist, "--top", top_netlist, "--pending", stale])
    cases.expect("slvt_stale_pending", result, 1, {"slvt_share_top": "FAIL"})

    result = run([sys.executable, script, "--slice", os.path.join(work, "missing.v"), "--top", top_netlist])
    cases.expect("slvt_missing_netlist", result, 1, {"slvt_share_slice": "FAIL"})


# FLAT TIMING
# Eighty inverters ahead of one slice flop's D pin make a path of well over
# a period, timed without parasitics since the new nets have none.
def slow_slice(slice_netlist, path):
    with open(slice_netlist) as source:
        text = source.read()
    match = re.search(r"^ SDF\w+ \S+\s+\((?:[^;]*?)\.D\(([^()]+)\)", text, re.M)
    if not match:
        raise SystemExit("no scan flop with a D pin in the slice netlist")
    start, end = match.span(1)
    source_net = match.group(1).strip()
    stages = 80
    text = text[:start] + f"slow_case_{stages}" + text[end:]
    header = text.index(");\n") + 3
    wires = "".join(f" wire slow_case_{stage};\n" for stage in range(1, stages + 1))
    cells = "".join(f" INVx1_ASAP7_75t_R slow_case_inverter_{stage} (.A({source_net if stage == 1 else f'slow_case_{stage - 1}'}),"
                    f" .Y(slow_case_{stage}));\n" for stage in range(1, stages + 1))
    text = text[:header] + wires + text[header:]
    index = text.rindex("endmodule")
    write(path, text[:index] + cells + text[index:])
    return path


def flat_environment(work, slice_netlist, top_netlist, slice_spef, top_spef, report, pending=""):
    return {"MRL_ROOT": ROOT, "MODE": "func", "CORNER": "SS", "FLAT_SLICE_NETLIST": slice_netlist,
            "FLAT_TOP_NETLIST": top_netlist, "FLAT_SLICE_SPEF": slice_spef, "FLAT_TOP_SPEF": top_spef,
            "FLAT_PROPAGATED": "0", "FLAT_SOURCE": "test case", "FLAT_REPORT": os.path.join(work, report), "PENDING": pending}


def test_flat_timing(cases, work, slice_netlist, top_netlist, slice_spef, top_spef):
    script = os.path.join(SCRIPTS, "flat_timing.tcl")
    bad_slice = slow_slice(slice_netlist, os.path.join(work, "timing_slow_slice.v"))
    pending = write(os.path.join(work, "timing_pending"), "flat_timing_setup_func_ss    known miss for the test\n"
                    "flat_timing_hold_func_ss     row over an item that passes\n")
    result = run(["sta", "-no_init", "-exit", script],
                 flat_environment(work, bad_slice, top_netlist, "", "", "timing_slow.rpt", pending))
    cases.expect("flat_timing_slow_path", result, 1, {"flat_timing_setup_func_ss": "OPEN", "flat_timing_hold_func_ss": "FAIL"})
    if "slow_case_80" not in result.stdout and not os.path.isfile(os.path.join(work, "timing_slow.rpt")):
        print("FAIL flat_timing_slow_path: no report")
        cases.failed += 1

    result = run(["sta", "-no_init", "-exit", script],
                 flat_environment(work, slice_netlist, top_netlist, os.path.join(work, "missing.spef"), top_spef, "timing_missing.rpt"))
    cases.expect("flat_timing_missing_spef", result, 1, {"flat_timing_setup_func_ss": "FAIL", "flat_timing_hold_func_ss": "FAIL"})
    if "missing file" not in result.stdout:
        print("FAIL flat_timing_missing_spef: the missing file is not named")
        cases.failed += 1


# FLAT CLOCK
# Every register of the top is tied straight to the clk port, so the top has
# no tree, timed without parasitics since the changed nets have none.
def test_flat_clock(cases, work, slice_netlist, top_netlist, slice_spef, top_spef):
    script = os.path.join(SCRIPTS, "flat_clock.tcl")
    with open(top_netlist) as source:
        text = source.read()
    untied, count = re.subn(r"^( (?:SDF|DFF)\w+ [^;]*?\.CLK\()[^()]*\)", r"\1clk)", text, flags=re.M)
    if count == 0:
        print("FAIL flat_clock_no_tree: no register found in the top netlist")
        cases.failed += 1
        return
    bad_top = write(os.path.join(work, "clock_no_tree_top.v"), untied)
    result = run(["sta", "-no_init", "-exit", script],
                 flat_environment(work, slice_netlist, bad_top, "", "", "clock_no_tree.rpt"))
    cases.expect("flat_clock_no_tree", result, 1, {"flat_clock_tree": "FAIL", "flat_insertion_ps_ss": "FAIL", "flat_skew_ps_ss": "FAIL"})
    if "no clock tree in mrl_top" not in result.stdout:
        print("FAIL flat_clock_no_tree: mrl_top is not named")
        cases.failed += 1

    result = run(["sta", "-no_init", "-exit", script],
                 flat_environment(work, slice_netlist, top_netlist, os.path.join(work, "missing.spef"), top_spef, "clock_missing.rpt"))
    cases.expect("flat_clock_missing_spef", result, 1, {"flat_clock_tree": "FAIL", "flat_insertion_ps_ss": "FAIL"})


# SCAN SHIFT
def test_scan(cases, work, slice_netlist, top_netlist, with_top):
    script = os.path.join(SCRIPTS, "scan_shift.py")
    stitcher = os.path.join(HERE, "scan_stitch_case.py")
    built = {}
    for level, source in (("slice", slice_netlist), ("top", top_netlist)):
        for case in ("good", "se_low", "cut") if level == "slice" else ("good", "cut"):
            target = os.path.join(work, f"scan_{level}_{case}.v")
            made = run([sys.executable, stitcher, level, source, target, "--case", case])
            if made.returncode != 0:
                print(f"FAIL scan_{level}_{case}: could not build the case\n{made.stdout}{made.stderr}")
                cases.failed += 1
            built[(level, case)] = target

    def shift(level, case, netlists):
        return run([sys.executable, script, "--level", level, "--work", os.path.join(work, f"scan_{level}_{case}")]
                   + [argument for netlist in netlists for argument in ("--netlist", netlist)])

    cases.expect("scan_slice_good", shift("slice", "good", [built[("slice", "good")]]), 0, {"scan_shift_slice": "PASS"})
    cases.expect("scan_slice_se_low", shift("slice", "se_low", [built[("slice", "se_low")]]), 1, {"scan_shift_slice": "FAIL"})
    cases.expect("scan_slice_cut", shift("slice", "cut", [built[("slice", "cut")]]), 1, {"scan_shift_slice": "FAIL"})
    cases.expect("scan_top_cut", shift("top", "cut", [built[("top", "cut")], built[("slice", "good")]]), 1, {"scan_shift_top": "FAIL"})
    if with_top:
        cases.expect("scan_top_good", shift("top", "good", [built[("top", "good")], built[("slice", "good")]]), 0,
                     {"scan_shift_top": "PASS"})


def main():
    parser = argparse.ArgumentParser(description="Shows each of the project's own checks failing on a bad input.")
    parser.add_argument("--work", required=True, help="folder for the bad inputs")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--only", nargs="*", default=["fourstate", "slvt", "timing", "clock", "scan"])
    parser.add_argument("--with-top-shift", action="store_true", help="also shift the whole top, about ten minutes")
    args = parser.parse_args()
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    for path in (args.slice_netlist, args.top_netlist):
        if not os.path.isfile(path):
            sys.exit(f"test_own_checks: missing {path}")

    cases = Cases()
    if "fourstate" in args.only:
        test_fourstate(cases, args.work)
    if "slvt" in args.only:
        test_slvt(cases, args.work, args.slice_netlist, args.top_netlist)
    if "timing" in args.only:
        test_flat_timing(cases, args.work, args.slice_netlist, args.top_netlist, args.slice_spef, args.top_spef)
    if "clock" in args.only:
        test_flat_clock(cases, args.work, args.slice_netlist, args.top_netlist, args.slice_spef, args.top_spef)
    if "scan" in args.only:
        test_scan(cases, args.work, args.slice_netlist, args.top_netlist, args.with_top_shift)
    print(f"{cases.passed} passed, {cases.failed} failed")
    sys.exit(1 if cases.failed else 0)


if __name__ == "__main__":
    main()
