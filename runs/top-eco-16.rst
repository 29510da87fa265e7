=====================================================================
Build time and post-route repair, run top-eco-16
=====================================================================

1 Where the time went
=====================

The build folders of release 1.0 keep every stage log, and
``scripts/stage_times.py`` reads their times and the detailed router's
calls from them (``runs/stage-times-top-eco-14.txt`` for runs top-eco-13
and -14, ``runs/stage-times-top-eco-15.txt`` for run top-eco-15). The
table gives the stages of the top after its clock tree, at 12 threads.

.. table:: Top stages of runs top-eco-13 and -14

   ===================  ==========  ======================================================
   Stage                Minutes     Detailed routing calls (nets asked, iterations, minutes)
   ===================  ==========  ======================================================
   Global route         12.7        none
   Detailed route       35.1        full die, 9 iterations, 34.0
   ECO (eco.tcl)        83.4        2,745 nets, 9, 38.7; 1,688 nets, 7, 40.3
   Timing pass          109.5       559 nets, 10, 45.8; 215 nets, 10, 57.7
   Loop and hold round  144 (a)     482 nets, 11, 44.3; 179 nets, 8, 39.8; 8 nets, 14, 53.2
   Final stage          2.3         none
   ===================  ==========  ======================================================

(a) The log's file times give 238 minutes, which include a stopped attempt
and the pause before the run that finished; the router calls of the run
that finished add up to 137 minutes.

The tile took 33 to 43 minutes, the top to its clock tree about 8, and the
sign-off of both levels with the own checks about 60 (top DRC 34). Seven
ECO routing calls took 320 minutes, most of the 5.5 hours after the
top's detailed route. Each call of the router took about as long as the
first detailed route, whatever the number of changed nets: the call for 8
hold buffers ran 14 iterations over 53 minutes.

2 Causes and fixes
==================

2.1 Every ECO route was a full route
------------------------------------

``global_route -end_incremental`` leaves a route guide on every net, and
the detailed router rips up and routes again every net that has one. Each
ECO call therefore began with track assignment of the whole die (105,008
vertical wires for the 8 hold buffers' nets) and found 15,274 violations
after its first iteration, against 8,678 in the first detailed route. The
wires of nets that no pass had touched changed in every call, so the
extracted figures of one pass did not hold for the next: reroutes moved
setup by up to 45 ps in run top-eco-11.

Removing the guides of the nets that keep their wires lets the router keep
those wires. In a session of its own, however, the router reads the
routed database afresh and finds 263 violations on nets that nothing
changed (notches and end-of-line spacing within one net, on the loop's
database of run top-eco-14, ``drt::check_drc``), and its repair steps then
sweep the whole die for them at 13 minutes a step. Its own schedule also
sweeps the whole die three times before it turns to violations.

The top is therefore routed and repaired in one session (``eco.tcl``). The
router keeps its state from the first detailed route, each repair's
changed nets keep their guides and the others lose them, and the router is
stepped: one sweep in incremental mode, then the schedule's repair steps
only while violations remain (``eco_route.tcl``). On the release top, with
8 two-pin nets unrouted after a full detailed route in the same session,
the call took 610 s at 12 threads, ended with no violation after its
sweep, and left the wires of the other 22,306 nets exactly as they were
(compared net by net in the saved databases).

2.2 Legalization moved unchanged cells
--------------------------------------

Each pass now takes a snapshot of every cell's outline before its edits,
and every cell that keeps its outline is locked around the legalizer. A
cell that the pin access check pads is left free. On the first loop pass
of run top-eco-14, which had routed 482 nets again for 51 changes, the
locked legalization moved 48 cells and would have routed 106 nets again
(run top-eco-14, section 3). In the trial below, the structure pass's
legalization reported ``20601 cells locked, 1488 new, resized or padded,
1488 moved``: only its new cells moved.

2.3 Estimated and extracted wires
---------------------------------

``scripts/estimate_error.tcl`` compares, on run top-eco-14's global route
and the extraction of its detailed route, the wire delay and slew of every
load pin by net class (``runs/estimate-error-top-eco-14.txt``).

.. table:: Extraction minus estimate at SS, wire delay per load pin (ps)

   ============  ======  ========  ========  ==========
   Class         Pins    p50       p90       Over 10
   ============  ======  ========  ========  ==========
   Clock         3,663   -0.42     0.23      0
   Tile pins     2,717   -3.26     4.90      142
   Ports         428     -0.39     15.38     54
   Memory pins   687     -0.51     1.27      0
   Band          39,808  -0.02     1.56      297
   ============  ======  ========  ========  ==========

The estimate holds for the band and the clock. It is up to 38 ps
optimistic on the long nets to tile pins and on the ``scan_out`` port
nets, which are the nets that the ECO's structure pass buffers and whose
pins carry 54 ps of setup uncertainty in the repair. The worst setup slack
read -2.6 ps extracted against +5.0 ps estimated, and +24.2 ps at the tile
inputs. The pre-route repair margin is left as it was, because the repair
after routing, now cheap, takes up the difference.

2.4 One repair stage after routing
----------------------------------

The timing pass's two rounds are dropped. After the structure and repair
passes, the timing pass repairs slew by buffers halfway along long nets
and setup by threshold swaps that keep every wire, routes only the new
buffers' nets, and stops once setup and slew are met on extracted wires.
Hold at FF alone is judged in a session with the fast corner only
(``eco_choose.tcl``), and its buffers are routed in the main session.

2.5 Work that overlaps
----------------------

The tile's sign-off starts in the background once its views and hand-off
files exist (``make handoff-tile``), at 3 threads beside the top's 12. The
shift simulations and the reset check run beside the top's sign-off, and
the other own checks after it in two groups of at most 14 threads
(``scripts/background.sh``, which waits for each step and fails on a step
that failed or ended without a status; seen on a step that exited with 3
and one that was killed).

2.6 Clock slew at the top's registers
-------------------------------------

The structure pass cut leaves whose registers saw over 55 ps, in groups
along x. After it, run top-eco-14 still read 65.1 ps at a register, and
the signed-off top 59.1 ps at ``g_segment[0].u_segment.segment_busy``. The
pass now cuts leaves over 45 ps, in groups no wider and no taller than
25 um. The trial below stopped before the slew after the pass was read.

3 Trial on the release databases
================================

Run top-eco-16 tried the new stage on the databases of release 1.0: the
tile of run top-eco-13 and the top's global route of run top-eco-14
(``5_1_grt.odb``), copied into a build folder of their own, whose tree and
route stamps were written again for the new stage inputs, so that make
started at the top's ECO stage. It ran ``make -k signoff
TOP_LATE_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_TILE_JOBS=3
SIGNOFF_FLAGS=--release`` on the tree of commit 8955207 and was stopped
in the ECO stage's structure pass.

The tile's sign-off (run tile-signoff-11) ran in the background, at 3
threads beside the top's 12, and gave its verdict while the top was still
in detailed routing, with the figures of run tile-signoff-10 (setup
+1.0 ps at SS, hold +5.7 ps at FF)::

   SIGNOFF PASS tva_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

The first attempt of the stage showed that ``pin_access`` in the ECO
session clears the router's state and takes the wires off every net
(``Incremental routing: 23795 nets to route, 0 keep their wires``). The
pin access check now runs on a saved copy in a session of its own (53 s
on the release top), and the second attempt kept the wires::

   Timing round structure, nets to route again: 1938
   Incremental routing: 2392 nets to route, 21403 keep their wires

Its figures up to the structure pass equal those of run top-eco-14
(setup -2.6 ps and hold -9.5 ps after the first detailed route, 1,462 tile
input buffers), with 22 clock leaves cut into 26 copies instead of 18 and
22. The structure pass's route then went as below.

.. table:: Incremental route of the structure pass (12 threads)

   ========================  ==========  ==========
   Step                      Minutes     Violations
   ========================  ==========  ==========
   Sweep, incremental mode   11.0        15,762
   Repair 1                  13.9        301
   Repair 2                  2.0         170
   Repair 3                  1.4         87
   Repair 4 to 7             about 8     86
   ========================  ==========  ==========

The 86 violations left are shorts and spacing on M1 and M2 (32 and 26
shorts, 23 spacing on M1). They lie where the pass's 1,488 new cells stand
under wires of nets that kept them and so have no guide, which the
router's repair steps do not move. The stepped route now gives up after
eight steps without progress. The nets named in the violations that are
left then lose their wires and take their global routes as guides, and
the route runs once more. Only if violations remain after that does every
net get its guides back for a full route. Neither fallback had been run
when this record was written. The full detailed route of the same session
took 47.4 minutes, beside the tile's sign-off and a CI run.

Not run: the rest of the ECO stage (repair, timing and hold passes), the
final stage, the hand-off, the top's sign-off and the own checks. The
flow at main has therefore not built the top end to end, and release 1.0
remains at commit 95deb38.

4 Next
======

The fallback for nets under new cells must be run and timed on the top,
and the stage then run to its end, with the final stage, the hand-off, the
top's sign-off and the own checks. The 8-net case shows what a pass costs
once no net is left without a guide: 10 minutes, against 40 to 58 for the
full routes of release 1.0. Routing again, up front, the nets whose wires
cross the new and moved cells would avoid the stuck repair steps.
