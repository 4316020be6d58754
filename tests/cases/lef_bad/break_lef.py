#!/usr/bin/env python3
# ===========================================================================
# break_lef.py : abstract copy with one recorded fault
# ===========================================================================
#
#   break_lef.py IN.lef OUT.lef drop-obstruction M9
#   break_lef.py IN.lef OUT.lef move-pin 'jet_in_data[0]' M5

import sys

source, target, fault = sys.argv[1:4]
lines = open(source).read().split("\n")
changed = 0

# First obstruction rectangle of a layer
if fault == "drop-obstruction":
    layer = sys.argv[4]
    in_obs = False
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["LAYER"]:
            current = words[1]
        elif in_obs and current == layer and words[:1] == ["RECT"]:
            print(f"break_lef: line {index + 1} dropped: {line.strip()}")
            del lines[index]
            changed = 1
            break

# Every layer of one pin
elif fault == "move-pin":
    pin, layer = sys.argv[4:6]
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", pin]:
            inside = True
        elif words == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            lines[index] = line.replace(words[1], layer, 1)
            changed += 1
    print(f"break_lef: {changed} layer lines of pin {pin} moved to {layer}")

else:
    sys.exit(f"break_lef: unknown fault {fault}")

if not changed:
    sys.exit(f"break_lef: {fault} found nothing to change in {source}")
open(target, "w").write("\n".join(lines))
