#!/usr/bin/env python3
# ===========================================================================
# gen_wrap.py : readout requests across the position wrap
# ===========================================================================

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as gc
import ttag_model as tm

CASE_DIR = ROOT / "tests" / "cases" / "wrap"
ORBIT = 4095
POSITIONS = 512
POSITION_LIMIT = 1 << tm.TAG_BITS
LIVE_JETS = {0, 1, 2}

# The testbench plays line 0 REPEATS times, each one ORBIT step past the one
# before, then lines 1 onwards once. Line 1 lands at position 2^24 - 2, line
# 2 at 2^24 - 1, and the count wraps to 0 at line 3.
REPEATS = 4097
BCIDS = [208, 207] + list(range(208, 220))
LAST_REPEAT = ORBIT * (REPEATS - 1)
BEFORE_WRAP = [1, 2]
AFTER_WRAP = 3


# ---------------------------------------------------------------------------
# Positions and written flags
# ---------------------------------------------------------------------------

def played_bcids():
    return [BCIDS[0]] * REPEATS + BCIDS[1:]


def written_flags(positions):
    """Flags after each record write, as sets of addresses."""
    flags = set()
    history = []
    for index, position in enumerate(positions):
        if index > 0:
            passed = (position - positions[index - 1] - 1) % POSITION_LIMIT
            if passed >= POSITIONS - 1:
                flags.clear()
            else:
                for offset in range(1, passed + 1):
                    flags.discard((positions[index - 1] + offset) % POSITIONS)
        flags.add(position % POSITIONS)
        history.append(set(flags))
    return history


def planned_requests():
    """(line, requested line, age) of every request across the wrap."""
    requests = []
    for line in range(AFTER_WRAP, len(BCIDS)):
        for back in BEFORE_WRAP:
            age = tm.request_age(BCIDS[line], BCIDS[back], ORBIT)
            requests.append((line, back, age))
    return requests


def check_plan():
    played = played_bcids()
    positions = tm.record_positions(played, ORBIT)
    flags = written_flags(positions)
    line_positions = positions[REPEATS - 1:]
    assert all(bcid < ORBIT for bcid in BCIDS)
    assert line_positions[0] == LAST_REPEAT
    assert line_positions[1:AFTER_WRAP + 1] == [POSITION_LIMIT - 2, POSITION_LIMIT - 1, 0]
    assert line_positions[AFTER_WRAP:] == list(range(len(BCIDS) - AFTER_WRAP))

    # The record asked for lies above the newest position, so its age
    # exceeds that position, and its address stays written
    for line, back, age in planned_requests():
        newest = line_positions[line]
        wanted = (newest - age) % POSITION_LIMIT
        assert 0 < age < POSITIONS and age > newest
        assert wanted == line_positions[back]
        assert wanted % POSITIONS in flags[REPEATS - 1 + line]
    return len(planned_requests())


# ---------------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------------

def case_wrap(n_trees):
    rng = random.Random(1010)
    jet_lists = [gc.jets_at(rng, LIVE_JETS) for _ in BCIDS]
    config = gc.random_config(rng, n_trees, jet_lists)._replace(orbit=ORBIT)
    return config, gc.spaced_events(BCIDS, jet_lists)


def render(n_trees):
    config, events = case_wrap(n_trees)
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
