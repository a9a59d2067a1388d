import argparse
import os
import re
import sys

import odb

from check_floorplan import check_spares, spare_settings

SIDES = {
    "west": re.compile(r"^(rst_n|req_\w+|reg_\w+|scan_en|test_mode|scan_in)(\[\d+\])?$"),
    "east": re.compile(r"^(res_valid|res_data|scan_out)(\[\d+\])?$"),
}
SLICE_NAME = re.compile(r"^u_slice_([0-7])$")
EDGE_LAYERS = ("M4", "M6")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise KeyError(f"{name} is not set in the flow configuration")
    return float(settings[name])


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# SLICE ARRAY
def find_slices(block, report):
    slices = {}
    others = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = SLICE_NAME.match(inst.getName())
        if match:
            slices[int(match.group(1))] = inst
        else:
            others.append(inst.getName())
    masters = {inst.getMaster().getName() for inst in slices.values()}
    unplaced = [inst.getName() for inst in slices.values() if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    ok = sorted(slices) == list(range(8)) and len(masters) == 1 and not others and not unplaced
    report.item("slices", ok,
                f"{len(slices)} slices of {sorted(masters)}, {len(others)} other blocks, {len(unplaced)} not fixed"
                + (f" ({', '.join((others + unplaced)[:5])})" if others or unplaced else ""))
    return slices if sorted(slices) == list(range(8)) else None


def check_orientations(slices, report):
    wrong = [f"u_slice_{index} {inst.getOrient()}" for index, inst in sorted(slices.items())
             if inst.getOrient() != ("R0" if index < 4 else "MX")]
    report.item("slice_orientations", not wrong,
                "slices 0 to 3 R0, 4 to 7 MX" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))


def check_array(block, slices, report, max_channel, settings):
    boxes = {index: inst.getBBox() for index, inst in slices.items()}
    problems = []
    for row in (range(0, 4), range(4, 8)):
        if len({boxes[index].yMin() for index in row}) != 1:
            problems.append(f"slices {row.start} to {row.stop - 1} not in one row")
    for column in range(4):
        if boxes[column].xMin() != boxes[column + 4].xMin():
            problems.append(f"slices {column} and {column + 4} not in one column")
    report.item("slice_array", not problems,
                "north row 0 to 3 over south row 4 to 7, columns aligned" + (f"; {'; '.join(problems)}" if problems else ""))

    channels = []
    for left in (0, 1, 2, 4, 5, 6):
        channels.append((f"{left}|{left + 1}", microns(block, boxes[left + 1].xMin() - boxes[left].xMax())))
    for column in range(4):
        channels.append((f"{column + 4}/{column}", microns(block, boxes[column].yMin() - boxes[column + 4].yMax())))
    bad = [f"{name} {width:.3f} um" for name, width in channels if not 0 < width <= max_channel]
    widths = sorted({round(width, 3) for _, width in channels})
    report.item("channels", not bad,
                f"{len(channels)} channels from {widths[0]:.3f} to {widths[-1]:.3f} um, limit {max_channel} um"
                + (f"; outside: {', '.join(bad)}" if bad else ""))

    core = block.getCoreArea()
    west = microns(block, min(box.xMin() for box in boxes.values()) - core.xMin())
    east = microns(block, core.xMax() - max(box.xMax() for box in boxes.values()))
    south = microns(block, min(box.yMin() for box in boxes.values()) - core.yMin())
    north = microns(block, core.yMax() - max(box.yMax() for box in boxes.values()))
    west_target = setting(settings, "TOP_WEST_STRIP")
    east_target = setting(settings, "TOP_EAST_STRIP")
    ok = (abs(west - west_target) <= 1.0 and abs(east - east_target) <= 1.0
          and 0 <= south <= 1.0 and 0 <= north <= 1.0)
    report.item("strips", ok,
                f"west {west:.3f} um (set {west_target:g}), east {east:.3f} um (set {east_target:g}), "
                f"south {south:.3f} and north {north:.3f} um between the rows and the core's edge")


def edge_pins(inst):
    """Layer and global centre height of each signal pin on an edge layer, by pin name."""
    pins = {}
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for mpin in mterm.getMPins() for box in mpin.getGeometry()}
        if len(layers) == 1 and layers <= set(EDGE_LAYERS):
            box = iterm.getBBox()
            pins[mterm.getName()] = (layers.pop(), (box.yMin() + box.yMax()) // 2)
    return pins


def check_joins(block, slices, report):
    tracks = {}
    for name in EDGE_LAYERS:
        grid = block.findTrackGrid(block.getTech().findLayer(name))
        if grid is None:
            report.item("pin_tracks", False, f"no {name} tracks in the design")
            return
        tracks[name] = set(grid.getGridY())
    off_track = {}
    mismatched = []
    joins = 0
    pins = {index: edge_pins(inst) for index, inst in slices.items()}
    for index, inst_pins in pins.items():
        off = [name for name, (layer, y) in inst_pins.items() if y not in tracks[layer]]
        if off:
            off_track[index] = off
    for left in (0, 1, 2, 4, 5, 6):
        for name, (layer, y) in pins[left].items():
            partner = re.sub(r"_out(\[|$)", r"_in\1", name)
            if partner == name or partner not in pins[left + 1]:
                continue
            joins += 1
            if pins[left + 1][partner] != (layer, y):
                mismatched.append(f"u_slice_{left}/{name}")
    total = sum(len(inst_pins) for inst_pins in pins.values())
    report.item("pin_tracks", total > 0 and not off_track,
                f"{total - sum(len(off) for off in off_track.values())} of {total} slice edge pins on their layer's tracks"
                + "".join(f"; u_slice_{index}: {len(off)} off, such as {off[0]}" for index, off in sorted(off_track.items())))
    report.item("straight_joins", joins > 0 and not mismatched,
                f"{joins} east outputs meet their neighbour's west input at the same height and layer"
                + (f"; {len(mismatched)} do not ({', '.join(mismatched[:5])})" if mismatched else ""))


# PINS
def pin_sides(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    sides = []
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    return sides


def check_pins(block, report, corner_reach):
    wrong = []
    unplaced = []
    placed = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or name == "clk":
            continue
        if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            unplaced.append(name)
            continue
        placed += 1
        expected = [side for side, pattern in SIDES.items() if pattern.match(name)]
        actual = pin_sides(block, bterm)
        if len(expected) != 1 or expected[0] not in actual:
            wrong.append(f"{name} on {'/'.join(actual) or 'no edge'}, expected {'/'.join(expected) or 'unknown'}")
    report.item("pin_sides", placed > 0 and not wrong and not unplaced,
                f"{placed} ports placed, {len(unplaced)} unplaced, {len(wrong)} on the wrong edge"
                + (f" ({'; '.join((unplaced + wrong)[:5])})" if wrong or unplaced else ""))

    clock = block.findBTerm("clk")
    if clock is None:
        report.item("clock_pin", False, "no clk port")
        return
    die = block.getDieArea()
    box = clock.getBBox()
    sides = pin_sides(block, clock)
    reach = round(corner_reach * block.getDbUnitsPerMicron())
    near = (("south" in sides and box.xMax() - die.xMin() <= reach)
            or ("west" in sides and box.yMax() - die.yMin() <= reach))
    report.item("clock_pin", near,
                f"clk on {'/'.join(sides) or 'no edge'} at ({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f}) um, "
                f"allowed within {corner_reach:g} um of the southwest corner")


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"no design in {path}")
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description="Holds an mrl_top database to its floorplan: slice array, channels and pins.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the top's ORFS config.mk")
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--corner-reach", type=float, default=20.0,
                        help="largest distance of clk from the southwest corner, um")
    parser.add_argument("--eco-base", help="the base revision's database, for a revision made from it by ECO: its spares must all remain")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_config(args.config)
        block = read_block(args.odb)
        base = read_block(args.eco_base) if args.eco_base else None
        print(f"checking {args.odb}")
        slices = find_slices(block, report)
        if slices is None:
            report.item("slice_array", False, "not judged without all eight slices")
        else:
            check_orientations(slices, report)
            check_array(block, slices, report, args.max_channel, settings)
            check_joins(block, slices, report)
        check_pins(block, report, args.corner_reach)
        check_spares(block, report, spare_settings(settings), base)
    except Exception as error:
        report.item("checker", False, f"could not complete: {type(error).__name__}: {error}")
    print(f"check_floorplan_top: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
