# ===========================================================================
# abstract_pins.py : a block LEF's pin wires joined to their pins
# ===========================================================================

# write_abstract_lef writes every routed shape of the block as an
# obstruction, the short wire pieces that continue a pin inward included.
# Such a piece touches the pin, so it is the pin's own net, but the top's
# router sees it as another net's metal, and every wire end that it lays on
# the pin breaks the end-of-line keep-out against it. This script moves each
# obstruction rectangle that touches a pin's rectangle on the same layer, or
# touches one moved before it, into that pin's port. Only signal pins take
# part, and only the part of a rectangle outside the core moves: inside the
# core, the obstruction that covers every routing layer stays as it is.
#
#   python3 scripts/abstract_pins.py IN.lef OUT.lef --core XL YL XH YH
#
# The core is given in microns in the block's frame. The script prints how
# many rectangles it moved, by layer, and fails when a moved rectangle would
# join two pins (a short in the block), or when the LEF has a line that it
# does not understand inside a pin or the OBS (placed vias are kept as they
# are, and take no part). A rectangle that leaves the
# core on more than one side is the core's own obstruction or a strap
# across it, and stays.

import argparse
import re
import sys
from collections import Counter, defaultdict

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
VIA = re.compile(r"^\s*VIA\s+(?:MASK\s+\d+\s+)?[-\d.]+\s+[-\d.]+\s+\S+\s*;\s*$")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def outside(rect, core):
    """The part of rect outside core: rect itself, one rectangle, or None
    when it is empty or leaves the core on more than one side."""
    if not (rect[0] < core[2] and core[0] < rect[2] and rect[1] < core[3] and core[1] < rect[3]):
        return rect
    xl, yl, xh, yh = rect
    pieces = []
    if xl < core[0]: pieces.append((xl, yl, core[0], yh))
    if xh > core[2]: pieces.append((core[2], yl, xh, yh))
    if yl < core[1]: pieces.append((xl, yl, xh, core[1]))
    if yh > core[3]: pieces.append((xl, core[3], xh, yh))
    if not pieces:
        return None
    if len(pieces) > 1:
        return None     # the core's own obstruction, or a strap across it
    return pieces[0]


def parse(lines):
    """Pins' port rectangles and the OBS rectangles, with line numbers."""
    pins = defaultdict(list)        # signal pin name -> [(layer, rect)]
    port_end = {}                   # name -> index of the first port's END
    obs = []                        # (line index, layer, rect)
    obs_span = None
    supplies = set()
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if in_obs:
            if words[0] == "END":
                obs_span = (obs_span[0], index)
                in_obs = False
            elif LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif RECT.match(line):
                obs.append((index, layer, tuple(float(v) for v in RECT.match(line).groups())))
            elif VIA.match(line):
                pass            # a placed via stays where it is
            else:
                sys.exit(f"abstract_pins: line {index + 1} in OBS not understood: {line.strip()}")
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = words[1]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[0] == "USE" and words[1] != "SIGNAL":
            supplies.add(pin)
        elif pin and words[0] == "PORT":
            in_port = True
        elif pin and in_port:
            if words[0] == "END":
                in_port = False
                port_end.setdefault(pin, index)
            elif LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif RECT.match(line):
                pins[pin].append((layer, tuple(float(v) for v in RECT.match(line).groups())))
            elif VIA.match(line):
                pass            # a placed via stays where it is
            else:
                sys.exit(f"abstract_pins: line {index + 1} in PIN {pin} not understood: {line.strip()}")
        elif pin is None and words[0] == "OBS":
            in_obs = True
            obs_span = (index, None)
    if obs_span is None or obs_span[1] is None:
        sys.exit("abstract_pins: no complete OBS section")
    for name in supplies:
        pins.pop(name, None)
        port_end.pop(name, None)
    return pins, port_end, obs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--core", type=float, nargs=4, required=True)
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    pins, port_end, obs = parse(lines)
    if not pins:
        sys.exit("abstract_pins: no pins found")

    # Each obstruction rectangle's part outside the core
    core = tuple(args.core)
    part = {k: outside(r, core) for k, (_, _, r) in enumerate(obs)}
    candidates = [k for k in part if part[k] is not None]

    # Grow each pin's shapes on each layer by the obstruction rectangles that
    # touch them, until nothing more joins
    owner = {}                      # obs list index -> pin
    for name, shapes in pins.items():
        grown = list(shapes)
        changed = True
        while changed:
            changed = False
            for k in candidates:
                layer, rect = obs[k][1], part[k]
                if owner.get(k) == name:
                    continue
                if any(layer == l and touches(rect, r) for l, r in grown):
                    if k in owner:
                        sys.exit(f"abstract_pins: obstruction {rect} on {layer} touches pins "
                                 f"{owner[k]} and {name}")
                    owner[k] = name
                    grown.append((layer, rect))
                    changed = True

    added = defaultdict(list)       # pin -> [(layer, rect)]
    for k, name in owner.items():
        added[name].append((obs[k][1], part[k]))
    moved = {obs[k][0]: k for k in owner}

    out = []
    for index, line in enumerate(lines):
        if index in moved:
            # What lies inside the core stays an obstruction
            k = moved[index]
            rect = obs[k][2]
            if part[k] != rect:
                inside = (max(rect[0], core[0]), max(rect[1], core[1]),
                          min(rect[2], core[2]), min(rect[3], core[3]))
                out.append("     RECT  " + " ".join(f"{v:g}" for v in inside) + " ;")
            continue
        for name, end in port_end.items():
            if index == end and name in added:
                for layer, rect in sorted(added[name]):
                    out.append(f"      LAYER {layer} ;")
                    out.append("        RECT  " + " ".join(f"{v:g}" for v in rect) + " ;")
        out.append(line)
    open(args.target, "w").write("\n".join(out))

    by_layer = Counter(obs[k][1] for k in owner)
    print(f"abstract_pins: {len(owner)} obstruction rectangles joined to {len(added)} pins"
          + "".join(f", {layer} {count}" for layer, count in sorted(by_layer.items())))


if __name__ == "__main__":
    main()
