import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def run_checks(odb_path, variant, mode, sdc=None):
    command = ["make", "--no-print-directory", "-C", ROOT, "check-slice", f"SLICE_VARIANT={variant}",
               f"CHECK_ODB={odb_path}", f"CHECK_MODES={mode}"]
    if sdc:
        command.append(f"MRL_SDC={sdc}")
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, set(re.findall(r"^FAIL (\w+):", result.stdout, re.M)), result.stdout


def main():
    parser = argparse.ArgumentParser(description="Shows the slice's constraint and placement checks failing on bad inputs.")
    parser.add_argument("--odb", required=True, help="a placed slice database")
    parser.add_argument("--variant", required=True, help="the flow variant whose settings the checks read")
    parser.add_argument("--work", required=True, help="folder for the bad databases")
    args = parser.parse_args()
    args.odb = os.path.abspath(args.odb)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    cases = [("good", args.odb, None, set())]
    cases.append(("bad_constraints", args.odb, os.path.join(HERE, "cases", "mrl_slice_bad.sdc"), {"sdc_unmatched", "check_setup"}))
    for case, item in (("macro_overlap", "macros"), ("supply_open", "supply_pins")):
        target = os.path.join(args.work, f"{case}.odb")
        made = subprocess.run(["openroad", "-python", "-exit", os.path.join(HERE, "ci_mutations.py"), args.odb, case, target],
                              capture_output=True, text=True)
        cases.append((case, target if made.returncode == 0 else None, None, {item}))

    passed = failed = 0
    for case, odb_path, sdc, expected in cases:
        if odb_path is None:
            print(f"FAIL {case}: could not build the bad database")
            failed += 1
            continue
        code, failures, output = run_checks(odb_path, args.variant, "func", sdc)
        ok = (code == 0 and not failures) if not expected else (code != 0 and expected <= failures)
        print(f"{'PASS' if ok else 'FAIL'} {case}: exit {code}, failing {sorted(failures) or 'none'}")
        if not ok:
            print(output[-3000:])
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
