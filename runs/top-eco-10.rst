=====================================================================
Top rebuilt from the tree stage with the routed H-tree's offset, 10
=====================================================================

1 Run
=====

``make -k signoff TOP_LATE_CORES=12 SIGNOFF_JOBS=8`` in a folder that had
started empty at commit 84b6951 (the build stopped in run top-signoff-8).
At commit 6d2c369 it went on from the tree stage, whose inputs had
changed (the register tree's target less the routed H-tree's measured
34.3 ps), and at ee71437, whose changes reach no stage, through routing,
the ECO and the timing pass. The tile's stages and the top's synthesis,
floorplan and placement were left as they were, their inputs unchanged.

The timing pass stopped in its new loop (section 3). Commit 585f318
changes the loop's repair, and the pass was then taken up again from the
database and parasitics that the loop had saved at its first check, by a
one-off copy of ``flow/top/eco_timing.tcl`` that skips rounds 1 and 2 and
that check's extraction, at 12 threads. The check read the same figures
as in the full pass (setup -10.3 ps, 6 slew misses), as the stages are
deterministic. A full pass from the ECO's result with commit 585f318 has
not been run.

2 Stages
========

- Tree stage: one register tree delay buffer (three in run top-eco-9).
  The flow's report reads setup +7.5 ps at SS and hold +13.4 ps at FF
  after its repair, which put in 1,982 hold buffers.
- Global route: setup -3.7 ps, hold +14.2 ps after the stage's repair
  (715 hold buffers), against -10.4 and -4.2 ps in run top-eco-9, and no
  overflow.
- Detailed route: no violations, no antenna violations.
- ECO: read extracted, setup -2.6 ps and hold -9.5 ps. 18 clock leaves
  cut, 22 leaf copies and 1,462 buffers at tile inputs over 150 ps (worst
  774.1 ps); extracted again, setup -140.6 ps and hold -14.5 ps; the
  repair put in 436 slew buffers, resized 54 cells and put in 72 hold
  buffers, to +5.1 ps and +8.2 ps on unextracted new nets.
- Timing pass, round 1: extracted, setup -105.2 ps and hold +6.3 ps, 37
  slew misses; 47 buffers and 138 cells resized, 559 nets routed again.
- Round 2: extracted, setup -89.9 ps and hold +3.3 ps, with five slew
  misses at tile input buffers (worst 477.9 ps); sizing alone resized 31
  cells to +5.6 ps, 79 nets routed again.

3 Timing pass loop
==================

- Check 0, extracted: setup -10.3 ps, 6 slew misses, all at the input
  pins of ECO tile input buffers (worst eco_tile_input_27711681/A at
  498.8 ps). The loads lie at the far ends of three nets 146 to 188 um
  long across the band, each driven by one BUFx2 with three loads. The
  pass's ``repair_design`` then stopped the stage with ``[ERROR RSZ-0074]
  Failed to build tree from global routes for pin 'place4659/Y' and net
  'net4657'``, a net that it was not repairing.
- A driver of BUFx12f in place of the BUFx2 still left 376 ps at the far
  load, read in a session of its own on that database, since the wire's
  own delay grows with the square of its length. Commit 585f318 puts in
  a BUFx12f halfway between the driver and the farthest load over the
  limit, driving those loads alone, in place of ``repair_design``.
- Pass 1: three buffers for the six pins, 7 cells resized and 2 hold
  buffers, 117 nets routed again. Check 1: setup -20.7 ps and one slew
  miss. The worst path runs from ``g_segment[0].u_segment.tile_nrm_t[10]``
  through two BUFx2 wire buffers (slews 302.8 and 258.7 ps at their
  far ends) into the tile input buffer of ``g_segment[0].g_tile[0]``,
  which takes 96.1 ps with that slew.
- Check 2: setup +4.1 ps and one slew miss, on yet another net of this
  kind. Pass 2: one buffer, 16 nets routed again. Check 3 and the third
  round at FF were still to run at the time of this record, so this top
  has no final database and no sign-off.

Two causes are left in the loop. Rerouting the changed nets moved the
worst setup slack from the sizing's own figure by 16 ps (round 2 to check
0), 26 ps (pass 1 to check 1) and 2 ps (pass 2 to check 2), more than
the 5 ps margin that the sizing aims at. And each pass left one new slew
miss on another long net whose far load had been just under the limit.
Commit 25e851a makes the rounds after the first aim at 20 ps of setup
margin, and makes the slew pass buffer every load of a signal net within
10% of the limit. On the database of check 1, read in a session of its
own without inserting, that pass took 14 loads on 12 nets, among them
the net of check 2's miss; the output ports near the limit are left to
the check. Neither change has run in the flow yet.

4 Not checked
=============

The figures above are the flow's own, with both corners in one session,
except where a session of its own at SS is named.

5 Port slews
============

Read in the same session on the database of check 1: 40 output ports over
288 ps of slew at SS and 15 over 320 ps, all ``scan_out``, the worst
``scan_out[12]`` at 424.3 ps, with the SDC's 10 fF load. The ports have no
limit of their own in the cells' views, so neither the timing pass's check
nor sign-off's slew check counts them.
