===========================================================
Tile sign-off run in a second make run from an empty folder
===========================================================

1 Run
=====

``make -k signoff TOP_LATE_CORES=12 SIGNOFF_JOBS=8`` at commit 6dc8768,
started again on a new machine whose build folder was empty, because the
first such run (runs tile-signoff-4, top-eco-8 and top-signoff-5) was cut
off by a machine shutdown during the top's sign-off. Its tile targets
built the tile from the RTL through synthesis, floorplan, placement,
clock tree, routing, the final stage and the views of the three corners
in 34 minutes, from 19:38 to 20:12, and the whole sign-off of the tile
then ran with 8 jobs in 9 minutes. This machine ran the same stages
about a quarter faster than the first one.

2 Result
========

The command's own lines, without its notes and the figures line:

.. code-block:: text

   signoff 1.6d: tva_tile (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  crossings    2 of 2 items passed, 43 s
   PASS  lvs          7 of 7 items passed, 60 s
   PASS  equiv        5 of 5 items passed, 75 s
   PASS  bench        14 of 14 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 88 s
   PASS  electrical   13 of 13 items passed, 88 s
   PASS  slack        30 of 30 items passed, 88 s
   PASS  corners      11 of 11 items passed, 89 s
   PASS  routing      6 of 6 items passed, 112 s
   PASS  exceptions   3 of 3 items passed, 151 s
   PASS  constrained  19 of 19 items passed, 151 s
   PASS  clocks       10 of 10 items passed, 151 s
   PASS  sdc          20 of 20 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  rtl          5 of 5 items passed, 186 s
   PASS  drc          3 of 3 items passed, 348 s
   PASS  gatesim      22 of 22 items passed, 383 s
   PASS  mutants      2 of 2 items passed, 401 s
   PASS  power        3 of 3 items passed, 488 s
   PASS  ir           2 of 2 items passed, 534 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tva_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every figure that the record compares lies within its tolerance of the
recorded run tile-signoff-2, and each main figure equals that of run
tile-signoff-4: setup +1.0 ps at SS, hold +5.7 ps at FF, clock latency
166.2 ps at SS from the tile's clock pin, skew 14.8 ps, power 7.38 mW,
static IR drop 0.44%, 24,029 cells after synthesis, cell area
3,525.8 um2, 84,221 um of wire. Mutants: 96.7% of all and 85.0% of the
control mutants caught; coverage 100% of lines and 98.9% of branches.
