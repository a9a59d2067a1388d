import argparse
import math
import os
import sys

import odb


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def supply_straps(block, layer_name):
    """M9 straps of each supply net, as (x_min, y_min, x_max, y_max) in um."""
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer_name:
                    continue
                boxes.append(tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        straps[net.getName()] = (net.getSigType(), boxes)
    return straps


def slice_columns(block):
    """Centre x of each column of hardened blocks, in um."""
    centres = set()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            centres.add(round(microns(block, (box.xMin() + box.xMax()) / 2), 3))
    return sorted(centres)


def bump_sites(width, height, pitch, pad, columns_x):
    """Bump centres on a square lattice, power and ground in a checkerboard.

    Neighbouring bumps are at most pitch / sqrt(2) apart, so each supply's
    bumps lie at most one pitch apart on the diagonals, and both supplies
    reach all four edges of the die. The lattice spacing divides the slice
    columns' stride and a lattice column runs over each slice column's
    centre, so that every slice sits on the same pattern of bumps. The
    spacing is the widest such division that is no wider than the pitch
    allows, since the drop analysis, not the stride, sets the pitch.
    """
    spacing = pitch / math.sqrt(2.0)
    x0 = None
    if len(columns_x) > 1:
        stride = (columns_x[-1] - columns_x[0]) / (len(columns_x) - 1)
        spacing = stride / max(1, math.ceil(stride / spacing - 1e-9))
        x0 = columns_x[0] - math.floor((columns_x[0] - pad / 2.0) / spacing) * spacing
        columns = int(math.floor((width - pad / 2.0 - x0) / spacing)) + 1
    else:
        columns = int(math.floor((width - pad) / spacing)) + 1
        x0 = (width - (columns - 1) * spacing) / 2.0
    rows = int(math.floor((height - pad) / spacing)) + 1
    y0 = (height - (rows - 1) * spacing) / 2.0
    sites = []
    for row in range(rows):
        for column in range(columns):
            sites.append((row, column, x0 + column * spacing, y0 + row * spacing, (row + column) % 2 == 0))
    return spacing, sites


def main():
    parser = argparse.ArgumentParser(description="Bump sites of mrl_top and their feed points on the M9 mesh.")
    parser.add_argument("--odb", required=True, help="a database of the top with its power grid")
    parser.add_argument("--out", required=True, help="TOML file with the [power] sources")
    # Run 025 held the top's drop at 1.99% with bumps 33.84 um apart, 47.86 um
    # apart on each supply.
    parser.add_argument("--pitch", type=float, default=47.86, help="largest distance between bumps of one supply, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side, um")
    parser.add_argument("--step", type=float, default=2.0, help="distance between feed points along a strap under a pad, um")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"bumps: no database {args.odb}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        sys.exit(f"bumps: no design in {args.odb}")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    straps = supply_straps(block, args.layer)
    nets = {kind: name for name, (kind, _) in straps.items()}
    if set(nets) != {"POWER", "GROUND"}:
        sys.exit(f"bumps: expected one power and one ground net, found {sorted(straps)}")
    for name, (_, boxes) in straps.items():
        if not boxes:
            sys.exit(f"bumps: {name} has no straps on {args.layer}")

    # FEED POINTS
    # Each bump feeds its supply's straps that lie wholly under its pad along
    # the whole length that the pad covers. A single point a strap, at the
    # pad's centre, would put all of the bump's current through one spot of
    # a 0.4 ohm/square strap that the pad in fact covers for its full side.
    points = {name: [] for name in straps}
    lines = {name: [] for name in straps}
    counts = {name: [] for name in straps}
    spacing, sites = bump_sites(microns(block, die.dx()), microns(block, die.dy()), args.pitch, args.pad, slice_columns(block))
    for row, column, x, y, power in sites:
        net = nets["POWER" if power else "GROUND"]
        half = args.pad / 2.0
        under = sorted(((left + right) / 2.0, bottom, top) for left, bottom, right, top in straps[net][1]
                       if left >= x - half and right <= x + half and bottom <= y <= top)
        if not under:
            sys.exit(f"bumps: bump at ({x:.3f}, {y:.3f}) um has no {net} strap under its pad")
        counts[net].append(len(under))
        steps = int(math.floor(args.pad / args.step))
        for strap_x, bottom, top in under:
            for index in range(steps + 1):
                point_y = y - half + (args.pad - steps * args.step) / 2.0 + index * args.step
                if not bottom <= point_y <= top:
                    continue
                points[net].append((strap_x, point_y))
                lines[net].append(f'    ["{args.layer}", {strap_x:.3f}, {point_y:.3f}],  # bump {net} row {row} column {column}')

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/mrl_top/bumps.py (make bumps-top) from {os.path.basename(args.odb)} of mrl_top, "
                  f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um.\n")
        out.write(f"# Bump pads of {args.pad:g} um on a {spacing:.3f} um checkerboard, {spacing * math.sqrt(2.0):.3f} um apart on each supply; "
                  f"feed points {args.step:g} um apart along each {args.layer} strap under a pad.\n")
        out.write("[power]\n")
        for name in sorted(lines):
            out.write(f"sources.{name} = [\n")
            out.write("\n".join(lines[name]) + "\n")
            out.write("]\n")

    for name in sorted(counts):
        print(f"bumps: {name} {len(counts[name])} bumps, {len(points[name])} feed points, "
              f"{min(counts[name])} to {max(counts[name])} straps a bump")
    print(f"bumps: wrote {args.out}")


if __name__ == "__main__":
    main()
