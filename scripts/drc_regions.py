# ===========================================================================
# drc_regions.py : router violations by type, layer and floorplan region
# ===========================================================================
#
# openroad -no_init -no_splash -exit -python scripts/drc_regions.py DB REPORT
#
# Reads a detailed router's violation report and counts its markers by type
# and layer, and by where they lie: at a tile's edge, inside an SRAM's pin
# channel, along an SRAM, in the spine or elsewhere.

import re
import sys
from collections import Counter

import odb

EDGE_BAND = 3.0
CHANNEL_WIDTH = 12.0

database, report = sys.argv[1], sys.argv[2]

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def box_um(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


tiles, srams = [], []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == "ttag_tile":
        tiles.append(box_um(inst.getBBox()))
    elif master.startswith("fakeram"):
        srams.append(box_um(inst.getBBox()))
if len(tiles) != 8 or len(srams) != 6:
    sys.exit(f"FAIL drc_regions: {len(tiles)} tiles and {len(srams)} SRAMs found")

spine_low = max(box[3] for box in tiles if box[1] < block.getDieArea().yMax() / dbu / 2)
spine_high = min(box[1] for box in tiles if box[1] > block.getDieArea().yMax() / dbu / 2)


def inside(x, y, box, grow=0.0):
    return box[0] - grow <= x <= box[2] + grow and box[1] - grow <= y <= box[3] + grow


def region(x, y):
    for box in tiles:
        if inside(x, y, box, EDGE_BAND) and not inside(x, y, box, -EDGE_BAND):
            return "tile edge"
        if inside(x, y, box, -EDGE_BAND):
            return "over tile"
    for box in srams:
        if box[2] <= x <= box[2] + CHANNEL_WIDTH and box[1] <= y <= box[3]:
            return "SRAM pin channel"
        if inside(x, y, box, EDGE_BAND):
            return "at SRAM"
    if spine_low <= y <= spine_high:
        return "spine"
    return "elsewhere"


by_layer, by_region = Counter(), Counter()
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
kind = None
markers = 0
with open(report) as stream:
    for line in stream:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        match = pattern.search(line)
        if match and kind:
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            by_layer[(kind, match.group(5))] += 1
            by_region[(region(x, y), match.group(5))] += 1
            markers += 1
            kind = None
if markers == 0:
    sys.exit(f"FAIL drc_regions: no marker read from {report}")

print(f"{markers} markers in {report}")
print(f"spine between y = {spine_low:.2f} and {spine_high:.2f} um")
print("\nBy type and layer")
for (kind, layer), count in by_layer.most_common(20):
    print(f"  {kind:24s} {layer:4s} {count:7d}")
print("\nBy region")
regions = Counter()
for (place, layer), count in by_region.items():
    regions[place] += count
for place, count in regions.most_common():
    print(f"  {place:24s} {count:7d}")
print("\nBy region and layer")
for (place, layer), count in by_region.most_common(20):
    print(f"  {place:24s} {layer:4s} {count:7d}")
