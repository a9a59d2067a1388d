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
    parser = argparse.ArgumentParser(description="Slice outline from the macro and standard-cell areas.")
    parser.add_argument("--cell-area", type=float, required=True,
                        help="standard-cell area in um2, taps included")
    parser.add_argument("--rules", type=int, default=512)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--channel", type=float, default=4.7,
                        help="narrowest pin channel, um, used when the macros bind the outline")
    parser.add_argument("--band-gap", type=float, default=None,
                        help="channel between the bands, um; default: whatever makes the core square")
    args = parser.parse_args()

    macro_area = 0.0
    for macro, count in macro_counts(args.rules).items():
        macro_width, macro_height = lef_size(macro)
        macro_area += count * macro_width * macro_height
        print(f"{count:3d} x {macro:16s} {macro_width:6.2f} x {macro_height:6.2f} um")

    core_area = macro_area + args.cell_area / args.utilization
    side = math.sqrt(core_area)
    print(f"macro area      {macro_area:10.1f} um2")
    print(f"cell area       {args.cell_area:10.1f} um2")
    print(f"core area       {core_area:10.1f} um2 = {macro_area:.1f} + {args.cell_area:.1f} / {args.utilization}")

    # Seven columns of 16.72 um at three vector pairs, eight at four, with six
    # pin channels, and the two bands of 84 um and 43.2 um with the channel
    # between them.
    pairs = args.rules // 128
    if pairs not in (3, 4):
        sys.exit(f"outline: no column plan for {pairs} vector pairs")
    column_width = (7 if pairs == 3 else 8) * lef_size("fakeram_256x128")[0]
    band_height = lef_size("fakeram_256x128")[1] + 2 * lef_size("fakeram7_128x64")[1]
    least_width = column_width + 6 * args.channel
    if side >= least_width and side >= band_height + (args.band_gap or 0.0):
        width = math.ceil(side / SITE) * SITE
        height = math.ceil(core_area / width / ROW) * ROW
        print(f"the cell area binds the outline: a square of {side:.2f} um")
    else:
        width = math.ceil(least_width / SITE) * SITE
        gap = args.band_gap if args.band_gap is not None else width - band_height
        height = math.ceil((band_height + gap) / ROW) * ROW
        print(f"the macros bind the outline: a square of {side:.2f} um is narrower than {least_width:.2f} um "
              f"of columns with {args.channel} um channels, or lower than {band_height:.1f} um of bands")
    utilization = args.cell_area / (width * height - macro_area)
    print(f"core            {width:.3f} x {height:.3f} um, aspect {width / height:.3f}, utilization {100 * utilization:.2f}%")
    print(f"export CORE_AREA = {MARGIN:.2f} {MARGIN:.2f} {MARGIN + width:.2f} {MARGIN + height:.2f}")
    print(f"export DIE_AREA = 0 0 {2 * MARGIN + width:.2f} {2 * MARGIN + height:.2f}")


if __name__ == "__main__":
    main()
