==========================================
Top whole sign-off, run 1
==========================================

1 Run
=====

The routed top of run top-route-2, before any ECO, was given to the
sign-off command whole, in both modes and at every corner, at commit
b33a9ab:

.. code-block:: text

   openroad -python -no_splash -exit scripts/power_sources.py \
       build/top/results/asap7/tva/base/6_final.odb --toml signoff/tva.toml
   signoff run signoff/tva.toml -j 12 --record --out build/signoff/tva

The tile counts with its own whole run (tile-signoff-1), whose GDS, views
and RTL the top uses unchanged. The run took about 25 min, most of it in
DRC over 292 windows.

2 Result
========

The verdict is SIGNOFF FAIL. Every check that failed only because its row
in ``signoff/pending`` had nothing left under it has had that row removed.
The misses that remain are listed below.

.. table:: Misses of run top-signoff-1

   ===========  ====================  =============================================
   Check        Item                  Figure
   ===========  ====================  =============================================
   slack        setup, func, SS       -2.6 ps, 1 endpoint
                                      (``u_hub.u_recip.mantissa[8]``)
   slack        hold, both modes      -16.2 ps at SS, -14.9 ps at TT, -13.9 ps at
                                      FF (17 endpoints), worst ``scan_in[1]`` to
                                      ``u_loader.write_data[54]``
   clocks       slew at TT            126.5 ps against 60 ps, 62 of 3,057
                                      registers, behind the loader's descriptor
                                      clock gates
   electrical   slew at SS            57 pins over 320 ps, worst 390.7 ps
   ===========  ====================  =============================================

The figures that pass are listed below.

.. table:: Figures of run top-signoff-1

   ============================  ===================================
   Figure                        Value
   ============================  ===================================
   DRC violations                0 (75,169 stock markers)
   Router violations             0
   LVS                           pass (metal traced to cell pins)
   Static IR drop                1.28% (8.99 mV), limit 2%
   Power                         174.3 mW, of it 162.0 mW in macros
   Clock latency                 489.3 ps at SS
   Register skew                 93.1 ps
   Port register skew            36.8 ps
   Cells of both levels          379,014
   Die                           554.688 x 250.560 um
   Wire                          557,508 um, 218,370 vias
   Line, branch coverage         99.89%, 99.53%
   Mutants caught                90%, control 85%
   ============================  ===================================

3 Own checks on this run
========================

The IR sum over both levels (``scripts/check_ir_sum.py``) passes. It adds
the tile's worst drop to the top's drop under each tile copy:

.. code-block:: text

   PASS  ir_sum/VDD    5.17 mV = 0.74 % of 0.700 V (at most 3 %, 21.0 mV); top 8.99 mV, tile 3.09 mV
   PASS  ir_sum/VSS    4.32 mV = 0.62 % of 0.700 V (at most 3 %, 21.0 mV); top 8.14 mV, tile 2.23 mV
   IR SUM PASS

The floorplan check of the top and the shift simulation of its chains pass
(run top-route-2). Flat timing reads both levels' netlists and SPEF files
from the two sign-off runs, with the tile's SPEF on each of its 16 copies
(``scripts/check_flat_timing.sh``, four runs). Its figures are listed
below.

.. table:: Flat timing over both levels

   ==============================  ================  ================
   Figure                          SS                FF
   ==============================  ================  ================
   Setup, func                     -47.5 ps          +152.5 ps
   Setup, shift                    +2,508.7 ps       +2,664.8 ps
   Hold, func and shift            +0.5 ps           -13.0 ps
   Insertion, 34,785 registers     419.3 to 580.3    283.8 to 425.5
   Skew over both levels           97.1 ps           97.8 ps
   Port registers from mean        24.6 ps           20.3 ps
   Drivers without parasitics      2,715             2,715
   ==============================  ================  ================

Insertion, skew and the port registers meet the specification's 595 ps,
100 ps and 25 ps, though skew and the port registers only narrowly. The
worst setup path runs from segment node 3's ``tile_fwd_it[2]`` register
to the input register of tile 0, through the tile's input buffer and
three hold buffers. Its register drives 27.1 fF with a slew of 351.6 ps,
and the path is 45 ps worse flat than the top's timing through the
tile's views shows it. The 2,715 drivers without parasitics were not
identified, so the flat figures are not complete.

4 Causes and fixes
==================

The flow's last repair ran on global-route wires, so hold on extracted
wires came out up to 16 ps short, and some repair buffers drive longer
wires than their estimate. The gated leaves of the loader's two
descriptor registers (76 flops each) are spread along the band and were
buffered for the register tree's slew limit, not for sign-off's 60 ps at
the clock pins. ``flow/top/eco.tcl`` (stage ``top-eco``) takes all four
on the routed database with extracted parasitics: it buffers long clock
leaves, repairs slew, sizes and swaps for setup, buffers hold and routes
again what changed. Its repairs before routing took setup from -2.6 to
+9.2 ps and hold from -13.0 to +8.0 ps on 79 clock, 65 slew and 228 hold
buffers.
