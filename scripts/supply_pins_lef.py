#!/usr/bin/env python3
# ===========================================================================
# supply_pins_lef.py : supply pins on one layer, that layer blocked around them
# ===========================================================================
#
# supply_pins_lef.py LEF LAYER
#
# The top's grid has no pin layer of its own, so the abstract writes every
# strap and via of both rails, M1 rails included, as supply pin geometry.
# The chip connects only to the top layer's straps, and the obstructions
# already cover the layers below, so the supply pins keep that layer's
# shapes alone.
#
# That layer carries power only, so its obstructions are then replaced by
# the block outline less the supply shapes, with no gap and no overlap.
# This must follow write_abstract_lef, because it merges a layer's
# obstructions with the straps into one shape. The file is rewritten in
# place.

import re
import sys

path, keep_layer = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")
text = "\n".join(lines)


def fail(message):
    sys.exit(f"FAIL supply_pins_lef: {message}")


# Units and outline
units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not units or not size:
    fail(f"no units or no SIZE in {path}")
if re.search(r"^\s*ORIGIN\s", text, re.M):
    fail(f"an ORIGIN statement in {path} is not handled")
dbu = int(units.group(1))
places = len(str(dbu)) - 1


def to_dbu(value):
    scaled = float(value) * dbu
    if abs(scaled - round(scaled)) > 1e-6:
        fail(f"{value} is off the {1 / dbu:g} um grid")
    return round(scaled)


def microns(value):
    return f"{value / dbu:.{places}f}".rstrip("0").rstrip(".")


width, height = to_dbu(size.group(1)), to_dbu(size.group(2))

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

output = []
in_supply = False
port = None
layer = None
kept_shapes = 0
dropped_shapes = 0
supply_pins = 0
supply_rects = []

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
        if layer == keep_layer and words[0] == "POLYGON":
            fail(f"a polygon in a supply pin on {keep_layer} cannot be blocked around: {line.strip()}")
        if layer == keep_layer and words[0] == "RECT":
            port.append(line)
            port_shapes += 1
            kept_shapes += 1
            supply_rects.append(tuple(to_dbu(value) for value in words[1:5]))
        else:
            dropped_shapes += 1
        continue
    if re.match(r"^\s*$", line):
        continue
    fail(f"line not understood in a supply pin: {line.strip()}")

if supply_pins == 0 or kept_shapes == 0:
    fail(f"{supply_pins} supply pins and {kept_shapes} shapes on {keep_layer} in {path}")

# ---------------------------------------------------------------------------
# Obstructions of the kept layer
# ---------------------------------------------------------------------------


def inside_outline(rect):
    return 0 <= rect[0] < rect[2] <= width and 0 <= rect[1] < rect[3] <= height


def blockage(shapes):
    """Rectangles covering the outline less the shapes, built in bands of y
    and grown upward while a band's free span repeats."""
    levels = sorted({0, height} | {y for shape in shapes for y in (shape[1], shape[3])})
    rects = []
    growing = {}
    for low, high in zip(levels, levels[1:]):
        spans = []
        x = 0
        for left, right in sorted((s[0], s[2]) for s in shapes if s[1] <= low and s[3] >= high):
            if left > x:
                spans.append((x, left))
            x = max(x, right)
        if x < width:
            spans.append((x, width))
        for span in [span for span in growing if span not in spans]:
            rects.append((span[0], growing.pop(span), span[1], low))
        for span in spans:
            growing.setdefault(span, low)
    rects.extend((span[0], low, span[1], height) for span, low in growing.items())
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


for rect in supply_rects:
    if not inside_outline(rect):
        fail(f"supply shape {' '.join(microns(v) for v in rect)} leaves the outline")

starts = [index for index, line in enumerate(output) if line.split() == ["OBS"]]
if len(starts) != 1:
    fail(f"{len(starts)} OBS sections in {path}")
start = starts[0]
end = next((index for index in range(start + 1, len(output)) if output[index].split() == ["END"]), None)
if end is None:
    fail(f"OBS section without END in {path}")

section = []
layer = None
replaced = 0
for line in output[start + 1:end]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
        if layer != keep_layer:
            section.append(line)
        continue
    if layer != keep_layer:
        section.append(line)
        continue
    if words[:1] != ["RECT"] or len(words) != 6:
        fail(f"line not understood in the {keep_layer} obstructions: {line.strip()}")
    if not inside_outline(tuple(to_dbu(value) for value in words[1:5])):
        fail(f"{keep_layer} obstruction leaves the outline: {line.strip()}")
    replaced += 1

rects = blockage(supply_rects)
section.append(f"    LAYER {keep_layer} ;")
section.extend("     RECT  " + " ".join(microns(v) for v in rect) + " ;" for rect in rects)
output[start + 1:end] = section

open(path, "w").write("\n".join(output))
print(f"supply_pins_lef: {supply_pins} supply pins keep {kept_shapes} shapes on {keep_layer}, "
      f"{dropped_shapes} shapes and vias on other layers dropped")
print(f"supply_pins_lef: {replaced} {keep_layer} obstruction rectangles replaced by {len(rects)} "
      f"that cover the outline around the supply shapes")
