=============================================================================
Layout of the top on the fixed netlist, runs top-eco-19 to top-eco-23
=============================================================================

1 Starting point
================

Run top-eco-17 built the top on the netlist with the node register and
reset fixes through detailed routing, and its ECO stage did not finish:
the structure pass put 1,776 buffers on tile inputs and cut 15 clock
leaves after routing, and the incremental route of those changes did not
converge (run top-eco-17, section 3). These runs went on in the same
build folder, with the tile's stages and the top's synthesis unchanged.

2 Slew limit at the tile inputs, run top-eco-19
===============================================

The tile's timing model has scalar checks, written with no input slew,
and carried no slew limit at its inputs, so no repair before routing saw
the edge that a top net hands to a tile. The node registers each drive
one input of four tiles, and after routing those nets read up to 480 ps
at a tile pin. The views that the top's flow and sign-off read (the tile
flow's ``views.tcl``) now give each input but ``clk`` a limit of 110 ps;
the hand-off views are unchanged. The ECO's structure pass buffers tile
inputs over 100 ps, under the limit that sign-off now holds them to.

.. table:: Top from the floorplan on, runs top-eco-17 and -19

   ==========================  ===============  ===============
   Figure                      top-eco-17       top-eco-19
   ==========================  ===============  ===============
   Placement's slew repair     166 nets, 299    725 nets, 848
                               buffers          buffers
   Placement (ideal clocks)    0.0 ps           +1.0 ps
   Tree stage, SS and FF       +7.0, +14.8 ps   +5.1, +14.5 ps
   Global route                -20.2, +12.4 ps  -0.6, +12.2 ps
   Detailed route, extracted   -14.3, -13.4 ps  -10.4, -2.3 ps
   Worst tile input slew       479.9 ps         129.0 ps
   Structure pass              1,776 tile       55 tile buffers,
                               buffers, 15      18 leaves cut
                               leaves cut       (25 copies)
   ==========================  ===============  ===============

Run top-eco-19's detailed route took 29.9 minutes and ended with no
violation. Its structure pass changed 80 cells, and 218 nets were routed
again: 1,767 violations after the router's sweep, then 883, 32, and 22
after 12 repair steps. The fallback sent the 16 nets named in them back
to routing with their guides (133, then 33 after 8 steps), and the last
fallback took the signal wires off and routed every guide. That route did
not start afresh: it read 143 violations after its first iteration, so
the router had kept its own copy of the wires, and it stayed at 44 to 54
for over 40 iterations. The run was stopped 116 minutes into the ECO
stage, 86 minutes after its detailed route. Of the 44 violations, 43 lay on clock nets: shorts between the
feed nets of cut leaves (``clknet_4_0__leaf_clk_trunk_regs`` and others)
and the new leaves at the left edge of ``g_track_buffer[3]``'s memory,
and at registers of segment 3 and the loader's descriptor leaves. One lay
on a tile input buffer's net.

3 Where the clock leaves are cut, runs top-eco-20 to -23
========================================================

The cut moved out of the ECO so that the first detailed route carries the
new leaves.

.. table:: Clock leaf cut before routing

   ===========  ======================  ==========  =========  ==========  =================
   Run          Cut                     Leaves,     Global     Global      Result
                                        copies      route      route hold
                                                    setup
   ===========  ======================  ==========  =========  ==========  =================
   top-eco-20   global route, after     21, 29      -54.1 ps   +0.4 ps     stopped at the
                the setup repair                                           gate (-25 ps)
   top-eco-21   global route, before    21, 29      -134.9 ps  -14.7 ps    setup repair
                the setup repair                                           stopped, EST-0104
   top-eco-22   tree stage, from 45 ps  11, 15      n/a        n/a         stopped by hand
   top-eco-23   tree stage, from 30 ps  35, 42      +5.0 ps    +15.0 ps    passed
   ===========  ======================  ==========  =========  ==========  =================

In run top-eco-20 the only misses were ``segment_key[5]`` and
``segment_key[4]`` of segment 3 (-54.1 and -52.2 ps), whose leaf the cut
had made faster after the setup repair had run. In run top-eco-21 the
repair after the cut stopped at once with EST-0104 (inconsistent
parasitics state), since the cut edits the database directly while the
estimate follows global route. In the tree stage the wires are estimated
from placement, and the cut ran without error. There the estimate read
leaves lower than extraction: from 45 ps it found 11 of the 18 leaves
that run top-eco-19 cut after routing, so run top-eco-22 was stopped and
the threshold set to 30 ps. Only a leaf whose sinks span more than 25 um
gets copies. The tree stage of run top-eco-23 then read +5.5 ps of setup
at SS and +14.5 ps of hold at FF.

4 Detailed route and ECO of run top-eco-23
==========================================

The detailed route took 24.7 minutes and ended with no violation (7,269
after the first iteration). On its extracted wires, with both corners in
one session, setup read +4.4 ps and hold -23.4 ps, with 47.0 ps of slew
at a register clock pin (114.5 ps in run top-eco-19) and 135.0 ps at a
tile input. 78 pins were over their slew limit, 19 of them tile inputs
over 110 ps, before the ECO's repair pass. ``runs/top-eco-23-route.png``
shows this routed top (``5_2_route.odb``), drawn by ``flow/top/image.tcl``
as in the run records, section Pictures.

The structure pass cut one leaf, ``clknet_leaf_187_clk_trunk_regs`` at
47.0 ps, with one copy, and buffered 61 tile inputs; 147 nets were routed
again. The incremental route went from 1,202 violations after the sweep
to 580, 18 and 11, and stayed at 11 for four steps. The fallback routed
the six nets named in them again with their guides, and stayed at 20.
Nine of the 11 were shorts between the leaf's feed
(``clknet_4_0__leaf_clk_trunk_regs``), the leaf itself and the left edge
of ``g_track_buffer[3]``'s memory, on M1 to M4; two lay between tile
input buffer nets and their neighbours. The run was stopped before the
last fallback, which in run top-eco-19 did not converge.

5 ECO of run top-eco-24
=======================

Run top-eco-24 repeats the ECO stage on run top-eco-23's global route,
with the structure pass cutting leaves only over 50 ps: after the cut in
the tree stage, the worst leaf read 47.0 ps against the specification's
limit of 60 ps, so the pass has only the tile inputs to buffer.

Its detailed route had the same inputs as run top-eco-23's and gave the
same figures. The structure pass cut no leaf and buffered 61 tile inputs,
and 144 nets were routed again: 1,194 violations after the sweep, then
569, 10 and 2, and 2 for four more steps. The fallback on the four nets
named in them went from 28 to the same two shorts on M2, both beside the
tiles' edges that face the band, at x = 157 um:

- at (157.28, 100.01) between ``net9434`` and ``net9549``;
- at (157.16, 148.81) between ``net9948`` and the tile input buffer's
  net ``eco_tile_input_net_415685``.

The run was stopped before the last fallback, 55 minutes into the ECO
stage.

6 The ECO's route fallback of commit d0c618c
============================================

The last fallback, which took off every signal wire and routed all
guides, did not start afresh in run top-eco-19, so it is gone. When the
nets named in the violations do not clear them, the second and third
tries now also free every net of the standard cells within 5 and then
10 um of each violation. On run top-eco-23's routed top with run
top-eco-24's report those are 189 and 567 nets. Runs top-eco-25 to
top-eco-27 ran it in the ECO (record ``runs/top-eco-25.rst``).

7 Not reached
=============

No run reached the ECO's repair, timing and hold passes, the final stage,
the hand-off views, the top's sign-off or the own checks on the new top.
The tile was not changed, and its sign-off of run tile-signoff-12 stands.
