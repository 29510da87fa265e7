=====================================
Flandreau-TVA integration notes
=====================================

1 Block
=======

``tva`` is an ASAP7 hard macro, clocked at 941 ps, that assigns the tracks
of one event to primary vertices. Four copies are placed on the chip, each
taking every fourth event. The block holds sixteen copies of the hardened
tile ``tva_tile`` and eight SRAMs, and routes on M1 to M7. Its ports, word
formats and the order of events at the ports are given in the interface
description, and its function and physical plan in the specification.

The sign-off command passes at both levels with the release bars, for the
tile in run tile-signoff-14 (commit a7912c2) and for the top in run
top-signoff-13 (commit 3c3c97c), on the databases whose views
``views/`` holds. Run top-signoff-12 is the same top's sign-off with
``--record``, in the make whose own checks give the flat timing over both
levels. The figures in these notes come from those runs. Release 1.0
(commit 95deb38, runs tile-signoff-10 and top-signoff-11) had the same
tile and the top before the three fixes that the README names.
Each table names the run of every figure, so that a later run can replace
them row by row.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle of 554.688 x 250.560 um (138,982.6 um2, 2.214:1)
with its origin at the south-west corner. The LEF abstract and the final
database give the same outline (the view check of run top-signoff-12).

The tiles, 59.4 x 89.1 um each, stand in two rows of eight on a column
pitch of 69.12 um from x = 5.184 um. The south row stands at y = 5.94 um
and the north row, mirrored, at y = 155.52 um. The band between them,
60.48 um high from y = 95.04 um, holds the memories and the top's own
logic. The abstract obstructs M1 to M7 over the whole outline, so the chip
can route over the block from M8 up only.

2.2 Signal pins
---------------

Every signal pin is a rectangle at the die edge, 0.256 x 0.024 um on M4 on
the west and east edges and 0.032 x 0.256 um on M7 on the north and south
edges. Positions are given at the pin centre in R0, measured from the
south-west corner. The stream pins stand 0.48 um apart, and the bits of a
bus rise in order from south to north.

The pins on the west and east edges are listed below, from south to north.

.. table:: Pins on the west and east edges

   ======  =====  ==============================================  ====================
   Edge    Layer  Pins                                            y (um)
   ======  =====  ==============================================  ====================
   west    M4     ``clk``                                         2.172
   west    M4     ``scan_en``, ``trk_valid``, ``trk_ready``,      108.732 to 110.172
                  ``trk_last``
   west    M4     ``trk_type[0]`` to ``trk_type[1]``              110.652 to 111.132
   west    M4     ``trk_data[0]`` to ``trk_data[63]``             111.612 to 141.852
   east    M4     ``rst_n``, ``res_valid``, ``res_ready``,        108.732 to 110.172
                  ``res_last``
   east    M4     ``res_type[0]`` to ``res_type[1]``              110.652 to 111.132
   east    M4     ``res_data[0]`` to ``res_data[63]``             111.612 to 141.852
   ======  =====  ==============================================  ====================

The scan pins lie on M7 over the eight tile columns, on the north edge for
the north row and on the south edge for the south row. Over column k (0 to
7) each edge carries the chains of its tile and one chain of the top,
chain k on the north edge and chain 8 + k on the south edge. The pins
stand in the order below, from west to east, at the given x plus
69.12 k um.

.. table:: Scan pins over tile column k

   ===============================================  ====================
   Pins                                             x in column 0 (um)
   ===============================================  ====================
   ``scan_in`` of the tile, 8 bits, ascending       10.128 to 11.792
   ``scan_in`` of the top's chain                   34.256
   ``scan_out`` of the top's chain                  35.536
   ``scan_out`` of the tile, 8 bits, ascending      58.128 to 59.792
   ===============================================  ====================

The tile in each column and its bits of ``scan_in`` and ``scan_out`` are
given below. Tile i uses bits 16 + 8 i to 23 + 8 i.

.. table:: Tile scan bits by column

   ======  ========================  ========================
   Column  North edge                South edge
   ======  ========================  ========================
   0       tile 0, bits 16 to 23     tile 2, bits 32 to 39
   1       tile 1, bits 24 to 31     tile 3, bits 40 to 47
   2       tile 4, bits 48 to 55     tile 6, bits 64 to 71
   3       tile 5, bits 56 to 63     tile 7, bits 72 to 79
   4       tile 8, bits 80 to 87     tile 10, bits 96 to 103
   5       tile 9, bits 88 to 95     tile 11, bits 104 to 111
   6       tile 12, bits 112 to 119  tile 14, bits 128 to 135
   7       tile 13, bits 120 to 127  tile 15, bits 136 to 143
   ======  ========================  ========================

The supply pins are described in section 5.

3 Clock
=======

``clk`` enters on M4 at the west edge, 2.172 um above the south-west
corner, where the chip's spine taps this quadrant. Inside the block a
trunk runs east along the band to a hub at its middle. From the hub an
H-tree feeds a leaf buffer at each of the sixteen tile clock pins, and a
register tree below the trunk feeds the top's registers and memories. The
port registers hang on mirror-image branches of their own, so that both
ends of the band see the same clock. The specification (section 12)
describes the structure.

The insertion delay is budgeted at 595 ps to any register of either level.
Of this, 360 ps lie between the pin and a tile's clock pin and 200 ps
inside a tile. Skew is held to 100 ps over every register of both levels,
and the port registers to 25 ps from their own mean. The measured figures
are given below, at the midpoint of early and late arrival.

.. table:: Clock figures (ps)

   ==============================================  ==============  ==============  ======  ==============
   Figure                                          SS              FF              Budget  Run
   ==============================================  ==============  ==============  ======  ==============
   Insertion delay, every register of both levels  362.3 to 485.9  242.0 to 337.1  595     top-signoff-12
   Skew over both levels                           70.1            59.3            100     top-signoff-12
   Tile clock pins                                 290.0 to 297.9  202.0 to 208.7  360     top-signoff-12
   Port registers, worst from their mean           6.6             6.0             25      top-signoff-12
   Tile latency from its clock pin                 166.2           104.3           200     tile-signoff-14
   Port-delay reference                            424.1           287.9                   top-signoff-12
   ==============================================  ==============  ==============  ======  ==============

Every port budget of section 4 counts from the port-delay reference, the
mean clock arrival at the top's own registers at the corner in question.
These are the flip-flops of the ``tva`` netlist outside the tiles and the
memories, so the tiles' trees do not enter it. The interface description
(section 1.2) defines it. A chip register that launches or captures a port
word is taken to be clocked at the reference, so the chip's clock must
reach the block's ``clk`` pin earlier than that register by the reference
delay. The Liberty views carry the block's insertion delay on ``clk``.

The SDC names the reference as a register, the top register whose arrival
lies nearest the mean. In the flat run over both levels of run
top-signoff-12 that register is ``u_hub.g_ring[2].entry[40]`` at SS, at
424.1 ps (397.5 ps early, 450.7 ps late), and ``u_streamer.res_data[63]``
at FF, at 287.9 ps (269.4 ps early, 306.4 ps late).

4 Port timing
=============

The budgets below give the time outside the block, counted from the
port-delay reference. Every minimum delay is 0. The block's own timing
drives each input from a ``BUFx4_ASAP7_75t_R`` and uses a clock
uncertainty of 28 ps for setup and 8 ps for hold, with 5% on-chip
variation.

.. table:: Port budgets (ps)

   ==========================  ===============================================  =====  ======  ========
   Interface                   Ports                                            Input  Output  Load, fF
   ==========================  ===============================================  =====  ======  ========
   Track, ``func``             ``trk_valid``, ``trk_type``, ``trk_last``,       425    425     4
                               ``trk_data`` in, ``trk_ready`` out
   Result, ``func``            ``res_ready`` in, ``res_valid``, ``res_type``,   515    515     10
                               ``res_last``, ``res_data`` out
   Reset and scan, ``func``    ``rst_n``, ``scan_en``, ``scan_in`` in,          425    515     10
                               ``scan_out`` out
   Every port, ``shift``       all, at the 5 ns shift period                    2,000  2,000   10
   ==========================  ===============================================  =====  ======  ========

The track budget assumes the merge block beside the west edge, and the
result budget a distant decision block. Every input is registered at the
edge of the block, except ``res_ready``, which enables the result output
register directly so that a word is never sent twice. ``rst_n`` feeds a
port register and also gates that enable, so that a handshake under reset
moves no word. The path from ``res_ready`` to the enable therefore has
941 - 515 - 28 = 398 ps inside the block, and the path from ``rst_n``, with
the 425 ps of the reset and scan inputs, 941 - 425 - 28 = 488 ps. Both
paths are timed. Every output comes from a register. In ``func`` the
sign-off holds ``scan_en`` low, and its changes are timed over five
functional periods as the interface description gives (section 1.1).

The timing of both levels at sign-off is given below. The top's sign-off
reads the tiles through their Liberty views, and the flat run reads both
levels' netlists and parasitics together.

.. table:: Timing at sign-off (ps)

   ===========================================  ======  ==================
   Check                                        Slack   Run
   ===========================================  ======  ==================
   Tile, setup at SS                            +1.0    tile-signoff-14
   Tile, hold at FF                             +5.7    tile-signoff-14
   Top, setup at SS                             +8.1    top-signoff-13
   Top, hold at FF                              +4.8    top-signoff-13
   Flat over both levels, setup at SS           +1.1    top-signoff-12
   Flat over both levels, hold at FF            +4.8    top-signoff-12
   ===========================================  ======  ==================

The worst flat setup path lies inside a tile, from the broadcast register
``norm_t_probability[2]`` to ``g_lane[2].u_lane/term_t[23]``, and reads as
in the tile alone. No port path is involved.

5 Power
=======

The block's supply pins are its M7 straps, 0.544 um wide with VDD and VSS
0.48 um apart, a pair every 10.8 um across the whole width. There are 52
of each. VSS is centred at x = 2.08 + 10.8 n um (n = 0 to 51) and VDD at
x = 3.104 + 10.8 n um (n = 0 to 50), and the last VDD strap stands at
x = 551.056 um. The straps run from y = 1.07 to 249.49 um. The last VDD
strap is shorter (1.83 to 245.12 um) and is cut between y = 99.3 and
153.0 um, beside the result pins.

The chip must lay horizontal M8 straps across them, 1.6 um wide, in VDD
and VSS pairs 0.48 um apart, a pair every 21.6 um. VDD is centred at
y = 10.8 + 21.6 n um and VSS at y = 12.88 + 21.6 n um, with vias at every
crossing. The sign-off analysis feeds the block at these crossings as
ideal sources, 621 on VDD and 572 on VSS (run top-signoff-12).

The static IR drop is budgeted at 3% a rail from the M8 crossings down to
any cell, 2% in the top and 1% in a tile, because the drops of the two
levels add. The chip's grid from its supply down to the M8 straps, the M8
straps included, carries the chip's own share on top of this.

The figures below were measured on the sustained workload (four
back-to-back events of 512 tracks and 96 seeds at 941 ps) at TT, 0.70 V
and 25 C, in ``func`` mode. The activity comes from a simulation without
cell delays, so glitch power is not counted.

.. table:: Power and static IR drop

   ==================================================  ======================  ======  ==============
   Figure                                              Value                   Budget  Run
   ==================================================  ======================  ======  ==============
   Power of the block                                  177.1 mW                        top-signoff-13
   Power in the tiles and memories                     162.0 mW                        top-signoff-13
   Power in the sixteen tiles, 7.38 mW each            118.0 mW                        tile-signoff-14
   Power in the eight memories (section 9)             44.0 mW                         top-signoff-13
   Power in the top's own cells                        15.1 mW                         top-signoff-13
   IR drop of the top, worst in the band               1.60% VDD, 1.28% VSS    2%      top-signoff-13
   IR drop of the tile alone                           0.44% VDD, 0.32% VSS    1%      tile-signoff-14
   IR drop at the tiles, top's drop plus tile's own    0.72% VDD, 0.62% VSS    3%      top-signoff-12
   ==================================================  ======================  ======  ==============

The top's worst drop lies in the band, on VDD at the clock buffer
``clkbuf_3_1_0_clk_trunk_regs`` of the register tree (x = 157.2 um,
y = 123.9 um) and on VSS at ``delaybuf_1_clk`` (x = 267.2 um,
y = 125.3 um).

6 Reset
=======

``rst_n`` is synchronous and active low, and must stay low for at least
four cycles of a running ``clk``. Let E be the first edge at which
``rst_n`` is sampled low, and R the first edge at which it is sampled high
again. The block responds as given below.

.. table:: Reset sequence

   ======  ==================================================================
   Edge    Block
   ======  ==================================================================
   E       No word is accepted on the track stream and no result is counted
           as taken, at this and every later edge with ``rst_n`` low.
   E + 2   ``trk_ready`` and ``res_valid`` are low from here on, until every
           stage of both levels has left reset.
   R + 2   The band's stages and the tiles leave reset.
   R + 6   ``trk_ready`` rises, within the limit of R + 8.
   R + 7   A word offered on the track stream is taken.
   ======  ==================================================================

Reset clears the state of both track buffers, the staged configuration to
its defaults, the event counter, the sequencer, the tiles' slots and the
result stream. Memory contents are not cleared, and are never read before
they are written. ``res_type`` and ``res_last`` are 0 after reset, and
``res_data`` is undefined until the first word after power-up.

The first access after reset is a word on the track stream. It can be
offered at any time and is taken at the first edge at which ``trk_valid``,
``trk_ready`` and ``rst_n`` are all high, R + 7 at the earliest. After
reset, events run with the default configuration until configuration words
change it (interface description, section 2.3). The result stream restarts
with event number 0.

7 Scan test
===========

Scan is full. The block has 144 chains, 16 of the top's own on bits 0 to
15 of ``scan_in`` and ``scan_out`` and 8 in each tile i on bits 16 + 8 i to
23 + 8 i, so that no chain crosses a level. The test runs in ``shift``
mode at the 5 ns period throughout, with 2 ns outside the block on every
port. While ``scan_en`` is high, every clock gate is open and the
memories' chip enables are held off. The memories are on no chain, and the
block has no built-in memory test.

The test sequence, the length of every chain, the chains that return
their pattern inverted, and the window after a rising edge of ``clk`` in
which ``scan_en`` may change are given in the interface description
(section 1.1). The chain lengths are set when the chains are stitched at
placement and can change with the layout. Launch on shift is not
supported, because ``scan_en`` is timed over five functional periods.

8 Hand-off views
================

``make handoff`` builds the views of both levels from their final
databases into ``build/handoff``. A step runs again only when its inputs
change. The folder's ``MANIFEST`` gives each file's size and sha256 and the
commit that the views were built from, with a note when the tree held
uncommitted changes. The LEF and Liberty views are also committed under
``views/``, and the sign-off of each level compares the committed views
with those just built.

The views of the top are listed below.

.. list-table:: Views of ``tva``
   :header-rows: 1
   :widths: 14 22 48 16

   * - View
     - Files
     - Made by
     - Corner
   * - Layout
     - ``tva.gds``
     - The flow's final GDS, with the tile's layout merged in and the
       memories as empty cells (section 9).
     - none
   * - Abstract
     - ``tva.lef``
     - ``write_abstract_lef`` on the final database. Pins and supply straps
       as built, obstructions over the whole outline on M1 to M7.
     - none
   * - Timing model
     - ``tva_ss.lib``, ``tva_ff.lib``
     - ``write_timing_model`` on the final database gives the pins, their
       capacitances, the tables' load steps and the clock tree arcs. Every
       setup, hold and clock-to-output arc is then set from the flat timing
       of both levels at the same corner (below). One corner in each
       session.
     - SS 0.63 V 100 C, FF 0.77 V 0 C
   * - Netlist
     - ``tva.v``, ``tva_pg.v``
     - ``write_verilog`` without and with supply pins. Taps, fill and other
       cells without a signal pin are left out.
     - none
   * - Parasitics
     - ``tva_ss.spef``, ``tva_ff.spef``
     - ``extract_parasitics`` on the final database. The kit has one
       extraction model, so both files hold the same extraction.
     - SS, FF
   * - Constraints
     - ``tva_func.sdc``, ``tva_shift.sdc``
     - ``write_sdc`` after reading the flow's SDC of the mode. The
       port-delay reference is written as the top register nearest the
       mean clock arrival at SS.
     - SS

The Liberty views are written one corner in each session because, with
several corners loaded, ``write_timing_model`` gave the fast view the slow
delays. The model is written from the ``func`` SDC without its driving
cells, because ``write_timing_model`` counts an input's driving cell into
every arc, that of ``clk`` too, and with the clock propagated.

The model alone missed flat timing at the top's ports by up to 48 ps
(run top-signoff-10), for three reasons: it reads the tiles through their
views, it starts from an ideal edge at ``clk`` and at every input, and it
keeps only the latest path to each output. The top's arcs are therefore
set from a flat reading of both levels (``flow/handoff/characterize.tcl``):
the hand-off netlists and parasitics of the top and of the tile, the
``func`` constraints of sign-off with ``scan_en`` held low, every input
delay at zero from the clock and no clock uncertainty. From that reading,
at the driving cells and loads of the constraints
(``flow/handoff/liberty_arcs.py``):

- each input's setup and hold arcs, for rising and falling data, are the
  requirement that gives the flat slack, counted from the clock edge at
  the view's ``clk`` pin. They hold the block's own derates, which the
  chip's derates never reach;
- each output's clock-to-output tables keep the model's steps over the
  load and are moved to the flat latest arrival at the port's load,
  divided by the late cell derate, so the chip's derates on the view's
  delay arcs give the flat figure back;
- each output has a second clock-to-output arc, moved in the same way to
  the flat earliest arrival, which a timer takes for hold. It carries
  ``sdf_cond : "earliest_path"``, because OpenSTA keeps only one of two
  arcs that are alike in pins, role and conditions. The condition names
  no pin and holds no timing condition.

A Liberty pin holds its net as one capacitance, so the chip's timer drives
the view's pins with no wire behind them, and its driving cell's delay
differs from the flat one: at ``clk`` 19.0 ps into the view's pin against
23.7 ps into the port's net at SS. That delay is read in a session of its
own (``flow/handoff/drivers.tcl``), with the driving cell, clock and
derates of the constraints, and taken out of every arc.

``scan_en`` is held low in this mode, so it starts no path. Its arcs are
the model's, from the flow's view of the SDC, which leaves it free.

The view is exact only at the port conditions of the constraints, and the
chip must allow for that:

- The arcs hold for ``BUFx4_ASAP7_75t_R`` driving every input and for
  4 fF on ``trk_ready`` and 10 fF on the other outputs. The setup and
  hold arcs are single values, so an input edge slower than that driver
  gives, or a long port net, changes the requirement inside the block and
  the view does not follow. The scan ports have the longest nets:
  ``scan_in[0]`` takes 13.0 fF and its edge slows from 50 to 109 ps along
  the net at SS.
- Away from the specified loads, the clock-to-output tables follow the
  model's steps, which were timed through the tiles' views and hold the
  block's port nets as one capacitance. With ``BUFx2_ASAP7_75t_R`` drivers
  and twice the loads (8 and 20 fF), the ``scan_out`` ports read 9.5 to
  40.1 ps optimistic at setup and 8.5 to 36.2 ps at hold through the view
  at SS, and the other ports within 6.5 ps (run top-signoff-11, section
  2.5 of its record). The chip should time the scan outputs flat, or with
  that margin, where its loads differ from 10 fF.
- The clock tree arcs on ``clk`` (insertion delay) are the model's,
  timed through the tiles' views.
- The scan outputs have long nets inside the block: ``scan_out[0]`` has
  47 ps of wire delay between its last buffer and the port, where its
  slew is 202 ps at SS with 10 fF. The ports lie on the die's top and
  bottom edges, about 100 um from their drivers in the band, and no cell
  row lies between the tiles, so no buffer can stand next to them. The
  chip should allow for edges of up to 320 ps at these ports.

The view check (``make check-view``) places the view in a wrapper with the
port delays of the interface description and compares the setup and hold
slack of every port with the flat run over both levels, at SS and FF. It
fails where a port differs by more than 5 ps. In run top-signoff-12 all
854 checks read within 0.09 ps of flat at SS and 0.07 ps at FF; the two checks of
``scan_en`` have no path on either side.

The views of the tile are made the same way, with these differences. Its
arcs are those of ``write_timing_model``, nominal, with no flat reading.
Its Liberty is also written at TT (0.70 V, 25 C), its abstract obstructs M1 to
M6, and its parasitics are the flow's final extraction, written under both
names. The top's layout, abstract and Liberty views contain the tiles,
so the tile's views are needed only where the top's netlist is read down
to the cells, as in flat timing or gate-level simulation.

.. table:: Views of ``tva_tile``

   ===============  ==============================================
   View             Files
   ===============  ==============================================
   Layout           ``tva_tile.gds``
   Abstract         ``tva_tile.lef``
   Timing model     ``tva_tile_ss.lib``, ``tva_tile_tt.lib``,
                    ``tva_tile_ff.lib``
   Netlist          ``tva_tile.v``, ``tva_tile_pg.v``
   Parasitics       ``tva_tile_ss.spef``, ``tva_tile_ff.spef``
   Constraints      ``tva_tile_func.sdc``, ``tva_tile_shift.sdc``
   ===============  ==============================================

9 Memories
==========

The eight SRAMs are the kit's ``fakeram_256x64``, ``fakeram7_128x64`` and
``fakeram7_256x32``. The kit gives them a LEF abstract and a typical
Liberty only, with no layout and no slow or fast view. The items below
rest on those views.

.. list-table:: What rests on the memories' views
   :header-rows: 1
   :widths: 22 62 16

   * - Item
     - Basis
     - Run
   * - Paths to and from a memory
     - The typical Liberty is read at SS and at FF. The memories' own
       delays are derated by 10% (0.90 early, 1.10 late) instead of the 5%
       of every other cell.
     - top-signoff-13
   * - Memory clock pins
     - The views give no clock tree path, so the clock pins hang on leaves
       of the register tree. They are reached at 396.4 to 482.5 ps at SS
       and 268.2 to 329.9 ps at FF (midpoints of early and late arrival,
       the flat runs of the make of run top-signoff-12).
     - top-signoff-12
   * - Power and IR drop
     - The typical Liberty power, about 3.0 mW a macro on the workload,
       plus a fixed 3 mW for each ``fakeram_256x64`` and 2 mW for each
       smaller macro, 44.0 mW in all.
     - top-signoff-13
   * - Layout
     - The memories are empty cells in ``tva.gds``, so the layout checks
       of the block saw nothing inside their outlines. The chip must merge
       the memories' layout.
     - top-signoff-13
   * - Simulation
     - The project's own behavioural model of each macro, with plain
       writes and the kit's ports.
     - top-signoff-13

The hand-off Liberty views do not depend on the memories directly,
because no port path passes through a memory. When corner views of the
memories become available, the top must be signed off again with them and
its views rebuilt.

10 Known limitations
====================

The limitations below hold for the signed-off databases of release 1.0
and for the flow that built them.

- Each ECO repair sees the nets that it makes without wires, so its own
  slack figure is optimistic until the next extraction.
- The ECO's first two rounds load both corners in one session, and only
  the third round judges hold at the fast corner alone.
- The signed-off top has +8.1 ps of setup at SS (+20.2 ps in release
  1.0), +4.8 ps of hold at FF and +1.1 ps of flat setup at SS, on the
  tile's own broadcast path (``norm_t_probability`` into ``term_t``,
  +1.0 ps in the tile alone). The top's worst setup path runs from
  ``g_segment[3].u_segment.capture_key[39]`` to ``segment_key[3]`` in the
  same node. The clock slew at the top's registers is 41.5 ps at TT
  against 60 ps (59.1 ps in release 1.0, at the far end of a leaf net
  whose register stood far from the leaf's other loads; the tree stage now
  cuts such leaves).
- The top's Liberty views are exact only at the constraints' port
  conditions (section 8), which are ``BUFx4_ASAP7_75t_R`` on every input,
  4 fF on ``trk_ready`` and 10 fF on the other outputs. The setup and hold
  arcs are single values, so a slower input edge changes the requirement
  inside the block and the view does not follow. Away from the specified
  load the output tables, and the clock tree arcs, keep the figures of
  ``write_timing_model``, timed through the tiles' views. The
  earliest-path arc of each output is told apart by ``sdf_cond``, because
  OpenSTA keeps only one of two alike arcs. The view check tests the views
  at the constraints' conditions only, and the arcs are read from the
  hand-off's netlists and parasitics, which hold the same content as the
  flat run's. A probe with ``BUFx2_ASAP7_75t_R`` drivers and twice the
  loads (8 and 20 fF), in the flat run and in the check's wrapper alike,
  read 405 of 854 checks over 5 ps at SS and 314 at FF (run
  top-signoff-11, section 2.5). The ``scan_out`` ports read 9.5 to
  40.1 ps optimistic at setup and 8.5 to 36.2 ps at hold, because their
  long nets inside the block are lumped into the model's load steps. The
  other ports read within 6.5 ps at SS and 3.0 ps at FF.
- The loop's legalization moves cells that a pass did not change, and
  every net of a moved cell is routed again. In the first pass of run
  top-eco-14 that was 482 nets for 11 buffers and 40 resized cells, and
  the pass read 25.7 ps below its own figure. With unchanged cells locked,
  the same pass moved 48 cells and would route 106 nets (placement only,
  not routed or timed, run top-eco-14, section 3). That change is not in
  the flow.
- The tile pin margins of the ECO come from the measured error of one
  layout. The same pin differs by up to 53 ps between the sixteen copies.
- One ECO attempt at 10 threads stopped on a pin without an access point
  before the pin access check was added. The check has not yet been seen
  to act on a run that needed it.
- The register tree's target carries a routing offset measured on one
  layout (34.3 ps at SS). A change to the H-tree's wires needs it measured
  again.
- Four of the tile's mutants survive. The verification plan (section 3)
  gives the reason why each changes no output of the top.
- The scan output ports' nets are long. On the database of run
  top-eco-11's first loop check, 40 ``scan_out`` ports read over 288 ps of
  slew at SS with the specification's 10 fF load, and 15 over the cells'
  320 ps limit (worst ``scan_out[12]``, 424.4 ps). The slew check of
  sign-off reads the cells' limits and does not count ports. The ports lie
  on the die's top and bottom edges about 100 um from their drivers, with
  no cell row between the tiles. BUFx12f drivers, which the loop now puts
  in, left one port over 288 ps (317.6 ps) on that database before any
  rerouting. The ports' placement is the cause and stays as it is.
- The top's clock tree stage hashes ``flow/top/late.mk``, so a change to
  any late stage's recipe runs the top again from its clock tree.
- A build from an empty folder is long, about 9 hours in all. In run
  top-eco-13 the tile took 34 minutes, the top from floorplan to its ECO
  2 hours 20 minutes and the timing pass's two rounds 1 hour 50 minutes.
  In run top-eco-14 the loop took 1 hour 29 minutes, its hold round
  55 minutes (8 nets routed again, most of the time in the router's first
  pass over the die), the final stage and views 9 minutes, and the
  sign-off of both levels with the own checks about 1 hour (top drc
  34 minutes).
- The memories have only typical timing views, so top figures near them
  are estimates (section 9).

The head's ECO routes the whole die afresh after each pass that places
cells, in six sessions (run top-eco-28), at 25 minutes a route at 12
threads. The incremental route in one session stopped on shorts between
a pass's new nets and the wires of unchanged nets, or cells placed under
them, in passes of 122 and 261 changed nets (runs top-eco-25 to
top-eco-28); it is kept only for the last session's threshold swaps and
hold buffers, which changed nothing in run top-eco-28. The head's top has
not been built end to end in one make: its ECO joins sessions run at
three commits on databases handed on by copy.
