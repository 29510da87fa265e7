==========================================
Top placement, run 1
==========================================

1 Run
=====

The top ``tva`` was synthesized with the tile as a black box, floorplanned
around sixteen placed tiles and eight SRAMs, and placed through global and
detailed placement at full size. The command was

.. code-block:: text

   make -f flow/top/top.mk top-place TOP_TILE_DIR=build/top/tile_views

where ``build/top/tile_views`` is a copy of the tile's abstract LEF and its
SS, TT and FF Liberty, taken from the tile flow at placement, so that the top
kept one set while the tile was being rebuilt. The tile outline in that copy
is 68.202 x 102.33 um. The RTL was the working tree after its last change
before the run. Timing was read at SS alone, with ideal clocks and
parasitics estimated from placement, by ``flow/top/report_place.tcl``.

2 Floorplan
===========

The floorplan follows from the tile outline, as listed below.

.. table:: Floorplan

   ==========================  ===================================
   Item                        Value
   ==========================  ===================================
   Die                         623.808 x 265.680 um (2.35:1)
   Band                        50.22 um, from y 108.00 to 158.22
   Tile pitch, channel         77.76 um, 9.558 um
   North row                   8 tiles, MX, pins down
   South row                   8 tiles, R0, pins up
   Track buffers, seed memory  MY, pins east, west of the hub
   Result and vertex memories  R0, pins west, east of the hub
   Rows                        922 row pieces, all in the band
   Taps                        1,388 end caps and 1,311 taps
   ==========================  ===================================

``scripts/check_floorplan_top.py`` passed every check on the placed
database, and ``check_power_grid`` found every shape of VDD and VSS
connected. An early sign-off run on the placed database, with the same copy
of the tile views, passed lock, placement (taps), exceptions, constrained and
sdc, with the unstitched scan inputs noted.

3 Results
=========

The tool's own lines at SS are given below.

.. code-block:: text

   Design area 118305 um^2 72% utilization.
   worst slack max -36.6
   tns max -1939.5
   worst slack min 14.1
   Cells 15216, flops 3055, clock gates 12, SLVT 1221 (8.0%)
   [INFO GRT-0018] Total wirelength: 443787 um
   Total          7791655        716225            9.19%             0 /  0 /  0

The design area counts the tiles and SRAMs (115,800 um2), so the band's own
cells take about 2,500 um2. Synthesis gave 13,815 cells, against the
specification's estimate of 15,000.

Two placements were made. The first ran on the RTL of the hour before, and
the second followed a change to the hub, sequencer, package and tile, which
the content stamps picked up on their own.

.. table:: Placed timing at SS

   ============================  ==============  ==============
   Figure                        Earlier RTL     This run
   ============================  ==============  ==============
   Worst setup slack             -31.6 ps        -36.6 ps
   Total negative slack          -322.4 ps       -1,939.5 ps
   Failing endpoints             36              67
   Worst hold slack (ideal)      +30.4 ps        +14.1 ps
   Global route overflow         0               0
   ============================  ==============  ==============

Both meet the goal of -47 ps at placement.

4 Worst paths
=============

Every failing endpoint is a bit of the result output register. The path
starts at ``res_ready``, which enables ``u_streamer.res_data``,
``res_type`` and ``res_last`` directly, and has 398 ps inside the block after
the 515 ps budget and the uncertainty.

.. code-block:: text

   515.0  515.0 v input external delay
    60.9  575.9 v res_ready (in)
    60.8  636.7 v wire5042/Y (BUFx12f_ASAP7_75t_R)
    67.4  704.1 ^ _15593_/Y (NOR2x1_ASAP7_75t_R)
    51.4  755.5 v _15616_/Y (NOR2x1_ASAP7_75t_R)
    47.9  803.3 v place5229/Y (BUFx6f_ASAP7_75t_L)
    94.4  897.7 v _16014_/Y (OA211x2_ASAP7_75t_R)
    21.8  919.5 ^ _16015_/Y (AOI21x1_ASAP7_75t_R)
           919.5   u_streamer.res_data[20]$_DFFE_PP_/D
   -36.6   slack (VIOLATED)

The logic is short (``load`` and ``pop`` in ``tva_streamer``, then the
enable mux of 67 flops). The cost is distance: the output register was
placed at x = 421 um, 200 um from the east edge, drawn west by the output
queue and the result memories, so 122 ps go to the wire and its buffer before
the first gate. In the earlier placement the loader's saturating
``reserved_count`` increment into ``descriptor0`` and ``descriptor1`` was
also 32 ps short. It passes in this run.

No path of the hub, the reciprocal or the segment nodes fails.

5 Segment nodes
===============

The nodes were left to the placer. Their registers ended up as listed below,
against the channel between the two tile columns that each node serves.

.. table:: Segment node registers

   ====  =========  ===========  ===========
   Node  Registers  Mean x (um)  Target (um)
   ====  =========  ===========  ===========
   0     278        172.2        78.0
   1     225        285.9        233.9
   2     225        382.4        389.9
   3     288        459.9        545.8
   ====  =========  ===========  ===========

Nodes 1 and 2 sit close to their targets. Nodes 0 and 3 are drawn about
90 um toward the hub, because each register has its one fan-in from the hub
and its tile loads spread over 150 um, and the tile ports have hundreds of
picoseconds of slack, so timing does not pull them out. Fences were tried:
an inclusive region is treated as exclusive by the global placer, which then
ran out of room (GPL-0301), and exclusive fences of 40 um holding the nodes'
registers made it diverge at its first iteration (GPL-0304), also with a
smaller initial density penalty. The nodes are therefore placed by their
connections alone.

6 Faults met on the way
=======================

Trial floorplans with a provisional tile outline, before the tile views
existed, found the faults below. Each fix is in the flow.

.. table:: Flow faults and fixes

   ============================================  ==============================================
   Fault                                         Fix
   ============================================  ==============================================
   STA-0171 reading the netlist: slang left      ``synth_canonicalize.tcl`` drops the
   the black-boxed tile's parameters on each     parameters, and the tile Liberty stays out of
   instance                                      synthesis
   DPL-0036, 52 cells: the global placer put     Hard blockages over every area without rows
   port buffers over tiles and logic over the    (``blockages.tcl``), and a displacement limit
   track buffer cluster                          of 60 um for the cluster's width
   MPL-0065: the macro placer's fit check        Blockages made after tapcell, not in the
   counts hard blockages                         floorplan script
   DPL-0004, 1,145 taps off rows: the            Pin faces held by soft blockages, and a row
   legalizer reads a partial blockage as a       halo of 4.5 um above and below the memories
   full one                                      to remove the strips too thin to use
   ============================================  ==============================================

7 Not done or not checked
=========================

* The top's own 16 chains are not stitched. ``scan_stitch.tcl`` takes every
  ``scan_in`` port as a chain, and at the top 128 of them lead to the tiles.
* No clock tree, no timing repair after placement and no hold repair. Hold
  and port budgets are read with ideal clocks, so they say little yet.
* Timing inside a tile is not seen, and the tile views were taken before the
  tile's last RTL change.
* The SRAMs have a typical view only, so their figures are estimates.
* IR drop was not analyzed.
* The congestion figure is a global route of the placed band without a
  clock tree.
