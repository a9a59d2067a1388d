import sys

import odb

source, case, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

if case == "macro_overlap":
    macros = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeram_256x128"), key=lambda i: i.getBBox().xMin())
    moved = macros[1]
    moved.setPlacementStatus("PLACED")
    moved.setLocation(macros[0].getBBox().xMin() + 2000, macros[0].getBBox().yMin())
    moved.setPlacementStatus("FIRM")
elif case == "supply_open":
    inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
    inst.findITerm("VDD").disconnect()
else:
    sys.exit(f"ci_mutations: unknown case {case}")

odb.write_db(db, target)
print(f"ci_mutations: wrote {case} to {target}")
