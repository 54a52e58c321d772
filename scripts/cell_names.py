# usage: openroad -python -no_init -exit scripts/cell_names.py DATABASE NAMES.txt [CENTRES.txt]
# writes the name of every cell of a database but fill, one a line, sorted: release 1.1's ECO rounds keep these
# cells of release 1.0's final database in their places (ECO_KEEP_CELLS in flow/eco.tcl); CENTRES.txt gets each
# cell's name and centre in um, for the cone comparison (scripts/eco_cones.py --centres)
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
cells = sorted((inst.getName(), inst) for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER")
if not cells:
    raise SystemExit("cell_names: no cell in " + sys.argv[1])
with open(sys.argv[2], "w") as stream:
    stream.write("".join(name + "\n" for name, inst in cells))
if len(sys.argv) > 3:
    unit = block.getDbUnitsPerMicron()
    with open(sys.argv[3], "w") as stream:
        for name, inst in cells:
            box = inst.getBBox()
            stream.write("%s %.3f %.3f\n" % (name, (box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit))
print("cell_names: %d cells of %s" % (len(cells), sys.argv[1]))
