# usage: openroad -python -no_init -exit scripts/cell_names.py DATABASE NAMES.txt
# writes the name of every cell of a database but fill, one a line, sorted: release 1.1's ECO rounds keep these
# cells of release 1.0's final database in their places (ECO_KEEP_CELLS in flow/eco.tcl)
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
names = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER")
if not names:
    raise SystemExit("cell_names: no cell in " + sys.argv[1])
with open(sys.argv[2], "w") as stream:
    stream.write("".join(name + "\n" for name in names))
print("cell_names: %d cells of %s" % (len(names), sys.argv[1]))
