import argparse
import os
import re
import sys
import time

import klayout.db as kdb
import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from image_render import Picture

SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}


def fail(message):
    print(f"floorplan_image: {message}", file=sys.stderr)
    sys.exit(1)


def segments(net):
    """Routed segments of a net as (layer name, odb box), vias left out."""
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isSegment():
                found.append((shape.shape.getTechLayer().getName(), shape.shape.getBox()))
    return found


def thickened(box, thickness):
    if box.dx() >= box.dy():
        middle = (box.yMin() + box.yMax()) // 2
        return kdb.Box(box.xMin(), middle - thickness // 2, box.xMax(), middle + thickness // 2)
    middle = (box.xMin() + box.xMax()) // 2
    return kdb.Box(middle - thickness // 2, box.yMin(), middle + thickness // 2, box.yMax())


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--clock-rule", default="MRL_CLK_2S")
parser.add_argument("--clock-layers", default="M6 M7")
args = parser.parse_args()
started = time.time()

if not os.path.isfile(args.odb):
    fail(f"no database {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"no block in {args.odb}")
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


# FLOORPLAN
die = block.getDieArea()
core = block.getCoreArea()
slices = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(slices) != 8:
    fail(f"expected 8 slices, found {len(slices)}")
slice_boxes = {}
for inst in slices:
    box = inst.getBBox()
    match = re.search(r"(\d+)$", inst.getName())
    label = f"slice {match.group(1)}" if match else inst.getName()
    if inst.getOrient() != "R0":
        label += f" ({inst.getOrient()})"
    slice_boxes[label] = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
slice_region = kdb.Region(list(slice_boxes.values()))
array = slice_region.bbox()
west = kdb.Box(core.xMin(), core.yMin(), array.left, core.yMax())
east = kdb.Box(array.right, core.yMin(), core.xMax(), core.yMax())
channels = kdb.Region(kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax())) - slice_region
channels -= kdb.Region([west, east])

clock_layers = set(args.clock_layers.split())
clock_nets = [net for net in block.getNets()
              if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == args.clock_rule]
if not clock_nets:
    fail(f"no net takes the rule {args.clock_rule}")
clock_names = {net.getName() for net in clock_nets}

picture = Picture(dbu)
picture.style("strip", 0xcbe6bc)
picture.style("channel", 0xf3e3b8)
picture.style("wire", 0xd8d8d8)
picture.style("slice", 0xc4d2ec, frame=0x3c5a96, width=2)
picture.style("cell", 0x2f7d32)
picture.style("clock", 0xd3201f)
picture.style("buffer", 0x6e0b0b)
picture.style("die", 0x000000, frame=0x404040, dither=1)
picture.style("label", 0x1c2f5c)
picture.style("text", 0x202020)

picture.box("die", die.xMin(), die.yMin(), die.xMax(), die.yMax())
picture.box("strip", west.left, west.bottom, west.right, west.top)
picture.box("strip", east.left, east.bottom, east.right, east.top)
picture.region("channel", channels)
for label, box in slice_boxes.items():
    picture.box("slice", box.left, box.bottom, box.right, box.top)
    picture.text("label", label, box.center().x, box.center().y, um(14))

# TOP CELLS
# Each cell is a mark one micron high at its own width, so that the strips
# read as a density of marks at about one pixel a micron.
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in SKIPPED_TYPES or master.getType().startswith("ENDCAP"):
        continue
    box = inst.getBBox()
    middle = (box.yMin() + box.yMax()) // 2
    picture.box("cell", box.xMin(), middle - um(0.5), box.xMax(), middle + um(0.5))
    cells += 1

# WIRING
# The clock trunk and H-tree are drawn 3 um wide on their layers, over a
# faint rendering of every other routed signal net.
clock_segments = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getName() in clock_names:
        for layer, box in segments(net):
            if layer in clock_layers:
                picture.region("clock", kdb.Region(thickened(box, um(3))))
                clock_segments += 1
        continue
    for layer, box in segments(net):
        picture.box("wire", box.xMin(), box.yMin(), box.xMax(), box.yMax())
if clock_segments == 0:
    fail(f"the nets of {args.clock_rule} have no segment on {args.clock_layers}")

# CLOCK BUFFERS
buffers = {iterm.getInst().getName(): iterm.getInst() for net in clock_nets for iterm in net.getITerms()
           if iterm.isOutputSignal()}
for inst in buffers.values():
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    picture.box("buffer", x - um(3), y - um(3), x + um(3), y + um(3))

# LEGEND
rows = [
    [("slice", "box", "slice (hardened block)"),
     ("strip", "box", "west and east strips (top logic)"),
     ("channel", "box", "column and row channels")],
    [("cell", "box", "top standard cells"),
     ("wire", "line", "other top wiring"),
     ("clock", "line", "clock trunk and H-tree (M6, M7)"),
     ("buffer", "box", "their buffers")],
]
bottom = die.yMin() - um(4)
for entries in rows:
    bottom = picture.legend(entries, die.xMin() + um(4), bottom - um(10), um(9), die.xMax())
frame = kdb.Box(die.xMin() - um(6), bottom - um(6), die.xMax() + um(6), die.yMax() + um(6))
width, height = picture.save(args.out, frame, args.width,
                             f"Generated by flow/mrl_top/floorplan_image.py (make image-top-floorplan) from {args.odb}")
print(f"floorplan_image: {len(slice_boxes)} slices, {cells} cells, {len(clock_nets)} clock nets "
      f"({clock_segments} segments, {len(buffers)} buffers), {width} x {height} px, {time.time() - started:.1f} s, wrote {args.out}")
