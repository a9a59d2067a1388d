import argparse
import collections
import os
import re

import check_items

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram\w*|mrl_slice)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SLICES = 8
LIMIT = 32.0


# NETLIST MASTERS
# A netlist may hold several modules, and the one that no other instantiates
# is the level; the others count once for each instance.
def verilog_masters(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if match := MODULE.match(line):
                current = modules.setdefault(match.group(1), collections.Counter())
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if current is not None and match and match.group(1) not in KEYWORDS:
                current[match.group(1)] += 1
    if not modules:
        raise ValueError(f"no module in {path}")
    used = {name for counts in modules.values() for name in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top modules ({', '.join(tops[:5])})")
    return expand(modules, tops[0])


def expand(modules, name):
    total = collections.Counter()
    for master, count in modules[name].items():
        if master in modules:
            for leaf, leaf_count in expand(modules, master).items():
                total[leaf] += count * leaf_count
        else:
            total[master] += count
    return total


def database_masters(path):
    import odb
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"no design in {path}")
    return collections.Counter(inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts())


def masters_of(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    return database_masters(path) if path.endswith(".odb") else verilog_masters(path)


# SHARES
def tally(masters):
    counts = collections.Counter()
    unknown = []
    for master, count in masters.items():
        if match := STANDARD_CELL.match(master):
            if PHYSICAL_ONLY.match(master):
                counts["physical"] += count
            else:
                counts[match.group(1)] += count
        elif MACRO.match(master):
            counts[master] += count
        else:
            unknown.append(master)
    if unknown:
        raise ValueError(f"cells of no known kind: {', '.join(sorted(unknown)[:5])}")
    return counts


def judge(report, key, counts, label):
    cells = counts["R"] + counts["L"] + counts["SL"]
    if cells == 0:
        report.fail(key, f"{label}: no standard cells")
        return
    share = 100.0 * counts["SL"] / cells
    report.item(key, share <= LIMIT,
                f"{share:.2f}% SLVT ({counts['SL']} of {cells} cells; {counts['L']} LVT, {counts['R']} RVT;"
                f" fill, decap and taps left out), limit {LIMIT:.0f}%, {label}")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells in the slice, the top and the whole design.")
    parser.add_argument("--slice", required=True, help="the slice's netlist or database")
    parser.add_argument("--top", required=True, help="the top's netlist or database")
    parser.add_argument("--pending")
    args = parser.parse_args()

    report = check_items.Report("slvt_share", ["slvt_share_"],
                                lambda key: key in ("slvt_share_slice", "slvt_share_top", "slvt_share_all"))
    try:
        report.load_pending(args.pending)
        slice_counts = tally(masters_of(args.slice))
        top_counts = tally(masters_of(args.top))
        if top_counts["mrl_slice"] != SLICES:
            raise ValueError(f"the top holds {top_counts['mrl_slice']} mrl_slice instances, expected {SLICES}")
        judge(report, "slvt_share_slice", slice_counts, args.slice)
        judge(report, "slvt_share_top", top_counts, args.top)
        total = collections.Counter()
        for kind in ("R", "L", "SL"):
            total[kind] = SLICES * slice_counts[kind] + top_counts[kind]
        judge(report, "slvt_share_all", total, f"{SLICES} slices and the top")
    except Exception as error:
        for key in ("slvt_share_slice", "slvt_share_top", "slvt_share_all"):
            if key not in report.seen:
                report.fail(key, f"could not complete: {type(error).__name__}: {error}")
    report.finish()


if __name__ == "__main__":
    main()
