=============================================================================
ECO in sessions that route each pass afresh, run top-eco-28
=============================================================================

1 Starting point
================

In runs top-eco-25 to top-eco-27 the incremental route of the ECO's
structure pass kept two shorts on M2 through every repair step and every
fallback, and the database written after the last fallback showed that
the router works on its own copy of the routed die: nets freed in the
database were not routed again (record ``top-eco-25.rst``, section 4).
Run top-eco-28 therefore hands a pass's placed result to a router in a
new session, which routes the whole die from the guides. It ran in the
same build folder as runs top-eco-19 to top-eco-27, from the top's
placement on; the tile's stages and the top's synthesis, floorplan and
placement were found unchanged.

2 Structure pass routed afresh, commit a7912c2
==============================================

``eco.tcl`` now ends the structure pass with its cells legalized, every
net given a guide by ``global_route -end_incremental``, and the database
written (``5_3_eco_structure.odb``). A second session takes every signal
wire off and routes the die from the guides. ``flow/top/late.mk`` had
changed, so ``make top-eco TOP_LATE_CORES=12`` ran again from the tree
stage. Every figure up to the structure pass equals that of run
top-eco-25: tree stage +5.5 ps (SS) and +14.5 ps (FF), global route +5.0
and +15.0 ps with no overflow, detailed route with no violation,
extracted +4.4 ps setup and -23.4 ps hold, 47.0 ps at a register clock pin
and 135.0 ps at a tile input. The structure pass cut no leaf, buffered 61
tile inputs and changed 122 nets.

The second session took the wires off 23,812 nets and routed them from
their guides in 26 minutes at 12 threads: 7,263 violations after the
first iteration, then 1,145, 731, 18, 6, 2, 2 and none after the eighth.
The two shorts of runs top-eco-25 to -27 did not occur. Extracted, the
routed structure reads +2.3 ps of setup at SS and -25.1 ps of hold, 46.2
ps at a register clock pin and 105.9 ps at a tile input.

The repair pass then changed 261 nets (predicted +9.3 ps setup, +8.1 ps
hold), and its incremental route, in the same session as the fresh route,
routed 541 nets: 4,017 violations after the sweep, then 2,118, 89, 13, 12
and 10 for five steps. The 10 were shorts on M2 and M3, each between a
new or changed net and either a wire of an unchanged net or a cell, for
example ``_01693_`` against the flip-flops
``g_segment[3].u_segment.capture_key[38]`` and ``[42]`` at (522.4, 105.5)
um, and eight others spread over the die. The first fallback was running
when the run was stopped. The incremental route thus stops on the same
kind of short after a pass of 261 nets as after one of 122.

3 Sessions that route afresh, commits 4885dcd and af21ac0
=========================================================

Commit 4885dcd split the ECO stage into four sessions and commit af21ac0
into six (``flow/top/late.mk``). Each pass that places cells ends with
``hand_off_placed`` (``flow/top/eco_rounds.tcl``): its cells legalized,
every net given a guide, and the database written. The next session
takes every signal wire off and routes the die from the guides
(``route_afresh`` in ``flow/top/eco_route.tcl``), and stops the stage if
a violation or an unrouted net is left.

.. table:: Sessions of the ECO stage

   =========================  ==============================================  ===========================
   Script                     Work                                            Writes
   =========================  ==============================================  ===========================
   eco.tcl                    route, extract, place the structure pass        5_3_eco_structure.odb
   eco_structure_route.tcl    route afresh, extract                           5_5_eco_structure
   eco_repair.tcl             place the repair pass                           5_6_eco_repair.odb
   eco_repair_route.tcl       route afresh, extract                           5_7_eco_repair_routed
   eco_timing.tcl             place tile input, slew and FF hold buffers      5_8_eco_timing.odb
   eco_close.tcl              route afresh, threshold swaps, hold check       5_route.odb
   =========================  ==============================================  ===========================

How the sessions of this run were made:

- ``make top-route TOP_LATE_CORES=12`` at commit 4885dcd ran the tree
  stage and global route again, since ``late.mk`` had changed, with the
  same figures. The tree stage's database is the same byte for byte as in
  section 2. The global route's differs in its bytes (the checksum in its
  flow log), as it had in the run of section 2 against earlier runs, with
  the same figures.
- The first two sessions were not run again. Their code is that of
  section 2, moved into ``route_afresh`` and ``hand_off_placed`` (and, at
  commit af21ac0, the tile input buffering into ``buffer_tile_inputs``),
  and the databases of section 2 were copied back.
- The third session, ``eco_repair.tcl``, was run by the stage's own
  command (``make -n top-eco``) at commit 4885dcd. It repeated section 2's
  figures: +9.3 ps of setup, +8.1 ps of hold and 261 changed nets.
- The fourth session ran at commit 4885dcd as the first part of that
  commit's ``eco_timing.tcl``: it took the wires off 23,830 nets and routed
  the die afresh in 25 minutes at 12 threads (7,208 violations after the
  first iteration, then 1,149, 725, 60, 22, 10, 9, 9 and none after the
  ninth). Extracted, it read +2.4 ps of setup at SS and three tile inputs
  over their limit of 110 ps: ``g_segment[2].g_tile[3].u_tile/fwd_iz[7]``
  at 120.7 ps, ``g_segment[3].g_tile[2].u_tile/fwd_t[1]`` at 119.8 ps and
  ``g_segment[3].g_tile[2].u_tile/fwd_rd_slot[0]`` at 111.8 ps. The
  structure pass's extraction had read each of them at 100 ps or less. The
  slew repair then stopped, since its threshold of 288 ps (90% of 320 ps)
  did not take in a tile input. Commit af21ac0 moved that code unchanged
  into ``eco_repair_route.tcl``, and its database
  (``5_7_eco_loop``) was copied to ``5_7_eco_repair_routed``.
- The fifth and sixth sessions were run by the stage's own commands at
  commit af21ac0.
- Then ``make top-route`` at commit af21ac0 ran the tree stage and global
  route again (``late.mk`` had changed again), with the same figures and a
  third checksum of the global route's database. A ``make top-eco``
  started by mistake before the stage's stamp was written ran the first
  session again at commit af21ac0 from that global route: the same
  figures (+4.4 ps, -23.4 ps, 61 tile input buffers, 122 changed nets) and
  a routed database (``5_2_route.odb``) equal byte for byte to that of
  section 2. It was stopped in the second session, and the databases of
  this run were copied back.

The stage's stamp was then written from the hash of its inputs, so that
``make top-final`` went on from the result. The figures below therefore
come from sessions run at three commits on databases handed on by copy;
an empty-folder ``make`` runs all six sessions in one stage, from a
global route with the same figures, and has not been run.

4 Timing pass placed, commit af21ac0
====================================

On the extracted wires of the fourth session, with both corners loaded,
the fifth session read +2.4 ps of setup and -12.7 ps of hold. The hold
check at FF alone (``eco_choose.tcl``) found 3 endpoints under 4 ps:
``u_hub.u_recip.shift[1]`` at -12.7 ps (2 buffers),
``g_segment[3].u_segment.segment_rd[24]`` at +1.8 ps and
``u_hub.u_recip.mantissa[0]`` at +1.9 ps (1 buffer each). The pass
buffered 87 tile inputs over 85 ps, found no slew miss after them,
inserted the 4 hold buffers and handed 181 changed nets on.

5 Timing pass routed afresh and closed, commit af21ac0
======================================================

The sixth session, ``eco_close.tcl``, took the wires off 24,001 nets and
routed the die afresh in 25 minutes at 12 threads: 7,234 violations after
the first iteration, then 1,147, 730, 45, 5, 2, 2 and none after the
eighth. Extracted, it read +8.1 ps of setup at SS and no slew miss, so
the timing pass made no threshold round. The hold check at FF alone read
+4.8 ps at ``g_segment[3].u_segment.segment_rd[29]``'s scan input and no
endpoint under 4 ps, so no hold buffer was inserted and no net was routed
incrementally. 80,259 fill cells were placed and ``5_route.odb`` written.
