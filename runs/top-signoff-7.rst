================================================================
Both levels' sign-off and own checks in one make run, up to date
================================================================

1 Run
=====

``make -k signoff TOP_LATE_CORES=12 SIGNOFF_JOBS=8`` at commit f714678,
on the build folder of runs tile-signoff-5 and top-eco-8. Commit f714678
changes no stage input, so every stage of both levels found its inputs
unchanged and was not run again. The make run then ran the whole
sign-off of the tile (run tile-signoff-6, 23:51 to 00:01) and of the top
(00:01 to 00:30, after ``scripts/power_sources.py`` had written the same
1,193 feed points), and every own check: scan shift of both levels,
reset-X, the floorplan, scan and SLVT checks of both final databases,
flat timing in both modes at SS and FF, and the IR sum. A continuous
integration run on a clean clone ran beside it for 17 minutes.

2 Sign-off
==========

The command's own lines for the tile, without its notes and the figures
line:

.. code-block:: text

   signoff 1.6d: tva_tile (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 13 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  lvs          7 of 7 items passed, 67 s
   PASS  equiv        5 of 5 items passed, 82 s
   PASS  routing      6 of 6 items passed, 99 s
   PASS  rtl          5 of 5 items passed, 100 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  crossings    2 of 2 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  slack        30 of 30 items passed, 158 s
   PASS  corners      11 of 11 items passed, 158 s
   PASS  bench        14 of 14 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  constrained  19 of 19 items passed, 229 s
   PASS  exceptions   3 of 3 items passed, 229 s
   PASS  clocks       10 of 10 items passed, 229 s
   PASS  sdc          20 of 20 items passed, 229 s
   PASS  gatesim      22 of 22 items passed, 398 s
   PASS  drc          3 of 3 items passed, 398 s
   PASS  mutants      2 of 2 items passed, 416 s
   PASS  power        3 of 3 items passed, 590 s
   PASS  ir           2 of 2 items passed, 630 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tva_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

and for the top:

.. code-block:: text

   signoff 1.6d: tva (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  bench        15 of 15 items passed, 65 s
   PASS  crossings    2 of 2 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  electrical   13 of 13 items passed, 162 s
   PASS  slack        36 of 36 items passed, 163 s
   PASS  placement    4 of 4 items passed, 167 s
   PASS  corners      11 of 11 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  constrained  19 of 19 items passed, 212 s
   PASS  exceptions   3 of 3 items passed, 212 s
   PASS  clocks       10 of 10 items passed, 212 s
   PASS  sdc          20 of 20 items passed, 214 s
   PASS  macros       19 of 19 items passed, 267 s
   PASS  routing      6 of 6 items passed, 307 s
   PASS  lvs          7 of 7 items passed, 337 s
   PASS  power        3 of 3 items passed, 356 s
   PASS  gatesim      24 of 24 items passed, 358 s
   PASS  ir           2 of 2 items passed, 640 s
   PASS  rtl          7 of 7 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1704 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tva: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both report files equals that of runs tile-signoff-5 and
top-signoff-6, except the bench's simulation time. The top's record now
passes against the cell area recorded after run top-signoff-6. Main
figures of the top: setup +5.0 ps at SS, hold +5.0 ps at FF (+14.8 ps at
TT, +19.7 ps at SS), skew 95.9 ps at SS over the top's registers, clock
slew 47.6 ps, port registers 38.5 ps from their mean at SS against
47.05 ps, static IR drop 1.34%, 175.6 mW, cell area 3,192.3 um2, no DRC
violation, mutants 27 of 30 and 17 of 20, coverage 99.89% of lines and
99.53% of branches. Of the tile: setup +1.0 ps at SS, hold +5.7 ps at FF,
clock latency 166.2 ps at SS, 7.38 mW, IR drop 0.44%.

3 Own checks
============

.. table:: Own checks, run top-signoff-7

   ==========================  ===================================================
   Check                       Result
   ==========================  ===================================================
   Scan shift, tile            pass: 8 chains, longest 248 flops
   Scan shift, top             pass: 16 chains, longest 192 flops
   Reset-X                     pass: ``trk_ready``, ``res_valid``, ``res_type``
                               and ``res_last`` known after reset
   Floorplan, scan, SLVT       pass at both levels: tile 58.04% utilization,
                               1.5000 aspect, 8 chains of 247 to 248 flops, SLVT
                               13.9%; top 2.214:1, channels 9.72 um, 16 chains
                               of 184 to 192 flops, SLVT 9.9%
   Flat, func, SS              setup -1.2 ps fails; hold +5.5 ps, skew 95.9 ps,
                               insertion 401.4 to 556.4 ps, tile clock pins 291.4
                               to 317.2 ps, port registers 7.5 ps, slew and
                               parasitics pass
   Flat, shift, SS             every item passes: setup +2,511 ps, hold +5.5 ps
   Flat, func and shift, FF    hold -6.4 ps (TNS -55.1 ps) fails; setup, skew
                               84.8 ps, insertion 271.5 to 397.2 ps, tile clock
                               pins 203.3 to 224.8 ps, port registers 7.2 ps,
                               slew and parasitics pass
   IR sum                      pass: 0.78% on VDD, 0.62% on VSS
   ==========================  ===================================================

The flat-timing target ran all four modes and corners, then failed on
func at SS and on both modes at FF; ``make -k`` went on to the IR sum and
ended with exit status 2. Every flat figure equals that of the runs by
the script on the outputs of run top-signoff-6. The two flat misses are
described in that record and stand in the pending list as the project's
own row.
