==================================================
Top sign-off run on the database of run top-eco-6
==================================================

1 Run
=====

``signoff run signoff/tva.toml -j 8`` into a folder of its own, on the
final database of run top-eco-6 (commit 410728d), after
``scripts/power_sources.py`` had written the same 1,193 feed points as
before. The run took 34 minutes, most of it in DRC. The tile's whole
sign-off ran again beside the top's flow, on the unchanged tile, and gave
SIGNOFF PASS with every figure as in run tile-signoff-2.

2 Result
========

SIGNOFF OPEN: 28 checks passed; slack and record failed, both on the
pending list.

- slack: hold at TT -4.7 ps (2 endpoints) and at FF -17.8 ps (3
  endpoints) in both modes, all from the top's scan inputs into the scan
  inputs of tiles 0 and 2 of segment node 0. Setup passes at every corner
  (+7.9 ps at SS).
- record: cell area 3,024.6 um2 against the recorded 2,799.4 um2.
- clocks: port registers 39.9 ps from their mean at SS against 47.05 ps,
  clock slew 54.1 ps at TT against 60 ps.
- DRC, LVS, routing, IR (1.32%), power (175.0 mW), function, mutants (27
  of 30, 17 of 20) and coverage pass.

Run top-eco-7 repairs the hold misses.
