==========================================
Top clock tree and routing, run 1
==========================================

1 Run
=====

The top ``tva`` was placed again with its own scan chains stitched, given a
clock tree with timing repair at both corners, and sent to global and
detailed routing. Every stage ran with the placed tile's views in
``build/top/tile_views_l3``:

.. code-block:: text

   make -f flow/top/top.mk top-route \
       TOP_TILE_DIR=build/top/tile_views_l3 TOP_LATE_CORES=8 \
       TILE_GDS=build/top/tile_views_l3/tva_tile.gds

``TOP_LATE_CORES`` sets the threads of the tree, routing and final stages.
``TILE_GDS`` names a copy of the routed tile's GDS, taken when the tile
flow wrote it, for ``top-final``, which was not reached. The RTL was that of the placement in run 2, and synthesis
ran again because the flow's settings changed. Timing after the tree is
read by ``flow/top/report_timing.tcl`` in one session for each corner, with
propagated clocks and parasitics estimated from placement.

2 Scan chains
=============

``flow/common/scan_stitch.tcl`` runs after the segment nodes and the hub
have been moved (``flow/top/global_place.tcl``). With ``SCAN_CHAINS`` at 16
it takes only ``scan_in[0]`` to ``scan_in[15]``, and it skips every scan
input that already reaches a tile pin. With ``SCAN_STITCH_ORDER`` set to
``ports``, the flops are cut into eight columns in x, one for each pair of
port columns, and each column is cut in y between its north chain (0 to 7)
and its south chain (8 to 15). A chain runs out along the west half of its
area and back along the east half, so both ends lie near its ports.

The chain lengths are listed below.

.. table:: Top scan chains

   ===================  ==========  ===============
   Chains               Flops each  Ports
   ===================  ==========  ===============
   0 to 6               192         north
   7                    185         north
   8 to 14              192         south
   15                   184         south
   ===================  ==========  ===============

All 3,057 flops are on a chain, and no chain reaches the limit of 450. The
default settings give the tile exactly the chains that it had before: on
the tile's placed database, the old and new scripts connect every scan
input to the same net.

With the chains, the global route of the placed band grew from
536,985 um to 630,964 um, and setup at placement fell from +6.1 ps to
+0.8 ps.

3 Clock tree
============

The tree is built by the stock tree builder with the settings below.

.. table:: Tree settings

   ===============================  ================================================
   Setting                          Value
   ===============================  ================================================
   Buffers                          BUFx12 SLVT, one every 80 um at most
   Clock wire estimate              M5 (19 ohm/um) in place of 51 ohm/um
   Root                             one BUFx12 at the band's west end, 5 um
                                    from the core edge, level with the west pins
   Clock gates                      ICGx1 RVT swapped for ICGx4 SLVT
   Obstruction avoidance            off, legalizer reach 60 x 30 um
   Memory clock pins                off during the build, then on the leaf net
                                    whose registers lie nearest
   Tile clock pins                  off during the build, then one BUFx12 a
                                    tile, driven from two levels above the
                                    nearest leaf
   ===============================  ================================================

Each setting answers a fault of an earlier build. The clock pin lies 90 um
below the nearest row, so a tree rooted at the pin left buffers that the
legalizer could not place (DPL-0036). The tree builder's obstruction
avoidance moved branch buffers off the track buffer cluster to the die's
north edge, and the stock legalizer reach of 27 um could not take them
off that cluster, which has 77 um without rows. The tile views give a
clock tree path of 0 to 251 ps and a clock pin of 178 fF, which is the
unbuffered clock net of the placed tile. Balanced to that path, the tiles'
branch took 203 delay buffers and reached up to 2 ns. Without the tree
builder's allowance for gated subtrees, an ICGx1 driving its own subtree
took 175 ps with a slew of 374 ps, and put its registers up to 190 ps
after the rest. The hold repair of that build reached the resizer's limit
at 3,796 buffers (RSZ-0060).

The arrivals on the built tree are listed below, midway between early and
late arrival of the rising edge.

.. table:: Clock arrivals after the tree (ps)

   ======================  =====  =====  =====  =====  ======  ==========
   Pins                    Count  Mean   Min    Max    Spread  Off mean
   ======================  =====  =====  =====  =====  ======  ==========
   Tile clock pins, SS     16     486.5  469.5  505.5  36.0    19.0
   Memory clock pins, SS   8      504.1  476.7  544.6  67.9    40.5
   Registers, SS           3,057  460.7  438.3  504.6  66.3    43.9
   Port registers, SS      144    468.4  449.1  490.3  41.3    22.0
   Tile clock pins, FF     16     344.8  328.0  362.8  34.8    18.0
   Memory clock pins, FF   8      359.9  333.9  396.3  62.4    36.3
   Registers, FF           3,057  322.2  303.7  362.5  58.8    40.3
   Port registers, FF      144    331.7  313.5  354.0  40.5    22.3
   ======================  =====  =====  =====  =====  ======  ==========

The port registers are those of ``trk_*``, ``res_*`` and ``rst_n``. They
stay within 22.3 ps of their mean at both corners, inside the 25 ps of the
specification, although they do not sit on mirror-image leaves. The tile
pins reach 505.5 ps at SS against the 360 ps that the specification
allows. The tool's skew reports add the view's 251 ps of clock tree path to
the tile pins, so they read far higher than the registers' own spread:

.. code-block:: text

   Clock clk
     494.7 source latency u_skid_buffer.count[0]$_SDFF_PN0_/CLK ^
    -259.2 target latency u_loader.u_descriptor1_gate/CLK ^
   ...
     243.5 setup skew        (SS session)
    -209.7 hold skew         (SS session)

4 Timing after the tree
=======================

The SDC is read again on the built tree, so the port budgets count from the
register ``g_segment[0].u_segment.segment_rd[21]``, the one nearest the
mean arrival. Setup and hold are then repaired at SS and FF together, with
margins of 5 ps and 15 ps. The tool's lines before and after repair, in the
session with both corners, are:

.. code-block:: text

   worst slack max -66.9
   tns max -1365.2
   worst slack min -88.8
   tns min -13510.6
   [INFO RSZ-0051] Resized 62 instances: 25 up, 0 up match, 0 down, 37 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1812 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2173 hold buffers.
   worst slack max -3.8
   tns max -11.3
   worst slack min 12.6
   tns min 0.0

The figures of each corner alone are listed below.

.. table:: Timing after the tree

   =========================  ==========  ==========
   Figure                     SS          FF
   =========================  ==========  ==========
   Worst setup slack          -3.1 ps     +122.2 ps
   Total negative slack       -15.8 ps    0
   Worst hold slack           +23.5 ps    +12.6 ps
   Cells                      19,069      19,069
   SLVT share                 10.7%       10.7%
   Max slew violations        13          0
   =========================  ==========  ==========

The failing endpoints are two tile chain outputs and eight bits of the
result output register. A tile's ``scan_out`` leaves its clock pin after
263 ps in the view, with an input slew of 270 ps on that pin, and has
515 ps outside the block in ``func``:

.. code-block:: text

   522.9  522.9   clock network delay (propagated)
   262.8  785.7 ^ g_segment[0].g_tile[1].u_tile/scan_out[7] (tva_tile)
    34.0  819.7 ^ output351/Y (BUFx12f_ASAP7_75t_SL)
    71.0  890.7 ^ scan_out[31] (out)
          887.7   data required time
           -3.1   slack (VIOLATED)

The slew on the tile pin comes from its 178 fF, and the routed tile's
views will show a much smaller pin. The 13 slew violations are signal
nets at placement estimates, which the repair at global route takes up.

5 Routing
=========

Global routing needed 28 of its 30 extra iterations to remove the
overflow, as the placement did:

.. code-block:: text

   Total          6908569       1135624           16.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 700067 um

The flow's repair after global routing then buffered long nets for slew.
The resizer's own legalizer keeps the stock reach of 27 um and stopped on
32 of the new ``wire*`` buffers:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0034] Detailed placement failed on the following 32 instances:
   [ERROR DPL-0036] Detailed placement failed.

That legalizer cannot be given the placement's reach from a hook, so the
repair at global route was skipped (``SKIP_INCREMENTAL_REPAIR``) in a
second run of the tree and routing stages. The tree came out exactly as
before, and global routing again ended without overflow after 28 extra
iterations. ``flow/top/grt_check.tcl`` then stopped the stage, because
without that repair the routed wires leave the sequencer's command
register almost 2 ns short:

.. code-block:: text

   worst slack max -1920.7
   tns max -156530.1
   worst slack min -45.0
   tns min -3687.1
   u_sequencer.command_data[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1421.0 3341.7 -1920.7 (VIOLATED)
   u_hub.fwd_iz[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  475.5  430.5  -45.0 (VIOLATED)
   Error: global_route.tcl, 121 Timing at global route (setup -1920.7 ps, hold -45.0 ps) is outside -25.0 and 0.0 ps

Detailed routing was therefore not started. The long nets that the
resizer buffers at global route must get their buffers where rows exist,
either by repair with the placement's reach after the tree, or by a
global route that keeps them off the memory clusters. Neither was tried.

6 Not done or not checked
=========================

* Global routing has no overflow, but timing on its wires is not met, so
  detailed routing, DRC, antenna repair, fill, the final reports at SS
  and FF and the GDS were not reached, and no sign-off run was made.
* The tree is the stock builder's, rooted at one buffer at the band's
  west end. The planned buffered trunk from the pin and the H-tree in the
  band to the segment nodes and tile column pairs are not built, and the
  tile pins arrive at 505.5 ps at SS against the planned 360 ps.
* The tiles hang on the register tree, level with the top's registers,
  because their views carry the placed tile's unbuffered clock net rather
  than a tree. Once the routed tile's views give its real latency and pin,
  the tiles must be moved earlier by that latency.
* The port registers stay within 25 ps of their mean, but not by design:
  they are not on mirror-image leaves, and a new placement can break it.
* The skew over both levels is not known, since timing inside a tile is
  not seen.
* Only the functional SDC is repaired in the flow. Shift timing of the new
  chains is not reported, and the chains are not flushed in simulation.
* The 13 slew violations after the tree, and any from routed wires, are
  left to sign-off, because the repair at global route is skipped.
