=============
Run records
=============

1 Runs
======

Every run that decided something is listed below, with its record. Slacks
are at SS with 5% derates and 28 ps of setup uncertainty, from the placed
database with ideal clocks and estimated parasitics unless the record says
otherwise. The top's overflow is from a global route of the placed band,
and its cell area counts the band's own cells only. Figures at global
route are read with both corners in one session.

.. table:: Runs

   ====================  =========  ========  ============  =========  ========  =====  ==============  ============================
   Run                   Level      Stage     WNS (ps)      TNS (ps)   Hold      Ovfl.  Cell area um2   Record
   ====================  =========  ========  ============  =========  ========  =====  ==============  ============================
   tile-place-1          tile, L=4  place     -0.5          -2.4       +9.5      n/a    4,419           tile-place-1.rst
   tile-place-2          tile, L=3  place     -0.2          -0.7       +9.2      n/a    3,390           tile-place-2.rst
   top-place-1           top, L=4   place     -36.6         -1,939.5   +14.1     0      2,405           top-place-1.rst
   top-place-2           top, L=3   place     +6.1          0.0        +12.9     0      2,393           top-place-2.rst
   tile-route-1          tile, L=3  final     +1.0          0.0        +5.7 FF   0      3,526           tile-route-1.rst
   tile-signoff-1        tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           tile-signoff-1.rst
   top-route-1           top, L=3   grt       -1,920.7      -156,530   -45.0     0      n/a             top-route-1.rst
   top-route-2           top, L=3   grt       -9.7          -28.3      +10.9     0      n/a             top-route-2.rst
   top-route-2           top, L=3   final     -2.6          -2.6       -16.2     0      2,799           top-route-2.rst
   top-signoff-1         top, L=3   sign-off  -2.6          -2.6       -16.2     0      2,799           top-signoff-1.rst
   top-eco-1             top, L=3   eco       -200.4        -12,764.6  -220.9    0      n/a             top-eco-1.rst
   tile-signoff-2        tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           tile-signoff-2.rst
   top-eco-2             top, L=3   eco       -478.6        -57,345.6  -10.0 FF  0      n/a             top-eco-2.rst
   top-eco-3             top, L=3   eco       -67.9         -507.8     -8.2 FF   0      n/a             top-eco-3.rst
   top-eco-4             top, L=3   eco       -20.2         -78.7      +1.7 FF   0      n/a             top-eco-4.rst
   top-clock-1           top, L=3   route     +0.3          0.0        -19.5     0      n/a             top-clock-1.rst
   top-signoff-2         top, L=3   sign-off  -20.2         -78.7      +1.7 FF   0      3,001           top-signoff-2.rst
   top-eco-5             top, L=3   eco       -5.8          -14.3      +0.7 FF   0      n/a             top-eco-5.rst
   top-clock-2           top, L=3   cts       +2.8          0.0        +14.4 FF  n/a    n/a             top-clock-2.rst
   top-clock-3           top, L=3   grt       n/a           n/a        n/a       n/a    n/a             top-clock-3.rst
   top-eco-6             top, L=3   final     +7.9          0.0        -17.8 FF  0      n/a             top-eco-6.rst
   tile-signoff-3        tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           top-signoff-3.rst
   top-signoff-3         top, L=3   sign-off  +7.9          0.0        -17.8 FF  0      3,025           top-signoff-3.rst
   top-eco-7             top, L=3   final     +7.9          0.0        +6.7 FF   0      n/a             top-eco-7.rst
   top-signoff-4         top, L=3   sign-off  +7.9          0.0        +6.7 FF   0      3,025           top-signoff-4.rst
   top-clock-4           top, L=3   cts       +2.8          0.0        +13.6     n/a    n/a             top-clock-4.rst
   tile-signoff-4        tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           tile-signoff-4.rst
   top-eco-8             top, L=3   final     +5.0          0.0        +2.2 FF   0      n/a             top-eco-8.rst
   top-signoff-5         top, L=3   sign-off  n/a           n/a        n/a       n/a    n/a             top-signoff-5.rst
   tile-signoff-5        tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           tile-signoff-5.rst
   top-signoff-6         top, L=3   sign-off  +5.0          0.0        +5.0 FF   0      3,192           top-signoff-6.rst
   tile-signoff-6        tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           top-signoff-7.rst
   top-signoff-7         top, L=3   sign-off  +5.0          0.0        +5.0 FF   0      3,192           top-signoff-7.rst
   top-view-error-1      both       flat      -1.2          -1.2       +5.0 FF   n/a    n/a             top-view-error-1.rst
   tile-signoff-7        tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           tile-signoff-7.rst
   top-eco-9             top, L=3   grt       -10.4         -93.7      -4.2      0      n/a             top-eco-9.rst
   top-eco-9             top, L=3   eco       +5.6          n/a        +8.0      0      n/a             top-eco-9.rst
   top-signoff-8         top, L=3   sign-off  -21.9         -33.6      +7.5      0      3,146           top-signoff-8.rst
   top-eco-10            top, L=3   grt       -3.7          -3.7       +14.2     0      n/a             top-eco-10.rst
   top-eco-10            top, L=3   eco       +4.1          n/a        n/a       0      n/a             top-eco-10.rst
   top-eco-11            top, L=3   eco       -24.8         n/a        n/a       0      n/a             top-eco-11.rst
   top-eco-12            top, L=3   eco       +5.1          n/a        +8.2      0      n/a             top-eco-12.rst
   top-eco-13            top, L=3   grt       -3.7          -3.7       +14.2     0      n/a             top-eco-13.rst
   top-eco-13            top, L=3   eco       -5.6          n/a        n/a       0      n/a             top-eco-13.rst
   top-eco-14            top, L=3   eco       +15.4         n/a        +2.0 FF   0      n/a             top-eco-14.rst
   top-eco-14            top, L=3   final     +20.2         0.0        +5.8 FF   0      n/a             top-eco-14.rst
   tile-signoff-8        tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           top-signoff-10.rst
   top-signoff-9         top, L=3   sign-off  +20.2         0.0        +6.9 FF   0      3,108           top-signoff-10.rst
   tile-signoff-9        tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           top-signoff-10.rst
   top-signoff-10        top, L=3   sign-off  +20.2         0.0        +6.9 FF   0      3,108           top-signoff-10.rst
   tile-signoff-10       tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           top-signoff-11.rst
   top-signoff-11        top, L=3   sign-off  +20.2         0.0        +6.9 FF   0      3,108           top-signoff-11.rst
   top-eco-15            top, L=3   eco       n/a           n/a        n/a       0      n/a             top-eco-15.rst
   tile-signoff-11       tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           top-eco-16.rst
   top-eco-16            top, L=3   route     -2.6          n/a        -9.5      0      n/a             top-eco-16.rst
   top-eco-17            top, L=3   cts       +7.0          0.0        +14.8 FF  n/a    n/a             top-eco-17.rst
   top-eco-17            top, L=3   grt       -20.2         n/a        +12.4     0      n/a             top-eco-17.rst
   top-eco-17            top, L=3   route     -14.3         n/a        -13.4     0      n/a             top-eco-17.rst
   tile-signoff-12       tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           top-eco-17.rst
   top-eco-18            top, L=3   grt       -38.3         n/a        +12.9     0      n/a             top-eco-17.rst
   top-eco-18            top, L=3   grt       -43.4         n/a        +12.4     0      n/a             top-eco-17.rst
   top-eco-19            top, L=3   place     +1.0          0.0        +22.6     n/a    n/a             top-eco-19.rst
   top-eco-19            top, L=3   cts       +5.1          0.0        +14.5 FF  n/a    n/a             top-eco-19.rst
   top-eco-19            top, L=3   grt       -0.6          -0.6       +12.2     0      n/a             top-eco-19.rst
   top-eco-19            top, L=3   route     -10.4         n/a        -2.3      0      n/a             top-eco-19.rst
   top-eco-20            top, L=3   grt       -54.1         -106.2     +0.4      0      n/a             top-eco-19.rst
   top-eco-21            top, L=3   grt       -134.9        -6,451.7   -14.7     0      n/a             top-eco-19.rst
   top-eco-23            top, L=3   cts       +5.5          0.0        +14.5 FF  n/a    n/a             top-eco-19.rst
   top-eco-23            top, L=3   grt       +5.0          0.0        +15.0     0      n/a             top-eco-19.rst
   top-eco-23            top, L=3   route     +4.4          n/a        -23.4     0      n/a             top-eco-19.rst
   top-eco-24            top, L=3   eco       n/a           n/a        n/a       0      n/a             top-eco-19.rst
   top-eco-25            top, L=3   cts       +5.5          0.0        +14.5 FF  n/a    n/a             top-eco-25.rst
   top-eco-25            top, L=3   grt       +5.0          0.0        +15.0     0      n/a             top-eco-25.rst
   top-eco-25            top, L=3   eco       n/a           n/a        n/a       0      n/a             top-eco-25.rst
   top-eco-26            top, L=3   eco       n/a           n/a        n/a       0      n/a             top-eco-25.rst
   top-eco-27            top, L=3   eco       n/a           n/a        n/a       0      n/a             top-eco-25.rst
   tile-signoff-13       tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           top-eco-25.rst
   top-eco-28            top, L=3   cts       +5.5          0.0        +14.5 FF  n/a    n/a             top-eco-28.rst
   top-eco-28            top, L=3   grt       +5.0          0.0        +15.0     0      n/a             top-eco-28.rst
   top-eco-28            top, L=3   eco       +8.1          0.0        +4.8 FF   0      n/a             top-eco-28.rst
   tile-signoff-14       tile, L=3  sign-off  +1.0          0.0        +5.7 FF   0      3,526           top-signoff-12.rst
   top-signoff-12        top, L=3   sign-off  +8.1          0.0        +4.8 FF   0      3,136           top-signoff-12.rst
   top-signoff-13        top, L=3   sign-off  +8.1          0.0        +4.8 FF   0      3,136           top-signoff-12.rst
   ====================  =========  ========  ============  =========  ========  =====  ==============  ============================

2 Pictures
==========

The top's pictures are drawn by ``flow/top/image.tcl`` from a database
at 0.1 um a pixel and scaled to 1,400 pixels wide with 48 colours by
ImageMagick:

.. code-block:: text

   TOP_ODB=build/top/results/asap7/tva/base/5_route.odb TOP_IMAGE=full.png \
       QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/image.tcl
   convert full.png -resize 1400x -colors 48 -strip runs/top-route.png

``top-place.png`` is drawn the same way from ``3_place.odb``,
``top-route.png`` from ``5_route.odb`` of run top-route-2, before its ECO,
and ``top-eco.png`` from ``6_final.odb`` of run top-eco-14, the top of
runs top-signoff-10 and top-signoff-11. ``top-eco-23-route.png`` shows the top of run
top-eco-23 after its detailed route, before the ECO passes, and
``top-eco-28.png`` the final top of run top-eco-28, the top of runs
top-signoff-12 and top-signoff-13. ``top-signoff-12-paths.txt``,
``top-signoff-10-paths.txt`` and
``tile-signoff-9-paths.txt`` (and those of runs top-signoff-8 and
tile-signoff-7) hold the worst path of each mode at SS (setup) and FF
(hold) from those runs' sign-off reports, cut out by
``scripts/path_excerpt.sh``.
The tile's pictures come from ``flow/tile/image.py``.

3 Rebuild of the tile
=====================

The tile was built again with ``make tile-views`` on a clean clone of
commit c3ad42f, whose tile scripts include the later change to the scan
stitching. Its netlist, DEF, LEF and Liberty views are identical to those
of run tile-route-1, on which run tile-signoff-1 was made. Its SPEF
differs only in the date line, and its GDS in 1,398 bytes, which were not
compared further.

4 History
=========

The stages of the release make at commit 95deb38 (runs tile-signoff-10 and
top-signoff-11) were found unchanged from those that the same command
built at commit e084ab5 in run top-eco-14. That run went on from the
stamps of run top-eco-13, a build from an empty folder at commit 84f1f1e
that stopped in the loop stage, and no stage's inputs changed between the
two runs but the loop's comment. Builds from an empty folder at commits
84b6951 and 84f1f1e, made on two machines, wrote the same figures stage by
stage, and the second round of the timing pass wrote the same database bit
for bit.

The top's register tree arrives with the tiles' registers, 4.1 ps apart at
SS against 41.5 ps in run top-signoff-8, because the tree stage takes the
H-tree's routing offset off its target (commit 6d2c369).

The timing pass repeats on extracted wires. The loop stage met setup and
slew at SS after two slew passes, with setup reading -24.8 ps, -5.6 ps and
then +15.4 ps, and a hold round at FF followed. Each pass that routes again
lands below its own figure, by 25.7 ps in the first pass. The pass's
legalization moves cells that the pass did not change, and their nets are
routed again (run top-eco-14, section 3).

The top's Liberty views take every setup, hold and clock-to-output arc
from the flat timing of both levels at the constraints' driving cells and
loads. Each output has a second clock-to-output arc for the earliest path,
so that hold at the chip counts from it. The view check before and after
this change is given below, over the 854 port checks.

.. table:: View check against flat timing

   ==============  =======================  =======================
   Views of run    Checks over 5 ps at SS   Checks over 5 ps at FF
   ==============  =======================  =======================
   top-signoff-10  692                      461
   top-signoff-11  0                        0
   ==============  =======================  =======================

With the views of run top-signoff-11, every check reads within 0.1 ps of
flat timing at SS and FF.

After release 1.0, three faults changed the RTL, the top's synthesis and
the make: the held result word at reset edges, the merged segment node
registers, and the shift and reset-X checks on intermediate databases.
Run top-eco-17 built the new netlist from an empty folder at commit
826c33f and went on from the top's floorplan at commit c488060, with
``rst_n`` moved to the east edge. Its tile stages
repeated release 1.0's figure for figure (run tile-signoff-12). The top
was stopped in its ECO stage, and run top-eco-18 tried the structure
pass's changes at global route without success (run top-eco-17, sections
3 and 4).

Runs top-eco-19 to -24 went on from the top's floorplan in the same
build folder. The top's copy of the tile views gave the tile inputs a
slew limit of 110 ps, so that the top's placement buffers the node
registers' nets into the tiles, and global route read -0.6 ps of setup
against -20.2 ps. The long clock leaves are now cut in the tree stage,
where global route then read +5.0 ps, and the ECO's structure pass
routed 147 changed nets instead of 2,551. The incremental route of an
ECO that cut a clock leaf next to a track memory stuck on shorts with the
memory's edge, and without that cut two shorts beside tile input buffers
remained (run top-eco-19, sections 2 to 5).

Runs top-eco-25 to -27 ran the ECO's route fallbacks on those two shorts:
the route of the nets named in them, of every net of the cells within 5
and 10 um, a move of the cells within 1 um and a mirror of the cells at
the shorts. Both shorts stayed at the same boxes through every try, and
the tile's sign-off with the release bars passed again in run
tile-signoff-13 (record ``top-eco-25.rst``).

Run top-eco-28 routed the ECO's structure pass afresh in a new session,
with no violation where the incremental route had kept two shorts; the
incremental route of the repair pass then stopped at 10 shorts, so the
ECO stage became six sessions in which each pass that places cells hands
its result to a fresh router. Its top reached +8.1 ps of setup at SS and
+4.8 ps of hold at FF, and both levels passed the sign-off with the
release bars at the head: runs tile-signoff-14 and top-signoff-13, after
run top-signoff-12 renewed the top's record (records ``top-eco-28.rst``
and ``top-signoff-12.rst``).
