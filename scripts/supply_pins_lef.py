#!/usr/bin/env python3
# ===========================================================================
# supply_pins_lef.py : keep a LEF's supply pins on one layer
# ===========================================================================
#
# supply_pins_lef.py LEF LAYER
#
# The top's grid has no pin layer of its own, so the abstract writes every
# strap and via of both rails, M1 rails included, as supply pin geometry.
# The chip connects only to the top layer's straps, and the obstructions
# already cover the layers below, so the supply pins keep that layer's
# shapes alone. The file is rewritten in place.

import re
import sys

path, keep_layer = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")

output = []
in_supply = False
port = None
layer = None
kept_shapes = 0
dropped_shapes = 0
supply_pins = 0

pin_names = {}
current = None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"] and len(words) == 2:
        current = words[1]
    elif words[:1] == ["USE"] and current and words[1] in ("POWER", "GROUND"):
        pin_names[current] = words[1]
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == current:
        current = None

for line in lines:
    words = line.split()
    if words[:1] == ["PIN"] and len(words) == 2:
        in_supply = words[1] in pin_names
        supply_pins += in_supply
    elif words[:1] == ["END"] and len(words) == 2 and words[1] in pin_names:
        in_supply = False
    if not in_supply:
        output.append(line)
        continue

    if words == ["PORT"]:
        port = [line]
        layer = None
        port_shapes = 0
        continue
    if port is None:
        output.append(line)
        continue
    if words == ["END"]:
        if port_shapes:
            output.extend(port)
            output.append(line)
        port = None
        continue
    if words[:1] == ["LAYER"]:
        layer = words[1]
        if layer == keep_layer:
            port.append(line)
        continue
    if words[:1] in (["RECT"], ["POLYGON"], ["VIA"]):
        if layer == keep_layer and words[0] != "VIA":
            port.append(line)
            port_shapes += 1
            kept_shapes += 1
        else:
            dropped_shapes += 1
        continue
    if re.match(r"^\s*$", line):
        continue
    sys.exit(f"FAIL supply_pins_lef: line not understood in a supply pin: {line.strip()}")

if supply_pins == 0 or kept_shapes == 0:
    sys.exit(f"FAIL supply_pins_lef: {supply_pins} supply pins and {kept_shapes} shapes on {keep_layer} in {path}")

open(path, "w").write("\n".join(output))
print(f"supply_pins_lef: {supply_pins} supply pins keep {kept_shapes} shapes on {keep_layer}, "
      f"{dropped_shapes} shapes and vias on other layers dropped")
