#!/usr/bin/env python3
# ===========================================================================
# gen_carry.py : pair-mass threshold case from the reference model
# ===========================================================================

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as gc
import ttag_model as tm

CASE_DIR = ROOT / "tests" / "cases" / "carry"
PRODUCT_BITS = 33
PRODUCT_MASK = (1 << PRODUCT_BITS) - 1
ANGLE_BITS = 13
SHIFT = 7
TARGETS = 3


# ---------------------------------------------------------------------------
# Product in carry-save form
# ---------------------------------------------------------------------------

# The pair mass multiplies pt_a pt_b by the table sum in two carry-save rows
# before the final add. A product whose carry row has bit 6 set and whose
# bits 6:0 are below 64 depends on that carry for bit 7, the lowest bit that
# survives the shift. Such products are rare in random jets, so the case
# searches for them.
def rows_after(rows, levels):
    count = rows
    for _ in range(levels):
        count = 2 * (count // 3) + count % 3
    return count


def carry_save(rows):
    levels = 0
    while rows_after(len(rows), levels) > 2:
        levels += 1
    level = list(rows)
    for step in range(levels):
        count = rows_after(len(rows), step)
        groups = count // 3
        following = [0] * len(rows)
        for g in range(groups):
            a, b, c = level[3 * g:3 * g + 3]
            following[2 * g] = a ^ b ^ c
            following[2 * g + 1] = ((a & b | a & c | b & c) << 1) & PRODUCT_MASK
        for r in range(3 * groups, count):
            following[r - groups] = level[r]
        level = following
    return level[0], level[1]


def low_carry_decides(jet_a, jet_b):
    pt_a, eta_a, phi_a = tm.jet_fields(jet_a)
    pt_b, eta_b, phi_b = tm.jet_fields(jet_b)
    draw = abs(phi_a - phi_b)
    angle = tm.ETA_TABLE[abs(eta_a - eta_b)] + tm.PHI_TABLE[draw if draw <= 64 else 128 - draw]
    rows = [(pt_a * pt_b << b) & PRODUCT_MASK if angle >> b & 1 else 0 for b in range(ANGLE_BITS)]
    _, carry = carry_save(rows)
    product = pt_a * pt_b * angle
    return bool(carry >> 6 & 1) and product % (1 << SHIFT) < 64 and product >> SHIFT < tm.M2_MAX


# ---------------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------------

def case_carry(n_trees):
    rng = random.Random(808)

    # Jets 0 and 2 of triplet 0 form the pair (i, k) of tile 0
    pairs = []
    while len(pairs) < TARGETS:
        jet_a = gc.random_jet(rng)
        jet_b = gc.random_jet(rng)
        if low_carry_decides(jet_a, jet_b):
            pairs.append((jet_a, jet_b))
    jet_lists = []
    for jet_a, jet_b in pairs:
        jets = [0] * tm.N_JETS
        jets[0], jets[1], jets[2] = jet_a, gc.random_jet(rng), jet_b
        jet_lists.append(jets)

    # Tree t of tile 0 splits on m2_ik one below the value of crossing t, and
    # every node under the root takes the left branch
    config = gc.random_config(rng, n_trees, jet_lists)
    trees = list(config.tiles[0])
    for target, jets in enumerate(jet_lists):
        m2_ik = tm.triplet_features(jets, 0)[1]
        tree = trees[target]
        sel = [1] + list(tree.sel[1:])
        thr = [m2_ik - 1] + [tm.M2_MAX] * (tm.N_NODES - 1)
        leaf = list(tree.leaf)
        leaf[0], leaf[4] = -30, 30
        trees[target] = tm.Tree(sel, thr, leaf)
    config.tiles[0] = trees

    bcids = list(range(1200, 1200 + len(jet_lists)))
    return config, gc.spaced_events(bcids, jet_lists)


def render(n_trees):
    config, events = case_carry(n_trees)
    outcomes = tm.run_input(config, events)
    assert all(outcome.accepted for outcome in outcomes)
    assert tm.unpack_ring(tm.pack_ring(config), n_trees) == config
    return {
        "config.mem": "\n".join(tm.ring_bits(config)) + "\n",
        "crossings.mem": "".join(gc.crossing_line(event) + "\n" for event in events),
        "expect.mem": "".join(gc.expect_line(outcome) + "\n" for outcome in outcomes),
    }


def main():
    check = "--check" in sys.argv[1:]
    differ = []
    for file_name, text in render(tm.read_n_trees()).items():
        path = CASE_DIR / file_name
        if check:
            if not path.exists() or path.read_text() != text:
                differ.append(str(path.relative_to(ROOT)))
        else:
            CASE_DIR.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    for path in differ:
        print(f"{path} differs from its generator")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
