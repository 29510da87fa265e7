===========================================
Flandreau-TVA interface description
===========================================

1 Top-level ports
=================

The block has one clock, one synchronous reset, one input stream, one
output stream and the scan ports. Both streams transfer a word at a rising
edge of ``clk`` at which valid and ready are both high and ``rst_n`` is high.

.. table:: Ports of ``tva``

   ==================  =====  ====  =================================================
   Port                Width  Dir.  Function
   ==================  =====  ====  =================================================
   ``clk``             1      in    clock, 941 ps in ``func``, 5 ns in ``shift``
   ``rst_n``           1      in    synchronous reset, active low, at least 4 cycles
   ``trk_valid``       1      in    track stream word valid
   ``trk_ready``       1      out   track stream ready, from a register
   ``trk_type``        2      in    word type (section 2.1)
   ``trk_last``        1      in    last word of an event
   ``trk_data``        64     in    word (section 2)
   ``res_valid``       1      out   result stream word valid, from a register
   ``res_ready``       1      in    result stream ready
   ``res_type``        2      out   word type (section 3.1)
   ``res_last``        1      out   last word of an event (the trailer)
   ``res_data``        64     out   word (section 3)
   ``scan_en``         1      in    scan shift enable, low in ``func``
   ``scan_in``         144    in    scan chain inputs
   ``scan_out``        144    out   scan chain outputs
   ==================  =====  ====  =================================================

Every input is registered before it reaches logic, except ``res_ready``
and ``rst_n``. Both enable the result output register directly, so that a
word is never sent twice and a handshake under reset moves no word.
``rst_n`` also feeds a port register, from which the rest of the block is
reset. Every output comes from a register. The track input has a two-entry
skid buffer, so that ``trk_ready`` is a registered output and a word
offered while ``trk_ready`` is high is never lost. It takes at most two
words in any three cycles. A word that has not been taken may be withdrawn
or changed.

1.1 Scan test
-------------

The scan chains are tested in the ``shift`` mode of the specification
(section 10). ``clk`` runs at the 5 ns shift period for the whole test, and
``rst_n`` can stay low. ``scan_en`` is low for at least four cycles, is
raised for the shift and is lowered again for the capture cycles. While
``scan_en`` is high, each rising edge takes one bit from ``scan_in``, and a
chain of n flip-flops gives it back on ``scan_out`` after n edges.

Every change of ``scan_en`` must fall 595 to 720 ps after a rising edge of
``clk``, and the rising edges before and after it must be at least 4705 ps
apart. The flow times ``scan_en`` over five functional periods (5 x 941 ps
= 4705 ps) from an input delay of at most 425 ps, so a change must come at
least 4705 - 425 = 4280 ps before the next edge, which ends the window at
5000 - 4280 = 720 ps. Hold is checked at the launching edge from the mean
clock arrival at the registers, which the insertion delay budget keeps
below 595 ps. An earlier change could be taken by registers at the
launching edge. A change at the falling edge comes only 2500 ps before the
next edge and is not covered by the setup check.

The chains traced on the tile's final database and on the routed top are
given below. Their lengths are set when the chains are stitched at
placement and can change with the layout. Chain c of tile i is on bit
16 + 8 i + c of the top's scan ports.

.. table:: Scan chains

   ========  ====================  ======  ==========================  ========
   Level     Port bits             Chains  Flip-flops per chain        Inverted
   ========  ====================  ======  ==========================  ========
   ``tva``   0 to 15               16      214, except 209 in chain 7  chain 7
                                           and 208 in chain 15
   tile i    16 + 8 i to 23 + 8 i  8       248, except 247 in chain 7  chain 7
   ========  ====================  ======  ==========================  ========

A chain marked inverted gives its pattern back inverted on ``scan_out``.

1.2 Port timing reference
-------------------------

The port budgets of both modes count from the mean clock arrival, at the
corner in question, over the top's own registers: the flip-flops of the
``tva`` netlist outside the tiles and the memories. The outside register
that launches or captures a port's word is taken to be clocked at that
mean. This is the reference that the top's sign-off takes, with tiles and
memories as macros, and the one that the top's Liberty view carries, so
that the block is judged the same way in its own timing, in the flat run
over both levels and at the chip. Every port path starts or ends at a top
register, never at a tile register, so the tiles' trees do not enter it.

The flat run over both levels names the register nearest this mean itself,
because its own mean would also take in the 31,728 tile registers. In run
top-view-error-1 the reference was 468.9 ps at SS and 322.6 ps at FF, and
the mean over the registers of both levels 455.3 ps and 312.3 ps.

2 Track stream
==============

2.1 Word types
--------------

The type sideband gives the meaning of each word.

.. table:: Track stream word types

   ============  ===========  ================================================
   ``trk_type``  Word         Action
   ============  ===========  ================================================
   0             track        stored as the next track of the event
   1             seed         stored as the next seed of the event
   2             config       writes one staged configuration register
   3             reserved     dropped and counted
   ============  ===========  ================================================

``trk_last`` closes the event on every accepted word, whatever its type,
also on a dropped reserved word and on a track or seed beyond the limit.
Tracks and seeds may be interleaved in any order. Each keeps its own order.

2.2 Track and seed words
------------------------

The fields of a track word are given below. A seed word uses z and t, and
its other bits are ignored.

.. table:: Track word

   ========  =====  =============================================
   Bits      Field  Meaning
   ========  =====  =============================================
   15:0      z      two's complement, 5 um steps
   31:16     t      two's complement, 2 ps steps
   39:32     iz     inverse uncertainty of z, unsigned
   47:40     it     inverse uncertainty of t, unsigned
   63:48     id     track identity, returned in the result
   ========  =====  =============================================

2.3 Configuration words
-----------------------

A configuration word writes the staged register that bits 2:0 select with
the value in bits 31:16. Other bits are ignored, and the indices 6 and 7
have no effect. The staged registers are copied into an event when its last
word is accepted, after that word's own write, so a configuration word acts
from the event that carries it onward and never changes an event that is
already loaded.

.. table:: Configuration registers

   =====  ==============  =======  =======  =====================================
   Index  Register        Bits     Default  Use
   =====  ==============  =======  =======  =====================================
   0      ``temp1``       3:0      4        temperature exponent, pass 1
   1      ``temp2``       3:0      2        temperature exponent, pass 2
   2      ``temp3``       3:0      1        temperature exponent, pass 3
   3      ``temp4``       3:0      0        temperature exponent, assignment pass
   4      ``outlier``     15:0     64       outlier term added to S
   5      ``threshold``   7:0      128      least p of an assigned track
   =====  ==============  =======  =======  =====================================

A register takes the low bits of the value that its width gives. Reset
restores the defaults.

2.4 Acceptance
--------------

The loader accepts the first word of an event only when a track buffer is
free and the seed memory has been copied out to the tiles. A loaded event
waits until the previous one has finished its assignment pass. So at most
two events are held, one running and one loaded, and ``trk_ready`` is low
while a third waits. Up to two words of a waiting event are taken into the
skid buffer before ``trk_ready`` falls. A configuration word between two
events belongs to the later one.

3 Result stream
===============

3.1 Order and types
-------------------

Events leave in the order in which they arrived. Each event gives one
result word for every kept track in track order, then one vertex record for
every slot in slot order (32 x ``LANES`` = 96 records), then one trailer
word with ``res_last`` high. ``res_last`` is low on every other word.

.. table:: Result stream word types

   ============  ==================
   ``res_type``  Word
   ============  ==================
   0             track result
   1             vertex record
   2             trailer
   ============  ==================

``res_valid`` stays high and the word stays unchanged until it is taken,
or under reset until edge E + 2 (section 4). Reset clears ``res_type`` and
``res_last`` to 0. ``res_data`` is undefined until the first word after
power-up.

3.2 Track result
----------------

A track result gives the winner of the assignment pass (section 3.6 of the
specification).

.. table:: Track result word

   ========  ==========  ==============================================
   Bits      Field       Meaning
   ========  ==========  ==============================================
   15:0      id          the track's identity
   22:16     slot        winning slot, 0 when no slot is enabled
   23        assigned    1 for assigned, 0 for ambiguous
   31:24     p           winner's probability
   40:32     index       the track's position in the event, 0 to 511
   63:41     0
   ========  ==========  ==============================================

3.3 Vertex record
-----------------

A vertex record gives one slot after the third vertex update.

.. table:: Vertex record word

   ========  ==========  ==============================================
   Bits      Field       Meaning
   ========  ==========  ==============================================
   15:0      z           vertex z
   31:16     t           vertex t
   47:32     wsum        sum of p over the third annealing pass
   54:48     slot        slot number
   62:55     0
   63        enabled     1 when the slot received a seed
   ========  ==========  ==============================================

A disabled slot gives z = 0, t = 0, wsum = 0 and enabled = 0.

3.4 Trailer
-----------

The trailer closes the event.

.. table:: Trailer word

   ========  ===============  =========================================
   Bits      Field            Meaning
   ========  ===============  =========================================
   9:0       tracks           tracks kept, 0 to 512
   17:10     seeds            seeds kept, 0 to 32 x ``LANES``
   18        track overflow   more than 512 track words arrived
   19        seed overflow    more seed words than slots arrived
   35:20     reserved words   reserved words dropped, saturating
   47:36     event            event number since reset, wrapping
   63:48     0
   ========  ===============  =========================================

4 Shared resources
==================

Requests can meet at the resources listed below. The outcome of each is
fixed.

.. table:: Outcomes where requests meet

   ==============================  ==================================================
   Resource and requests           Outcome
   ==============================  ==================================================
   Seed memory: loader writes      The loader does not accept the event's first word
   event N+1's seeds, sequencer    until event N's seed load has read its last seed,
   reads event N's                 so event N's seeds are never overwritten.
   Track buffer: loader fills      A buffer is free only after the assignment pass
   one, sequencer reads the        of its previous event has read the last track.
   other
   Result and vertex memories:     The assignment pass of event N+1 starts only after
   streamer sends event N,         the streamer has read event N out of the result
   sequencer writes event N+1      and vertex memories and put its trailer into its
                                   output queue.
   Staged configuration against    A loaded event keeps the copy made at its last
   a loaded event                  word. Writes after that act from the next event.
   Two configuration writes to     The later word wins.
   one register in one event
   Reset against a handshake       A handshake at an edge at which ``rst_n`` is low
                                   is no transfer. The result word on ``res_type``,
                                   ``res_last`` and ``res_data`` stays unchanged at
                                   the first two such edges, E and E + 1. The
                                   specification's section 8 gives the cycle counts.
   ==============================  ==================================================

5 Tile ports
============

The tile ``tva_tile`` is driven by its segment node's registers, and each of
its outputs is captured by one. Its timing at these ports is fixed in
section 6 of the specification.

.. table:: Ports of ``tva_tile``

   ====================  =====  ====  ===========================================
   Port                  Width  Dir.  Function
   ====================  =====  ====  ===========================================
   ``clk``               1      in    clock
   ``rst_n``             1      in    reset from the segment node, active low
   ``fwd_valid``         1      in    command or track word valid
   ``fwd_op``            3      in    command (table below)
   ``fwd_phase``         1      in    0 for the first word of a track, 1 for the second
   ``fwd_temp``          4      in    temperature exponent of the pass
   ``fwd_z``             16     in    track or seed z
   ``fwd_t``             16     in    track or seed t
   ``fwd_iz``            8      in    track iz
   ``fwd_it``            8      in    track it
   ``fwd_sel``           1      in    this tile is addressed by a seed command
   ``fwd_slot``          3      in    local slot of a seed command
   ``fwd_rd_valid``      1      in    readout request to this tile
   ``fwd_rd_slot``       3      in    local slot to read
   ``fwd_rd_beat``       1      in    0 for z and t, 1 for wsum, slot and enabled
   ``nrm_valid``         1      in    normalizer word valid
   ``nrm_phase``         1      in    0 then 1, as for the track
   ``nrm_shift``         4      in    k
   ``nrm_mant``          16     in    m
   ``nrm_z``             16     in    the track's z
   ``nrm_t``             16     in    the track's t
   ``ret_valid``         1      out   partial result of a track valid
   ``ret_sum``           11     out   sum of the tile's weights
   ``ret_chi2``          12     out   smallest chi-square in the tile
   ``ret_slot``          3      out   local slot with the smallest chi-square, 0 when
                                      ``ret_none`` is high
   ``ret_none``          1      out   no slot of the tile is enabled
   ``ret_weight``        8      out   weight of that slot
   ``ret_rd_valid``      1      out   readout data valid
   ``ret_rd``            32     out   readout beat, 0 when not valid
   ``ret_busy``          1      out   an annealing track or a division is in progress
   ``scan_en``           1      in    scan shift enable
   ``scan_in``           8      in    scan chain inputs
   ``scan_out``          8      out   scan chain outputs
   ====================  =====  ====  ===========================================

The commands on ``fwd_op`` are given below. They act when ``fwd_valid`` is
high.

.. table:: Tile commands

   ======  =========  ========================================================
   Code    Command    Action
   ======  =========  ========================================================
   0       CLEAR      every slot disabled with z = t = 0, accumulators cleared
   1       SEED       when ``fwd_sel`` is high, local slot ``fwd_slot`` takes
                      z and t and is enabled
   2       START      accumulators of every slot cleared
   3       ANNEAL     a track word of an annealing pass
   4       ASSIGN     a track word of the assignment pass, no accumulation
   5       UPDATE     vertex update of every slot (section 3.5 of the
                      specification)
   6, 7    none       no effect
   ======  =========  ========================================================

A readout beat 0 holds z in bits 15:0 and t in bits 31:16. Beat 1 holds wsum
in bits 15:0, the local slot in bits 18:16, 0 in bits 30:19 and the enabled
flag in bit 31. The hub replaces the local slot by the global one when it
writes the vertex memory.
