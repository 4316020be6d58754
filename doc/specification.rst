.. ===========================================================================
.. specification.rst : Minicoy-TTAG functional specification
.. ===========================================================================

=====================================
Minicoy-TTAG Functional Specification
=====================================

1. Overview
===========

Minicoy-TTAG is the top-quark triplet tagger of a Level-1 trigger processor.
Every 25 ns bunch crossing lasts 28 cycles of the 1.122 GHz core clock and
brings up to 12 jets. The block scores all 220 jet triplets of the crossing
with a boosted-tree ensemble, selects the best-scoring pair of disjoint
triplets and sends one 64-bit trigger object per crossing at a constant
latency of 62 cycles. The jets and the trigger object of each crossing are
kept in a readout buffer and returned on a Level-1 accept (L1A) for as long
as the crossing is among the last 512 positions written.

The design has two levels. The tile ``ttag_tile`` is hardened once and placed
eight times (``u_tile0`` to ``u_tile7``). The top ``ttag_top`` holds the input
aligner, the jet registers, the triplet sequencer, the jet crossbar, the
candidate merge, the pair selector, the trigger output, the readout buffer
with six ``fakeram_256x128`` macros, and the top segment of the register ring.
Floorplan and clocking are given in the implementation plan (see
:doc:`plan`), and the ports, registers and exceptional outcomes in
:doc:`interface`.

2. Jets and Triplets
====================

2.1 Jet format
--------------

A jet is a 24-bit word. The fields are listed below.

=========  =======  ========================================================
Field      Bits     Meaning
=========  =======  ========================================================
``pt``     [23:14]  transverse momentum, unsigned, 0.5 GeV per LSB
``eta``    [13:7]   pseudorapidity bin, unsigned 0 to 127, 0.04 per bin
``phi``    [6:0]    azimuth bin, unsigned 0 to 127, 2 pi / 128 per bin
=========  =======  ========================================================

A jet with ``pt`` = 0 is empty. Jets are numbered 0 to 11 within a crossing.

2.2 Triplet enumeration
-----------------------

The 220 triplets (i, j, k) with 0 <= i < j < k <= 11 are numbered n = 0 to
219 in lexicographic order, so n = 0 is (0, 1, 2), n = 1 is (0, 1, 3) and
n = 219 is (9, 10, 11). The 12-bit value {i, j, k} (4 bits each, i in the
most significant nibble) is the triplet's key. Ordering triplets by key is
the same as ordering them by n.

Tile t (0 to 7) processes triplet n = 8c + t in slot c (0 to 27). A slot with
n >= 220 is empty, so tiles 4 to 7 have an empty slot 27.

A triplet is a candidate only when the slot is valid and all three of its jets
have ``pt`` > 0.

3. Pair Mass
============

3.1 Definition
--------------

For jets a and b the squared pair mass is computed as

.. code-block:: text

   deta  = |eta_a - eta_b|                           (0 to 127)
   draw  = |phi_a - phi_b|                           (0 to 127)
   dphi  = draw if draw <= 64 else 128 - draw       (0 to 64)
   s     = ETA_TABLE[deta] + PHI_TABLE[dphi]         (13 bits)
   m2    = min(65535, (pt_a * pt_b * s) >> 7)        (16 bits, 1 GeV^2 per LSB)

The shift truncates. The tables are 12-bit unsigned with six fractional bits,
so the result equals 2 pt_a pt_b (cosh deta - cos dphi) in GeV^2 within the
table resolution.

3.2 Tables
----------

The tables are defined by the formulas below, evaluated in IEEE double
precision and truncated.

.. code-block:: text

   ETA_TABLE[d] = min(4095, floor(64 * (cosh(0.04 * d) - 1)))     d = 0 .. 127
   PHI_TABLE[d] = floor(64 * (1 - cos(pi * d / 64)))               d = 0 .. 64

ETA_TABLE saturates at d = 122 and above. PHI_TABLE[64] is 128. Note that
PHI_TABLE[32] is 63, because 64 (1 - cos(pi / 2)) is just below 64 in double
precision. The RTL table
file ``rtl/tile/mass_tables_pkg.sv`` and the reference model's tables are both
written by ``model/gen_tables.py``.

4. Features
===========

Each triplet (i, j, k) gives eight 16-bit unsigned features. Pairs are taken
in the order (i, j), (i, k), (j, k).

====  =============  ========================================================
No.   Name           Definition
====  =============  ========================================================
0     ``m2_ij``      pair mass of jets i and j
1     ``m2_ik``      pair mass of jets i and k
2     ``m2_jk``      pair mass of jets j and k
3     ``m2_trip``    min(65535, m2_ij + m2_ik + m2_jk)
4     ``m2_w``       the pair mass with the least abs(m2 - 6464), the first
                     pair in order on a tie
5     ``ratio_w``    ratio(m2_w, m2_trip)
6     ``ratio_min``  ratio(min(m2_ij, m2_ik, m2_jk), m2_trip)
7     ``pt_sum``     pt_i + pt_j + pt_k (12 bits, zero-extended)
====  =============  ========================================================

The value 6464 is the W mass squared (80.4 GeV) in GeV^2. The ratio is an
8-bit quotient, zero-extended:

.. code-block:: text

   ratio(a, b) = 255                              if b = 0
               = min(255, floor(256 * a / b))     otherwise

5. Boosted-Tree Ensemble
========================

The ensemble has ``N_TREES`` trees (a package parameter of the RTL, 8 to 12).
Every tree has depth 3: seven nodes and eight leaves. Nodes are numbered in
heap order, with node 0 the root and the children of node n being 2n + 1
(left) and 2n + 2 (right). Each node has a 3-bit feature select ``sel`` and a
16-bit unsigned threshold ``thr``, and takes the right branch when
``feature[sel] > thr``. The leaf reached is numbered node - 7, so leaves are
0 to 7 from left to right. Each leaf holds a 7-bit signed value (-64 to 63).

Every tile holds its own ensemble in its ring segment, so triplet n is scored
with the trees of tile n mod 8. The score of a triplet is the exact sum of the
leaves reached in all trees of its tile, an 11-bit signed value. At 12 trees the range is -768 to 756, so no overflow
is possible.

6. Candidates and Ordering
==========================

6.1 Candidate format
--------------------

A candidate is a 24-bit word. The fields are listed below.

=========  =======  ========================================================
Field      Bits     Meaning
=========  =======  ========================================================
``valid``  [23]     1 for a candidate, 0 for an empty entry
``score``  [22:12]  signed score
``key``    [11:0]   jet numbers {i, j, k}
=========  =======  ========================================================

6.2 Order
---------

A valid entry ranks above every empty entry. Between two valid entries the
higher score ranks first, and on equal scores the lower key. Empty entries
carry no information, and no result may depend on their score or key fields.
Two valid entries never have the same key, because every triplet is scored
once per crossing.

6.3 Best-four list
------------------

Each tile keeps a sorted list of four entries per crossing. The list is
empty at the start of a crossing (its first slot), and every candidate of the
tile's slots is inserted in one cycle. The list holds the four best
candidates of the tile's triplets in rank order, with empty entries at the
end when fewer exist. The final list of a crossing leaves the tile once, as
``cand_data`` with ``cand_valid``, entry 0 (the best) in bits [23:0].

6.4 Merge
---------

The 32 entries of the eight tiles' lists are merged into the best eight in
rank order, with empty entries last. This is exactly the first eight of the
32 entries sorted by the order of 6.2. The merge uses the tiles' lists only,
so a tile that holds more than four of the crossing's best eight candidates
contributes four.

7. Pair Selection and Trigger Object
====================================

7.1 Selection
-------------

The merged entries are taken in rank positions 0 to 7. Two positions p < q
form a pair when both entries are valid and their keys share no jet number.
The pair score is the sum of the two scores (12-bit signed). Pairs are
visited in the order (0, 1), (0, 2), ..., (0, 7), (1, 2), ..., (6, 7), and the
first pair with the highest pair score is chosen.

The result holds two triplets when a pair exists. Otherwise it holds the
entry at position 0 alone when that entry is valid, and no triplet when the
crossing has no candidate.

7.2 Trigger object
------------------

The trigger object is a 64-bit word. Fields that the result does not fill are
zero.

=============  =======  ====================================================
Field          Bits     Meaning
=============  =======  ====================================================
``bcid``       [63:52]  crossing ID
``count``      [51:50]  triplets reported: 0, 1 or 2
``err_beat``   [49]     this crossing had a missing beat
``err_drop``   [48]     input was discarded before this crossing
``score_a``    [47:37]  score of the first triplet (the higher rank)
``key_a``      [36:25]  jet numbers of the first triplet
``score_b``    [24:14]  score of the second triplet
``key_b``      [13:2]   jet numbers of the second triplet
(zero)         [1:0]
=============  =======  ====================================================

``err_drop`` reports an early first beat or a stray beat (section 8.2) that
was discarded after the previous accepted crossing. It is carried by the
object of the next accepted crossing.

8. Input and Crossing Timing
============================

8.1 Beats
---------

A crossing arrives as three beats in consecutive cycles. The first beat has
``jet_in_valid`` and ``jet_in_first`` high, and carries the crossing ID on
``jet_in_bcid``. Beats 1 and 2 have ``jet_in_valid`` high and
``jet_in_first`` low. Beat b carries jets 4b to 4b + 3, jet 4b + m in
``jet_in_data[24m+23:24m]``. ``jet_in_bcid`` is read on the first beat only.

First beats of accepted crossings are at least 28 cycles apart. The spacing
counts from the last accepted first beat, so a discarded first beat does not
restart it. Any spacing
of 28 or more is allowed, and crossing IDs need not be consecutive.

8.2 Protocol errors
-------------------

======================================  ====================================
Case                                    Outcome
======================================  ====================================
Beat 1 or 2 missing (``jet_in_valid``   The crossing is processed with the
low, or ``jet_in_first`` high, in its   jets of the missing beat empty, and
cycle)                                  its object has ``err_beat`` = 1.
First beat fewer than 28 cycles after   The beat and its crossing are
the previous accepted first beat        discarded. ``err_drop`` is set in
                                        the next trigger object.
Beat with ``jet_in_valid`` high and     Discarded. ``err_drop`` is set in
``jet_in_first`` low outside a          the next trigger object.
crossing
First beat while ``cfg_ready`` is low   Discarded, with no flag.
======================================  ====================================

A beat with ``jet_in_valid`` high and ``jet_in_first`` low in the beat-1 or
beat-2 cycle of an accepted crossing is that crossing's beat. Otherwise,
beats 1 and 2 that follow a discarded first beat are discarded with it. A
beat is stray only when neither of the two samples before it holds a first
beat, and a stray beat raises ``err_drop`` whatever ``cfg_ready`` is. A beat
sampled while the logic is in reset is never stray. A reset clears a pending
``err_drop``.

8.3 Latency
-----------

Let E0 be the clock edge at which ``jet_in_first`` of an accepted crossing is
sampled at the port. The trigger object of that crossing is driven from the
output register after edge E0 + 61, so ``trig_out_valid`` and
``trig_out_data`` are sampled by the receiver at edge E0 + 62. The latency is
62 cycles for every crossing. Pipelining changes may move it up to 64 cycles
and no further.

The latency is divided as follows.

==========================================  ========  ======================
Step                                        Cycles    Ends at edge
==========================================  ========  ======================
Beats into the load buffer                  3         E0 + 3
Active register, crossbar, tile input       3         E0 + 6 (slot 0)
Remaining 27 slots                          27        E0 + 33 (slot 27)
Tile pipeline and best-four insert          18        E0 + 51 (tile output)
Candidate return and merge                  6         E0 + 57
Pair selection                              3         E0 + 60
Output register, sampled by the receiver    2         E0 + 62
==========================================  ========  ======================

At the tile, slot c of a crossing is captured by the tile input registers at
edge T + c, with T = E0 + 6, and the crossing's final list is driven from
the tile output register after edge T + 45.

8.4 Throughput
--------------

With first beats exactly 28 cycles apart every crossing is accepted, and the
block sends one trigger object every 28 cycles and scores 220 triplets per
crossing, with no dead time.

9. Readout Buffer
=================

9.1 Record
----------

The record of a crossing is a 384-bit word, stored across the three macros of
one bank (macro m holds bits [128m+127:128m]).

==========  =========  =====================================================
Field       Bits       Meaning
==========  =========  =====================================================
jets        [287:0]    jet n in bits [24n+23:24n], a missing beat as zeros
object      [351:288]  the trigger object
tag         [375:352]  the record's position, modulo 2^24
(zero)      [383:376]
==========  =========  =====================================================

9.2 Positions
-------------

Records are placed by position, not by crossing ID. The first record after
``rst_n`` has position 0. Each later record of crossing ID x has the position
of the newest record plus a step, where the step follows from the newest
record's ID xn and the orbit length ``ORBIT`` (a ring register, 3564 in
operation):

.. code-block:: text

   d    = x - xn - 1
   d    = d + ORBIT if d < 0
   d    = d - ORBIT if d >= ORBIT
   step = d + 1

A record at position v goes to bank v[0], word v[8:1], so each crossing ID of
the last 512 positions has its own address even when IDs are skipped. Crossing
IDs are expected below ``ORBIT``. Positions count modulo 2^24.

The record is written into all three macros of its bank at edge E0 + 62, the
edge at which the trigger object is sampled at the port.

9.3 Requests
------------

An L1A request for crossing ID y is served as follows when it issues
(section 9.4). Let xn and v be the ID and position of the newest record, and

.. code-block:: text

   a = xn - y
   a = a + ORBIT if a < 0
   a = a - ORBIT if a >= ORBIT

The request is available when a record has been written since ``rst_n``,
a < 512, and the written flag of the address of position (v - a) modulo 2^24
is set. An available request reads that position, and the record is returned
when its tag equals (v - a) modulo 2^24 and its object's ``bcid`` equals y.
Every other request is answered with a flagged record and all data bits
zero. An unavailable request reads no macro.

Each of the 512 addresses has a written flag. ``rst_n`` clears every flag. A
record write at position v, with u the newest record's position, sets the
flag of its own address and clears those of positions u + 1 to v - 1, which
the step passes over. When (v - u - 1) modulo 2^24 is 511 or more, every
other flag is cleared. A set flag therefore always marks a record of the last
512 positions. A skipped position, an address not written since ``rst_n``
and a record older than 512 positions are all unavailable, so no record from
before the reset or from outside the last 512 positions is returned.

9.4 Stream
----------

A record leaves as six 64-bit beats on ``ro_data``, beat b carrying bits
[64b+63:64b] of the stream word, with ``ro_last`` on beat 5. A beat moves at
an edge where ``ro_valid`` and ``ro_ready`` are both high. The stream word is
the record with bits [383:352] replaced by a status field.

===============  =========  =================================================
Field            Bits       Meaning
===============  =========  =================================================
``st_unavail``   [383]      request not available (9.3)
``st_mismatch``  [382]      macro read, but tag or ID differ
``st_overflow``  [381]      a request was dropped since the previous record
(zero)           [380:376]
``st_bcid``      [375:364]  requested crossing ID
(zero)           [363:352]
===============  =========  =================================================

The request queue holds eight entries. An L1A sampled at the port at edge A
(with ``l1a_valid`` high) enters the queue at edge A + 1 when fewer than
eight entries are held before that edge. Otherwise it is dropped at edge
A + 1 and
``st_overflow`` is set in a later record: a drop at any edge up to I + 2 is
reported by the record that issues at I, and later drops by the next one.

The readout serves one request at a time. The oldest request issues at the
first edge I at which the queue is not empty, no record is held for
streaming, and no record write happens at edge I + 1. The request is
evaluated at I against the records written at edges up to I, its macros are
read at edge I + 1, and ``ro_valid`` rises with beat 0 after edge I + 2. The
next request can issue at the edge after the one that moves beat 5.

A record write therefore always wins over a read of the same cycle, and the
read waits. A record that is overwritten before its request issues is
returned as unavailable or mismatched, never as another crossing's data.

10. Register Ring
=================

10.1 Order and contents
-----------------------

The ring is one shift register clocked by ``ring_clk``. It runs from
``ring_in`` through the top segment and tiles 0 to 7 to ``ring_out``. A
segment of length L holds bits S[L-1:0] and shifts as S <= {S[L-2:0], in}
with S[L-1] as its output. The whole ring, as one vector, is therefore
{tile 7, ..., tile 0, top}, and a load shifts its most significant bit first.

The top segment holds ``ORBIT`` in bits [11:0]. A tile segment holds
``N_TREES`` blocks of 189 bits, tree t in bits [189t+188:189t]:

==================  ================  ========================================
Field               Bits in block     Meaning
==================  ================  ========================================
``thr`` of node n   [19n+15:19n]      threshold, n = 0 to 6
``sel`` of node n   [19n+18:19n+16]   feature select
``leaf`` m          [133+7m+6:        leaf value, m = 0 to 7
                    133+7m]
==================  ================  ========================================

With ``N_TREES`` trees the ring length is RING_LEN = 12 + 8 x 189 x N_TREES.

10.2 Control
------------

Each segment registers ``ring_rst_n``. A shift happens at a ``ring_clk`` edge
at which ``ring_en`` is high and the registered ``ring_rst_n`` is high, so
``ring_in`` is ignored while the ring is in reset. The ring control counts
shifts modulo RING_LEN and raises the ring-done flag at a shift that completes
a whole multiple of RING_LEN shifts since the ring reset. Any other shift, and
the ring reset, clear the flag. Reading the ring back by shifting RING_LEN
bits with ``ring_out`` returned to ``ring_in`` restores the contents and the
flag.

The flag is synchronized into the core clock domain by two flops and becomes
``cfg_ready``. The core reads the configuration as static data: it is loaded
only while ``cfg_ready`` is low and the core is idle.

The flag is set at the ``ring_clk`` edge of the completing shift, and cleared
at the edge of any other shift or at the edge after the one that samples
``ring_rst_n`` low. ``cfg_ready`` follows at the second or third core edge
after that ``ring_clk`` edge. A first beat sampled at edge K is accepted only
when ``cfg_ready`` is high after edge K. The object sampled at edge K is sent
only when ``cfg_ready`` is high after edge K - 2. A tile treats slot c as
empty when ``cfg_ready`` is low after edge T + c - 1.

11. Clocks, Resets and Modes
============================

11.1 Clocks
-----------

The clocks are listed below.

============  ===========  ========  =========================================
Clock         Frequency    Period    Use
============  ===========  ========  =========================================
``clk``       1.122 GHz    891 ps    core
``ring_clk``  50 MHz       20 ns     register ring, asynchronous to ``clk``
both          100 MHz      10 ns     scan shift
============  ===========  ========  =========================================

11.2 Resets
-----------

Both resets are synchronous and active low. Datapath registers, the register
ring's contents and the macros have no reset.

``rst_n`` resets the core clock domain. It is registered at the top and
passes two registers before reaching the tiles, which register it again. The
top holds its own logic in reset for four edges after every edge that samples
``rst_n`` low, so the merge, the selector and the readout stay in reset until
the tiles have cleared. For ``rst_n`` sampled low at edge R:

- ``trig_out_valid``, ``ro_valid`` and ``ro_last`` are low after edge R + 1,
  so the receiver samples them low from edge R + 2 (what it samples at R + 1
  was registered before the reset was seen), the queue is emptied and every
  crossing in flight is discarded with no object and no record;
- the record positions restart at 0 and every address's written flag
  clears, so no record written before the reset is returned (a record whose
  write edge is R + 1 was committed at edge R and is still written to the
  macros, but its written flag clears with the others, so it is never
  returned);
- beats sampled while the logic is in reset are ignored without a flag, and
  the 28-cycle spacing rule starts afresh;
- the ring contents, ``ORBIT`` and the ring-done flag are unchanged.

A transfer sampled at the port at edge K (a first beat, or an L1A) is
accepted only when ``rst_n`` was sampled high at edges K - 3 to K. So after
``rst_n`` is sampled low at edge R and high from R + 1 on, the first transfer
accepted is the one sampled at edge R + 4.

``ring_rst_n`` resets the ring control and the ring-done flag. A load in
progress stops, and the contents keep the bits shifted so far. The flag
clears at the ``ring_clk`` edge after the one that samples ``ring_rst_n``
low, and the core sees ``cfg_ready`` fall two or three core cycles after that
edge. Crossings in flight are completed and their records are written, with
every slot captured after ``cfg_ready`` falls taken as empty, but no trigger
object is sent while ``cfg_ready`` is low, and no new crossing is accepted.

11.3 Modes
----------

========  ====================================================================
Mode      Description
========  ====================================================================
func      core running, configuration static, ``scan_en`` = 0
ring      ring load with the core idle, ``scan_en`` = 0
shift     scan shift, ``scan_en`` = 1, both clocks at 100 MHz
========  ====================================================================

While ``scan_en`` is high the readout macros are not enabled, so scan shift
never writes them.
