import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
COLUMN_ITEM = "clock_rule_clk_htree_2_3"

# Each case names the item that must fail and a phrase of its message.
CASES = {
    "default_rule": (COLUMN_ITEM, "on the default rule"),
    "close_neighbour": (COLUMN_ITEM, "closer than the rule's spacing"),
    "rule_removed": (COLUMN_ITEM, "rule none"),
    "unrouted": (COLUMN_ITEM, "not routed"),
    "tree_cut": ("clock_rule_nets", "to 0 slice clock pins"),
}


def run_checker(odb_path, logs=()):
    command = ["openroad", "-python", "-exit", os.path.join(ROOT, "scripts", "check_clock_rule.py"), "--odb", odb_path]
    for log in logs:
        command += ["--route-log", log]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return 124, set(), {}, "time-out after 900 s"
    lines = dict(re.findall(r"^((?:PASS|FAIL) \w+):(.*)$", result.stdout, re.M))
    failed = {key.split()[1]: text for key, text in lines.items() if key.startswith("FAIL")}
    passed = {key.split()[1] for key in lines if key.startswith("PASS")}
    return result.returncode, passed, failed, result.stdout + result.stderr


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, case, ok, detail, output=""):
        print(f"{'PASS' if ok else 'FAIL'} {case}: {detail}")
        if not ok and output:
            print(output[-3000:])
        self.passed += ok
        self.failed += not ok


def expect_failure(tally, case, code, failed, output, item, phrase, base_fail):
    ok = code != 0 and phrase in failed.get(item, "") and phrase not in base_fail.get(item, "")
    tally.judge(case, ok, f"checker exit {code}, {item} {'failed' if item in failed else 'did not fail'}", output)


# GLOBAL ROUTE LOGS
# A copy of the good log with the router's warning for a column net, a log
# cut before the route finished, and a missing log.
def log_cases(tally, odb_path, log, work, base_fail):
    with open(log, errors="replace") as source:
        text = source.read()
    marker = "[INFO GRT-0018] Total wirelength"
    if marker not in text:
        tally.judge("log_cases", False, f"no finished global route in {log}")
        return
    dropped = text.replace(marker, "[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_htree_2_3\n" + marker, 1)
    dropped_log = os.path.join(work, "dropped_rule.log")
    with open(dropped_log, "w") as out:
        out.write(dropped)
    code, _, failed, output = run_checker(odb_path, [dropped_log])
    expect_failure(tally, "log_rule_dropped", code, failed, output, COLUMN_ITEM, "dropped by global routing", base_fail)

    cut_log = os.path.join(work, "cut.log")
    with open(cut_log, "w") as out:
        out.write(text[:text.index(marker)])
    code, _, failed, output = run_checker(odb_path, [cut_log])
    expect_failure(tally, "log_unfinished", code, failed, output, "clock_rule_global_route", "no finished global route", base_fail)

    code, _, failed, output = run_checker(odb_path, [os.path.join(work, "missing.log")])
    expect_failure(tally, "log_missing", code, failed, output, "clock_rule_checker", "could not complete", base_fail)


def main():
    parser = argparse.ArgumentParser(description="Shows the clock rule check failing on bad databases and logs.")
    parser.add_argument("--odb", required=True, help="a routed top database")
    parser.add_argument("--route-log", help="the global route log of that database")
    parser.add_argument("--work", required=True, help="folder for the bad inputs")
    args = parser.parse_args()
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)

    tally = Tally()
    logs = [args.route_log] if args.route_log else []
    code, base_pass, base_fail, output = run_checker(args.odb, logs)
    print(f"baseline: exit {code}, {len(base_pass)} items pass, failing {sorted(base_fail) or 'none'}")
    if COLUMN_ITEM not in base_pass and COLUMN_ITEM not in base_fail:
        tally.judge("baseline", False, f"the checker did not judge {COLUMN_ITEM} on the good database", output)

    for case, (item, phrase) in CASES.items():
        target = os.path.join(args.work, f"{case}.odb")
        made = subprocess.run(["openroad", "-python", "-exit", os.path.join(HERE, "clock_rule_mutations.py"),
                               args.odb, case, target], capture_output=True, text=True)
        if made.returncode != 0 or not os.path.exists(target):
            tally.judge(case, False, "could not build the bad database", made.stdout + made.stderr)
            continue
        code, _, failed, output = run_checker(target)
        expect_failure(tally, case, code, failed, output, item, phrase, base_fail)

    code, _, failed, output = run_checker(os.path.join(args.work, "missing.odb"))
    expect_failure(tally, "missing_database", code, failed, output, "clock_rule_checker", "could not complete", base_fail)

    if args.route_log:
        log_cases(tally, args.odb, args.route_log, args.work, base_fail)
    else:
        tally.judge("log_cases", False, "no global route log given")

    print(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
