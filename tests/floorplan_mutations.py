import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
from check_floorplan import centre, logic_cells, spare_clusters  # noqa: E402


# Spare gates, ties and their tie nets are dont_touch, which odb enforces.
def release(inst):
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)

source, case, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()

if case == "macro_rotated":
    inst = next(i for i in block.getInsts() if i.getMaster().getName() == "fakeram_256x128" and i.getOrient() == "MY")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setPlacementStatus("FIRM")
elif case == "pin_moved":
    bterm = block.findBTerm("req_src_in[0]")
    for bpin in bterm.getBPins():
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        height = box.yMax() - box.yMin()
        odb.dbBox.destroy(box)
        odb.dbBox_create(bpin, layer, die.xMax() - 192, box.yMin(), die.xMax(), box.yMin() + height)
elif case == "clock_moved":
    bterm = block.findBTerm("clk")
    for bpin in bterm.getBPins():
        box = bpin.getBoxes()[0]
        layer = block.getTech().findLayer("M4")
        odb.dbBox.destroy(box)
        middle = (die.yMin() + die.yMax()) // 2
        odb.dbBox_create(bpin, layer, die.xMin(), middle, die.xMin() + 192, middle + 24)
elif case == "plain_flop":
    master = db.findMaster("DFFHQNx1_ASAP7_75t_R")
    inst = odb.dbInst_create(block, master, "plain_flop_case")
    core = block.getCoreArea()
    inst.setLocation(core.xMin() + 2000, core.yMin() + 2000)
    inst.setPlacementStatus("PLACED")
elif case == "scan_looped":
    flop = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
    scan_input = flop.findITerm("SI")
    scan_input.disconnect()
    scan_input.connect(flop.findITerm("QN").getNet())
elif case == "scan_unbalanced":
    # The head of chain 0 moves to the front of chain 1.
    def head_of(chain):
        net = block.findNet(f"scan_in_buffered_{chain}")
        return net, next(iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI")
    first_net, first_input = head_of(0)
    second_net, second_input = head_of(1)
    moved = first_input.getInst()
    follower = next(iterm for iterm in moved.findITerm("QN").getNet().getITerms() if iterm.getMTerm().getName() == "SI")
    follower.disconnect()
    follower.connect(first_net)
    first_input.disconnect()
    first_input.connect(second_net)
    second_input.disconnect()
    second_input.connect(moved.findITerm("QN").getNet())
elif case == "outline_grown":
    # One more row 40 um above the core makes the outline taller and emptier.
    row = block.getRows()[-1]
    box = row.getBBox()
    site = row.getSite()
    top = max(r.getBBox().yMax() for r in block.getRows())
    rise = 40 * block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + rise))
    odb.dbRow_create(block, "outline_grown_row", site, box.xMin(), top + rise - site.getHeight(),
                     row.getOrient(), "HORIZONTAL", row.getSiteCount(), site.getWidth())
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() + rise))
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
    print(f"floorplan_mutations: cluster {removed} removed, {loss[removed] / block.getDbUnitsPerMicron():.1f} um to the next")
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
    sys.exit(f"floorplan_mutations: unknown case {case}")

odb.write_db(db, target)
print(f"floorplan_mutations: wrote {case} to {target}")
