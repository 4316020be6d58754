.. ===========================================================================
.. verification.rst : top-level testbench and its runs
.. ===========================================================================

=========================
Minicoy-TTAG Verification
=========================

1. Testbench
============

The testbench ``ttag_tb`` holds ``ttag_top`` once, as ``dut``, and works at
its ports only. Its scoreboard follows the functional specification cycle by
cycle. It decides which first beats are accepted, which beats are discarded
and so which object carries ``err_drop``, where each record goes, which
addresses have been written since ``rst_n``, when each L1A request issues and
what it returns, and what each reset does. Every output is then compared at
every core edge. The jets, the ring contents and the expected trigger objects
come from the reference model's vectors in ``tests/cases``.

Each run loads the register ring from the case's ``config.mem`` with ``clk``
held low, releases ``rst_n`` and then applies ``clk`` at the period given by
``+period_ns``. ``ring_clk`` runs at 20 ns with a phase of 7.35 ns, so its
edges never line up with the core clock. Inputs change on the falling edge of
their clock. Data on an idle or missing beat is random, so leaked data will
show in a record.

The checks are listed below.

=======================================  ======================================================
Output or property                       Check
=======================================  ======================================================
``trig_out_valid``, ``trig_out_data``    High exactly at E0 + 62 of every accepted crossing
                                         while ``cfg_ready`` is high, with the model's object
                                         (its ``bcid`` replaced where a run reuses the jets
                                         under another ID). Low at every other edge.
``err_drop``                             Set by the scoreboard from the early first beats and
                                         stray beats since the previous accepted crossing,
                                         and compared with the model's bit on every line
                                         that the model's case supplies.
``ro_valid``, ``ro_data``, ``ro_last``   Each request issues by the rule of the specification
                                         (Readout Buffer, Stream). ``ro_valid`` rises after
                                         I + 2, and every beat equals the stream word, which is
                                         the record with the missing beats zeroed and the
                                         status field.
``ring_out``                             Equal to a model of the ring contents at every
                                         ``ring_clk`` edge once those bits are known. A
                                         read-back is also compared bit by bit with
                                         ``config.mem``.
Configuration static                     Assertion: no ring shift (``ring_en`` high with the
                                         registered ``ring_rst_n`` high) while a crossing is in
                                         flight.
``trig_out_valid`` known                 Assertion: never X or Z after reset.
=======================================  ======================================================

A run prints ``BENCH PASS`` as its last line when no check failed, and
``BENCH FAIL`` otherwise. A watchdog ends a run after 3 ms of simulated time
with ``BENCH FAIL``. ``+verbose`` lists accepted first beats, records, L1A
samples and request issues with their status.

2. Runs
=======

The runs are listed below. All eleven together take between 4 and 9 s of
processor time with Verilator, most of it in the wrap run's 345,000 cycles.

=============  ==========  ===========================================================
Run            Case        Coverage
=============  ==========  ===========================================================
workload       workload    64 back-to-back crossings with IDs wrapping from 3563 to 0,
                           one L1A per crossing, throughput and latency figures
errors         errors      Missing beats and early first beats with their beats 1 and
                           2, then stray beats just after a beat 2, alone, and one
                           cycle before a first beat, with random ``ro_ready``
sparse         sparse,     Few jets, empty candidate entries, no disjoint pair. The
               carry       carry case, after a ring reload, sets tile 0 thresholds
                           one below ``m2_ik`` where a carry of the pair-mass
                           product into bit 6 decides the value
ties           ties,       Equal scores settled by key, with one triplet or two; the
               ties_two,   ring is reloaded between the cases. The stress case adds
               stress      clustered jets with small and large pair masses, heavy
                           overlaps, and tiles 4 and 7 scoring highest, with tile 4
                           splitting on the triplet mass and the two mass ratios
readout        gaps        L1A at ages 0 to 4 during traffic, skipped IDs (addresses
                           never written, so ``st_unavail``), future and expired IDs,
                           age 511, a full queue with drops at I, I + 2 and I + 3,
                           back-pressure on every beat
orbit          orbit,      600 crossings across the wrap, L1A at ages 500 to 511 from
               far_ahead   position 511 on, age 512, then IDs written after the wrap at
                           ages 500 to 512. The far_ahead case, after a ring reload,
                           sends IDs up to 4095, three of them more than ``ORBIT``
                           above the newest record's ID, and requests each record and
                           the two before it
collide        workload    ``rst_n`` between a crossing's first beat and its result
                           (its address is then unavailable), age 511 read at once
                           and again after ``ro_ready`` held it past the next write,
                           L1A from W - 6 to W + 2 around the write W of the
                           requested crossing
rst_core       reset       One-cycle and five-cycle ``rst_n`` in mid-traffic with a
                           record held and the queue loaded, first beat and L1A at
                           R + 3 and R + 4, L1A for unwritten and pre-reset IDs.
                           Then positions 1 to 5 written, ``rst_n``, a stray beat at
                           R + 3, and IDs 18, 20, 23 and 538, so that skipped
                           positions meet old records with the expected tag and ID,
                           or addresses written one lap earlier that the step of ID
                           538 passed over (all ``st_unavail``). Then a one-cycle
                           ``rst_n`` at each of
                           the 28 offsets from a crossing's object, with records
                           streaming and a first beat and L1A sampled at R + 1 to
                           R + 3. Last, positions 0 and 511 written after a reset and
                           every address between them requested (``st_unavail``)
rst_ring       reset       ``ring_rst_n`` in mid-load with ``ring_en`` high, full
                           crossings while loading, full reload with the core running
                           where a stale shift count would end, read-back through
                           ``ring_out``
ring_busy      reset       Ring reset with a crossing in flight (record, no object),
                           first beats with beats 1 and 2 while ``cfg_ready`` is low
                           and no ``err_drop`` after them, reload with the core running
                           at both ends, requests for the discarded IDs
wrap           wrap,       With ``ORBIT`` 4095, ID 208 played 4097 times one
               skipped     ``ORBIT`` step apart, then IDs 207, 208, 209 and on, so
                           that positions wrap from 2^24 - 1 to 0, with 22 requests
                           reaching back across the wrap (ages 1 to 12), all returned.
                           Then, after a ring reload to ``ORBIT`` 2048 and ``rst_n``,
                           IDs 0 to 9 and ID 9 played 8192 times, so that positions 0
                           to 8 are skipped 2^24 positions later, and requests for
                           IDs 8, 7, 5 and 0, all ``st_unavail`` with no data
=============  ==========  ===========================================================

3. Figures
==========

The workload run prints the figures below, measured at the ports.

==========================  =====  =====================================================
Figure                      Value  Measurement
==========================  =====  =====================================================
``cycles_per_crossing``     28     Mean spacing of the edges that sample
                                   ``trig_out_valid`` high
``triplets_per_crossing``   220    Slots 8c + t below 220 over every slot and tile,
                                   scaled by objects sent against crossings sent, when
                                   the objects come 28 cycles apart
``max_latency_cycles``      62     Largest edge difference from a first beat to its
                                   object
``latency_cycles``          62     The same, which must be constant
``traffic_start_ns``        -      Time at which the crossings begin, after the ring
                                   load
``traffic_end_ns``          -      Time at which the readout has drained
==========================  =====  =====================================================

The last two bound the window in which the sign-off command measures power,
so the ring load, during which the core clock is stopped, is left out. In
the workload run they read 242,267 ns and 243,956 ns.

4. Rules Chosen by the Testbench
================================

Where the specification allows more than one reading, the testbench uses the
rules below. A run never places an event where the choice of reading would
change the outcome, unless the rule is listed here.

==========================================  ==================================================
Case                                        Rule used
==========================================  ==================================================
``err_drop`` pending at a reset             Cleared. No run places a discard between the last
                                            accepted crossing before a reset and the reset.
Stray beat near a reset                     Counted only when ``rst_n`` was sampled high at
                                            K - 3 to K, as for a first beat. No run drives
                                            ``jet_in_valid`` with ``jet_in_first`` low at
                                            R + 4 or R + 5 after a first beat sampled in
                                            reset.
Stray beat while ``cfg_ready`` is low       Counted, as the protocol error table states. No
                                            run places one.
Beat 2 of an accepted crossing after an     Taken as beat 2 of the accepted crossing, not as
early first beat at E0 + 1                  beat 1 of the discarded one, as the reference
                                            model does (``errors``, IDs 207 and 208).
Edge of an L1A drop                         A + 1, the edge at which the L1A would have
                                            entered the queue.
``cfg_ready`` change                        Not known at the ports. First beats and objects are
                                            kept 12 core edges clear of the ``ring_clk`` edge
                                            after the one that changes the flag.
``ring_rst_n`` first sampled low            The ring still shifts at that edge, because the
                                            registered ``ring_rst_n`` is high.
==========================================  ==================================================

5. Fault Injection
==================

The checks were seen to fail on altered copies of the RTL. The runs that
failed for each change are listed below.

===================================================  ===================================
Change                                               Failing runs
===================================================  ===================================
Read issues in the cycle before a record write       errors, collide, rst_core
Ring shifts while ``ring_rst_n`` is low              rst_ring
Best-four tie taken by the higher key                ties, orbit
``st_overflow`` misses a drop at the issue edge      readout
Top reset hold shortened to three edges              rst_core
Ring-done flag one shift early                       every run
Requests without written flags (previous readout)    errors, readout, collide, rst_core,
                                                     ring_busy
Written flag of address 173 set by every write       rst_core
Tile 4 triplet mass sum loses bit 6 of ``m2_ij``     ties
Tile 7 best four inverted for unequal scores         ties
Tile 0 ``m2_ik`` product loses its carry into bit 6  sparse
Step more than ``ORBIT`` ahead not reduced           orbit
Readout with the a <= v clause and no flag clearing  readout, orbit, rst_core, wrap
Step of ``ORBIT`` + 1 not reduced                    orbit
===================================================  ===================================

The beat rules were also checked from the other side, with the scoreboard's
rule altered and the RTL unchanged. Stray beats left uncounted failed
``errors`` on three objects' ``err_drop``. Beats after a first beat discarded
while ``cfg_ready`` is low counted as stray failed ``rst_ring`` and
``ring_busy``.

6. Surviving Mutants
====================

The sign-off command's ``mutants`` check passes at both levels, but some
mutants survive the testbench. Before the ``carry`` case was added, the
release run's top check caught 26 of 30 mutants and 18 of 20 in the
control set, and its tile check 29 of 30 and 17 of 20. The ``carry`` case
catches the tile's survivor 28 in ``sparse``, and a run of the tile's
``lock``, ``design``, ``bench`` and ``mutants`` checks on that testbench
caught 30 of 30 and 17 of 20, while the top's caught the same 26 and 18
(``runs/ttag_mutants_carry.txt``). With the readout's flag clearing and the
wrap run, the top's check again caught 26 of 30 and 18 of 20, with the same
survivors (``runs/ttag_top_function_wrap.txt``). The new expressions renumber
the draw, so the reset survivor is now number 23. The survivors left are
listed below.

Each was simulated with every output traced at every core edge, valid or
not, in all ten runs and in an extra reset stimulus, and none changed an
output. The reasons are an analysis of the RTL and not a proof, and the
reset survivor rests on simulation alone.

======  =======  ==================================  ==============================================
Level   No.      Mutant                              Why no test of the specification sees it
======  =======  ==================================  ==============================================
top     0        bit 2114 of ``KEYS`` inverted in    that entry (176) belongs to no triplet that
                 ``u_tile6``                         tile 6 is given, since tile t only receives
                                                     indices ``{slot, t}``
top     23       ``rst_sample & rst_delay1`` stuck   releases the top's reset at R + 2 and R + 3
                 at 1 in ``reset_ctrl``              after a reset of one or two cycles, and the
                                                     top is reset again at R + 4; resets of one
                                                     and two cycles at all 28 offsets from a
                                                     record write, with beats and L1As every cycle
                                                     from R - 2 to R + 5, changed no output
top     25       ``CLK`` inverted at column 3's      the register captures the same value half a
                 output clock gate                   cycle early, and nothing reads it before its
                                                     valid flag rises at the next rising edge
top     31       ``stage1_partner[41]`` stuck at 0   that bit of the partner position is always 0,
                                                     because a partner lies above its triplet
top     99       tile 3's ``cand_valid`` stuck at 0  column 3 loads on tile 3's or tile 7's valid,
                 (control)                           and all tiles raise it at the same edge
top     100      tile 7's ``above_previous[1]``      only the valid bit changes, and entry 0 is
                 stuck at 1 (control)                already valid whenever that branch is taken
tile    95       ``valid_pipe`` not reset (control)  stale entries leave within 16 cycles of the
                                                     reset, and the next crossing's first slot
                                                     arrives at least 23 cycles after it and
                                                     restarts the list
tile    96,      key tie-break of ``best4`` stuck    a tile inserts its triplets in rising key
        109      (control)                           order and restarts the list every crossing,
                                                     so the key comparison never decides
======  =======  ==================================  ==============================================

7. Coverage
===========

7.1 Figures
-----------

The sign-off command's ``coverage`` check counts the RTL lines and branches
that the runs reach together. The figures of the current testbench are
listed below.

=====  ====================  ====================  ==========================================
Level  Lines                 Branches              Run
=====  ====================  ====================  ==========================================
top    605 of 605 (100%)     196 of 196 (100%)     the function checks with the wrap run
                                                   (``runs/ttag_top_function_wrap.txt``)
tile   202 of 202 (100%)     47 of 47 (100%)       the tile's coverage run on the same
                                                   testbench
=====  ====================  ====================  ==========================================

Before the far_ahead case the top read 597 of 599 lines (99.67%) and 192 of
193 branches (99.48%), in the release run and again in the coverage run on
the carry case. The two lines missed were the readout's step that subtracts
``ORBIT`` (``readout.sv``, lines 83 and 84). The coverage runs from
before and after the case are kept in ``runs/ttag_top_coverage_far_ahead.txt``,
with a run of the top's ``mutants`` check on that testbench. It caught
the same 26 of 30 and 18 of 20 as before, and its survivors are those of
section 6.

7.2 Step More Than ORBIT Ahead
------------------------------

A record's position step is reduced by ``ORBIT`` when x - xn - 1 >= ``ORBIT``,
where x is the crossing's ID and xn the newest record's (specification,
Readout Buffer, Positions). Because xn is at least 0, only an ID above
``ORBIT`` can take that step, so no case whose IDs all lie below ``ORBIT``
reaches it. The specification expects IDs below ``ORBIT`` in operation. The
ID is still a 12-bit field, no ID value is a protocol error (Input and
Crossing Timing, Protocol errors), and the position rule states the step
for such an ID exactly. Such an ID is therefore an input with a specified
outcome, and the far_ahead case tests it with ``ORBIT`` at 3564.

The case's IDs come in pairs, listed below with the step that the
specification gives.

=========  ======  =====  ========================================================
Pair       x - xn  Step   Note
=========  ======  =====  ========================================================
100, 3700  3600    36     reduced by ``ORBIT``
200, 3764  3564    3564   exactly ``ORBIT``, the largest step that is not reduced
301, 3866  3565    1      ``ORBIT`` + 1, the smallest step that is reduced
401, 4005  3604    40     reduced by ``ORBIT``, then ID 4095 with a step of 90
=========  ======  =====  ========================================================

Every return to a low ID gives a positive step. After every record the run
requests its ID and the two IDs before it, and at the end every ID again. A
request for the previous ID reads the previous record, except after the step
of exactly ``ORBIT``, where its age is 0 and the newest record's ID differs,
so it is answered with ``st_mismatch``. While 3700, 3866 or 4005 is the
newest record, the requests for the IDs before it also take the age rule's
reduction by ``ORBIT``.
