import argparse
import re
import sys

ASYNC_CELL = re.compile(r"^(DFFASRHQN|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
# Only the first two stages of each reset synchronizer clear asynchronously;
# every other flop sees a synchronous reset with both edges on its clock.
ALLOWED = re.compile(r"^\\?u_(core|port)_reset_sync\.clear_stage\[[01]\]")


def main():
    parser = argparse.ArgumentParser(description="Lists the flops with an asynchronous set or reset in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--expect", type=int, default=4, help="synchronizer stages that clear asynchronously")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL netlist: {error}")
        sys.exit(1)
    if "module " not in text:
        print(f"FAIL netlist: {args.netlist} holds no module")
        sys.exit(1)

    allowed, stray = [], []
    for cell, name in INSTANCE.findall(text):
        if ASYNC_CELL.match(cell):
            (allowed if ALLOWED.match(name) else stray).append(f"{name} ({cell})")

    for name in stray:
        print(f"FAIL async_reset: {name} clears asynchronously outside a reset synchronizer")
    counted = len(allowed) == args.expect
    print(f"{'PASS' if counted else 'FAIL'} synchronizer_stages: {len(allowed)} asynchronously cleared stages, expected {args.expect}")
    failures = len(stray) + (not counted)
    print(f"check_async_resets: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
