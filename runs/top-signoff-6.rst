=====================================================================
Top sign-off run in the second make run from an empty folder, record
=====================================================================

1 Run
=====

``signoff run signoff/tva.toml -j 8``, started by ``make -k signoff
TOP_LATE_CORES=12 SIGNOFF_JOBS=8`` at commit 6dc8768 on the final database
of the top that the same make run had built from an empty build folder
(runs tile-signoff-5 and top-eco-8), after ``scripts/power_sources.py``
had written the same 1,193 feed points. It ran from 23:21 to 23:50, most
of it in DRC.

2 Result
========

The command's own lines, without its notes and the figures line:

.. code-block:: text

   signoff 1.6d: tva (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  bench        15 of 15 items passed, 132 s
   PASS  crossings    2 of 2 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   13 of 13 items passed, 161 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  corners      11 of 11 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  macros       19 of 19 items passed, 192 s
   PASS  power        3 of 3 items passed, 200 s
   PASS  exceptions   3 of 3 items passed, 221 s
   PASS  clocks       10 of 10 items passed, 221 s
   PASS  constrained  19 of 19 items passed, 221 s
   PASS  sdc          20 of 20 items passed, 223 s
   PASS  routing      6 of 6 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 335 s
   PASS  ir           2 of 2 items passed, 470 s
   PASS  rtl          7 of 7 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 902 s
   PASS  drc          3 of 3 items passed, 1698 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       14 of 15 items passed, 0 s
   SIGNOFF FAIL tva (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The one failing item is the record: the cell area, 3,192.3 um2, lies
5.5% above the 3,025.2 um2 recorded from run top-signoff-4, beyond the
2% tolerance. The area grew with the ECO's buffers: the top holds 24,048
cells against 21,860 in run top-eco-7, 5,565 of them hold buffers.

Main figures: setup +5.0 ps at SS, hold +5.0 ps at FF (+14.8 ps at TT,
+19.7 ps at SS), clock latency 468.8 ps and skew 95.9 ps at SS over the
top's registers, clock slew 47.6 ps, port registers 38.5 ps from their
mean at SS against 47.05 ps, static IR drop 1.34%, 175.6 mW in the
sustained workload (162.0 mW of it in tiles and memories), 568,407 um of
wire, no DRC violation and no router marker, mutants 90.0% of all and
85.0% of the control mutants caught, coverage 99.89% of lines and 99.53%
of branches, 379,014 cells over both levels.

3 Record
========

The record was then renewed for the placement check alone, which
measures the areas:

.. code-block:: text

   signoff run signoff/tva.toml --only placement --record -j 4 \
       --out build/signoff/tva-record

It wrote die area, core area and cell area (3,192.31 um2) to
``runs/signoff.csv``; die and core area are unchanged. The whole
sign-off of the top was then run again by a second ``make -k signoff``
on the same build folder (run top-signoff-7).

4 Own checks
============

After the failed sign-off target, the make run went on with the targets
that do not depend on it: the scan shift of the tile (8 chains, longest
248 flops) and of the top (16 chains, longest 192 flops) passed, and the
four-state reset check ran. The floorplan, flat timing and IR-sum
targets depend on the sign-off target and were not made in this run.

Flat timing was run by its script on this run's netlists and
parasitics, each mode and corner in a folder of its own
(``scripts/check_flat_timing.sh --mode M --corner C --work
build/flat-early/M-C``):

.. table:: Flat timing of both levels, run top-signoff-6

   ============  ==========  ========  ========  ================  ===========
   Mode, corner  Setup       Hold      Skew      Tile clock pins   Port regs.
   ============  ==========  ========  ========  ================  ===========
   func, SS      -1.2 ps     +5.5 ps   95.9 ps   291.4 to 317.2    7.5 ps
   shift, SS     +2,511 ps   +5.5 ps   95.9 ps   291.4 to 317.2    7.5 ps
   func, FF      +182.3 ps   -6.4 ps   84.8 ps   203.3 to 224.8    7.2 ps
   shift, FF     +2,681 ps   -6.4 ps   84.8 ps   203.3 to 224.8    7.2 ps
   ============  ==========  ========  ========  ================  ===========

Insertion over the 34,785 registers of both levels is 401.4 to 556.4 ps
at SS and 271.5 to 397.2 ps at FF, within 595 ps, and no pin is over its
slew limit. Skew, tile clock pins and port registers now pass: the H-tree
in the strip below the memories and the port registers on mirror-image
branches (run top-clock-4) took skew from 102.9 to 95.9 ps and the
latest tile clock pin from 364.7 to 317.2 ps.

Two items fail:

- Setup at SS, func mode, at one endpoint: -1.2 ps from the top's reset
  register ``u_streamer.rst_local`` to ``ret_rd_valid`` in tile
  ``g_segment[3].g_tile[2]``. On the tile's Liberty view the top read
  this path with +5.0 ps or more; inside the tile it is 6 ps slower.
- Hold at FF, in both modes (worst -6.4 ps, TNS -55.1 ps; the ten worst
  endpoints that the report lists all fail): paths from ``scan_in`` and ``res_ready`` to top registers.
  The SDC counts port delays from the mean clock arrival over the
  registers that the session sees. In the flat run that mean takes in
  the tiles' 31,728 registers and lies at 291.5 ps at FF, below the top
  registers' mean of 322.6 ps, to which the top's timing pass repaired
  these inputs.

Both stand in the pending list as the project's own row.
