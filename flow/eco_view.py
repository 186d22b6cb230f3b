# Colfax-L2C macros onto their routing views on a routed database
#
# The routing views were made for global routing (flow/route_view.py) and
# stay in the database. The timing ECO routes its changed nets globally on
# them, for the reason given there, and flow/route_restore.py swaps the kit's
# masters back before detailed routing.

import os
import sys

import odb

out = os.environ["FLOW_OUT"]
source = sys.argv[1]
target = sys.argv[2]
label = "eco_view"
view_suffix = "_route_view"

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

swapped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() or master.getName().endswith(view_suffix):
        continue
    view = database.findMaster(master.getName() + view_suffix)
    if view is None:
        sys.exit(f"{label}: no routing view {master.getName()}{view_suffix} in {source}")
    if not inst.swapMaster(view):
        sys.exit(f"{label}: could not swap {inst.getName()} to its routing view")
    swapped += 1
if not swapped:
    sys.exit(f"{label}: no macro found to swap in {source}")
print(f"{label}: {swapped} macros on their routing views")

odb.write_db(database, target)
print(f"{label}: wrote {target}")
