=====================================================================
Top sign-off and flat timing after the spaced H-tree, 8
=====================================================================

1 Run
=====

The top of run top-eco-9 (flow of commit 84b6951) went on through its
timing pass and final stage at 6 threads, then ``make handoff``,
``make handoff-views``, ``signoff run signoff/tva.toml -j 3 --record`` and
every own check of ``make signoff`` on that database. The flat runs used
``scripts/check_flat_timing.sh`` in both modes at SS and FF. The Liberty
views were written with the derated check arcs of commit 6d2c369.

A second build of the same commit from an empty folder at
``TOP_LATE_CORES=12`` (``make -k signoff``) was stopped during its timing
pass. Every database that both builds had written by then was bit for bit
the same (placement, tree, route, ECO and the timing pass's first round),
as were the tile's views, although the first build had run its stages at
4, 6, 10 and 12 threads. The stages therefore repeat across thread counts.

2 Results
=========

Sign-off failed on two checks. The other 28 passed, drc included.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 6 pins over; worst wire13724/A 0.3802 ns (at most 0.32),
                      eco_tile_input_66012655/A 0.375 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.021925 ns (at least 0),
                      g_segment[3].u_segment.tile_fwd_z[15]$_DFF_P_/QN to g_segment[0].g_tile[2].u_tile/fwd_z[15];
                      2 of 8708 endpoints miss, by 0.03357 ns in all
   SIGNOFF FAIL tva (not signed off): 28 passed; failed: slack, electrical

The flat run over both levels gave these figures, against run
top-view-error-1 on the top of run top-signoff-7.

.. table:: Flat timing, func mode

   ===========================  ===================  ===================
   Item                         top-signoff-7        top-signoff-8
   ===========================  ===================  ===================
   Setup at SS                  -1.2 ps              -41.7 ps
   Hold at FF                   +5.0 ps              +4.9 ps
   Skew at SS                   95.9 ps              103.7 ps (over 100)
   Skew at FF                   n/a                  79.3 ps
   Top registers, SS mean       468.8 ps             484.1 ps
   Tile registers, SS mean      454.0 ps             442.6 ps
   West minus east tiles, SS    17.8 ps              4.3 ps
   Top registers, FF mean       322.6 ps             333.0 ps
   Tile registers, FF mean      311.3 ps             302.1 ps
   Slew at SS                   met                  6 pins over
   ===========================  ===================  ===================

The H-tree's step between the halves is gone (4.3 ps at SS, 2.9 ps at
FF). The top's registers now arrive 41.5 ps after the tiles' at SS and
30.9 ps after them at FF. The tree stage aimed the register tree at
476.9 ps, the tile pins' mean on placement wires (331.0 ps) plus the
tile's own latency from its view (145.9 ps), and its 3 buffers put the
registers at 485.6 ps there. Routed, the top's registers came to 484.1 ps,
so the register tree's estimate held, while the tiles' registers came to
442.6 ps. The double-spaced H-tree routes faster than its estimate by
34.3 ps. The worst flat path runs from a segment register, late on the
register tree, into a tile input, and the setup miss at sign-off is that
path through the tile's view.

The six slew violations are on two long nets that the timing pass's first
round buffered on estimated wires. Its second round resized cells on the
extracted result, then routed 184 nets again, and nothing extracted and
judged the result at SS after that. Its third round, at FF alone, added 5
hold buffers.

Own checks on this database: scan shift of every chain at both levels,
reset-X, the floorplan checks and the IR sum passed (VDD 0.69%, VSS
0.62%). The view error at the tile pins was measured again: inputs read
10.4 to 53.4 ps too well at SS (median 19.2 ps). The top's view check
failed at both corners (section 4).

3 Fixes
=======

Both fixes are in commit 6d2c369 and have not yet been run to the end.

- The register tree's target is taken down by the measured 34.3 ps. On the
  tree stage's own figures this leaves one delay buffer instead of three.
- The timing pass extracts and judges its result at SS again after the
  second round, and repeats the round with slew repair, up to three
  times, while setup (with the tile pin margins) or slew misses.

The rebuild from the tree stage at ``TOP_LATE_CORES=12`` was started in
the build folder of the empty-folder run above. Its tree stage put in one
delay buffer, as expected, and read setup +7.5 ps at SS and hold +13.4 ps
at FF (+6.9 and +14.4 ps with three buffers):

.. code-block:: text

   Register tree delay 0: tile pins mean 334.3 (331.7 to 337.0), registers mean 419.9 (404.7 to 446.8), target 445.9, short 26.0 ps
   Register tree delay 1: tile pins mean 331.0 (328.3 to 333.6), registers mean 446.7 (431.4 to 473.6), target 442.6, short -4.1 ps
   Register tree delay: 1 buffers

Its later stages had no result when this record was written.

4 Top view check
================

With the derated check arcs, the view check reads the top's ports through
its Liberty within -17.8 to +47.5 ps of flat at SS (median +8.8 ps, 538 of
854 checks over 5 ps) and -24.3 to +38.4 ps at FF (median +3.3 ps, 451
over). On the netlist of run top-signoff-7 the same change brought the
``trk_*``, ``res_ready`` and ``rst_n`` inputs within 4 ps. The remaining
differences have three causes, found by reading the paths through the
wrapper against the top alone:

- ``scan_in`` and ``scan_out`` have long port nets (15 to 35 fF). The view
  lumps the input wire into the pin capacitance and leaves out the output
  wire's resistance against the far-end load, so these ports read up to
  20 ps pessimistic or 36 ps optimistic.
- Every arc is scalar in the clock's slew, and the view is written with an
  ideal clock edge, so the outputs read about 9 ps optimistic at SS.
- A clock-to-output arc holds only the latest path, so output hold through
  the view is optimistic by about 10 ps (``res_data``, ``trk_ready``).

5 Not checked
=============

The fixes of section 3 have no result yet. The views of this top were not
committed, since it did not sign off. The committed views stay those of
run top-signoff-7.
