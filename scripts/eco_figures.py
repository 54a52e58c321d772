# usage: openroad -python -no_init -exit scripts/eco_figures.py START.odb FINAL.odb [ADDED.txt]
# the ECO's figures of the final database against its start: cells added, removed, resized and moved, nets new and
# rerouted; ADDED.txt receives the added cells' names, one a line
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def wiring(net):
    wire = net.getWire()
    if wire is None:
        return None
    return (wire.getLength(), wire.count())


start = load(sys.argv[1])
final = load(sys.argv[2])
spacer = lambda inst: inst.getMaster().getType() == "CORE_SPACER"

start_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
               for inst in start.getInsts() if not spacer(inst)}
final_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
               for inst in final.getInsts() if not spacer(inst)}
added = sorted(set(final_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(final_cells))
kept = set(start_cells) & set(final_cells)
resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
moved = sorted(name for name in kept if start_cells[name][1:] != final_cells[name][1:])

start_nets = {net.getName(): wiring(net) for net in start.getNets() if not net.isSpecial()}
rerouted = 0
new_nets = 0
for net in final.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if name not in start_nets:
        new_nets += 1
    elif start_nets[name] != wiring(net):
        rerouted += 1

print("eco figures: cells added %d, removed %d, resized %d, moved %d" % (len(added), len(removed), len(resized), len(moved)))
print("eco figures: nets new %d, released nets rerouted %d, released nets removed %d" %
      (new_nets, rerouted, len(set(start_nets) - {net.getName() for net in final.getNets()})))
added_masters = {}
for name in added:
    added_masters[final_cells[name][0]] = added_masters.get(final_cells[name][0], 0) + 1
if len(sys.argv) > 3:
    with open(sys.argv[3], "w") as stream:
        stream.write("".join(name + "\n" for name in added))
print("eco figures: added by master: " + ", ".join("%s %d" % item for item in sorted(added_masters.items())))
