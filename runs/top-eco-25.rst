=============================================================================
ECO route at the track memory's west face, runs top-eco-25 to top-eco-27
=============================================================================

1 Starting point
================

Run top-eco-24 routed the ECO's structure pass down to two shorts on M2
that the route of their four nets did not clear, and commit d0c618c
replaced the last fallback by routes that free the nets of the cells
within 5 and then 10 um of each violation (run top-eco-19, sections 5
and 6). These runs went on in the same build folder as runs top-eco-19
to top-eco-24, with `make top-final TOP_LATE_CORES=12`; the tile's
stages and the top's synthesis, floorplan and placement were found
unchanged.

2 Run top-eco-25, commit 5232aaf
================================

The comment of ``flow/top/clock_leaves.tcl`` had changed, so the top ran
again from the tree stage. Every figure up to the ECO's structure pass
equals that of runs top-eco-23 and top-eco-24: 35 leaves cut with 42
copies, tree stage +5.5 ps (SS) and +14.5 ps (FF), global route +5.0 and
+15.0 ps with no overflow, detailed route with no violation, extracted
+4.4 ps setup and -23.4 ps hold, 47.0 ps at a register clock pin and
135.0 ps at a tile input. The structure pass cut no leaf, buffered 61
tile inputs and routed 144 nets again: 1,194 violations after the sweep,
then 569, 10 and 2.

.. table:: Tries of the incremental route on the two stuck shorts

   ===  ===============================  =====================  ================
   Try  Nets routed again                Violations by step     Left
   ===  ===============================  =====================  ================
   1    4, named in the violations       28, 2, 2, 2            2
   2    204 of the cells within 5 um     104, 39, 2, 2, 2, 2    2
   3    403 of the cells within 10 um    (stopped)
   ===  ===============================  =====================  ================

Both shorts stayed at the same boxes after tries 1 and 2:

- at (157.279, 100.008) to (157.343, 100.026) on M2, between ``net9434``
  and ``net9549``;
- at (157.162, 148.806) to (157.199, 148.824) on M2, between ``net9948``
  and ``eco_tile_input_net_415685``.

A short that outlives the route of every net within 5 um is fixed by
something that a route does not change. The placed top of this build
folder has, around the first box, 14 buffers packed edge to edge from
x = 155.5 to 157.7 um in rows 99.6 to 100.4 um, against the tap cells
that end those rows at x = 157.68 um, in front of ``g_track_buffer[3]``'s
memory (x from 159.84 um). The second box lies at the same rows' end
beside two scan flip-flops of ``g_segment[1]``'s capture register. The run
was stopped during try 3.

3 Run top-eco-26, commit 476c025
================================

The second try now moves the standard cells within 1 um of each
violation, each with a site of padding on either side, and routes every
net of a cell that moved; 5 and 10 um follow as tries 3 and 4. The ECO
stage ran again from run top-eco-25's global route, with the same figures
up to try 1. Try 2 padded 26 cells and the legalizer moved 23; 49 nets
were routed again: 361 violations after the sweep, then 177, 12, 6 and 6.
The two shorts stayed at their boxes, and four new shorts on M2 lay beside
them, at (155.16, 100.39), (155.66, 101.20), (157.35, 102.37) and
(157.17, 102.47). The cells at the two boxes stand at the end of their
rows and had no room to move. The run was stopped during try 3.

4 Run top-eco-27, commit 46e58f8
================================

The second try also mirrors each cell within 0.2 um of a violation about
its vertical axis, after the legalizer has placed it, so that its pins
move inside its own outline; the legalizer gives a cell it places the
row's orientation, so a mirror before it does not hold. On run
top-eco-23's routed top with run top-eco-24's report, the try pads 23
cells and mirrors 6 of them, among them ``wire11577`` at the first box.
A route that fails after four tries now writes ``5_5_eco_unrouted.odb``
before it stops.

The ECO stage ran again from run top-eco-25's global route, with the same
figures up to try 1. Try 2 padded 26 cells, mirrored 9 and changed 24,
and routed 51 nets again: 451 violations after the sweep, then down to
six shorts: the first two at their boxes and four others near those of
run top-eco-26. Try 3 routed 313 nets of the
cells within 5 um again (390 after the sweep, then 6), try 4 462 nets of
the cells within 10 um (334, 163, 9, then 6 for five steps), and the stage
stopped with ``detailed routing left 6 violations``, 1 hour 50 minutes
after it started.

``5_5_eco_unrouted.odb``, written after try 4, was read with a short
OpenROAD Python script (not committed):

- ``net9948``, one of the nets of the short at (157.16, 148.81), has no
  wire and no guide. On the routed top before the ECO (run top-eco-23)
  its M2 wire ran from x = 156.636 to 176.778 um at y = 148.806 to
  148.824 um, the short's rows.
- ``net9434`` and ``net9549``, the nets of the short at (157.28, 100.01),
  have no shape within 0.3 um of its box. Before the ECO, ``net9549``'s
  M2 wire ran from x = 156.564 to 161.118 um at y = 100.008 to 100.026 um,
  the short's rows. In the ECO ``net9434`` drives the new buffer
  ``eco_tile_input_2015703`` in front of tile pin ``fwd_t[0]`` at
  x = 157.26 um.
- 664 signal nets have neither wire nor guide.

So the router reports the shorts against wires that the database no
longer holds, and the nets that the tries free are not routed again. The
tries take each freed net's wire off in the database, and its guide was
taken off when the incremental route started, since the net had wires
then. The likely cause is that the router does not route a net without a
guide and keeps its own copy of the old wires, which taking the wires
off in the database does not reach. This reading has not been tested.
Freeing nets in the router's session is therefore no way out, and the
tries after the first have not helped on this top.

The next step is to keep the guides, when the incremental route starts,
on every net whose wires pass within a few um of a cell that the pass
changed, so that the router's own repair steps may move those wires
from its first step on; the tries that free nets would then go. This
has not been written or run.

5 Scan shift of the final tile
==============================

``make scan-shift`` at commit 46e58f8 simulated the netlist of the tile's
final database (``6_final.odb``, as handed off): 8 chains, 1,983 scan
flip-flops, the longest chain 248, every pattern back after its chain's
length, and both ``scan_en`` changes within their windows (``SCAN PASS``).

6 Tile sign-off, run tile-signoff-13
====================================

``make signoff-tile-start SIGNOFF_TILE_JOBS=3 SIGNOFF_FLAGS=--release``
at commit 476c025 ran the tile's sign-off on its unchanged databases,
beside run top-eco-26:

.. code-block:: text

   SIGNOFF PASS tva_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Setup +1.0 ps at SS and hold +5.7 ps at FF, as in run tile-signoff-12.
The run took 17.5 minutes at 3 threads.

7 Not reached
=============

No run reached the ECO's repair, timing and hold passes, the final stage,
the top's hand-off views, the top's sign-off, the reset-X check or the
top's scan shift on the new top. ``views/`` still holds release 1.0's
views, with ``rst_n`` on the west edge.
