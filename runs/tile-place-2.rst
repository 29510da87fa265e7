==================================
Tile placement at three lanes
==================================

1 Run
=====

The first tile synthesis at four lanes gave 32,097 cells, so sixteen tiles
and the top's own 11,013 cells came to about 525,000 against the estimate
of 447,000. ``LANES`` was set to 3 (commit 9214573), which gives 395,528,
and the tile was taken through placement and views again with the same
scripts (``make -f flow/tile/tile.mk tile-views`` at commit 99f331c). Timing was read by ``flow/tile/report_place.tcl`` on
``3_place.odb`` at SS with the functional SDC, ideal clocks and parasitics
estimated from the placement.

2 Results
=========

The results at three lanes are compared with the four-lane run below.

.. table:: Tile placement, four and three lanes

   ============================  ==================  ==================
   Item                          Four lanes          Three lanes
   ============================  ==================  ==================
   Synthesized cells             32,097              24,029
   Synthesized area (um2)        3,833.0             2,888.2
   Die (um)                      68.202 x 102.330    59.4 x 89.1
   Placed cells                  36,416              27,837
   Flip-flops, clock gates       2,502, 68           1,983, 53
   Utilization after placement   67%                 68%
   SLVT share                    7.6%                6.7%
   Setup WNS at SS (ps)          -0.5                -0.2
   Setup TNS at SS (ps)          -2.4                -0.7
   Hold WNS at SS, ideal (ps)    +9.5                +9.2
   ============================  ==================  ==================

The tool's own lines:

.. code-block:: text

   Design area 3390 um^2 68% utilization.
   worst slack max -0.2
   tns max -0.7
   worst slack min 9.2
   Cells 27837, flops 1983, clock gates 53, SLVT 1854 (6.7%)

The failing endpoints are the lane's difference, square and product
registers (``distance_t``, ``square_chi2``, ``term_z``) and the top bits of
the p z accumulator, each by 0.2 ps or less. The placement goal of -47 ps
is met with margin for the clock tree.

3 Not checked
=============

The clock tree, routing, hold repair, IR drop and a shift simulation of the
chains were not run. The abstract views come from this placed database with
ideal clocks, so the Liberty carries no tile clock latency yet.
