import argparse
import os
import re
import string
import sys
import time

import klayout.db as kdb
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from image_render import Picture

ROLES = [
    (r"u_group_trie\.u_root\.", "trie", ["group", "root"]),
    (r"u_source_trie\.u_root\.", "trie", ["source", "root"]),
    (r"u_group_trie\.g_level\\?\[(\d+)\\?\]", "trie", ["group", "level {}"]),
    (r"u_source_trie\.g_level\\?\[(\d+)\\?\]", "trie", ["source", "level {}"]),
    (r"g_vector\\?\[(\d+)\\?\]\.u_vector\.u_group_sram", "vector", ["group", "vector {}"]),
    (r"g_vector\\?\[(\d+)\\?\]\.u_vector\.u_source_sram", "vector", ["source", "vector {}"]),
    (r"u_result\.u_result_sram\.", "result", ["result"]),
]


def fail(message):
    print(f"column_image: {message}", file=sys.stderr)
    sys.exit(1)


def role(name):
    for pattern, kind, lines in ROLES:
        match = re.search(pattern, name)
        if match:
            return kind, [line.format(*match.groups()) for line in lines]
    fail(f"cannot tell which SRAM {name} is")


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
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


# COLUMNS
# SRAMs whose spans overlap in x share a column (the two roots stand side
# by side in A), and columns are lettered west to east.
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getBBox().xMin())
if not srams:
    fail(f"no SRAM in {args.odb}")
columns = []
for inst in srams:
    box = inst.getBBox()
    if columns and box.xMin() < columns[-1]["right"]:
        columns[-1]["right"] = max(columns[-1]["right"], box.xMax())
        columns[-1]["srams"].append(inst)
    else:
        columns.append({"left": box.xMin(), "right": box.xMax(), "srams": [inst]})
if len(columns) > len(string.ascii_uppercase):
    fail(f"{len(columns)} columns")

die = block.getDieArea()
middle = (die.yMin() + die.yMax()) // 2
south = [inst.getBBox() for inst in srams if inst.getBBox().yMax() < middle]
north = [inst.getBBox() for inst in srams if inst.getBBox().yMin() > middle]
if not south or not north or len(south) + len(north) != len(srams):
    fail("the SRAMs do not form a north and a south band")
south_top = max(box.yMax() for box in south)
north_bottom = min(box.yMin() for box in north)

picture = Picture(dbu)
picture.style("cell", 0x2f7d32)
picture.style("trie", 0xc4d2ec, frame=0x3c5a96)
picture.style("vector", 0xf2d3a4, frame=0x9c6418)
picture.style("result", 0xe3c4e8, frame=0x7a3c87)
picture.style("edge", 0x202020)
picture.style("kept", 0xd3201f, frame=0xd3201f, dither=5)
picture.style("pin", 0xd3201f)
picture.style("die", 0x000000, frame=0x404040, dither=1)
picture.style("label", 0x1c2f5c)
picture.style("text", 0x202020)

picture.box("die", die.xMin(), die.yMin(), die.xMax(), die.yMax())

# CELLS
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE":
        continue
    box = inst.getBBox()
    picture.box("cell", box.xMin(), box.yMin(), box.xMax(), box.yMax())
    cells += 1

# SRAMS
# The pin edge is the side on which the SRAM's signal pins lie, so that the
# pairs facing each other across a pin channel show.
for letter, column in zip(string.ascii_uppercase, columns):
    column["letter"] = letter
    picture.text("text", letter, (column["left"] + column["right"]) // 2, die.yMax() + um(7), um(7))
    for inst in column["srams"]:
        box = inst.getBBox()
        kind, lines = role(inst.getName())
        picture.box(kind, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        picture.fitted("label", lines, kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()), um(4))
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
        if not pins:
            fail(f"{inst.getName()} has no signal pin")
        centre = sum((pin.xMin() + pin.xMax()) // 2 for pin in pins) / len(pins)
        if centre < (box.xMin() + box.xMax()) / 2:
            picture.box("edge", box.xMin(), box.yMin(), box.xMin() + um(1), box.yMax())
        else:
            picture.box("edge", box.xMax() - um(1), box.yMin(), box.xMax(), box.yMax())

# KEPT-FREE STRIPS AND PINS
kept = 0
for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    box = blockage.getBBox()
    picture.box("kept", box.xMin(), box.yMin(), box.xMax(), box.yMax())
    kept += 1

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            picture.box("pin", x - um(0.6), y - um(0.3), x + um(0.6), y + um(0.3))

# BANDS
side = die.xMax() + um(6)
picture.text("text", "south band", side, (die.yMin() + south_top) // 2, um(5), rotate=True)
picture.text("text", "band channel", side, (south_top + north_bottom) // 2, um(5), rotate=True)
picture.text("text", "north band", side, (north_bottom + die.yMax()) // 2, um(5), rotate=True)
for y in (south_top, north_bottom):
    picture.box("text", die.xMax() + um(2), y - um(0.2), die.xMax() + um(10), y + um(0.2))

# LEGEND
rows = [
    [("trie", "box", "trie root and level SRAMs"), ("vector", "box", "vector SRAMs"), ("result", "box", "result SRAM")],
    [("edge", "line", "SRAM pin edge"), ("kept", "box", "kept free for ECO"), ("cell", "box", "cells"),
     ("pin", "box", "slice pins")],
]
bottom = die.yMin() - um(2)
for entries in rows:
    bottom = picture.legend(entries, die.xMin() + um(2), bottom - um(4), um(3), die.xMax() + um(12))
frame = kdb.Box(die.xMin() - um(3), bottom - um(3), die.xMax() + um(12), die.yMax() + um(13))
width, height = picture.save(args.out, frame, args.width,
                             f"Generated by flow/scripts/column_image.py (make image-slice-columns) from {args.odb}")
print(f"column_image: {len(srams)} SRAMs in {len(columns)} columns "
      f"({' '.join(column['letter'] + str(len(column['srams'])) for column in columns)}), {cells} cells, "
      f"{kept} kept-free boxes, {width} x {height} px, {time.time() - started:.1f} s, wrote {args.out}")
