=====================================================================
Timing pass loop to convergence, hold at FF and final top, 14
=====================================================================

1 Run
=====

The build folder of run top-eco-13 was still on the machine, with every
stage up to the timing pass's rounds stamped. ``make -k signoff
TOP_LATE_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at commit
e084ab5 went on from there: the loop stage ran again from its start,
since its script had changed since its last run, and every stage before
it was found unchanged. The top's views that ``make handoff`` wrote were
committed as 2cdd225 while the tile's sign-off ran, so that the top's
sign-off compares the views of this run; that commit changes only the
views.

.. table:: Stage times

   ======================  ==============
   Stages                  Time (UTC)
   ======================  ==============
   loop, to check 1        07:00 to 07:47
   loop, to check 2        to 08:29
   hold round at FF        to 09:24
   final                   to 09:28
   hand-off views          to 09:33
   ======================  ==============

2 Timing pass loop
==================

Check 0 and pass 1 repeated run top-eco-13 figure for figure:

.. code-block:: text

   Timing round 2 check 0: setup -24.8 ps, 7 slew violations
   Slew repair: 11 buffers for 16 pins near the limit, 7 over it
   Port slew: 40 drivers upsized for 40 ports over 288 ps
   worst slack max 20.1
   Timing round 2.1, nets to route again: 482
   Timing round 2 check 1: setup -5.6 ps, 2 slew violations
   Slew repair: 4 buffers for 5 pins near the limit, 2 over it
   Port slew: scan_out[12] is driven by BUFx12f_ASAP7_75t_L, left as it is
   Port slew: 26 drivers upsized for 27 ports over 288 ps
   worst slack max 20.3
   Timing round 2.2, nets to route again: 179
   Timing round 2 check 2: setup 15.4 ps, 0 slew violations

The loop met setup and slew at SS on extracted wires after two slew
passes. The second pass read 4.9 ps below its own figure, the first
25.7 ps below.

3 Why the first pass lost 25.7 ps
=================================

The database after pass 1 and the one before it were read side by side at
SS (an own session for each, the loop's SDC and 54 ps of setup
uncertainty at the tile clock pins). The 26 ``scan_out`` ports that pass 2
had to upsize were not among the 40 that pass 1 upsized, and their
drivers had not been changed; yet their port slews had risen by 10 to
186 ps:

.. code-block:: text

   port            slew before  slew after  wire capacitance
   scan_out[27]    165.1 ps     351.2 ps    10.37 to 23.66 fF
   scan_out[31]    178.3 ps     352.0 ps     8.24 to 22.88 fF
   scan_out[58]    157.9 ps     314.2 ps     9.58 to 26.73 fF

Their drivers had moved by one row, to make room for the BUFx12f drivers
beside them: the pass legalizes with every cell free to move, and each
net of a moved cell loses its wires and is routed again. That is why 482
nets were routed again for 11 buffers and 40 resized cells, and the
router gave some of them more than twice their wire capacitance.

An experiment on a copy of the database before pass 1 (3 threads, loop
stage of run top-eco-14 with each cell that keeps its outline LOCKED
around the legalizer, stopped before routing) gave:

.. code-block:: text

   Loop legalization: 22607 cells locked, 53 new or resized, 48 moved
   Timing round 2.1, nets to route again: 106

The placement was legal (``check_placement``). The change was not routed
or timed, and is not in the flow of this run.

4 Hold round and final
======================

.. code-block:: text

   worst slack min -3.3
   Hold at FF: g_segment[0].u_segment.capture_payload[29]$_DFF_P_/SI -3.3 ps, 1 buffers
   Hold at FF: g_segment[0].u_segment.segment_sum[4]$_DFF_P_/SI -0.5 ps, 1 buffers
   Hold at FF: g_track_buffer[1].u_sram.u_macro/ce_in 1.7 ps, 1 buffers
   worst slack min 2.0
   Timing round 3, nets to route again: 8

The hold round's detailed route ended with no violation. The final
stage's own reports (``6_report_SS.log`` and ``6_report_FF.log``, one
corner each, with the extracted parasitics and without the tile clock
pins' uncertainty):

.. table:: Final stage

   ======  ============  ============  ==========================
   Corner  Setup (ps)    Hold (ps)     Design area
   ======  ============  ============  ==========================
   SS      +20.2         +12.3         92,150 um2, 67%
   FF      +173.7        +5.8          92,150 um2, 67%
   ======  ============  ============  ==========================
