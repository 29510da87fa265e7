===========================================
Top sign-off run on run top-eco-7, record
===========================================

1 Run
=====

``signoff run signoff/tva.toml -j 8 --record`` on the final database of
run top-eco-7 (flow of commit e9c4a47), after
``scripts/power_sources.py`` had written the same 1,193 feed points. A
first start was stopped after a few minutes, because the pending list
still held rows for slack and record, which no longer fail, and the
command fails a row under which nothing fails. The run that counts took
31 minutes, most of it in DRC. With ``--record`` it wrote its main
figures to ``runs/signoff.csv`` instead of comparing them.

The own checks of ``make signoff`` ran by their commands beside it: flat
timing in both modes at SS and FF on copies of this run's netlist and
parasitics, the floorplan, scan and SLVT checks of both final databases,
scan shift through the top's 16 chains, and the IR sum.

2 Result
========

The command's own lines, without its notes:

.. code-block:: text

   signoff 1.6d: tva (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 39 s
   PASS  crossings    2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  bench        15 of 15 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   13 of 13 items passed, 140 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  corners      11 of 11 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  exceptions   3 of 3 items passed, 200 s
   PASS  clocks       10 of 10 items passed, 200 s
   PASS  constrained  19 of 19 items passed, 200 s
   PASS  sdc          20 of 20 items passed, 201 s
   PASS  power        3 of 3 items passed, 222 s
   PASS  routing      6 of 6 items passed, 270 s
   PASS  gatesim      24 of 24 items passed, 275 s
   PASS  macros       19 of 19 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  rtl          7 of 7 items passed, 482 s
   PASS  ir           2 of 2 items passed, 495 s
   PASS  mutants      2 of 2 items passed, 959 s
   PASS  drc          3 of 3 items passed, 1859 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tva: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Main figures: setup +7.9 ps at SS, hold +6.7 ps at FF (+11.2 ps at TT,
+15.2 ps at SS), clock slew 54.1 ps at TT, port registers 39.7 ps from
their mean at SS against 47.05 ps, static IR drop 1.32%, 175.0 mW in the
sustained workload (162.0 mW of it in tiles and memories), cell area
3,025.2 um2, mutants 27 of 30 and 17 of 20, coverage 99.89% of lines and
99.53% of branches.

3 Own checks
============

.. table:: Own checks on the database of run top-eco-7

   =========================  ===================================================
   Check                      Result
   =========================  ===================================================
   Flat, func and shift, SS   setup +1.1 ps, hold +15.2 ps, slew, parasitics,
                              insertion (392.9 to 556.6 ps) and port registers
                              (21.4 ps) pass; skew 102.9 ps against 100 ps and
                              tile clock pins up to 364.7 ps against 360 ps fail
   Flat, func and shift, FF   every item passes: hold +6.3 ps, skew 87.9 ps,
                              port registers 16.7 ps, tile pins up to 264.2 ps
   Floorplan, scan, SLVT      pass at both levels (top SLVT 10.4%)
   Scan shift, top            pass: 16 chains, longest 192 flops
   IR sum                     pass: 0.71% on VDD, 0.62% on VSS
   =========================  ===================================================

The two flat misses are the clock's: the top's registers and tiles west
of the hub run late (run top-clock-3). They stand in the pending list as
the project's own rows.
