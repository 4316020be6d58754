.. ===========================================================================
.. interface.rst : ports, registers and outcomes at the boundary
.. ===========================================================================

======================
Minicoy-TTAG Interface
======================

1. Top-Level Ports
==================

The ports of ``ttag_top`` are listed below. Port budgets count from the mean
clock arrival at the registers. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

=====================  ===  =====  ==========  =======  =======  ===========================
Port                   Dir  Width  Clock       Edge     Budget   Function
=====================  ===  =====  ==========  =======  =======  ===========================
``clk``                in   1      (source)    south                core clock, southwest end
``rst_n``              in   1      clk         south    400 ps   core reset, active low
``jet_in_data``        in   96     clk         west     400 ps   four jets per beat
``jet_in_valid``       in   1      clk         west     400 ps   beat valid
``jet_in_first``       in   1      clk         west     400 ps   first beat of a crossing
``jet_in_bcid``        in   12     clk         west     400 ps   crossing ID, first beat
``trig_out_data``      out  64     clk         east     450 ps   trigger object
``trig_out_valid``     out  1      clk         east     450 ps   object valid, one cycle
``l1a_valid``          in   1      clk         north    360 ps   L1A request
``l1a_bcid``           in   12     clk         north    360 ps   requested crossing ID
``ro_data``            out  64     clk         north    360 ps   readout beat
``ro_valid``           out  1      clk         north    360 ps   beat valid
``ro_last``            out  1      clk         north    360 ps   beat 5 of a record
``ro_ready``           in   1      clk         north    360 ps   receiver ready
``ring_clk``           in   1      (source)    south             register ring clock
``ring_rst_n``         in   1      ring_clk    south    8 ns     ring reset, active low
``ring_en``            in   1      ring_clk    south    8 ns     shift enable
``ring_in``            in   1      ring_clk    south    8 ns     serial data in
``ring_out``           out  1      ring_clk    south    8 ns     serial data out
``scan_en``            in   1      (shift)     south             scan shift enable
``scan_in``            in   18     (shift)     south             scan chain inputs
``scan_out``           out  18     (shift)     south             scan chain outputs
=====================  ===  =====  ==========  =======  =======  ===========================

Every clocked input is captured by a register before any logic, except
``ro_ready`` and ``ring_en``, which act on the cycle in which they are
sampled, and ``ring_in``, which is the first bit of the ring. Every output
comes from a register. The ``rst_n`` budget is the project's own, chosen
equal to the jet input's.

Scan chain s of ``scan_in`` and ``scan_out`` is listed below.

==========  ================================  ==========
Chains      Registers                         Clock
==========  ================================  ==========
0           top, core clock domain            ``clk``
1           top, ring domain                  ``ring_clk``
2 + 2t      tile t, core clock domain         ``clk``
3 + 2t      tile t, ring domain               ``ring_clk``
==========  ================================  ==========

Each chain starts and ends at its ports with no lockup latch, because no
chain mixes clocks. The flops invert along the chain (the scan flop has only
an inverted output), so a pattern shifted through a chain of odd length comes
out inverted.

2. Tile Ports
=============

The ports of ``ttag_tile`` are listed below. They sit on the long edge that
faces the spine, except ``ring_in`` (west short edge) and ``ring_out`` (east
short edge). Every input is captured by a register next to its pin, and every
output comes from a register.

=================  ===  =====  ==========  ===================================
Port               Dir  Width  Clock       Function
=================  ===  =====  ==========  ===================================
``clk``            in   1      (source)    core clock, centre of the spine edge
``rst_n``          in   1      clk         registered core reset from the top
``trip_valid``     in   1      clk         slot holds a triplet (n < 220)
``trip_first``     in   1      clk         slot 0 of a crossing
``trip_index``     in   8      clk         triplet number n
``trip_jet0``      in   24     clk         jet i
``trip_jet1``      in   24     clk         jet j
``trip_jet2``      in   24     clk         jet k
``cand_valid``     out  1      clk         final list of a crossing, one cycle
``cand_data``      out  96     clk         four candidates, entry e in
                                           bits [24e+23:24e]
``cfg_ready``      in   1      clk         ring-done flag in the clk domain
``ring_clk``       in   1      (source)    ring clock
``ring_rst_n``     in   1      ring_clk    ring reset
``ring_en``        in   1      ring_clk    shift enable
``ring_in``        in   1      ring_clk    ring serial input
``ring_out``       out  1      ring_clk    ring serial output
``scan_en``        in   1      (shift)     scan shift enable
``scan_in``        in   2      (shift)     chain 0 (clk), chain 1 (ring_clk)
``scan_out``       out  2      (shift)     chain outputs
=================  ===  =====  ==========  ===================================

``trip_index`` gives the key through a table, and the tile carries the key
{i, j, k} in its candidates. Slot c of a crossing is captured at edge T + c
(slot 0 has ``trip_first`` high) and the crossing's list is driven after edge
T + 45, with ``cand_valid`` high for one cycle. While ``cfg_ready`` is low
every slot is treated as empty.

The tile's timing budget gives 60% of the period to the top side of each port
and 40% to the tile side.

3. Registers
============

The configuration registers are the register ring itself (specification,
section 10). There is no other software-visible register. The ring map is
listed below for a tile with ``N_TREES`` trees.

===================  ========================  =============================
Segment              Ring vector bits          Contents
===================  ========================  =============================
top                  [11:0]                    ``ORBIT``
tile t               [12 + 189 N (t+1) - 1 :   tree blocks of tile t
                     12 + 189 N t]
===================  ========================  =============================

A load shifts the whole vector, most significant bit first, with ``ring_en``
high for exactly RING_LEN ``ring_clk`` cycles after ``ring_rst_n`` has been
high for one edge. Reading back shifts it again with ``ring_out`` looped to
``ring_in``.

4. Outcomes Where Requests Meet
===============================

The outcomes below are exact and are checked by the testbench. Edges are
counted as in the specification: E0 samples a first beat, A samples an L1A,
R samples ``rst_n`` low and I issues a request.

=============================================  =============================================
Case                                           Outcome
=============================================  =============================================
Macro read and record write at one edge        The write proceeds. The request waits and
                                               issues at the next edge that meets the issue
                                               rule (specification, 9.4).
Request for a crossing overwritten before      Flagged ``st_mismatch`` when the read returns
its read                                       the newer record, or ``st_unavail`` when the
                                               age reached 512 first. No data bits.
L1A with eight requests queued                 Dropped. ``st_overflow`` is set in the next
                                               record streamed.
L1A for a crossing not yet written             ``st_unavail``; the age is at least 512
                                               because IDs count modulo ``ORBIT``.
L1A for an expired crossing (age >= 512)       ``st_unavail``.
L1A for a skipped position                     ``st_unavail``. The step that passed over
                                               the position cleared its written flag.
L1A at A with ``rst_n`` low at A - 3 to A      Ignored, not queued.
L1A sampled at R + 4, first edge after reset   Accepted and queued.
Early first beat (< 28 cycles)                 Discarded, ``err_drop`` in the next object.
Missing beat                                   Empty jets, ``err_beat`` in its object.
Stray beat outside a crossing                  Discarded, ``err_drop`` in the next object.
First beat at E0 with ``rst_n`` low at          Ignored.
E0 - 3 to E0
First beat at R + 4                            Accepted, object at R + 66.
``rst_n`` low in mid-traffic                   Objects and records of crossings in flight
                                               are lost, outputs are sampled low from
                                               R + 2, positions restart at 0 and the
                                               written flags clear.
``ring_rst_n`` low in mid-load                 Shifting stops from the ring edge after the
                                               one that samples it low, the flag clears,
                                               contents keep the bits already shifted.
``ring_rst_n`` low with crossings in flight    Records are written, with every slot captured
                                               after ``cfg_ready`` falls taken as empty and
                                               no flag. Their objects are not sent, and no
                                               crossing is accepted while ``cfg_ready`` is
                                               low. A shift with the core running is not
                                               allowed (Minicoy-TTAG Integration Notes,
                                               section 5).
``ro_ready`` low                               The beat is held. Queued requests wait and
                                               are evaluated when they issue.
=============================================  =============================================

The order is free nowhere at the ports: every case above has one outcome.
