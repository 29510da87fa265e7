=============================================================================
New layout of the top after the reset and node register fixes, run top-eco-17
=============================================================================

1 Changes
=========

Three faults needed a new layout of the top. The tile's RTL and flow did
not change, and its stages repeated release 1.0's figure for figure.

.. table:: Faults and fixes

   ================================  ==============================================  ==================================
   Fault                             Fix                                             Check that fails before the fix
   ================================  ==============================================  ==================================
   Held result word advanced at      The streamer's output register loads only       Testbench, reset run and every
   edges E and E + 1 of a reset      while ``rst_n`` and ``rst_port`` are high       result-stream edge with ``rst_n``
                                                                                     low
   The four segment nodes' forward,  Synthesis keeps each node's registers and       Top floorplan check, tile inputs
   normalizer and tile reset         every module's local reset register (keep       from their own node
   registers merged into one set     attribute)
   Scan shift and reset-X read       Both read the netlists of the final databases   none (make targets)
   intermediate databases
   ================================  ==============================================  ==================================

On the netlist synthesized before the fix, the merged registers were left
in ``g_segment[0]`` and ``g_segment[3]`` (63 and 73 of the nodes'
forward, normalizer and reset flip-flops, against 10 in each of the other
two), and the floorplan check passed 528 of 1,936 functional tile inputs
(``runs/node-registers-check.txt``). With the fix each node keeps its own
127 such flip-flops, and all 1,936 inputs pass. On the old
streamer the testbench reported the held word changing at E and E + 1
(track indices 20, 21, 22), and all twelve runs pass on the new one.

2 The rst_n path
================

``rst_n`` now reaches the result output register's enable in the same
cycle. With the pin on the west edge that path crossed the die, and after
the clock tree it missed by 216.3 ps at SS:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_streamer.res_data[4]$_DFFE_PP_
     425.0  904.3 v input external delay
     189.9 1164.2 v place6069/Y (BUFx12f_ASAP7_75t_SL)
                  1521.2   data arrival time
                  1305.0   data required time
                  -216.3   slack (VIOLATED)

The make, started from an empty folder at commit 826c33f, was stopped in
the route stage, the pin was moved to the east edge beside ``res_ready``
(commit c488060), and the make went on from the top's floorplan. The tree
stage
then read +7.0 ps of setup at SS, with ``res_data`` still the worst
endpoints, and the global route -20.2 ps of setup (loader descriptor
registers) and +12.4 ps of hold.

3 Detailed routing and the ECO
==============================

The top's detailed route took 30.1 minutes at 12 threads and ended with
no violation. On its extracted wires setup read -14.3 ps and hold
-13.4 ps, with 123.0 ps of slew at a register clock pin and 479.9 ps at a
tile input. The node registers now stand about 100 um from their tiles,
but each drives the same input of four tiles on both rows, and the
repair before routing does not see a tile pin's slew.

The structure pass then cut 15 clock leaves (21 buffer copies) and put
in 1,776 tile input buffers. Its incremental route (2,551 nets, 21,965
nets kept their wires) went from 11,613 violations after the sweep to 46
in about 40 minutes and stayed there. Most were shorts on M1 and M2 near
the new buffers, at clock leaf wires and at the track memories' read data
pins. The fallback sent the 53 nets named in them back to routing with
their guides: 536, 263, 67, then 62 for four steps (about 28 minutes).
The full route with every guide that followed kept the other wires and did
not converge (78, 84, 129, 122 and 122 violations over five iterations),
so the run was stopped after 125 minutes in the ECO stage.

.. table:: ECO stage of run top-eco-17

   ==============================  =========  ===========================
   Step                            Minutes    Violations at the end
   ==============================  =========  ===========================
   Detailed route, full die        30.1       0
   Structure pass, 2,551 nets      about 40   46
   Fallback, 53 nets               about 28   62
   Full route keeping wires        about 21   122, stopped
   ==============================  =========  ===========================

The stage times of the build are in ``runs/stage-times-top-eco-17.txt``,
and ``runs/top-eco-17-route.png`` shows the top after its detailed route,
before the ECO passes.

4 Mending before routing, run top-eco-18
========================================

Run top-eco-18 tried to make the structure pass's changes at global route
instead, so that the first detailed route would carry them. It started
from the tree stage of run top-eco-17 in a build folder of its own, with
12 threads, and changed only the route stage's repair hook. Global route
reads the clock nets within 1.6 ps of extraction at p90 and the tile pins
up to 38 ps optimistic (run top-eco-16, section 2.3), so tile inputs were
buffered from 120 ps of slew and clock leaves cut from 45 ps.

.. table:: Global route of runs top-eco-17 and -18, SS and FF in one session

   ================================  ===============  ==========  =========  ==========
   Route stage                       Tile buffers     Setup (ps)  Hold (ps)  Result
   ================================  ===============  ==========  =========  ==========
   top-eco-17, no mending            none             -20.2       +12.4      passed
   top-eco-18, leaves and inputs     1,931, 25 clock  -38.3       +12.9      stopped
   top-eco-18, inputs only           1,931            -43.4       +12.4      stopped
   ================================  ===============  ==========  =========  ==========

Both tries stopped at the route stage's gate (-25 ps). The worst endpoints
were those of run top-eco-17, the loader's descriptor registers. With the
tile inputs buffered, the data at ``u_loader.descriptor0[73]`` arrived
23.2 ps later against the same required time. With the leaves cut as
well, ``u_loader.descriptor0[66]`` was worst, at -38.3 ps. The cause of
the later arrival was not traced. The first try also stopped once on EST-0104,
because the leaves' edits bypass the parasitics estimate and the tile
inputs were read after them. Neither change is in the flow. Buffering the
tile inputs took about 15 minutes at global route, against a few seconds
after routing.

The flow keeps one change from run top-eco-17: when the fallback's route
of the named nets still leaves violations, every signal net now loses its
wires and the die is routed again from its guides, as the first detailed
route did, instead of a full route that keeps the wires. It has not run.

5 Not reached
=============

The run did not reach the top's repair and hold passes, its final stage,
hand-off views, sign-off or the own checks. No top figure of release 1.0
(setup, hold, flat timing, skew, clock slew, IR drop) has been measured on
the new netlist after routing. The tile's sign-off of the same make gave
SIGNOFF PASS with ``--release`` (run tile-signoff-12, +1.0 ps setup at SS,
+5.7 ps hold at FF), and the tile's scan shift on its final database
passed (8 chains, 247 and 248 flip-flops, chain 7 inverted).

The shift and reset-X scripts were also run by hand on the routed top of
the ECO session (``5_2_route.odb``, before the structure pass), to try
their database inputs. The top's scan shift passed on its 16 chains (214
flip-flops, 209 in chain 7, which is inverted, and 208 in chain 15), and
the four-state reset check, with the tile's final database, gave
``RESET PASS`` with all four control outputs known from reset cycle 2.
Neither is a result for the final top, which does not exist yet.
