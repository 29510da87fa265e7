================================
Tile placement, first full run
================================

1 Run
=====

The tile ``tva_tile`` (four lanes) was taken from its RTL through detailed
placement and abstract views with OpenROAD-flow-scripts on ASAP7, by
``make -f flow/tile/tile.mk tile-views``. Timing was read by
``flow/tile/report_place.tcl`` on ``3_place.odb`` at SS (0.63 V, 100 C) with
``flow/tile/tva_tile_func.sdc``: 5% derates early and late on cells and nets,
28 ps of setup uncertainty, ideal clocks and parasitics estimated from the
placement.

The first synthesis left the 68 clock gate wrappers as latches and AND
gates, because read_slang gives every instance a module of its own.
``flow/common/clock_gate.tcl`` now gives them one type before the map, and
each became an ``ICGx1_ASAP7_75t_R``.

The results of the final run are given below.

.. table:: Targets and results at placement

   ==============================  ======================  ==========================
   Item                            Target                  Result
   ==============================  ======================  ==========================
   Synthesized cells               54,000 at most          32,097 (3,833.0 um2)
   Flip-flops, clock gates         every flop scanned      2,502 SDFH, 68 ICGx1
   Die                             height 1.5 x width      68.202 x 102.330 um (1.5004)
   Core                                                    66.042 x 100.170 um
   Utilization at floorplan        58% +- 1 point          57.94%
   Placed cells                                            36,416 (66.8% of the core)
   SLVT share                      25% at most             7.6% (2,774 cells)
   Scan chains                     8, under 450 flops      8 of 311 to 313 flops
   Setup WNS at SS                 -47 ps or better        -0.5 ps
   Setup TNS at SS                                         -2.4 ps, 7 endpoints
   Hold WNS at SS, ideal clock                             +9.5 ps
   ==============================  ======================  ==========================

The tool's own lines from ``3_report_place.log``:

.. code-block:: text

   Design area 4419 um^2 67% utilization.
   worst slack max -0.5
   tns max -2.4
   worst slack min 9.5
   Cells 36416, flops 2502, clock gates 68, SLVT 2774 (7.6%)

2 Timing
========

The first placement missed by 260 ps. Synthesis and repair used LVT and RVT
alone, and the stock flow repairs setup only after the clock tree. Its worst
path ran from ``norm_phase_term`` (the accumulate slot select) through
230 ps of broadcast buffers to the four lanes, then through the saturating
33-bit accumulate of ``g_slot[*].pz_q``. A single ``repair_timing`` on that
database, as the stock ``place_repair_timing`` step, reached -139 ps, about
the -137 ps that the floorplan's own repair had reached without wires. Every
lane stage was then 90 to 139 ps short, so the remainder was cell speed and
not placement.

SLVT was first offered to synthesis, but ABC put 28% of the cells on it. The
fix keeps synthesis on LVT and RVT, lets the repair steps swap to SLVT, and
repairs setup once more after detailed placement
(``flow/tile/place_repair.tcl``). The floorplan repair then reached -16 ps
and the placed tile -9.2 ps, with 9.7% of the cells on SLVT. The last run
differs from that one only in the scan stitching, which now also removes the
eight tie cells that had driven ``scan_out``. That alone moved the repaired
slack to -0.5 ps, so differences of about 10 ps between such runs are noise
of the repair.

The runs are compared below, all on the same synthesized netlist.

.. table:: Placed setup slack at SS

   ======================================  ==========  ============  =========  ======
   Run                                     WNS (ps)    TNS (ps)      Failing    SLVT
   ======================================  ==========  ============  =========  ======
   LVT and RVT, no repair after placing    -260.2      -167,204.4    1,050      0%
   Same, stock place_repair_timing         -138.9      not read      996        0%
   SLVT in repair, place_repair.tcl        -9.2        -389.5        116        9.7%
   Same, scan_out tie cells removed        -0.5        -2.4          7          7.6%
   ======================================  ==========  ============  =========  ======

The worst path of the final run starts at the tile input register
``iz_difference[3]``, spends 156 ps in the broadcast to the four lanes and
ends at ``g_lane[0].u_lane/scaled_z[2]`` after the 16 x 8 product
``distance_z * track_iz`` and its saturation to 8 bits. The failing
endpoints of the final run and of the run before it are listed below, all
in the lanes.

.. table:: Failing endpoints by register

   ==================================  ===========================  ===========================
   Register in ``g_lane[*].u_lane``    Final run, worst (count)     Run before, worst (count)
   ==================================  ===========================  ===========================
   ``scaled_z``                        -0.5 ps (4)                  -9.2 ps (23)
   ``term_t``                          -0.3 ps (2)                  -5.3 ps (3)
   ``term_z``                          -0.3 ps (1)                  -8.9 ps (4)
   ``distance_z``                      met                          -7.8 ps (7)
   ``distance_t``                      met                          -6.3 ps (13)
   ``square_chi2``                     met                          -6.1 ps (2)
   ``g_slot[*].pt_q``                  met                          -5.7 ps (53)
   ``u_divider.remainder``             met                          -3.7 ps (2)
   ``g_slot[*].pz_q``                  met                          -3.2 ps (4)
   ``weight_product``                  met                          -2.2 ps (2)
   ``scaled_t``                        met                          -0.9 ps (3)
   ==================================  ===========================  ===========================

Three registers of the tile feed all four lanes and start the worst paths of
their stages: ``iz_difference`` and ``fwd_phase_q`` (scale and difference)
and ``norm_phase_term`` (accumulate). Each spends 100 to 160 ps in its
broadcast buffers at SS. A copy of each in every lane would give that time
back to the stage.

3 Checks
========

``scripts/check_floorplan.py`` passed on ``3_place.odb`` with every line
PASS. It failed, as it must, on a copy with ``fwd_z[0]`` moved to the left
edge on M7 and a settings file with ``TILE_ASPECT`` of 1.0, with FAIL on the
aspect setting, the pin edge and the pin layers, and exit status 1.

``signoff run --early`` on ``3_place.odb`` gave SIGNOFF PARTIAL with lock,
placement (taps), sdc, constrained and exceptions passed in both modes, from
a draft configuration.

4 Not done
==========

Clock tree, routing and hold repair were not run, so the SDC is not yet read
again after the tree. The views were written from the placed database with
ideal clocks, so the Liberty holds no clock latency of the tile. The power
grid was not analysed for IR drop. No shift simulation ran through the
chains. The flow's own ``report_metrics`` was skipped in every stage.
