=====================================================================
Both levels rebuilt from an empty build folder, 13
=====================================================================

1 Run
=====

The machine's build folder was empty at the start of this run, so both
levels were built again from the committed files at commit 84f1f1e, with
``TOP_LATE_CORES=12``. The tile's stages (``make tile-views``) and the
top's synthesis (``make top-synth``) ran side by side, since the top's
synthesis keeps the tile a black box, and ``make -k signoff
TOP_LATE_CORES=12 SIGNOFF_JOBS=8`` then went on from the top's floorplan.
Commits 42e81dc to 96b89fb were taken in by ``git pull`` while the top's
ECO stage ran; they change the loop stage, the Makefile's sign-off
options, the top's Liberty writer and documents, none of which a stage
before the loop reads.

.. table:: Stage times

   ======================  ==============
   Stages                  Time (UTC)
   ======================  ==============
   tile, all stages        00:44 to 01:18
   top floorplan to tree   01:19 to 01:27
   top global route        to 01:38
   top detailed route      to 02:13
   top ECO                 to 03:37
   ======================  ==============

2 Stages
========

Every figure of the stages below equals that of run top-eco-10, which had
run the same files at the same thread counts on another machine:

- Tile final report: setup +1.0 ps at SS, hold +5.7 ps at FF.
- Top tree stage: one register tree delay buffer, setup +7.5 ps at SS and
  hold +13.4 ps at FF.
- Global route: setup -3.7 ps, hold +14.2 ps.
- Detailed route: no violations, no antenna violations.
- ECO: read extracted, setup -2.6 ps and hold -9.5 ps; after the tile
  input buffers, setup -140.6 ps and hold -14.5 ps; after the repair,
  +5.1 ps and +8.2 ps on unextracted new nets.
- Timing pass, round 1: extracted, setup -105.2 ps and hold +6.3 ps; the
  repair predicted +5.3 ps, and 559 nets were routed again.
- Round 2: extracted, setup -89.9 ps and hold +3.3 ps; sizing predicted
  +20.2 ps, and 215 nets were routed again. The database that the round
  wrote, ``5_6_eco_timing_2.odb``, has the MD5 sum of run top-eco-11's
  (f517dc83a1603bdff8cc46a60189b3f2). The stage took from 03:37 to 05:26.

3 Timing pass loop
==================

The loop stage of commit 42e81dc started at 05:26 on that database.

.. code-block:: text

   Timing round 2 check 0: setup -24.8 ps, 7 slew violations
   Slew repair: 11 buffers for 16 pins near the limit, 7 over it
   Port slew: 40 drivers upsized for 40 ports over 288 ps
   worst slack max 20.1
   worst slack min 8.0
   Timing round 2.1, nets to route again: 482

The first pass put in 11 BUFx12f buffers for the 16 loads within 10% of
the slew limit (7 of them over it), gave the 40 ``scan_out`` ports over
288 ps BUFx12f drivers, and swapped thresholds for setup to a predicted
+20.1 ps. Its detailed route of the 482 changed nets and the extraction
took until 06:22, most of it in the router's first pass over the whole
die. The second check read setup -5.6 ps, 25.7 ps below the repair's own
figure, and two slew misses at ECO tile input buffers:

.. code-block:: text

   Timing round 2 check 1: setup -5.6 ps, 2 slew violations
   eco_tile_input_26411668/A             320.00  337.40  -17.40 (VIOLATED)
   eco_tile_input_37111775/A             320.00  322.08   -2.08 (VIOLATED)
   g_segment[0].g_tile[3].u_tile/nrm_z[10] (tva_tile) 1189.2 1194.8   -5.6 (VIOLATED)

With slew misses left, the second pass was again a slew pass: 4 buffers
for 5 pins near the limit and BUFx12f drivers for 26 more ``scan_out``
ports that now read over 288 ps (up to 360.5 ps on ``scan_out[54]``),
with setup predicted at +20.3 ps. Those 26 ports had not been over
288 ps at the first check, and why their slews rose has not been read.
Its detailed route was running when the run was stopped at 06:22.

Pass 1 thus repeats what runs top-eco-10 and top-eco-11 showed: a pass
that routes nets again lands 20 to 30 ps below its own figure. The
threshold pass that the stage runs once no slew is missed is the one
step whose extracted figure has matched its prediction (run top-eco-11,
section 4).

4 Not run
=========

The run was stopped in the loop stage's second pass, so its later passes, the
hold round at FF, the final stage, the hand-off views and the sign-off
of both levels did not run, nor did the own checks across them. The next
``make -k signoff`` starts again from the loop stage, whose inputs are
stamped.
