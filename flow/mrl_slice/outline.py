import argparse
import math
import os
import re
import sys

SITE = 0.054
ROW = 0.27
MARGIN = 1.08


def lef_size(macro):
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", macro + ".lef")
    with open(path) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if not match:
        sys.exit(f"outline: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def macro_counts(rules):
    vectors = rules // 128
    return {
        "fakeram7_256x32": 2,
        "fakeram7_128x64": 11,
        "fakeram_256x128": 2 * vectors,
        "fakeram_256x64": 1,
    }


def main():
    parser = argparse.ArgumentParser(description="Slice outline from the SRAM and standard-cell areas.")
    parser.add_argument("--cell-area", type=float, required=True,
                        help="placed standard-cell area in um2 on the routed slice, taps included")
    parser.add_argument("--rules", type=int, default=512)
    parser.add_argument("--utilization", type=float, default=0.52,
                        help="cells, taps and SRAMs over the core")
    parser.add_argument("--aspect", type=float, default=1.1, help="largest height over width")
    parser.add_argument("--channel", type=float, default=4.7, help="narrowest pin channel, um")
    args = parser.parse_args()

    macro_area = 0.0
    for macro, count in macro_counts(args.rules).items():
        macro_width, macro_height = lef_size(macro)
        macro_area += count * macro_width * macro_height
        print(f"{count:3d} x {macro:16s} {macro_width:6.2f} x {macro_height:6.2f} um")
    core_area = (macro_area + args.cell_area) / args.utilization
    print(f"macro area      {macro_area:10.1f} um2")
    print(f"cell area       {args.cell_area:10.1f} um2")
    print(f"core area       {core_area:10.1f} um2 = ({macro_area:.1f} + {args.cell_area:.1f}) / {args.utilization}")

    # Seven columns of 16.72 um at three vector pairs, eight at four, with six
    # pin channels. Each micron of width adds about three to the clock path to
    # the farthest column and each micron of height about one, so the core is
    # as narrow as the aspect limit and the columns allow.
    pairs = args.rules // 128
    if pairs not in (3, 4):
        sys.exit(f"outline: no column plan for {pairs} vector pairs")
    least_width = (7 if pairs == 3 else 8) * lef_size("fakeram_256x128")[0] + 6 * args.channel
    width = max(least_width, math.sqrt(core_area / args.aspect))
    width = math.ceil(width / SITE) * SITE
    height = math.floor(core_area / width / ROW) * ROW
    while height / width > args.aspect or (2 * MARGIN + height) / (2 * MARGIN + width) > args.aspect:
        height -= ROW
    utilization = (macro_area + args.cell_area) / (width * height)
    die_width = 2 * MARGIN + width
    die_height = 2 * MARGIN + height
    print(f"core            {width:.3f} x {height:.3f} um, aspect {height / width:.3f}, utilization {100 * utilization:.2f}%")
    print(f"die             {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.0f} um2")
    print(f"export CORE_AREA = {MARGIN:.2f} {MARGIN:.2f} {MARGIN + width:.3f} {MARGIN + height:.2f}")
    print(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.2f}")


if __name__ == "__main__":
    main()
