#!/usr/bin/env python3
# ===========================================================================
# check_lef.py : block abstracts against their pin and blockage rules
# ===========================================================================
#
#   python3 scripts/check_lef.py build/ttag_top/views/ttag_top.lef build/ttag_tile/views/ttag_tile.lef
#
# The macro of each LEF selects its rules below. The last line is PASS or
# FAIL, and any line that the reader does not know fails the LEF.

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ---------------------------------------------------------------------------
# Rules by level
# ---------------------------------------------------------------------------

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Pins of the top as in Minicoy-TTAG Integration Notes, section 2.1, and of
# the tile as in the Implementation Plan, section 6. The first pattern that
# matches a pin's name, less its bit index, gives its edge and layers. The
# core, as its lower left corner and size, is that of the Floorplan,
# section 2, and of the plan.
LEVELS = {
    "ttag_top": {
        "source": "Integration Notes, section 2.1",
        "core": (1.296, 1.35, 549.558, 189.54),
        "top_layer": "M9",
        "block_outline": True,
        "pins": [
            (r"jet_in_\w+", "west", ("M4", "M6")),
            (r"trig_out_\w+", "east", ("M4", "M6")),
            (r"(l1a|ro)_\w+", "north", ("M5", "M7")),
            (r"clk|rst_n|ring_\w+|scan_en|scan_in|scan_out", "south", ("M5", "M7")),
        ],
    },
    "ttag_tile": {
        "source": "Implementation Plan, section 6",
        "core": (1.08, 1.08, 101.952, 63.72),
        "top_layer": "M6",
        "block_outline": False,
        "pins": [
            (r"ring_in", "west", ("M4",)),
            (r"ring_out", "east", ("M4",)),
            (r"\w+", "south", ("M5",)),
        ],
    },
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class LefError(Exception):
    pass


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

VIA_WORDS = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
             "ORIGIN", "OFFSET", "PATTERN", "LAYER", "RECT", "RESISTANCE"}


def read_lef(path):
    """Units, macro, size, pins and obstructions of a one-macro LEF."""
    lef = {"dbu": None, "macro": None, "size": None, "pins": {}, "obs": []}
    state = "library"
    via = pin = layer = None
    finished = False
    lines = Path(path).read_text().split("\n")

    def number(word, index):
        try:
            scaled = float(word) * lef["dbu"]
        except (TypeError, ValueError):
            raise LefError(f"line {index + 1}: {word} is not a coordinate")
        if abs(scaled - round(scaled)) > 1e-6:
            raise LefError(f"line {index + 1}: {word} is off the database grid")
        return round(scaled)

    def rect(words, index):
        if len(words) != 6 or words[5] != ";":
            raise LefError(f"line {index + 1} not understood: {' '.join(words)}")
        xl, yl, xh, yh = (number(word, index) for word in words[1:5])
        if xl >= xh or yl >= yh:
            raise LefError(f"line {index + 1}: empty rectangle")
        return (xl, yl, xh, yh)

    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if finished:
            raise LefError(f"line {index + 1} after END LIBRARY")
        head = words[0]
        unknown = LefError(f"line {index + 1} not understood: {line.strip()}")

        if state == "library":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                state = "units"
            elif head == "VIA" and len(words) == 2:
                via, state = words[1], "via"
            elif head == "MACRO" and len(words) == 2 and lef["macro"] is None:
                lef["macro"], state = words[1], "macro"
            elif words == ["END", "LIBRARY"]:
                finished = True
            else:
                raise unknown
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and words[3] == ";":
                lef["dbu"] = int(words[2])
            elif words == ["END", "UNITS"]:
                state = "library"
            else:
                raise unknown
        elif state == "via":
            if words == ["END", via]:
                state = "library"
            elif head not in VIA_WORDS:
                raise unknown
        elif state == "macro":
            if lef["dbu"] is None:
                raise LefError("no DATABASE MICRONS ahead of the macro")
            if head == "FOREIGN" and words[2:] in ([], [";"], ["0", "0", ";"]):
                continue
            if head == "CLASS" and words[1:] == ["BLOCK", ";"]:
                continue
            if head == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                lef["size"] = (number(words[1], index), number(words[3], index))
            elif head == "PIN" and len(words) == 2 and words[1] not in lef["pins"]:
                pin, state = words[1], "pin"
                lef["pins"][pin] = {"use": None, "shapes": []}
            elif words == ["OBS"]:
                state, layer = "obs", None
            elif words == ["END", lef["macro"]]:
                state = "library"
            else:
                raise unknown
        elif state == "pin":
            if head == "DIRECTION" and len(words) == 3 and words[2] == ";":
                continue
            if head == "USE" and len(words) == 3 and words[2] == ";":
                lef["pins"][pin]["use"] = words[1]
            elif words == ["PORT"]:
                state, layer = "port", None
            elif words == ["END", pin]:
                state = "macro"
            else:
                raise unknown
        elif state in ("port", "obs"):
            if head == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif head == "RECT" and layer is not None:
                shape = (layer, rect(words, index))
                if state == "port":
                    lef["pins"][pin]["shapes"].append(shape)
                else:
                    lef["obs"].append(shape)
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise unknown

    if not finished:
        raise LefError("the file ends before END LIBRARY")
    if lef["macro"] is None or lef["size"] is None:
        raise LefError("no macro with a SIZE")
    return lef


# ---------------------------------------------------------------------------
# Geometry in database units
# ---------------------------------------------------------------------------

def union_area(rects):
    """Area covered by a set of rectangles, column by column."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, reach = 0, None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        total += covered * (right - left)
    return total


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def clip(rect, window):
    clipped = (max(rect[0], window[0]), max(rect[1], window[1]),
               min(rect[2], window[2]), min(rect[3], window[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def inside(rect, window):
    return window[0] <= rect[0] and window[1] <= rect[1] and rect[2] <= window[2] and rect[3] <= window[3]


# ---------------------------------------------------------------------------
# Checks of one abstract
# ---------------------------------------------------------------------------

def check(path):
    """Report lines and problems of one LEF."""
    lef = read_lef(path)
    name = Path(path).name
    if lef["macro"] not in LEVELS:
        raise LefError(f"macro {lef['macro']} has no rules here")
    level = LEVELS[lef["macro"]]
    dbu = lef["dbu"]
    width, height = lef["size"]
    outline = (0, 0, width, height)
    left, bottom, core_width, core_height = (round(value * dbu) for value in level["core"])
    core = (left, bottom, left + core_width, bottom + core_height)
    top = level["top_layer"]
    below = ROUTING[:ROUTING.index(top)]
    report, problems = [], []

    def um(value):
        return f"{value / dbu:g}"

    def um2(value):
        return f"{value / dbu / dbu:,.3f}"

    report.append(f"{name}: macro {lef['macro']} {um(width)} x {um(height)} um, core "
                  + " ".join(um(v) for v in core) + f", top layer {top}")

    # Signal pins
    by_edge = defaultdict(Counter)
    signal = 0
    for pin, data in lef["pins"].items():
        if data["use"] in SUPPLIES.values():
            continue
        if data["use"] != "SIGNAL":
            problems.append(f"pin {pin} has USE {data['use']}")
            continue
        signal += 1
        if not data["shapes"]:
            problems.append(f"pin {pin} has no shape")
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        rule = next((rule for rule in level["pins"] if re.fullmatch(rule[0], base)), None)
        if rule is None:
            problems.append(f"pin {pin} has no edge in {level['source']}")
            continue
        edge, layers = rule[1], rule[2]
        for layer in sorted({layer for layer, _ in data["shapes"]} - set(layers)):
            problems.append(f"pin {pin} on {layer}, not on {' or '.join(layers)} "
                            f"as {level['source']} gives for the {edge} edge")
        touched = set()
        for layer, rect in data["shapes"]:
            if not inside(rect, outline):
                problems.append(f"pin {pin} leaves the outline")
            touched |= {side for side, hit in (("west", rect[0] == 0), ("east", rect[2] == width),
                                               ("south", rect[1] == 0), ("north", rect[3] == height)) if hit}
        if edge not in touched:
            problems.append(f"pin {pin} not on the {edge} edge that {level['source']} gives")
        for side in sorted(touched - {edge}):
            problems.append(f"pin {pin} reaches the {side} edge, not only the {edge} edge")
        by_edge[edge][",".join(sorted({layer for layer, _ in data["shapes"]}))] += 1
    for _, edge, _ in level["pins"]:
        if not by_edge[edge]:
            problems.append(f"no signal pin on the {edge} edge")
    report.append(f"{name}: {signal} signal pins, " + ", ".join(
        f"{edge} " + " ".join(f"{count} on {layers}" for layers, count in sorted(by_edge[edge].items()))
        for edge in dict.fromkeys(rule[1] for rule in level["pins"])))

    # Supply pins on the top layer alone
    supply_shapes = []
    for pin, use in SUPPLIES.items():
        data = lef["pins"].get(pin)
        if data is None or data["use"] != use:
            problems.append(f"no supply pin {pin} with USE {use}")
            continue
        layers = Counter(layer for layer, _ in data["shapes"])
        for layer in sorted(layers):
            if layer != top:
                problems.append(f"supply pin {pin} has {layers[layer]} shapes on {layer}, not only on {top}")
        if not layers[top]:
            problems.append(f"supply pin {pin} has no shape on {top}")
        for _, rect in data["shapes"]:
            if not inside(rect, outline):
                problems.append(f"supply pin {pin} leaves the outline")
        supply_shapes += [rect for layer, rect in data["shapes"] if layer == top]
        report.append(f"{name}: supply pin {pin}, " + ", ".join(f"{count} shapes on {layer}"
                                                               for layer, count in sorted(layers.items())))
    for pin, data in lef["pins"].items():
        if data["use"] in SUPPLIES.values() and pin not in SUPPLIES:
            problems.append(f"supply pin {pin} is not VDD or VSS")

    # Nothing above the top layer
    obs_layers = Counter(layer for layer, _ in lef["obs"])
    used = set(obs_layers) | {layer for data in lef["pins"].values() for layer, _ in data["shapes"]}
    for layer in sorted(used - set(below) - {top}):
        problems.append(f"shapes on {layer}, which is not a routing layer up to {top}")
    report.append(f"{name}: obstructions by layer, " + ", ".join(
        f"{layer} {obs_layers[layer]}" for layer in ROUTING if obs_layers[layer]))

    # Every routing layer below the top one blocked over the core
    open_layers = []
    for layer in below:
        pieces = [clip(rect, core) for obs_layer, rect in lef["obs"] if obs_layer == layer]
        gap = area(core) - union_area([piece for piece in pieces if piece])
        if gap:
            open_layers.append(layer)
            problems.append(f"{layer} leaves {um2(gap)} um2 of the core open")
    if not open_layers:
        report.append(f"{name}: the core is blocked on {below[0]} to {below[-1]}")

    # The top layer
    top_obs = [rect for layer, rect in lef["obs"] if layer == top]
    if level["block_outline"]:
        shapes = top_obs + supply_shapes
        outside = [rect for rect in shapes if not inside(rect, outline)]
        covered = union_area(shapes)
        overlap = sum(area(rect) for rect in shapes) - covered
        if outside:
            problems.append(f"{len(outside)} {top} shapes leave the outline")
        if covered != area(outline):
            problems.append(f"{top} leaves {um2(area(outline) - covered)} um2 of the outline open")
        if overlap:
            problems.append(f"{top} obstructions and supply shapes overlap by {um2(overlap)} um2")
        report.append(f"{name}: {top} outline {um2(area(outline))} um2, {len(top_obs)} obstructions "
                      f"{um2(sum(area(rect) for rect in top_obs))} um2 and {len(supply_shapes)} supply shapes "
                      f"{um2(sum(area(rect) for rect in supply_shapes))} um2, gap {um2(area(outline) - covered)} um2, "
                      f"overlap {um2(overlap)} um2")
    else:
        # The tile's top layer is reported as written, not judged
        covered = union_area([piece for piece in (clip(rect, core) for rect in top_obs + supply_shapes) if piece])
        report.append(f"{name}: {top} not judged, {len(top_obs)} obstructions and {len(supply_shapes)} supply "
                      f"shapes cover {100 * covered / area(core):.1f}% of the core")
    return report, problems


def main():
    if len(sys.argv) < 2:
        print("FAIL check_lef no LEF given", flush=True)
        return 1
    failed = []
    for path in sys.argv[1:]:
        try:
            report, problems = check(path)
        except (OSError, UnicodeDecodeError, LefError) as error:
            report, problems = [], [f"cannot read: {error}"]
        for line in report:
            print(line, flush=True)
        for problem in problems:
            print(f"{Path(path).name}: {problem}", flush=True)
        if problems:
            more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
            failed.append(f"{Path(path).name}: {problems[0]}{more}")
    if failed:
        print("FAIL check_lef " + "; ".join(failed), flush=True)
        return 1
    print("PASS check_lef " + " ".join(Path(path).name for path in sys.argv[1:]), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
