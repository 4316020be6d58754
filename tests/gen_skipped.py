#!/usr/bin/env python3
# ===========================================================================
# gen_skipped.py : skipped positions one full position lap back
# ===========================================================================

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as gc
import ttag_model as tm

CASE_DIR = ROOT / "tests" / "cases" / "skipped"
ORBIT = 2048
POSITIONS = 512
POSITION_LIMIT = 1 << tm.TAG_BITS
LIVE_JETS = {0, 1, 2}

# Lines 0 to 9 are played once and line 10 REPEATS times. Each play of
# line 10 repeats ID 9, a step of ORBIT and four laps of the addresses, so
# the newest record ends 2^24 positions past line 9, at the same tag.
REPEATS = 8192
BCIDS = list(range(10)) + [9]
AGES = [1, 2, 4, 9]


# ---------------------------------------------------------------------------
# Positions and written flags
# ---------------------------------------------------------------------------

def played_bcids():
    return BCIDS[:-1] + [BCIDS[-1]] * REPEATS


def written_flags(positions):
    """Flags after the last record write, as a set of addresses."""
    flags = set()
    for index, position in enumerate(positions):
        if index > 0:
            passed = (position - positions[index - 1] - 1) % POSITION_LIMIT
            if passed >= POSITIONS - 1:
                flags.clear()
            else:
                for offset in range(1, passed + 1):
                    flags.discard((positions[index - 1] + offset) % POSITIONS)
        flags.add(position % POSITIONS)
    return flags


def check_plan():
    played = played_bcids()
    positions = tm.record_positions(played, ORBIT)
    newest = positions[-1]
    assert positions[:len(BCIDS) - 1] == list(range(len(BCIDS) - 1))
    assert tm.position_step(BCIDS[-1], BCIDS[-1], ORBIT) == ORBIT
    assert BCIDS[-1] + REPEATS * ORBIT == POSITION_LIMIT + newest

    # Tag and ID of each old record equal those asked for, so only the
    # cleared flag keeps it from being returned
    flags = written_flags(positions)
    assert flags == {newest % POSITIONS}
    for age in AGES:
        bcid = BCIDS[-1] - age
        wanted = (newest - age) % POSITION_LIMIT
        assert tm.request_age(BCIDS[-1], bcid, ORBIT) == age
        assert wanted == positions[bcid] and wanted % POSITIONS not in flags


# ---------------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------------

def case_skipped(n_trees):
    rng = random.Random(1111)
    jet_lists = [gc.jets_at(rng, LIVE_JETS) for _ in BCIDS]
    config = gc.random_config(rng, n_trees, jet_lists)._replace(orbit=ORBIT)
    return config, gc.spaced_events(BCIDS, jet_lists)


def render(n_trees):
    config, events = case_skipped(n_trees)
    check_plan()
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
