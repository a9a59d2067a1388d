import sys

import odb

source, case, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()


def move(name, dx, dy):
    inst = block.findInst(name)
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + dx, y + dy)
    inst.setPlacementStatus("FIRM")


def move_pin(name, layer_name, x_min, y_min, x_max, y_max):
    bterm = block.findBTerm(name)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            odb.dbBox.destroy(box)
        odb.dbBox_create(bpin, block.getTech().findLayer(layer_name), x_min, y_min, x_max, y_max)


if case == "slice_unmirrored":
    inst = block.findInst("u_slice_5")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setPlacementStatus("FIRM")
elif case == "channel_widened":
    channel = block.findInst("u_slice_3").getBBox().xMin() - block.findInst("u_slice_2").getBBox().xMax()
    shift = 13 * dbu - channel
    move("u_slice_3", shift, 0)
    move("u_slice_7", shift, 0)
elif case == "slice_raised":
    move("u_slice_1", 0, round(0.192 * dbu))
elif case == "slice_off_track":
    move("u_slice_0", 0, round(0.004 * dbu))
elif case == "pin_moved":
    box = block.findBTerm("res_valid").getBBox()
    move_pin("res_valid", "M4", die.xMin(), box.yMin(), die.xMin() + 192, box.yMin() + 24)
elif case == "clock_moved":
    middle = (die.xMin() + die.xMax()) // 2
    move_pin("clk", "M5", middle, die.yMax() - 192, middle + 24, die.yMax())
else:
    sys.exit(f"top_floorplan_mutations: unknown case {case}")

odb.write_db(db, target)
print(f"top_floorplan_mutations: wrote {case} to {target}")
