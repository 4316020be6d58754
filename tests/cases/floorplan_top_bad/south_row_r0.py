# ===========================================================================
# south_row_r0.py : top database with the south tile row at R0
# ===========================================================================

# Input for the top floorplan check, which must fail on it. Every MX tile
# is turned to R0 in place, so the south row's ports face the south edge
# instead of the spine. Run inside OpenROAD's Python:
#   openroad -no_init -no_splash -exit -python south_row_r0.py IN.odb OUT.odb

import os
import sys

import odb

source, target = sys.argv[1:3]
if not os.path.isfile(source):
    print(f"south_row_r0: no database {source}")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

turned = []
for inst in block.getInsts():
    if inst.getMaster().getName() == "ttag_tile" and inst.getOrient() == "MX":
        # A locked instance cannot be turned, so it is unlocked for the turn
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocationOrient("R0")
        inst.setPlacementStatus(status)
        turned.append(inst.getName())

# Any other count means the input is not the placed top
if len(turned) != 4:
    print(f"south_row_r0: {len(turned)} MX tiles in {source}, 4 expected")
    sys.exit(1)

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
odb.write_db(db, target)
print(f"south_row_r0: {' '.join(sorted(turned))} turned to R0, written to {target}")
