#!/usr/bin/env python3
# ===========================================================================
# gen_far_ahead.py : crossing IDs more than ORBIT ahead
# ===========================================================================

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as gc
import ttag_model as tm

CASE_DIR = ROOT / "tests" / "cases" / "far_ahead"
ID_LIMIT = 1 << 12
FAR_STEPS = 3

# IDs in pairs (xn, x). A pair with x - xn = ORBIT + 1 or more takes the
# step that subtracts ORBIT, and 200 to 3764 is exactly ORBIT, the largest
# step that does not. The low ID after each pair is chosen so that every
# step stays positive.
BCIDS = [100, 3700, 200, 3764, 300, 301, 3866, 3867, 400, 401, 4005, 4095, 600, 601]


# ---------------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------------

def far_step(newest_bcid, bcid, orbit):
    return bcid - newest_bcid - 1 >= orbit


def case_far_ahead(n_trees):
    rng = random.Random(909)
    jet_lists = [gc.random_jets(rng) for _ in BCIDS]
    config = gc.random_config(rng, n_trees, jet_lists)
    return config, gc.spaced_events(BCIDS, jet_lists)


def check_positions(config):
    orbit = config.orbit
    positions = tm.record_positions(BCIDS, orbit)
    pairs = list(zip(BCIDS, BCIDS[1:]))
    assert all(bcid < ID_LIMIT for bcid in BCIDS)
    assert sum(far_step(newest, bcid, orbit) for newest, bcid in pairs) == FAR_STEPS

    # A request for the previous ID reads the previous record, except after
    # a step of exactly ORBIT, where its age is 0
    for index, (newest, bcid) in enumerate(pairs, start=1):
        step = tm.position_step(newest, bcid, orbit)
        back = positions[index] - tm.request_age(bcid, newest, orbit)
        assert 0 < step <= orbit
        assert (back == positions[index - 1]) == (step != orbit)


def render(n_trees):
    config, events = case_far_ahead(n_trees)
    check_positions(config)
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
