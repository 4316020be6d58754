.. ===========================================================================
.. top_run_ninth.rst : top runs 33 and 34, H-tree trunk lifted
.. ===========================================================================

=======================
Top Back End, Ninth Run
=======================

1. Cause and Fix
================

The global router takes one layer range for every clock net, so the eighth
run's trunk and branch nets went on M4 and M5 and the registers arrived
too late (Top Back End, Eighth Run, section 2). The router writes and
reads its routes as segments on named layers, however
(``write_global_route_segments``, ``read_global_route_segments``).

``scripts/htree_segments.py`` rewrites the six trunk and branch nets'
segments two layers up, M4 to M6 and M5 to M7, and turns every via from
M3 to M4 into a stack to M6. The pins' access on M1 to M3 and every other
net are copied as they are. With ``TOP_CLOCK_HTREE=1`` the global-route
stage writes the segments, lifts them, reads them back and runs an
incremental route with nothing to route, which puts the lifted routes into
the detailed router's guides. A repair pass that moves a trunk buffer gets
that net routed on M4 and M5 again, so the lift follows every pass. The
script stops on a net with wires on both layer pairs, on a file with no
trunk net and on a line it does not understand
(``scripts/test_htree_segments.py``, in CI). ``scripts/htree_layers.py``
then checks the guides, and the finish stage checks the routed DEF.

2. Run
======

A diagnostic session on run 31's tree-stage database timed the clock on
global-route parasitics at SS before and after the lift, and a second
session timed the stage's own result (run 33). The arrivals before and
after are listed below.

===========================  =================  =================  ==================
Clock arrival at SS (ps)     trunk on M4/M5     lifted             lifted, repaired
===========================  =================  =================  ==================
root buffer output           30.4               31.2               31.2
first trunk repeater         84.2               70.1               69.9
second trunk repeater        177.9              124.7              124.5
centre buffer                275.3              184.2              184.3
branch buffers               350.1 to 352.8     235.7 to 235.8     233.1 to 234.3
column taps                  386.4 to 427.7     267.1 to 308.4     265.1 to 307.5
SRAM strip's tap             458.3              338.9              338.0
tiles' clk pins              487.2 to 500.1     362.4 to 380.7     359.9 to 376.9
top's registers              621.6 to 692.9     500.8 to 573.6     489.0 to 568.6
===========================  =================  =================  ==================

Each 150 um trunk segment now takes 54 to 60 ps at SS instead of 94 to
97 ps. With the tiles' 162.5 ps of internal insertion at SS, their
registers come to about 522 to 539 ps.

The ninth run took run 31's tree-stage database through ``make
top-backend THREADS=14`` with ``TOP_CLOCK_HTREE=1`` (runs 33 and 34).

- Global route (1,254 s) ended with no overflow, at -46.8 ps setup at SS
  and -39.0 ps hold at FF before repair and +9.2 ps and +15.0 ps after its
  two passes. The first pass moved four of the six nets back to M4 and
  M5, and the lift after it put them up again. ``htree_layers.py`` passed
  on the guides, with 90.7 to 96.7% of each net's length on M6 and M7.
- Detailed route reached 0 violations after twelve iterations, in 9,399 s
  at a peak of 28.9 GB, against 5,118 s for the seventh run.
- The ECO took setup at SS from -32.2 ps to +6.6 ps with 222 flavour
  swaps. Its slew round left one miss, the D pin of
  ``g_column[2].u_jet_xbar/trip_jet2[32]``, driven by an OR4x1 that is
  SLVT already through 118 um of wire.
- The routed DEF puts 96.2 to 99.5% of each trunk and branch net on M6 and
  M7, and the finish stage reads +6.6 ps setup at SS and +9.3 ps hold at
  FF.

``make top-latency`` reads every tile's registers at most at 556.9 ps and
the top's at most at 556.3 ps at SS, and a spread of 80.1 ps at SS (61.9
at TT, 55.0 at FF). The top put 5 of its 1,815 hold buffers at the tiles'
pins. The top's scan shift passed (18 chains, 0 mismatches).

3. Sign-Off
===========

The whole sign-off run (``signoff run signoff/ttag_top.toml -j 10
--record``, 52 min, ``build/so_top_r34``,
``runs/ttag_top_signoff_run34.txt``) reads::

   SIGNOFF FAIL ttag_top (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``slack`` passed with +6.588 ps setup at SS and +9.298 ps hold at FF, and
``clocks``, ``lvs``, ``routing``, ``ir``, ``power`` (167.9 mW),
``levels`` and ``goals`` passed. Two checks failed.

- ``electrical`` failed on the OR4x1's D pin, which slews 337.4 ps against
  320 ps. The global-route stage had put it at 260.6 ps, inside the
  repair's 10% margin.
- ``drc`` failed on two rules that stock blocks never break, 4 markers of
  each in its 224 windows, all on the trunk or a branch net where the wire
  turns or lands on a via::

     M6.W.3  M6 vertical width may not be an even integer multiple of its minimum width
             at (432.0, 96.9), (432.1, 96.9), (320.1, 95.8) um
     M7.W.3  the same for M7's horizontal width
             at (368.9, 96.6), (368.9, 96.2), (432.1, 96.9) um

The deck flags every vertical M6 edge whose length is an even multiple of
the 32 nm minimum width, up to 640 nm, which is each end of a 64 nm wide
horizontal M6 wire, and the same for M7. Twice the minimum width, as the
plan's rule asks, is therefore what the deck forbids, and three times the
minimum (96 nm) is not.

Flat timing (``make flat-timing``) failed at SS by 2.0 ps of setup on one
port path, ``ro_ready`` into ``u_readout/ro_data[42]``, in func and ring,
where the sign-off run reads +8.4 ps. Flat timing takes the budgets'
reference register over the flat netlist
(``u_jet_buffer/active_west[87]``, 539.7 ps) and the sign-off run over the
top's registers alone, 10.4 ps earlier. Hold passed at FF (+9.3 ps), and
the worst path across a tile pin is +197.8 ps setup and +12.6 ps hold.

4. Not Done
===========

``--record`` wrote this run's figures into ``runs/signoff.csv``, and they
were taken back out, because the seventh run stayed the signed-off layout.
The difference between the two references of the port budgets was not
traced further than the registers named above. The fix of every miss went
into the tenth run.
