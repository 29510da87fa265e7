=======================================
Tile clock tree, routing and sign-off
=======================================

1 Run
=====

The three-lane tile ``tva_tile`` was taken from its RTL to GDS by
``make tile-views``, which now runs the stages ``tile-cts``, ``tile-route``
and ``tile-final`` after placement and writes the views from
``6_final.odb``. Synthesis, floorplan and placement ran again because
``tile.mk`` changed, and gave 27,699 placed cells with a setup WNS of
-0.6 ps at SS and ideal clocks (27,837 and -0.2 ps in the placement
record). The stages from the clock tree on ran on 8 threads.

After the tree, ``cts_repair.tcl`` reads the functional SDC again with
``::clock_tree_built`` set, so that the port delays count from the mean
arrival at the registers, and then repairs setup and hold at SS and FF
with margins of 5 ps and 10 ps. Global routing is judged by
``grt_check.tcl`` before detailed routing starts. ``eco.tcl`` swaps the
cells of any path still short of 10 ps at SS to SLVT on the filled
database, before the final report writes ``6_final.*``.

The final and views stages were run from their own recipes once
``eco.tcl`` and ``extract.tcl`` had been added to ``tile.mk``. The stamps of
the earlier stages predate that edit, so the next ``make`` reruns every
stage.

2 Clock tree
============

The tree is built from the ``clk`` pin of BUFx12 buffers, on the M5 wire
estimate (19 ohm/um against the platform's 51). A first tree in LVT, with
the clock gates in RVT as synthesis maps them, came to 251 ps at SS, over
the tile's 200 ps. Swapping the 53 clock gates to ``ICGx1_ASAP7_75t_SL``
ahead of the tree and building it of ``BUFx12_ASAP7_75t_SL`` brought it to
202 ps at placement. Sink clustering sizes of 10 to 40 and level balancing
changed nothing.

The latency at the register clock pins of the routed tile is given below,
from ``report_clock_latency`` on the extracted parasitics. The first rows
include the SDC's BUFx4 driver at the clock pin, the last are from the pin
itself, as the tile's Liberty sees it.

.. table:: Clock latency at the registers (rise)

   ================================  ==========  ==========  ==========
   Corner                            Min (ps)    Max (ps)    Skew (ps)
   ================================  ==========  ==========  ==========
   SS, with the SDC's driver         145.9       186.6       40.7
   FF, with the SDC's driver         91.6        118.3       26.7
   SS, from the clock pin            127.8       165.1       37.3
   FF, from the clock pin            83.9        109.2       25.3
   ================================  ==========  ==========  ==========

The tree has 282 clock buffers and 4 delay buffers. ``report_clock_skew``
reads 117 ps for setup at SS, because it counts the clock gates' own
pins and the 28 ps of uncertainty.

3 Timing
========

Slack at each step is compared below. The flow's figures come from one
session with both corners loaded, the routed ones from
``report_final.tcl``, one session for each corner, on the SPEF of the
final report.

.. table:: Worst slack by step (ps)

   ==============================  ===========  ===========  ====================
   Step                            Setup WNS    Setup TNS    Hold WNS
   ==============================  ===========  ===========  ====================
   Placement, ideal clock, SS      -0.6         -1.7         +9.5 at SS
   Tree, after repair              -8.0         -8.0         +9.9, both corners
   Global route, after repair      -22.5        -35.1        +9.6, both corners
   Routed, extracted, SS           -4.2         -4.2         +25.5 SS, +5.7 FF
   Routed, after ``eco.tcl``, SS   +1.0         0.0          +25.5 SS, +5.7 FF
   ==============================  ===========  ===========  ====================

Setup at FF is +328.8 ps. The repair after the tree
added 762 hold buffers, and the one at global route 47 more.

One endpoint failed after routing, ``g_lane[2].u_lane/term_t[23]``, with
the next at +17.2 ps. Its path starts at the broadcast register
``norm_t_probability[2]``, whose clock arrives at 177 ps at SS, 47 ps
after that of the capture flop, and runs through 30 cells of the weight
term. The capture flop and five gates of the lane's side inputs were still
LVT or RVT. ``eco.tcl`` swapped them to SLVT on the routed database, which
needs no new wires:

.. code-block:: text

   worst slack max -4.2
   Round 1: 6 cells swapped, worst slack 1.0 ps
   Round 2: 0 cells swapped, worst slack 1.0 ps

Every cell of that path is now SLVT, so the last 1 ps is all the margin
that swaps can give. A larger margin needs a copy of
``norm_t_probability`` in each lane, as the placement record proposed for
the other broadcast registers.

The tool's lines of the routed tile at SS and FF:

.. code-block:: text

   Corner SS
   Design area 3554 um^2 71% utilization.
   worst slack max 1.0
   tns max 0.0
   worst slack min 25.5
   Cells 29145, area 3525.8 um2, SLVT 4063 (13.9%)

   Corner FF
   worst slack max 328.8
   worst slack min 5.7

4 Routing
=========

Global routing finished without overflow, with M2 and M3 at 37% and 44%
of their capacity and M4 to M6 at 6% or less. Detailed routing converged
in seven iterations (5,054, 413, 233, 6, 2, 2 and 0 violations) and took
23 minutes. The flow's antenna check found nothing (ASAP7 has no antenna
rules, and the platform has no diode cell), and 24,006 filler and decap
cells fill the rows.

.. code-block:: text

   Total           673481        145559           21.61%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 84221 um.
   Total number of vias = 245291.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 24006 filler instances.

5 Sign-off
==========

The whole sign-off ran on ``6_final.odb``, ``6_final.gds`` and
``1_2_yosys.v`` at the paths that ``signoff/tva_tile.toml`` names, and
ended in SIGNOFF FAIL. Every check that the layout and the netlists decide
passed. The one real miss is the branch coverage of the bench, and every
other failure is a row of the pending list whose check now passes. The
figures of the run are given below.

.. table:: Sign-off figures

   =================================  ==============================
   Figure                             Value
   =================================  ==============================
   Setup slack, func, SS / TT / FF    +1.0 / +244.3 / +377.0 ps
   Hold slack, func, SS / TT / FF     +25.5 / +12.6 / +5.7 ps
   Setup slack, shift, SS             +2,733.7 ps
   Clock latency (mean, SS)           166 ps
   Clock skew, port skew              14.8 ps, 5.8 ps
   Clock slew                         18.9 ps
   Placed cells, cell area            29,145, 3,525.8 um2
   Utilisation                        71.4%
   Wire length, vias                  84,221 um, 245,291
   Router and deck markers            0 and 0 (10,876 stock)
   Power, workload                    7.38 mW
   Static IR drop                     0.44% (3.1 mV)
   Branch coverage                    89.89% (80 of 89)
   =================================  ==============================

The first sign-off run failed routing, drc and lvs: 7,648 Min_Area
markers on M2 among 9,600 from the router's checker, 16,982 V1.M2.EN.2
and about 950 corner-spacing markers from the deck. ``eco.tcl`` had
extracted parasitics in the session that wrote the database back, and
``extract_parasitics`` drops the router's patches. The extraction now runs
in a session of its own (``extract.tcl``), and the second run found no
marker.

The failing items of the second run and their causes are listed below.

.. table:: Sign-off misses

   ===================================  ==========================================================
   Item                                 Cause
   ===================================  ==========================================================
   coverage: branches 89.89% (90)       The bench leaves 9 branches of ``tva_lane.sv`` unused
                                        (lines 225 and 279 to 281 among them).
   pending/* in 19 checks               Rows of the pending list written before routing, for
                                        gatesim, equiv, rtl, structure, crossings, placement,
                                        macros, grid, routing, antenna, power, ir, drc, lvs,
                                        corners, parasitics, slack, clocks and electrical. Each
                                        check passes, so each row must go.
   record (open)                        ``runs/signoff.csv`` has no row for the tile, which needs
                                        a run with ``--record``.
   ===================================  ==========================================================

6 Not checked
=============

The setup margin at SS is 1 ps, so a change of extraction or of the
libraries can turn it negative. The tile's Liberty holds its latency from
the routed database, and the top has not yet been timed flat against it.
No shift simulation ran through the scan chains. The stages up to
placement hash ``flow/common/scan_stitch.tcl``, which changed after this
run, so the next ``make`` places the tile again.
