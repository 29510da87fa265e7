==================================================
Top with trunk and H-tree, ECO and timing pass, 6
==================================================

1 Run
=====

``make top-final`` at commit 410728d with ``TOP_LATE_CORES=12``, on the
build folder of the earlier runs, whose top stamps had been removed: the
top was built again from synthesis with the trunk and H-tree of run
top-clock-2, the clock routed from M6, and the ECO and its two-round
timing pass with 43 ps of setup uncertainty at the tile clock pins. The
tile was not rebuilt. Synthesis to the final stage took 2 hours 25
minutes.

2 Stages
========

- Tree stage, estimated wires: as in run top-clock-2, figure for figure.
- Global route: no overflow; the flow's check read setup -1.2 ps and hold
  +14.1 ps after 868 hold buffers.
- Detailed route: no violations after 20 minutes.
- Routed top before the ECO, extracted, at SS in a session of its own:
  setup -4.5 ps, hold -30.9 ps; at FF hold -29.3 ps. Tile clock pins
  321.6 to 356.7 ps, registers 420.7 to 521.2 ps, port registers 25.6 ps
  from their mean. Run top-clock-3 traces the west-to-east step in these
  arrivals.
- ECO: 19 long clock leaves cut with 27 leaf buffer copies, then 410 slew
  buffers, 15 resized cells and 394 hold buffers; 2,157 nets routed again.
- Timing pass: the extracted ECO read setup -35.8 ps and hold +3.9 ps.
  Round 1 put in 30 slew buffers, resized 19 cells and put in 9 hold
  buffers (231 nets routed again). On round 1 extracted, setup read
  -9.9 ps with the tile pins' 43 ps; round 2 resized 3 cells and put in 11
  hold buffers (94 nets).

3 Result
========

Final stage, each corner extracted and reported in a session of its own
by the final stage's report script:

.. table:: Final top, run top-eco-6

   ============================  ==================  ==================
   Figure                        SS                  FF
   ============================  ==================  ==================
   Setup                         +7.9 ps             +146.9 ps
   Hold                          +15.3 ps            -17.8 ps (3 ends)
   Pins over slew, cap, fanout   none                none
   Tile clock pins               323.1 to 364.9 ps   228.2 to 264.2 ps
   Registers                     419.0 to 500.1 ps   280.6 to 352.0 ps
   Port registers, off mean      21.7 ps             17.0 ps
   Memory clock pins             444.6 to 502.8 ps   297.7 to 351.1 ps
   ============================  ==================  ==================

The top holds 21,852 cells, 3,405 of them hold buffers, 10.4% in SLVT.
The worst setup path lies inside segment node 3; the normalizer paths
into the tiles, short by 5.8 to 20.2 ps in the runs before, have 20.5 ps
and more.

The three hold misses at FF run from the top's scan inputs through one
input buffer into the scan inputs of tiles 0 and 2 of segment node 0. The
ECO and its timing pass load both corners in one session, where the
SDC's port delays follow one corner's mean arrival, so they saw these
paths as met. Their setup slack at SS is 294 ps and more. Commit 1c6558e
adds a third round at the fast corner alone.

The latest tile clock pin, 364.9 ps at SS, is 4.9 ps over the plan's
360 ps: the west half of the H-tree is about 28 ps later than the east,
as run top-clock-3 shows before the ECO.
