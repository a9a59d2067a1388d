import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
from check_floorplan import centre, logic_cells, spare_clusters  # noqa: E402

source, case, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()


# Spare gates, ties and their tie nets are dont_touch, which odb enforces.
def release(inst):
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)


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
elif case == "spare_cluster_removed":
    # The cluster whose loss leaves a logic cell farthest from the rest.
    clusters = spare_clusters(block)
    centres = {}
    for index, members in clusters.items():
        points = [centre(inst) for inst in members if not inst.getMaster().getName().startswith("SDF")]
        centres[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    loss = {}
    for inst in logic_cells(block):
        x, y = centre(inst)
        nearest = sorted((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5, index) for index, (cx, cy) in centres.items())
        loss[nearest[0][1]] = max(loss.get(nearest[0][1], 0), nearest[1][0])
    removed = max(loss, key=loss.get)
    for inst in clusters[removed]:
        release(inst)
        odb.dbInst_destroy(inst)
    print(f"top_floorplan_mutations: cluster {removed} removed, {loss[removed] / dbu:.1f} um to the next")
elif case == "spare_flop_gated":
    flop = next(i for i in block.getInsts() if i.getName().startswith("spare_") and i.getName().endswith("_flop"))
    gate = next(i for i in block.getInsts() if i.getMaster().getName().startswith("ICG"))
    clock = flop.findITerm("CLK")
    clock.disconnect()
    clock.connect(gate.findITerm("GCLK").getNet())
elif case == "spare_removed":
    # A NAND gate from a cluster that has no second one.
    gate = next(i for i in block.getInsts() if i.getName().startswith("spare_") and i.getName().endswith("_nand2")
                and block.findInst(i.getName() + "_2") is None)
    release(gate)
    odb.dbInst_destroy(gate)
elif case == "spares_used":
    # Every spare gate drives a net, so none is free.
    used = odb.dbNet_create(block, "spares_used_case")
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and not inst.getMaster().getName().startswith(("SDF", "TIE")):
            release(inst)
            next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal()).connect(used)
else:
    sys.exit(f"top_floorplan_mutations: unknown case {case}")

odb.write_db(db, target)
print(f"top_floorplan_mutations: wrote {case} to {target}")
