==========================================
Flandreau-TVA track-to-vertex associator
==========================================

1 Design
========

Flandreau-TVA assigns the tracks of one event to primary vertices by
deterministic annealing. It is an ASAP7 hard macro clocked at 1.063 GHz
(941 ps). An event holds up to 512 tracks and up to 96 vertex seeds. The
block runs three annealing passes and one assignment pass over the tracks,
at one track every two cycles, and returns one result word for every track,
one record for every vertex slot and one trailer word. Four copies on the
chip each take every fourth event of the 750 kHz first-level accept rate,
so one event must finish within 5.33 us, which is 5,667 cycles. The design
target is 4,800 cycles for a 512-track event.

The block has two levels. The top, ``tva``, holds the band with the
memories, the loader, the sequencer, the broadcast and return network and
the hub, and sixteen copies of the tile. The tile, ``tva_tile``, is a
hardened partition with ``LANES`` lanes (3 as built, section 15). Each
lane serves two vertex slots on alternate cycles, so the block has
16 x 2 x ``LANES`` = 96 slots. ``LANES`` is a constant of the package ``tva_pkg`` and the default of
the tile's parameter, and the top never overrides it.

The ports, word formats, registers and the order of events at the ports are
given in the interface description. This document gives the arithmetic, the
pipeline and the physical plan.

2 Numbers
=========

The numeric formats are fixed. Products truncate toward zero after the
stated shift, and sums saturate at the bounds of their field.

.. table:: Numeric formats

   ====================  ==============================  ===========================
   Quantity              Format                          Unit
   ====================  ==============================  ===========================
   z                     16-bit two's complement         5 um
   t                     16-bit two's complement         2 ps
   iz, it                8-bit unsigned                  1/256 of a step per sigma
   nz, nt                8-bit unsigned, saturating      1/8 sigma
   chi2                  12-bit unsigned, saturating     1/4 sigma squared
   weight w              8-bit unsigned                  1/255
   S                     16-bit unsigned, saturating     1/255
   p                     8-bit unsigned, saturating      1/256
   sum of p              16-bit unsigned, saturating     1/256
   sum of p z, p t       32-bit signed, saturating       1/256 step
   ====================  ==============================  ===========================

3 Arithmetic
============

3.1 Chi-square
--------------

For a track (z, t, iz, it) and an enabled slot with vertex (vz, vt), each
lane forms

.. code-block:: text

   dz   = z - vz                                  17-bit signed
   nz   = min((|dz| * iz) >> 8, 255)
   dt   = t - vt
   nt   = min((|dt| * it) >> 8, 255)
   chi2 = min((nz * nz + nt * nt) >> 4, 4095)

A disabled slot reports chi2 = 4095, weight 0 and the no-slot flag in every
pass, whatever its stored vertex.

3.2 Weight
----------

The pass's temperature exponent T (0 to 15) shifts the chi-square, and a
table gives the weight.

.. code-block:: text

   x = chi2 >> T
   w = W[x]    for x < 128
   w = 0       for x >= 128
   w = 0       for a disabled slot

The table is W[x] = floor(255 exp(-x/16) + 1/2). The entries below are
normative, 16 to a row.

.. code-block:: text

      0  255 240 225 211 199 187 175 165 155 145 136 128 120 113 106 100
     16   94  88  83  78  73  69  64  61  57  53  50  47  44  42  39  37
     32   35  32  30  29  27  25  24  22  21  20  18  17  16  15  14  14
     48   13  12  11  11  10   9   9   8   8   7   7   6   6   6   5   5
     64    5   4   4   4   4   3   3   3   3   3   2   2   2   2   2   2
     80    2   2   2   1   1   1   1   1   1   1   1   1   1   1   1   1
     96    1   1   1   1   0   0   0   0   0   0   0   0   0   0   0   0
    112    0   0   0   0   0   0   0   0   0   0   0   0   0   0   0   0

3.3 Normalizer
--------------

Each tile returns the sum of its slots' weights (11 bits). The hub forms

.. code-block:: text

   S = min(sum of the 16 tile sums + outlier, 65535)

and its reciprocal as a shift k and a mantissa m.

.. code-block:: text

   S = 0:  k = 0, m = 0
   S > 0:  k = floor(log2 S)                       0 to 15
           f = ((S << (15 - k)) >> 8) & 127        7 bits below the leading one
           m = R[f]

   R[f] = floor(2^22 / (128 + f) + 1/2)

The table R is normative, 8 entries to a row.

.. code-block:: text

      0  32768 32514 32264 32018 31775 31536 31301 31069
      8  30840 30615 30394 30175 29959 29747 29537 29331
     16  29127 28926 28728 28533 28340 28150 27962 27777
     24  27594 27414 27236 27060 26887 26715 26546 26379
     32  26214 26052 25891 25732 25575 25420 25267 25116
     40  24966 24818 24672 24528 24385 24245 24105 23967
     48  23831 23697 23564 23432 23302 23173 23046 22920
     56  22795 22672 22550 22429 22310 22192 22075 21960
     64  21845 21732 21620 21509 21400 21291 21183 21077
     72  20972 20867 20764 20662 20560 20460 20361 20262
     80  20165 20068 19973 19878 19784 19692 19600 19508
     88  19418 19329 19240 19152 19065 18979 18893 18809
     96  18725 18641 18559 18477 18396 18316 18236 18157
    104  18079 18001 17924 17848 17772 17697 17623 17549
    112  17476 17404 17332 17261 17190 17120 17050 16981
    120  16913 16845 16777 16710 16644 16578 16513 16448

The probability of a slot with weight w is

.. code-block:: text

   p = min((w * m) >> (7 + k), 255)

so that p is close to 256 w / S. A zero sum gives p = 0 for every slot.

3.4 Accumulation
----------------

In an annealing pass every slot adds, for each track in track order,

.. code-block:: text

   sp  = min(sp + p, 65535)
   spz = sat32(spz + p * z)
   spt = sat32(spt + p * t)

where p * z is a 24-bit signed product and sat32 clamps to
[-2^31, 2^31 - 1]. The accumulators of every slot are cleared at the start
of each annealing pass. The order of the tracks matters, because saturation
is not associative.

3.5 Vertex update
-----------------

After each annealing pass every enabled slot with sp > 0 moves to

.. code-block:: text

   q  = min(floor(|spz| / sp), 32767)
   vz = q     for spz >= 0
   vz = -q    for spz < 0

and likewise vt from spt. The quotient is truncated toward zero. A disabled
slot, or one with sp = 0, keeps its vertex. Each lane has one serial
restoring divider. It first compares the magnitude of the accumulator with sp x 2^15 to detect a
saturated quotient and then forms 15 quotient bits, one a cycle, so one
division takes 16 cycles and the four divisions of a lane (vz and vt of
both slots) take 64 cycles.

3.6 Assignment
--------------

In the assignment pass the lanes form chi2 and w with the fourth
temperature exponent. Each tile returns its smallest chi-square, the local
slot that has it, the no-slot flag and that slot's weight. Two levels of
four-way compare-select take the 16-way minimum, as in the radix-4
add-compare-select unit of "Viterbi Algorithm: Advanced Architectures"
(section "Radix-4 ACS"), without the add.

Candidates are ordered by the no-slot flag first (an enabled slot wins),
then by chi2, then by the global slot number, so a tie goes to the lower
slot. The hub forms the winner's probability p from its weight with the
track's own normalizer (section 3.3), and the track is assigned when

.. code-block:: text

   winner enabled  and  p > 0  and  p >= threshold

Otherwise the track is marked ambiguous. The result word carries the
winner's slot and p either way, and slot 0 with p = 0 when no slot is
enabled.

4 Event processing
==================

4.1 Phases
----------

The sequencer runs a loaded event in the order given below. Each phase ends
when the pipeline that it filled is empty, never on a fixed count.

.. table:: Phases of an event of 512 tracks and 96 seeds

   ==============================================================  ======================  =======
   Phase                                                           Issue + drain           Cycles
   ==============================================================  ======================  =======
   Seed load: CLEAR, one SEED a cycle, drain                       98 + 17                 115
   Annealing pass 1 to 3: START, one track every 2 cycles, drain   3 x (1,025 + 1 + 25)    3,153
   Vertex update after each annealing pass                         3 x (1 + 74)            225
   Assignment pass with the vertex readout beside it, drain        1,025 + 20              1,045
   Hand-over between events                                        3                       3
   Total, against the target of 4,800                                                      4,541
   ==============================================================  ======================  =======

The cycle counts of the table are part of the specification, and the
workload run holds the block to their total. A phase ends when the last command was issued at least 16 cycles before,
no valid bit of the hub and segment nodes is set, and no tile reports
``ret_busy``. The 16-cycle window covers the registers between a tile's
``ret_busy`` and the sequencer.

The seed load of an event starts only when the previous event's assignment
pass has ended. The assignment pass starts only when the streamer has read
the previous event out of the result and vertex memories and put its
trailer into its output queue, and it is held open until the readout of all
96 slots (192 beats) has been written to the vertex memory. An event with
few tracks therefore still takes 210 cycles in its assignment pass (192
beats and the drain).

With back-to-back 512-track events and results taken at once, the interval
between the trailers of consecutive events is the sum of the phases plus a
few cycles of hand-over. The workload run measures it as
``FIGURE event_cycles``.

4.2 Global slot numbers
-----------------------

Slot s (0 to 32 x ``LANES`` - 1) lies in tile s / (2 x ``LANES``), and in
that tile in local slot s mod (2 x ``LANES``). Local slot 2 l + h is slot
h of lane l, served in phase h of a track. Tiles are numbered by segment
node and position, tile 4 n + j being tile j of segment node n. Seed i of an
event is loaded into slot i.

5 Pipeline and round trip
=========================

The round trip from the track-buffer read to the normalizer's arrival at the
lanes is 18 cycles against the limit of 20. Each lane's weight delay line is
exactly as deep as the interval from its weight to its normalizer, and the hub delays the track's z and t and sends them with the
normalizer, so that lanes delay only their weights.

The table below lists the register edges for the phase-0 word of one track.

.. table:: Register edges of one track

   ========  ===================================================  ==============
   Edge      Register                                             Place
   ========  ===================================================  ==============
   0         Track buffer takes the read address                  band
   1         Track buffer read data                               band
   2         Hub track register                                   band centre
   3         Segment node forward register                        band
   4         Tile input register                                  tile
   5 to 8    Difference, scale, square and sum, weight table      tile
   9, 10     Sum and minimum of the lanes, phase 0 then phase 1   tile
   11        Tile output register, both phases combined           tile
   12        Segment node capture register                        band
   13        Segment node four-way sum and compare-select         band
   14        Hub four-way sum with outlier, compare-select        band centre
   15, 16    Reciprocal: leading one and shift, then table        band centre
   17        Segment node return register                         band
   18        Tile input register, normalizer arrives              tile
   19 to 21  Weight times mantissa, p, products p z and p t       tile
   22, 23    Accumulate slot A, then slot B                       tile
   ========  ===================================================  ==============

A stage added anywhere must be taken from elsewhere in this table. The
weight leaves the table at edge 8 and meets its normalizer at edge 18, so
the weight delay line is 10 registers deep. In the assignment pass the hub
forms the winner's p at edge 17 and writes the result word at edge 19.

6 Tile contract
===============

The tile's ports are listed in the interface description. Its timing at
the ports is fixed, because the top's registers are counted against it.

* A track is sent as two words in consecutive cycles c and c + 1, phase 0
  then phase 1, with the same data.
* Its ``ret_*`` word is valid in cycle c + 8, for one cycle. The other
  ``ret_*`` outputs are undefined while ``ret_valid`` is low.
* For an annealing track, its normalizer words must be at the tile's
  ports in cycles c + 14 and c + 15, phase 0 then phase 1. A slot
  accumulates only when its lane holds an ANNEAL track for that cycle and
  ``nrm_valid`` is high. ``nrm_phase`` selects the slot. The top sends no
  normalizer for an ASSIGN track.
* The accumulators of slot A and slot B are written at the ends of cycles
  c + 18 and c + 19.
* A readout request in cycle c gives ``ret_rd_valid`` and the data in
  cycle c + 3. ``ret_rd`` is 0 in every other cycle.
* ``ret_busy`` is high from cycle c + 2 after an annealing track or an
  update command in cycle c, through cycle c + 19 for a track and c + 66
  for an update (64 division cycles and the last write).
* CLEAR, START and SEED act at the edge that ends cycle c + 1. A track
  word sent in cycle c + 1 or later sees the new state.
* CLEAR, SEED, START, UPDATE and readout requests are sent only while
  every tile's ``ret_busy`` is low.

7 Memories
==========

Every macro sits behind a wrapper, and the project has its own behavioural
model of each, with plain writes and the kit's ports.

.. table:: Memories

   ====================================  ===================  =====
   Use                                   Macro                Count
   ====================================  ===================  =====
   Track buffers A and B, tracks 0-255   ``fakeram_256x64``   4
   and 256-511 in one macro each
   Seeds of the next event               ``fakeram7_128x64``  1
   Finished vertices of the last event   ``fakeram7_128x64``  1
   Track results, 512 x 32 bits          ``fakeram7_256x32``  2
   ====================================  ===================  =====

Every macro is single-port, with one owner at a time. A track buffer
belongs to the loader from the first word of an event until the event is
loaded, and then to the sequencer until its assignment pass has read the
last track. The seed memory belongs to the loader until the event is
loaded, then to the sequencer until the seed load has read the last seed,
and the loader accepts the next event's first word only after that. The
result and vertex memories belong to the sequencer during an assignment
pass and to the streamer until it has put the trailer into its output
queue. A read returns the word on the edge after the address, and a write
in the same cycle as a read of another port never occurs, because ownership
is exclusive. In ``shift`` mode every chip enable is held off.

8 Reset
=======

``rst_n`` is synchronous and active low, and must stay low for at least
four cycles. Let E be the first edge at which ``rst_n`` is sampled low.

* From edge E on, no word is accepted on the track stream and no result is
  counted as taken. A handshake at an edge at which ``rst_n`` is sampled low
  is not a transfer on either stream.
* ``trk_ready`` and ``res_valid`` are low after edge E + 2,
  while ``rst_n`` is still low, and stay low until every stage of both
  levels has left reset.
* Reset clears both track buffers' state, the staged configuration to its
  defaults, the event counter, the sequencer, the tiles' slots (disabled,
  with their vertex and sums kept until CLEAR) and the result stream.
  Memory contents are not cleared and are never read before they are
  written.

Let R be the first edge at which ``rst_n`` is sampled high again. The
band's stages and the tiles leave reset at edge R + 2, since the tiles'
reset passes through one register in each segment node. ``trk_ready``
rises at edge R + 6, within the limit of R + 8, and a word offered in that
cycle is taken at edge R + 7. The result stream restarts with event number
0. There is one clock domain, so there is no reset of one domain alone.

9 Errors and limits
===================

The outcomes below are part of the function and are tested.

.. table:: Error cases

   ===============================================  ==========================================
   Case                                             Outcome
   ===============================================  ==========================================
   More than 512 track words                        first 512 kept, trailer flag set
   More than 32 x ``LANES`` seed words              first ones kept, trailer flag set
   Reserved ``trk_type``                            word dropped and counted in the trailer
   ``trk_last`` on any accepted word                closes the event, whatever its type and
                                                    whether it was kept
   Event with no tracks                             vertex records and trailer only
   Event with no seeds                              every track ambiguous, slot 0, p = 0
   Sum S of zero                                    p = 0 for every slot
   ===============================================  ==========================================

10 Modes and test
=================

The block has two modes. In ``func`` the clock runs at 941 ps and
``scan_en`` is low. In ``shift`` the clock runs at 5 ns, ``scan_en`` is
high, every clock gate is open through its test enable and the memories'
chip enables are held off.

Scan is full. Every flip-flop is a scan flip-flop. Each tile has 8 chains
of its own and the top 16, so that no chain crosses a level and each holds
fewer than 450 flip-flops. The top's ``scan_in`` and ``scan_out`` have 144
bits, bits 0 to 15 for the top's chains and bits 16 + 8 i to 23 + 8 i for
tile i. Clock gates are the kit's integrated clock-gating cell behind the
wrapper ``tva_clock_gate``, with the test enable on ``scan_en``.

11 Floorplan
============

11.1 Outline
------------

The outline was set at RTL freeze as a goal for each level, from the tile
up.

* The tile synthesizes to 2,888 um2 of cells at three lanes. At 58%
  utilization its core takes about 4,980 um2, and with a margin of
  1.08 um on each side and a height of 1.5 times the width the die is
  59.4 x 89.1 um on the site and row grid. The goal is at most 5,300 um2.
* The top's width is eight tile columns with channels of at most 10 um
  and edge margins of 5 um, at most 556.4 um on the 1.728 um grid of the
  macro origins. Its height is two tile rows, the 60.48 um band and the
  same margins, 250.56 um on the 2.16 um grid. The goal is at most
  139,500 um2.

As built, the tile is 5,292.54 um2 (run tile-signoff-6) and the top
138,982.6 um2, 554.688 x 250.560 um with channels of 9.72 um (run
top-signoff-7). The customer asked for the top at roughly 2.5:1 and about
447,000 cells. The built block is 2.214:1, because the memories stand
upright in a 60.48 um band (section 11.3), and holds 488,987 placed cells
over both levels, 9.4% over the estimate, because repair and the clock
trees add 23% to the synthesized cells (section 15).

11.2 Tile
---------

The tile is sized from its synthesized cell area at 58% utilization, with a
height of 1.5 times its width. All signal pins lie on the band-facing edge,
which is the tile's top edge in R0, in data-flow order: ``fwd_*``, then
``nrm_*``, then ``ret_*``, with ``clk`` in the middle and the scan pins at
the ends. It routes on M1 to M6.

11.3 Top
--------

The top holds the tiles in two rows of eight facing a central band. The
north row is mirrored (MX), so that its pins face down. Tracks enter on the
west edge, results leave on the east edge, and the clock pin is at the
south-west corner.

The SRAMs stand upright (R0 or MY) in one row along the band, because a
macro turned by 90 degrees would have its fins and gates at right angles
to those of the standard cells, which the process cannot make. The band is
therefore 60.48 um high. A band of 50.22 um, just above the memories'
42 um, left strips of 4 um beside each memory, and with M6 over the memory
they could not carry the 750 to 900 nets that cross the band near the
track buffers. Global routing then needed 25 rip-up rounds and 20 minutes,
and its detours left setup 850 ps short before repair. The taller band
routes in one minute.

The floorplan script allows only R0, MX, MY and R180 for a memory. The
track buffers and the seed memory stand west of the hub, mirrored so that
their pins face it. The four track buffers stand 13.95 um apart, with rows
in each gap for the gates that take their read data, and the group ends
31.12 um west of segment node 1, short of the stretch nearest the hub where
most nets cross the band. The result memories and the vertex memory stand
at the east end of the band in data-flow order (hub, result memories,
vertex memory, streamer, result pins), with their pins facing the hub, so
that the streamer's output register lies by the east edge. The four
segment nodes are moved as groups onto the channels at 1/8, 3/8, 5/8 and
7/8 of the width after global placement, and the hub onto the centre. The
top routes on M1 to M7 and reaches each tile's scan ports over that tile
on M7.

The built sizes are given below.

.. table:: Top floorplan

   ============================  ===============================
   Item                          Value
   ============================  ===============================
   Tile                          59.4 x 89.1 um
   Tile pitch, channel           69.12 um, 9.72 um
   Band                          60.48 um, from y = 95.04 um
   Die                           554.688 x 250.560 um (2.214:1)
   ============================  ===============================

12 Clock
========

One clock, ``clk``, enters at the south-west corner. Its trees are built as
listed below.

* Trunk. The pin feeds a trunk buffer at the band's west end, on its
  lowest row. From there a buffered trunk runs east along the strip of
  rows between the south tiles and the memories to the hub, between tile
  columns 3 and 4.
* H-tree. In the same strip, a repeater and a quarter point on each side
  of the hub feed the four segment nodes, and each segment node feeds a
  leaf buffer beside the clock pin of each of its four tiles, in two of
  the eight tile columns. The repeaters stand four rows below the quarter
  points, and the nets of the trunk, the H-tree and the port branches are
  routed with double spacing, so that neither half couples to a
  neighbouring branch that its mirror image lacks.
* Register tree. The tree builder builds the top's register tree below the
  trunk buffer, with a buffer every 50 um along its branches. A delay
  chain at its root holds it back until the top's registers meet the
  tiles' registers on average, with the tile's own latency taken from its
  SS view. The chain is set on placement wires, on which the routed H-tree
  reads 34.3 ps slow at SS, so the target is lowered by that amount (one
  buffer with it, three without). The SRAM clock pins hang on the
  register tree's leaves.
* Port registers. The registers of ``trk_*``, ``res_*`` and ``rst_n``
  leave the register tree for mirror-image branches. A port hub beside the
  tiles' hub, fed from the trunk ahead of it, drives a delay chain (six
  buffers with the lowered target) and two branches, west and east, of equal length. Each
  branch ends in leaves at the centroids of groups of at most 16 port
  registers. The chain is as long as it takes for the port registers' mean
  arrival to meet that of the other registers at SS.

The path to a tile's clock pin is about 650 um, so the 595 ps insertion
delay is split into 360 ps from the pin to any tile clock pin, 200 ps
inside a tile and 35 ps in reserve. Skew is at most 100 ps over all
registers of both levels, and the port registers stay within 25 ps of
their mean arrival at SS and FF. The built figures are given in the
integration notes (section 3).

13 Power
========

The static IR drop of 3% a rail is shared out, 2% to the top and 1% to the
tile, because the drops of the two levels add. The tile's grid has rails on
M1 and M2 and straps on M5 and M6, and its M6 straps are its supply pins.
The top has rails on M1 and M2 and straps on M5 and M6 in the band, and M7
straps of 0.544 um in pairs every 10.8 um over the whole die. The M7
straps take vias down to the tiles' M6 straps where they cross them, the
M5 straps take the memories' M4 pins, and the M7 straps are the block's
supply pins. The chip feeds them from M8 straps, as section 5 of the
integration notes gives. In the power figure each tile counts with its own
power under the sustained workload, and each memory with the power of its
typical Liberty view plus a fixed 3 mW for each ``fakeram_256x64`` and
2 mW for each smaller macro.

14 Budgets
==========

The budgets below follow from the requirements.

.. table:: Budgets

   ================================  ====================================  =====================
   Budget                            Value                                 Where judged
   ================================  ====================================  =====================
   Period, SS 0.63 V 100 C, 5% OCV   941 ps, uncertainty 28 ps setup       sign-off, both levels
                                     and 8 ps hold
   Scan shift period                 5 ns                                  sign-off, both levels
   Track interface                   425 ps outside                        top sign-off
   Result interface                  515 ps outside                        top sign-off
   Scan ports, shift mode            2.0 ns in, 2.0 ns out                 top sign-off
   Insertion delay and skew          595 ps and 100 ps over both levels    own flat timing script
   Port registers' arrival           within 25 ps of their mean            own flat timing script
   Static IR drop                    2% top and 1% tile                    sign-off, each level
   SLVT share                        at most 25% of cells                  own script
   Tile utilization, aspect          58% start, 1:1.5, channels 10 um      own script
   Tile outline                      at most 5,300 um2                     sign-off goal
   Top outline                       at most 139,500 um2                   sign-off goal
   Event time, 512 tracks            at most 4,800 cycles                  workload run
   ================================  ====================================  =====================

The result path from ``res_ready`` to the output register's enable has
941 - 515 - 28 = 398 ps inside the block, including the setup of the
output register.

A tile port's budget follows from the top's register on the other side.
Every tile input is driven by a segment node register about 100 um away,
and every tile output is captured by one. The tile's SDC gives each input
and output 300 ps outside the tile, which leaves 641 ps less the margins
for the tile's own first and last stage.

15 Size
=======

The estimate was 27,000 cells a tile and 15,000 for the top's own logic,
447,000 in all. The first synthesis of the tile at four lanes gave 32,097
cells, which puts sixteen tiles and the top at about 525,000. At three lanes
the tile synthesizes to 24,029 cells, and the block to about 396,000 with
the top's own 11,064. Three lanes come nearer the estimate, so ``LANES`` is
3, with 96 vertex slots at the same track rate. The table below gives the
counts of the flow's synthesis, before scan, the clock tree and repair.

.. table:: Synthesized cells

   ==========================  ==========  ==========
   Level                       4 lanes     3 lanes
   ==========================  ==========  ==========
   ``tva_tile``                32,097      24,029
   Sixteen tiles               513,552     384,464
   ``tva`` own logic           11,013      11,064
   Block                       524,565     395,528
   ==========================  ==========  ==========

The top's figures are from a plain synthesis of the band with the tiles and
memories as black boxes. The flow's own synthesis of the top at three lanes
gives 13,655 cells, so the block synthesizes to 398,119 cells.

The placed count takes every standard cell of the final layout, buffers,
inverters, ties and the clock trees included, and leaves out the
physical-only fill, tap and decap cells. The table below gives it for the
signed-off databases of release 1.0 (tile of run top-eco-13, top of run
top-eco-14), as ``scripts/cell_count.py`` reads them.

.. table:: Placed cells

   ==========================  ==========  ==========  ==========
   Class                       Tile        Top         Block
   ==========================  ==========  ==========  ==========
   Sequential                  1,983       3,057       34,785
   Clock gates                 53          12          860
   Clock tree                  287         386         4,978
   Buffers                     5,795       9,216       101,936
   Inverters                   2,698       2,077       45,245
   Ties                        0           8           8
   Other logic                 18,329      7,911       301,175
   Total                       29,145      22,667      488,987
   ==========================  ==========  ==========  ==========

The block column counts sixteen tiles and the top. The block holds 9.4%
more cells than the estimate of 447,000. Repair for the 941 ps clock, hold
repair, scan and the clock trees add 23% to the synthesized count, mostly
as buffers (21% of the placed cells).

At the head, where each segment node keeps its own forward, normalizer and
tile reset registers, the flow's synthesis of the top gives 14,521 cells
and the block 398,985. Its signed-off databases (tile of run top-eco-17,
equal to release 1.0's, top of run top-eco-28) place 22,498 standard
cells in the top, 3,413 of them sequential, and 488,818 in the block,
22.5% over the synthesized count (``runs/cell-count-top-eco-28.txt``).

16 RTL freeze
=============

The RTL of both levels is frozen at commit ``bdd06fc``, the last commit that
changed ``rtl/``. The runs since then, the tile's whole sign-off run and
the top's placement, clock tree and routing, called for no RTL change, and
the testbench reaches 99.89% of lines and 99.53% of branches. A later RTL
change needs a reason from a report, a review finding or a failing test,
and that reason is given in its commit message and in the run table.
