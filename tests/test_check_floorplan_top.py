import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# Each case names the item that must fail. Where the good database already
# fails that item, the failure must also name the changed slice.
CASES = {
    "slice_unmirrored": ("slice_orientations", None),
    "channel_widened": ("channels", None),
    "slice_raised": ("straight_joins", None),
    "slice_off_track": ("pin_tracks", "u_slice_0:"),
    "pin_moved": ("pin_sides", None),
    "clock_moved": ("clock_pin", None),
    "spare_cluster_removed": ("spare_reach", None),
    "spare_flop_gated": ("spare_clock", None),
    "spare_removed": ("spare_clusters", None),
    "spares_used": ("spare_count", None),
}


def run_checker(odb_path, config, extra=()):
    result = subprocess.run(["openroad", "-python", "-exit", os.path.join(ROOT, "scripts", "check_floorplan_top.py"),
                             "--odb", odb_path, "--config", config, *extra], capture_output=True, text=True)
    lines = dict(re.findall(r"^((?:PASS|FAIL) \w+):(.*)$", result.stdout, re.M))
    failed = {key.split()[1]: text for key, text in lines.items() if key.startswith("FAIL")}
    passed = {key.split()[1] for key in lines if key.startswith("PASS")}
    return result.returncode, passed, failed, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Shows the top's floorplan checker failing on bad databases.")
    parser.add_argument("--odb", required=True, help="a floorplanned or placed top database")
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

    for case, (item, marker) in CASES.items():
        target = os.path.join(args.work, f"{case}.odb")
        made = subprocess.run(["openroad", "-python", "-exit", os.path.join(HERE, "top_floorplan_mutations.py"),
                               args.odb, case, target], capture_output=True, text=True)
        if made.returncode != 0 or not os.path.exists(target):
            print(f"FAIL {case}: could not build the bad database\n{made.stdout}{made.stderr}")
            failed += 1
            continue
        code, _, case_fail, output = run_checker(target, args.config)
        if marker is None:
            ok = code != 0 and item in case_fail and item not in base_fail
        else:
            ok = code != 0 and marker in case_fail.get(item, "") and marker not in base_fail.get(item, "")
        print(f"{'PASS' if ok else 'FAIL'} {case}: checker exit {code}, {item} {'failed' if item in case_fail else 'did not fail'}")
        if not ok:
            print(output)
        passed += ok
        failed += not ok

    # A revision keeps every spare of its base: the base against itself
    # passes, and a revision that lost a spare fails.
    code, _, case_fail, output = run_checker(args.odb, args.config, ["--eco-base", args.odb])
    ok = "spare_revision" not in case_fail
    print(f"{'PASS' if ok else 'FAIL'} eco_same_spares: spare_revision {'failed' if not ok else 'passed'}")
    if not ok:
        print(output)
    passed += ok
    failed += not ok
    removed = os.path.join(args.work, "spare_removed.odb")
    code, _, case_fail, output = run_checker(removed, args.config, ["--eco-base", args.odb])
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

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
