======================================================
Tile sign-off run in one make run from an empty folder
======================================================

1 Run
=====

``make -k signoff TOP_LATE_CORES=12 SIGNOFF_JOBS=8`` started at commit
6dc8768 on a machine whose build folder was empty. Its tile targets built
the tile from the RTL through synthesis, floorplan, placement, clock tree,
routing, the final stage and the views of the three corners in 47
minutes, and the whole sign-off of the tile then ran with 8 jobs in 11
minutes, before the top's synthesis started. The rest of that make run is
recorded in top-eco-8 and top-signoff-5.

2 Result
========

The command's own lines, without its notes:

.. code-block:: text

   signoff 1.6d: tva_tile (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  equiv        5 of 5 items passed, 76 s
   PASS  crossings    2 of 2 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 97 s
   PASS  rtl          5 of 5 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 241 s
   PASS  electrical   13 of 13 items passed, 242 s
   PASS  slack        30 of 30 items passed, 242 s
   PASS  corners      11 of 11 items passed, 242 s
   PASS  routing      6 of 6 items passed, 245 s
   PASS  bench        14 of 14 items passed, 283 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  exceptions   3 of 3 items passed, 329 s
   PASS  clocks       10 of 10 items passed, 329 s
   PASS  constrained  19 of 19 items passed, 329 s
   PASS  sdc          20 of 20 items passed, 330 s
   PASS  gatesim      22 of 22 items passed, 577 s
   PASS  power        3 of 3 items passed, 578 s
   PASS  drc          3 of 3 items passed, 586 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  ir           2 of 2 items passed, 630 s
   N/A   levels       no macro is a hardened block with a gds and no 
   netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_event_cycles=4541 synth_cells=24029 die_area_um2=5292.5 
   core_area_um2=4976.4 cell_area_um2=3525.8 wire_length_um=84221 
   power_mw=7.3758 period_ns=0.941 setup_slack_ns=0.001035 
   hold_slack_ns=0.005681 timed_endpoints=8194 exceptions=2 
   excepted_endpoints=0
   SIGNOFF PASS tva_tile: 27 passed; not applicable: frozen, macros, 
   antenna, rebuilt, levels, goals, faults

Every figure that the record compares lies within its tolerance of the
recorded run tile-signoff-2: setup +1.0 ps at SS, hold +5.7 ps at FF,
clock latency 166.2 ps at SS from the tile's clock pin, skew 14.8 ps,
power 7.38 mW, static IR drop 0.44%. The tile built from empty at commit
6dc8768 gives the same figures as at commit 9ea7c2a.
