.. ===========================================================================
.. top_run_tenth.rst : top runs 35 to 37, H-tree at triple width
.. ===========================================================================

=======================
Top Back End, Tenth Run
=======================

1. Cause and Fix
================

The ninth run took the plan's trunk and H-tree to GDS and failed three
checks, each with a cause in the flow (Top Back End, Ninth Run, section 3).
The tenth run (runs 35 to 37, flow at ``ec25279``) changes each of them.

- drc. The trunk and branch nets carry the rule ``htree_3w2s``, three
  times the minimum width on M6 and M7 (96 nm) and twice the minimum
  spacing (``flow/top/htree.tcl``). The deck forbids an even multiple of
  the minimum width where a wire ends or turns (M6.W.3, M7.W.3), so the
  plan's double width cannot be used. The departure is listed in the
  design review (R8).
- electrical. With the H-tree the global-route repair takes a slew margin
  of 30% instead of 10%, which reaches a net like the ninth run's miss
  (260.6 ps estimated, 337.4 ps extracted, against 320 ps).
- flat timing. The port budgets count from the register at the mean clock
  arrival. The flow and the sign-off run take the mean over the top's
  registers, flat timing over every register, and in the ninth run the
  two references lay 10.4 ps apart at SS. With the H-tree the
  global-route setup repair therefore raises every maximum budget on
  ``clk`` by 15 ps (``port_setup_extra``, ``set_core_port_max_extra`` in
  ``flow/top/settings.tcl``) and sets it back after each pass.

``scripts/port_extra_probe.tcl`` tested the proc on the ninth run's
global-route database. It moved the worst slack from ``ro_ready`` from
-11.257 to -26.257 ps and back, and to ``ro_valid`` from +296.591 to
+281.591 ps and back, over 8 budget lines. Without the budgets' reference
it refused to run. With ``TOP_CLOCK_HTREE=0`` every stage runs the
seventh run's commands and margins unchanged.

2. Run
======

The tree was built again from the seventh run's placement
(``TOP_CLOCK_HTREE=1 make build/ttag_top/4_cts.odb THREADS=14``, run 35),
followed by ``TOP_CLOCK_HTREE=1 make top-backend THREADS=14`` (runs 36
and 37). ``make -t`` first marked the stages before the tree current,
because ``settings.tcl`` had gained the proc, which they do not use. The
tool lines are in ``runs/ttag_top_htree_trial.txt``. The stages read as
listed below.

=================  ========  ============================================================
Stage              Time      Result
=================  ========  ============================================================
tree               707 s     five taps of 472, 345, 228, 13 and 1,035 sinks, 6 nets under
                             ``htree_3w2s``, +11.5 ps setup (SS), +9.5 ps hold (FF)
global route       1,827 s   no overflow, -56.6 ps and -48.3 ps before repair (-36.9 ps
                             hold once lifted), +10.3 ps and +13.9 ps after; guides put
                             90.7 to 96.7% of each trunk and branch net on M6 and M7
detailed route     8,317 s   0 violations after eight iterations, peak 29.1 GB
ECO                -         -6.6 ps setup routed, +5.0 ps after 91 flavour swaps, no
                             slew miss, +8.8 ps hold
finish             232 s     +5.0 ps setup, +8.8 ps hold, routed DEF 93.0 to 99.6% of
                             each trunk and branch net on M6 and M7
=================  ========  ============================================================

The first global-route repair pass found 509 slew misses under the 30%
margin and put 566 buffers on 284 nets, then 1,284 and 267 hold buffers.
Detailed routing counted::

   iteration   0       1       2      3    4   5   6   7
   violations  42,928  11,730  9,518  668  84  30  30  0

The routed top holds 60,300 cells, 22.3% of them SLVT, with 71,846.6 um2
of cell area at 69.0% utilization (``scripts/vt_share.py``).
``runs/ttag_top_route.png`` draws the H-tree's routed wires over the cell
outlines, M7 in orange (north from the southwest ``clk`` pin), M6 in red
(the trunk along the spine and the branches) and M2 to M5 in black.

3. Sign-Off and Checks
======================

The whole sign-off run (``signoff run signoff/ttag_top.toml -j 10
--record --out build/so_top_r37``, 52 min,
``runs/ttag_top_signoff_run37.txt``) reads::

   SIGNOFF PASS ttag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +5.010 ps at SS and hold slack +8.750 ps at FF, on every
endpoint in each mode. ``drc`` passed on the 224 windows it ran, with no
M6.W.3 or M7.W.3 marker, and 380,650 markers in 17 rules that stock
blocks break too are not judged. ``electrical`` passed 19 of 19 items,
``clocks`` 24 of 24, ``power`` read 168.1 mW and ``ir`` 1.42% (10.0 mV),
and ``lvs``, ``routing``, ``levels`` and ``goals`` passed. The routing
check notes that nets with a non-default rule were held to the LEF's
spacing, so the rule's double spacing is the router's alone.
``--record`` wrote the figures into ``runs/signoff.csv``.

The project's checks on this layout gave the figures below.

================================  ==========================================================
Check                             Result
================================  ==========================================================
``make top-latency``              every tile's registers at most 558.9 ps and the top's at
                                  most 555.7 ps at SS against 590 ps, spread 66.5 ps at SS
                                  (44.9 at TT, 46.7 at FF) against 100 ps
boundary hold                     5 of the top's 1,998 hold buffers at the tiles' pins
``make check-scan-top``           18 chains, 0 mismatches
``make flat-timing``              pass in every mode at both corners, +4.8 ps setup at SS,
                                  +8.8 ps hold at FF, across a tile pin +187.9 ps and
                                  +15.1 ps (``runs/ttag_top_flat_timing_run37.txt``)
``make handoff``                  views written again, ``runs/ttag_handoff_manifest.txt``
================================  ==========================================================

The worst flat setup path is again a port path (``jet_in_data[16]`` into
``u_jet_align/in_data[16]``, +11.4 ps in the sign-off run), so the two
references of the port budgets now lie 6.6 ps apart.

4. Before and After
===================

The ninth and tenth runs compare as follows.

================================  ==================  ==================
Figure                            Ninth (run 34)      Tenth (run 37)
================================  ==================  ==================
trunk rule                        ``htree_2w2s``      ``htree_3w2s``
global route, repaired            +9.2 / +15.0 ps     +10.3 / +13.9 ps
detailed route                    9,399 s             8,317 s
ECO swaps, slew misses left       222, 1              91, 0
setup (SS), sign-off              +6.588 ps           +5.010 ps
hold (FF), sign-off               +9.298 ps           +8.750 ps
drc, M6.W.3 and M7.W.3 markers    4 and 4             0 and 0
worst slew at SS                  337.4 ps            under 320 ps
flat timing, setup at SS          -2.0 ps             +4.8 ps
spread at SS                      80.1 ps             66.5 ps
verdict                           SIGNOFF FAIL        SIGNOFF PASS
================================  ==================  ==================

5. Not Done
===========

The stages, the sign-off run, the checks and the hand-off of this run were
run one by one, not by one ``make signoff``, and ``make signoff`` has not
run on this build folder. The rule's double spacing is not judged by the
sign-off command. The H-tree is now the tree stage's default, and
``TOP_CLOCK_HTREE=0`` still builds the seventh run's stock tree, which
was signed off too.
