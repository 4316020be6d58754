# ===========================================================================
# boundary_hold.py : hold buffers at each tile's pins
# ===========================================================================

# Run under OpenROAD:
#   openroad -no_init -no_splash -exit -python scripts/boundary_hold.py DB

import sys
from collections import Counter

import odb

TILE_MASTER = "ttag_tile"


def is_hold_buffer(inst):
    return inst.getName().startswith("hold")


def input_of(inst):
    for term in inst.getITerms():
        if term.isInputSignal() and term.getNet() is not None:
            return term.getNet()
    return None


def forward(net, seen):
    """Hold buffers reached from a net through hold buffers only."""
    depth = 0
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and is_hold_buffer(inst) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    depth = max(depth, 1 + forward(output.getNet(), seen))
    return depth


def main(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER),
                   key=lambda inst: inst.getName())
    if len(tiles) != 8:
        print(f"FAIL boundary_hold: {len(tiles)} tile instances in {path}")
        return 1

    # Walk back from each tile input through the chain of hold buffers
    # in front of it, counting each buffer once per tile
    print(f"Database {path}")
    print(f"{'Tile':<8} {'Inputs':>7} {'Padded':>7} {'Buffers':>8} {'Longest':>8}"
          f" {'Outputs':>8} {'Padded':>7} {'Buffers':>8} {'Longest':>8}")
    totals = Counter()
    for tile in tiles:
        inputs = padded = longest = 0
        seen = set()
        for term in tile.getITerms():
            net = term.getNet()
            if not term.isInputSignal() or net is None or net.getSigType() == "CLOCK":
                continue
            inputs += 1
            depth = 0
            while True:
                driver = net.getFirstOutput()
                if driver is None or not is_hold_buffer(driver.getInst()):
                    break
                depth += 1
                seen.add(driver.getInst().getName())
                net = input_of(driver.getInst())
                if net is None:
                    break
            padded += depth > 0
            longest = max(longest, depth)

        # Forward from each tile output through hold buffers
        outputs = out_padded = out_longest = 0
        out_seen = set()
        for term in tile.getITerms():
            net = term.getNet()
            if not term.isOutputSignal() or net is None:
                continue
            outputs += 1
            depth = forward(net, out_seen)
            out_padded += depth > 0
            out_longest = max(out_longest, depth)
        totals[tile.getName()] = len(seen) + len(out_seen)
        print(f"{tile.getName():<8} {inputs:7d} {padded:7d} {len(seen):8d} {longest:8d}"
              f" {outputs:8d} {out_padded:7d} {len(out_seen):8d} {out_longest:8d}")
    everything = sum(1 for inst in block.getInsts() if is_hold_buffer(inst))
    print(f"hold buffers at tile pins: {sum(totals.values())} of {everything} in the top")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
