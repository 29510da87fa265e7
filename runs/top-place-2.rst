==========================================
Top placement, run 2
==========================================

1 Run
=====

The top ``tva`` was placed again around the three-lane tile. The tile's
placed views (``tva_tile.lef`` at 59.4 x 89.1 um and its SS, TT and FF
Liberty) were copied to ``build/top/tile_views_l3``, and every stage ran
with that copy:

.. code-block:: text

   make -f flow/top/top.mk top-place TOP_TILE_DIR=build/top/tile_views_l3

The die follows from the tile outline, so the floorplan and placement ran
in full. Five placements were made. The first used the run-1 flow and
netlist unchanged, the later ones added the changes below, and the figures
are from the last. From the fourth on, the RTL was that of commit e704617,
whose streamer resets the result type and last flag, so synthesis ran
again and gave 3,057 flops against 3,055. Timing was read by ``flow/top/report_place.tcl`` at SS
alone, with ideal clocks and parasitics estimated from placement.

2 Floorplan
===========

The floorplan derived from the new tile outline is listed below.

.. table:: Floorplan

   ==========================  ==============================================
   Item                        Value
   ==========================  ==============================================
   Die                         554.688 x 239.760 um (2.314:1)
   Band                        50.22 um, from y 95.04 to 145.26
   Tile pitch, channel         69.12 um, 9.72 um
   Track buffers               MY, x 99.8 to 177.0, between nodes 0 and 1
   Seed memory                 MY, x 248.0 to 264.7, west of the hub
   Result memories             R0, x 493.3 to 501.7 and 505.0 to 513.4
   Vertex memory               R0, x 516.7 to 533.4
   Streamer stretch            20 um, from the vertex memory to the core edge
   Band rows                   17,730 um2
   ==========================  ==============================================

``make -f flow/top/top.mk top-check`` passed all 17 checks on the placed
database. Among them were the aspect (2.314:1 against 2.3:1 within 0.1),
the channels (9.720 um in both rows, at most 10 um) and the memory pins
facing the hub.

3 Result output register
========================

With the three-lane die and the run-1 floorplan, ``res_ready`` met timing
(the worst ``res_data`` endpoint had +40.1 ps), but the cause of the run-1
failure was still present. The output register ``u_streamer.res_data``,
``res_type`` and ``res_last`` sat at a mean x of 474.8 um, 80 um from the
east edge. The streamer reads the vertex memory, which was placed just
east of the hub, and the result memories, which were placed between nodes
2 and 3. Its 264 queue registers settled between the two, and they drew
the output register west with them.

The memories now follow the band order of the architecture: hub, result
memories, vertex memory, streamer, result pins. The vertex memory stands
20 um from the core's east edge, and the two result memories stand west of
it, each with the usual 3.456 um pin gap. All three stay in R0, with their
pins facing the hub. The streamer then has only eastward pulls, and its
output register lies 7.1 um from the edge.

.. code-block:: text

   Result output register: 66 flops, mean x 547.5 um, 7.1 um from the east edge
   515.0  515.0 v input external delay
   ...
          56.8   slack (MET)

The constraint on ``res_ready`` is unchanged.

4 Segment nodes and hub
=======================

The global placer draws nodes 0 and 3 toward the hub, because each
register has its one fan-in from the hub and its tile loads spread over
two columns. Moving the memories east also drew the hub 60 um east, to a
mean x of 338.5 um. Fences had already failed in run 1.

``flow/top/segment_place.tcl`` now runs after global placement. Each node
owns its named registers and clock gates, and every logic cell whose
fan-out cone reaches only those and the inputs of its own four tiles. The
hub owns the ``u_hub`` registers and their cones in the same way. Each
group is shifted as one piece until the mean x of its registers lies on
its channel. Cells that would leave the core stop at its edge, and the
shift is then found again. The resizer and the detailed placer run on the
moved cells as usual. A variant that also clamped each node into the span
of its two columns packed node 3 against the east memories. Its compare
path then had only +0.8 ps after repair, so the plain shift was kept.

The register positions are listed below, against the channel targets.

.. table:: Segment node and hub registers

   =====  =========  ==============  ===========  ===========
   Group  Registers  Mean x, stock   Mean x (um)  Target (um)
   =====  =========  ==============  ===========  ===========
   0      278        162.4           73.9         69.4
   1      225        256.1           207.7        207.7
   2      225        333.0           345.7        345.9
   3      288        390.7           483.8        484.2
   Hub    847        338.5           276.9        276.8
   =====  =========  ==============  ===========  ===========

The stock column is the first placement of this record for the nodes, and
the run before the hub was moved for the hub. Every group is on its
target before legalization, which then moves node 0 by 4.5 um.

5 Setup repair
==============

The moved nodes leave long wires to the hub, and the resizer buffers those
wires only for slew. ``flow/top/place_repair.tcl`` runs as
``POST_DETAIL_PLACE_TCL`` in the same way as the tile's own. It runs
``repair_timing`` for setup, then the detailed placer with the flow's
displacement limit, and then mirror optimization. Before repair, 14
endpoints failed by up to 14.2 ps (TNS -121.4 ps, worst at
``u_hub.sum_none``). The repair resized four cells and left none failing.

6 Results
=========

The tool's lines at SS are given below.

.. code-block:: text

   Design area 91390 um^2 70% utilization.
   worst slack max 6.1
   tns max 0.0
   worst slack min 12.9
   Cells 15613, flops 3057, clock gates 12, SLVT 1610 (10.3%)
   Total          6908630        873292           12.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 536985 um

The design area counts the tiles and memories (88,914 um2). The band's own
cells take 2,393 um2, which is 13.5% of its rows.

Run 1, the stock flow on the three-lane views, and this run are compared
below.

.. table:: Placed timing and size at SS

   ==============================  ==============  ==============  ==============
   Figure                          Run 1, L=4      Stock, L=3      This run, L=3
   ==============================  ==============  ==============  ==============
   Die (um)                        623.8 x 265.7   554.7 x 239.8   554.7 x 239.8
   Worst setup slack               -36.6 ps        +30.9 ps        +6.1 ps
   Total negative slack            -1,939.5 ps     0               0
   Failing endpoints               67              0               0
   Worst hold slack (ideal)        +14.1 ps        +14.0 ps        +12.9 ps
   Worst ``res_data`` endpoint     -36.6 ps        +40.1 ps        +56.8 ps
   Output register from east edge  200 um          80 um           7.1 um
   Cells                           15,216          15,050          15,613
   SLVT share                      8.0%            8.1%            10.3%
   Global route overflow           0               not kept        0
   ==============================  ==============  ==============  ==============

The stock run had more setup slack, because its nodes sat near the hub.
The placement goal of -47 ps is met in every column except run 1's. With
the groups moved, the SLVT share rose to 10.3%, against the limit of 25%.
The global route needed its extra iterations to remove overflow, and its
wirelength rose from 504,237 um with the nodes near the hub to 536,985 um.

7 Worst paths
=============

The worst path is inside the loader. The saturating ``reserved_count``
increment, which was 32 ps short in an earlier run-1 placement, is now the
worst path. The loader's registers span x 74 to 481 um, so five buffers on
the path take about 280 ps.

.. code-block:: text

   Startpoint: u_loader.fill_select$_SDFFE_PN0P_
   Endpoint: u_loader.reserved_count[14]$_SDFF_PP0_
      98.1  579.4 ^ place4444/Y (BUFx6f_ASAP7_75t_L)
    ...
             878.7   data arrival time
               6.1   slack (MET)

The node paths into the hub's four-way sum (``u_hub.sum_none``,
``sum_weight``) follow at +15.3 ps. With node 0 at 1/8 of the width, the
first 256 ps of such a path go to the clock-to-output of
``segment_key`` and two wire buffers, ahead of about 610 ps of logic in the
hub. These paths and the loader's are the ones to watch once the clock
tree exists.

8 Scan enable
=============

The functional SDC keeps a multicycle on ``scan_en`` in the flow, with
five cycles for setup and four for hold. Sign-off holds ``scan_en`` at 0
in ``func`` and at 1 in ``shift``, so sign-off never times its
transition. The flow must leave ``scan_en`` free, so that the shift paths
get hold repair. It is then timed as an ordinary input with 425 ps outside
the block. It drives the scan select of 3,057 flops, the test enable of
every clock gate, the memory chip-enable gating and the ``scan_en`` pin of
all 16 tiles. The tile's SS Liberty gives that pin a setup of 350 ps, so
a single cycle would leave 941 - 28 - 425 - 350 = 138 ps to reach tiles up
to 520 um away. On this placement with the multicycle removed, 2,820
endpoints fail by up to 656.8 ps. With the multicycle in place, the worst
``scan_en`` setup slack is +3,107 ps and its hold slack is +96.1 ps.

The multicycle assumes a test procedure in which ``scan_en`` is launched
by a clock edge and changes at least five cycles of 941 ps (4,705 ps)
before the first shift or capture edge that uses it, with no clock edge in
between. A shift clock of 5 ns meets this with one period. An at-speed
capture needs a pause of at least five cycles after ``scan_en`` falls.
Launch on shift is not supported. The four-cycle hold keeps the hold
check at the launching edge. These conditions must go into the
integration notes.

9 Early sign-off
================

The early sign-off run used a copy of ``signoff/tva.toml`` whose tile
entry points to ``build/top/tile_views_l3``, because the tile's own views
are being rebuilt:

.. code-block:: text

   signoff run build/top/tva-l3.toml --early build/top/results/asap7/tva/base/3_place.odb \
       --out build/signoff/early-top-place -j 4

The run passed every check that an early run makes, with the verdict
SIGNOFF PARTIAL (5 passed):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
         note: only taps were judged, by the rows and by the 15637 of 15637 cells that lie on one
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
         note: 3057 scan pins have no driver yet, which only an early run allows
   PASS  sdc          20 of 20 items passed
   figures: timed_endpoints=11688 exceptions=2 excepted_endpoints=0

The two exceptions are the case analysis on ``scan_en`` in ``func`` and
in ``shift``. Sign-off reads the functional SDC with ``SIGNOFF_MODE`` set,
so the flow's multicycle does not reach it.

10 Not done or not checked
==========================

* The top's own 16 chains are still not stitched, so 3,057 scan inputs
  have no driver and shift timing is not seen.
* No clock tree and no hold repair. The hold and port figures are read
  with ideal clocks.
* Timing inside a tile is not seen, and the tile views carry no clock
  latency yet.
* The SRAMs have a typical view only.
* IR drop was not analyzed.
* The congestion figure is a global route of the placed band, without a
  clock tree.
* The hub's position is reported by a separate query, not by
  ``report_place.tcl``.
