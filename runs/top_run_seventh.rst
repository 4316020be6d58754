.. ===========================================================================
.. top_run_seventh.rst : top runs 28 to 30, stock tree signed off
.. ===========================================================================

=========================
Top Back End, Seventh Run
=========================

1. Cause and Fix
================

The sixth run's one miss at sign-off was a hold path at FF from the input
port ``scan_in[0]`` into an SI pin, -0.092 ps. The SI pins are repaired to
10 ps after the tree and 15 ps at global route, less than the 20 ps of
every other endpoint, because a scan hop stitched by leaf launches and
captures on one clock leaf, and a shift of that leaf moves both ends
alike. A path from a scan input port has no such common leaf. It launches
at the port budget's reference, the mean clock arrival of the registers,
so any shift of the capturing leaf goes straight into its slack. On the
sixth run that path lost about 15 ps between the global-route repair and
the routed extraction.

``repair_hold`` in ``flow/top/settings.tcl`` now lowers the minimum input
delay of the 18 scan input ports by ``scan_port_hold_extra`` (15 ps) for
both passes and sets it back after them, so those paths are repaired to
25 ps after the tree and 30 ps at global route. On the placed top the hold
slack from ``scan_in[0]``, ``[1]`` and ``[2]`` moved from +6.433, +6.433
and +130.164 ps to -8.567, -8.567 and +115.164 ps with the margin set, and
back after it. Without the ring clock's budget reference the procedure
stops with an error.

2. Run
======

The build folder was lost with its machine again, so both levels were
built again from synthesis on a slower machine. The tile at ``-threads 8``
(detailed route 2,116 s, against 949 s before) reproduced +93.3 ps setup
at SS and +16.9 ps hold at FF. The top ran ``make top-backend
THREADS=14``. The stages before the tree took 9, 219, 348, 52 and 26 s.

- Tree (run 28, 941 s). The same 16 branch splits and 10 far sinks as in
  the sixth run. Hold repair inserted 2,130 and 378 buffers, the three more
  in each pass being those of the scan input ports. +12.9 ps setup at SS,
  +8.7 ps hold at FF, 71,723 um2.
- Global route (run 29, 1,545 s). No overflow, 17.76% of the resources,
  868 and 271 hold buffers in the first pass and 410 and 65 in the second,
  ending at +10.6 ps setup and +15.0 ps hold, 71,859 um2.
- Detailed route (5,118 s, peak 28.8 GB). Clean after eight iterations.
  The routed extraction read -11.1 ps setup at SS (TNS -62.7 ps) and
  +1.4 ps hold at FF, so the hold miss at the scan input port is gone.

The ECO, as it stood, left three paths under 5 ps with nothing to swap,
and the finish stage read -0.8 ps setup at SS. All three run from
``u_cand_merge/u_centre/list[4]`` into ``u_pair_select/stage1_score``
through 19 stages that were SLVT already. The one LVT stage left was the
launching flip-flop, which the ECO skipped because its CLK pin lies on a
clock net::

   Startpoint: u_cand_merge/u_centre/list[4]$_DFF_P_
        534.7 ^ u_cand_merge/u_centre/list[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     82.7  617.5 ^ u_cand_merge/u_centre/list[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         -0.8   slack (VIOLATED)

The ECO now counts a register whose only clock pin is its CLK input
(``SDFH*``, ``DFFH*``, ``DFFL*``, ``SDFL*``) as off the tree, so it may
swap flavour. Clock buffers, clock gates and the tiles stay out. Run again
on the same routed database, it made 140 swaps, 69 of them flip-flops, and
the finish stage (run 30) reads::

   final      slow  setup WNS     5.5 ps  TNS        0.0 ps  hold WNS    10.0 ps  TNS        0.0 ps
   final      fast  setup WNS   218.8 ps  TNS        0.0 ps  hold WNS     1.4 ps  TNS        0.0 ps

3. Sign-Off and Checks
======================

Two whole sign-off runs were stopped, one on the first ECO's layout and
one on a pending row that no longer had anything under it, which was then
removed. The third (``signoff run signoff/ttag_top.toml -j 13 --record
--out build/so_top_r30``, about 50 min, ``runs/ttag_top_signoff_run30.txt``)
reads::

   SIGNOFF PASS ttag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``slack`` passed all 54 items (+5.467 ps setup at SS, +1.374 ps hold at
FF), ``clocks`` all 24, ``power`` read 168.1 mW and ``ir`` 1.41%
(9.9 mV). The project's checks gave the figures below.

================================  ==========================================================
Check                             Result
================================  ==========================================================
``make top-latency``              tiles at most 569.1 ps, top at most 572.9 ps at SS, spread
                                  82.8 ps at SS (59.7 at TT, 55.1 at FF)
boundary hold                     124 of 2,081 hold buffers at the tiles' pins, 92 of them at
                                  the outputs of ``u_tile0`` and ``u_tile1``
``make check-scan-top``           18 chains, 0 mismatches
``scripts/vt_share.py``           13,458 SLVT of 60,754 cells (22.2%), 69.0% utilization
``make flat-timing``              +5.5 ps setup at SS, +1.4 ps hold at FF, 0 endpoints missed,
                                  across a tile pin +190.0 ps and +3.3 ps
                                  (``runs/ttag_top_flat_timing_run30.txt``)
``make handoff``                  both levels, 299 pin pieces joined in the top's abstract
================================  ==========================================================

4. ``make signoff`` on This Layout
==================================

``make signoff THREADS=14`` ran in one invocation on this build folder
after the eighth run, with the seventh run's databases put back. The tree
stage's script had changed with the H-tree option, so ``make -t`` first
marked the stages from the tree on current. The invocation rebuilt no
database and took 141 min (``runs/make_signoff_run30.txt``)::

   SIGNOFF PASS ttag_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ttag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tile_clock_latency passed a spread over its limit

The checks and flat timing passed, and every bad input failed as it must
except that of ``top-latency-bad``. Its spread limit of 90 ps had been
chosen under the second run's 96.4 ps, and run 30's spread is 82.8 ps, so
make stopped before the hand-off. The bad inputs are now a spread and a
latency limit of 0 ps. ``make top-latency-bad handoff`` (14 min) then saw
FLW-0062 and FLW-0061, and every one of the 32 hand-off files had the
SHA-256 of ``runs/ttag_handoff_manifest.txt``. A clean clone at
``81aa6e3`` passed ``.ci/run`` under ``env -i`` with ``CI_CORES=4``.

5. Before and After
===================

The sixth and seventh runs compare as follows.

==============================  ==================  ==================
Figure                          Sixth (run 27)      Seventh (run 30)
==============================  ==================  ==================
hold (FF), routed extraction    -0.4 ps             +1.4 ps
scan_in[0] hold, sign-off       -0.092 ps           passes
ECO swaps                       67                  140
setup (SS), sign-off            passes              +5.467 ps
hold (FF), sign-off             -0.092 ps           +1.374 ps
spread at SS                    77.1 ps             82.8 ps
verdict                         SIGNOFF FAIL        SIGNOFF PASS
==============================  ==================  ==================

6. Not Done
===========

``make signoff`` ran on a kept build folder with nothing to rebuild, not
from a clean checkout. This layout is still built by
``TOP_CLOCK_HTREE=0``, and its databases are kept outside the repository.
