===================================================================
Top from synthesis with the strip H-tree and port branches, ECO, 8
===================================================================

1 Run
=====

``make -k signoff TOP_LATE_CORES=12 SIGNOFF_JOBS=8`` at commit 6dc8768,
on a machine whose build folder was empty, in one piece. After the tile
(run tile-signoff-4) it built the top from synthesis with the files of
commit ad710b0: the H-tree in the strip of rows below the memories and the
port registers on mirror-image branches (run top-clock-4). Synthesis to
the final stage took 3 hours 43 minutes, from 15:09 to 18:52; detailed
routing alone took 47 minutes, and the ECO with its routing 76 minutes.

2 Stages
========

- Tree stage, estimated wires: as in run top-clock-4, figure for figure:
  tile clock pins 327.7 to 333.0 ps, port registers 483.1 to 491.1 ps
  against a mean of 480.8 ps over the other registers, 4 buffers in the
  register tree's delay chain and 8 in the port chain.
- Global route: no overflow; the flow's check read setup -12.7 ps and
  hold +8.0 ps after 2,705 hold buffers.
- Detailed route: no violations.
- ECO: 22 long clock leaves cut with 30 leaf buffer copies, 1,479
  buffers at tile inputs over 150 ps, 3,086 nets routed again. Extracted,
  it read setup -187.4 ps and hold -19.8 ps; the repair then put in 416
  slew buffers, resized 14 cells and put in 297 hold buffers, and 2,483
  nets were routed again.
- Timing pass: round 1 read setup -69.7 ps on the extracted ECO, put in
  24 buffers, resized 78 cells and put in 5 hold buffers (239 nets);
  round 2 read -33.3 ps, resized 15 cells and put in 1 hold buffer (33
  nets); round 3, at FF alone, read hold -9.1 ps and put chains of 22
  buffers in all at 20 endpoints (306 nets).

3 Result
========

Final stage, each corner extracted and reported in a session of its own
by the final stage's report script:

.. table:: Final top, run top-eco-8

   ============================  ==================  ==================
   Figure                        SS                  FF
   ============================  ==================  ==================
   Setup                         +5.0 ps             +189.2 ps
   Hold                          +19.7 ps            +2.2 ps
   Tile clock pins               291.1 to 316.9 ps   202.8 to 224.3 ps
   Registers                     427.9 to 523.8 ps   289.1 to 374.0 ps
   Memory clock pins             451.1 to 513.3 ps   304.5 to 359.8 ps
   Port registers                470.0 to 484.7 ps   327.9 to 342.1 ps
   Port registers, off mean      7.5 ps              7.2 ps
   ============================  ==================  ==================

The top holds 24,048 cells, 5,565 of them hold buffers, 9.9% in SLVT.
The worst setup path runs inside segment node 3, from ``capture_sum`` to
``segment_sum``. Against run top-eco-7, the latest tile clock pin moved
from 364.4 to 316.9 ps at SS and the port registers from 21.4 to 7.5 ps
off their mean; the top's registers keep a spread of 95.9 ps at SS. The
picture ``runs/top-eco.png`` is drawn from this database.

4 Repeat
========

That make run was cut off during the top's sign-off (run top-signoff-5),
and the machine's build folder was lost. The same command at the same
commit ran again on a new machine from an empty build folder. Its top
stages ran from 20:21 to 23:21: synthesis to the tree stage in 7
minutes, routing 61 minutes, the ECO 53 minutes, the timing pass 56
minutes and the final stage 3 minutes. The ECO and timing pass logged the
same figures as above, round by round, and the final reports at SS and
FF gave every figure of the table above unchanged, as did the tile (run
tile-signoff-5). The whole sign-off of this top is run top-signoff-6.
