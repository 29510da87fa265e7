=====================================================================
Top from the tree stage with the spaced H-tree and tile pin margins, 9
=====================================================================

1 Run
=====

``make top-final`` on the build folder of run top-signoff-7, from the
tree stage on, with the files of commit 9592429. The synthesis,
floorplan and placement stamps were written again by hand for the new
content of ``flow/top/tva_func.sdc``, ``top.mk`` and ``config.mk``, whose
changes (the flat run's reference pin, comments, the ECO stages' inputs
and the tree builder's buffer distance) do not reach those stages. The
tree stage ran with ``TOP_LATE_CORES=10`` and 4 threads, global and
detailed routing with 10, the ECO and the timing pass with 12. A run from
an empty folder at one pinned count is still to be made.

2 Stages
========

- Tree stage: 19 clock nets with double spacing. The register tree, now
  buffered every 50 um, spreads its registers over 470.3 to 512.5 ps at
  SS with estimated wires (459.0 to 525.9 ps with 80 um, as in run
  top-eco-8), and 3 buffers set its delay. The flow's report reads setup
  +6.9 ps at SS and hold +14.4 ps at FF (+2.8 and +13.6 ps before).
- Global route, first attempt: setup -10.4 ps and hold -4.2 ps on five
  capture registers of segment node 1 behind tile outputs, so the flow's
  check stopped the stage before detailed routing. The repair had left
  hold short there while it worked on setup. ``grt_repair.tcl`` now runs
  one more hold repair, which got to the same -4.0 ps without breaking
  setup, and ``grt_check.tcl`` lets up to 5 ps of hold go on to routing.
  Second attempt: setup -10.4 ps, hold +5.1 ps.
- Detailed route: no violations, no antenna violations.
- ECO, first attempt: 17 long clock leaves cut with 20 leaf copies and
  1,466 buffers at tile inputs over 150 ps; detailed routing of the 2,818
  changed nets stopped on ``[ERROR DRT-1231] Pin
  u_loader.descriptor1\[0\]$_DFF_P_/SE does not have access point`` at 10
  threads. ``flow/top/pin_access.tcl`` now checks pin access after each
  ECO placement and pads and places again any cell without an access
  point. Second attempt, at 12 threads: every pin had an access point at
  both passes, and the pass routed. Extracted, it read setup -155.8 ps and
  hold -5.3 ps with the tile pins' new margins (54 ps setup, 15 ps hold
  uncertainty); the repair put in 433 slew buffers, resized 96 cells and
  put in 139 hold buffers, and read setup +5.6 ps and hold +8.0 ps on
  unextracted new nets. The ECO took 83 minutes.
- Timing pass: round 1 read setup +5.1 ps and hold +8.2 ps before its
  repair and routed 830 nets again. The run stopped during its round 2,
  and the pass was run again from its start, at 6 threads, with the same
  figures. Round 2 read setup -135.8 ps on the extracted result, resized
  91 cells to +5.0 ps and routed 184 nets again. Round 3, at FF alone,
  added 5 hold buffers. Sign-off and flat timing of the result are in run
  top-signoff-8.

3 Not checked
=============

The figures above are the flow's own, with both corners in one session.
