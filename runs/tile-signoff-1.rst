==================================
Tile sign-off run
==================================

1 Run
=====

The tile was rebuilt from RTL to views by ``make tile-views`` in an empty
build folder at commit 79ae12a, so that the result comes from the
committed scripts alone. Its slack, clock figures and cell counts came out
equal to those of the first routed run (tile-route-1). The whole sign-off
of the tile was then run twice on that build:

* at commit 79ae12a, where every check passed but ``record``, which failed
  on its own pending row after writing ``runs/signoff.csv`` (``--record``)
* at commit ec86b9f, with that row removed and the figures committed,
  which gave SIGNOFF PASS

The earlier whole run on the first routed build failed routing, DRC and
LVS with about 9,600 router markers and 16,982 V1.M2.EN.2 deck markers,
because the ECO stage extracted parasitics in the session that saved the
database, which dropped the router's patches. Extraction now runs in a
session of its own. It also failed branch coverage at 89.89%, because the
tile's bench ran the workload alone. The tile's bench now runs every run.

2 Result
========

The command's own lines of the run at commit ec86b9f, without its notes:

.. code-block:: text

   signoff 1.6d: tva_tile (block, asap7); logs in /var/cache/tva-wt-build/signoff/tile-pass
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 12 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  bench        14 of 14 items passed, 43 s
   PASS  crossings    2 of 2 items passed, 47 s
   PASS  equiv        5 of 5 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  electrical   13 of 13 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 64 s
   PASS  slack        30 of 30 items passed, 65 s
   PASS  corners      11 of 11 items passed, 65 s
   PASS  rtl          5 of 5 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 77 s
   PASS  lvs          7 of 7 items passed, 94 s
   PASS  routing      6 of 6 items passed, 101 s
   PASS  exceptions   3 of 3 items passed, 118 s
   PASS  constrained  19 of 19 items passed, 118 s
   PASS  clocks       10 of 10 items passed, 118 s
   PASS  sdc          20 of 20 items passed, 118 s
   PASS  drc          3 of 3 items passed, 275 s
   PASS  gatesim      22 of 22 items passed, 328 s
   PASS  power        3 of 3 items passed, 467 s
   PASS  ir           2 of 2 items passed, 508 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_event_cycles=4541 synth_cells=24029 die_area_um2=5292.5 core_area_um2=4976.4 cell_area_um2=3525.8 wire_length_um=84221 power_mw=7.3758 period_ns=0.941 setup_slack_ns=0.001035 hold_slack_ns=0.005681 timed_endpoints=8194 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tva_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

3 Not checked
=============

The deck ran on 36 of the die's 54 windows, as the command does for a die
of this size. The scan-stitch script was changed after this build (commit
2b6731f) to serve the top's chains, and a rebuild at that commit was not
run. The change leaves the tile's default behaviour as it was, and the
tile's chains were compared on the placed database only.
