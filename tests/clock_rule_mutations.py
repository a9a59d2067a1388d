import sys

import odb

source, case, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
column = block.findNet("clk_htree_2_3")
if column is None or column.getWire() is None:
    sys.exit("clock_rule_mutations: no routed clk_htree_2_3")


def first_ruled_segment(net, layer_name):
    """The end points of the net's first segment on the layer that carries its rule."""
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    ruled = False
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            sys.exit(f"clock_rule_mutations: {net.getName()} has no ruled {layer_name} segment")
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            ruled = False
            last = None
        elif opcode == odb.dbWireDecoder.RULE:
            ruled = True
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if last is not None and last != point and layer == layer_name and ruled:
                return last, point
            last = point
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layer = None


def draw(net, layer_name, start, end):
    wire = net.getWire() or odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer(layer_name), "ROUTED")
    encoder.addPoint(*start)
    encoder.addPoint(*end)
    encoder.end()


start, end = first_ruled_segment(column, "M7")

# The column net's wire replaced by one M7 segment in the same place on the
# default rule.
if case == "default_rule":
    odb.dbWire_destroy(column.getWire())
    draw(column, "M7", start, end)

# A wire of another net one M7 track beside the column net's segment, at the
# layer's minimum spacing.
elif case == "close_neighbour":
    pitch = tech.findLayer("M7").getPitch()
    neighbour = odb.dbNet_create(block, "clock_rule_case_neighbour")
    draw(neighbour, "M7", (start[0] + pitch, start[1]), (end[0] + pitch, end[1]))

elif case == "rule_removed":
    column.setNonDefaultRule(None)

elif case == "unrouted":
    odb.dbWire_destroy(column.getWire())

# The trunk's first buffer taken off the clk port, so that the walk from the
# port finds no tree.
elif case == "tree_cut":
    block.findInst("clk_trunk_buffer_0").findITerm("A").disconnect()

else:
    sys.exit(f"clock_rule_mutations: unknown case {case}")

odb.write_db(db, target)
print(f"clock_rule_mutations: wrote {case} to {target}")
