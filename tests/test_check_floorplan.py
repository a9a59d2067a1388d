import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = {
    "macro_rotated": "macro_orientations",
    "pin_moved": "pin_sides",
    "clock_moved": "clock_pin",
    "plain_flop": "scan_flops",
    "scan_looped": "scan_chains",
    "scan_unbalanced": "scan_chains",
    "outline_grown": "utilization",
    "spare_cluster_removed": "spare_reach",
    "spare_flop_gated": "spare_clock",
    "spare_removed": "spare_clusters",
    "spares_used": "spare_count",
}


def run_checker(odb_path, config, pending=None, extra=()):
    command = ["openroad", "-python", "-exit", os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--odb", odb_path, "--config", config, *extra]
    if pending:
        command += ["--pending", pending]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL (\w+):", result.stdout, re.M))
    passed = set(re.findall(r"^PASS (\w+):", result.stdout, re.M))
    return result.returncode, passed, failed, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Shows the floorplan checker failing on bad databases.")
    parser.add_argument("--odb", required=True, help="a placed slice database")
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True, help="folder for the bad databases")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    passed = failed = 0
    code, base_pass, base_fail, _ = run_checker(args.odb, args.config)
    print(f"baseline: exit {code}, {len(base_pass)} items pass, failing {sorted(base_fail) or 'none'}")
    if not base_pass:
        print("FAIL baseline: the checker judged nothing on the good database")
        failed += 1

    for case, item in CASES.items():
        target = os.path.join(args.work, f"{case}.odb")
        made = subprocess.run(["openroad", "-python", "-exit", os.path.join(HERE, "floorplan_mutations.py"),
                               args.odb, case, target], capture_output=True, text=True)
        if made.returncode != 0 or not os.path.exists(target):
            print(f"FAIL {case}: could not build the bad database\n{made.stdout}{made.stderr}")
            failed += 1
            continue
        code, _, case_fail, output = run_checker(target, args.config)
        ok = code != 0 and item in case_fail and item not in base_fail
        print(f"{'PASS' if ok else 'FAIL'} {case}: checker exit {code}, {item} {'failed' if item in case_fail else 'did not fail'}")
        if not ok:
            print(output)
        passed += ok
        failed += not ok

    # A revision made by ECO from this database: its chains may be
    # unbalanced, but none may outgrow the base's longest. The unbalanced
    # case lengthens one chain by a flop, so it must fail; the base judged
    # against itself must pass.
    code, _, case_fail, output = run_checker(args.odb, args.config, extra=["--eco-base", args.odb])
    ok = "scan_chains" not in case_fail and "spare_revision" not in case_fail
    print(f"{'PASS' if ok else 'FAIL'} eco_same_chains: scan_chains and spare_revision {'failed' if not ok else 'passed'}")
    if not ok:
        print(output)
    passed += ok
    failed += not ok
    unbalanced = os.path.join(args.work, "scan_unbalanced.odb")
    code, _, case_fail, output = run_checker(unbalanced, args.config, extra=["--eco-base", args.odb])
    ok = code != 0 and "scan_chains" in case_fail
    print(f"{'PASS' if ok else 'FAIL'} eco_chain_grown: checker exit {code}, scan_chains {'failed' if 'scan_chains' in case_fail else 'did not fail'}")
    if not ok:
        print(output)
    passed += ok
    failed += not ok

    # A revision that lost a spare must fail against its base.
    removed = os.path.join(args.work, "spare_removed.odb")
    code, _, case_fail, output = run_checker(removed, args.config, extra=["--eco-base", args.odb])
    ok = code != 0 and "spare_revision" in case_fail
    print(f"{'PASS' if ok else 'FAIL'} eco_spare_removed: checker exit {code}, spare_revision {'failed' if 'spare_revision' in case_fail else 'did not fail'}")
    if not ok:
        print(output)
    passed += ok
    failed += not ok

    missing = os.path.join(args.work, "missing.odb")
    code, _, case_fail, _ = run_checker(missing, args.config)
    ok = code != 0 and "checker" in case_fail
    print(f"{'PASS' if ok else 'FAIL'} missing_database: checker exit {code}")
    passed += ok
    failed += not ok

    # A pending row over an item that passes must fail the check.
    stale = os.path.join(args.work, "stale_pending")
    with open(stale, "w") as pending:
        pending.write("floorplan_pin_sides    a row left behind after the fix\n")
    code, _, case_fail, _ = run_checker(args.odb, args.config, stale)
    ok = code != 0 and "pin_sides" in case_fail
    print(f"{'PASS' if ok else 'FAIL'} stale_pending: checker exit {code}")
    passed += ok
    failed += not ok

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
