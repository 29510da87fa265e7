==========================================
Tile sign-off run on an empty build folder
==========================================

1 Run
=====

The tile was built with ``make tile-views`` at commit 9ea7c2a, on a
machine with an empty build folder, and ``make signoff-tile`` then ran the
whole sign-off of the tile with 3 jobs beside the top's flow. The build
took 47 minutes, and the sign-off run 22 minutes. These are the tile's
targets of ``make -k signoff``; the rest of that target is recorded in
top-signoff-2.

2 Result
========

The command's own lines, without its notes:

.. code-block:: text

   signoff 1.6d: tva_tile (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  lvs          7 of 7 items passed, 108 s
   PASS  crossings    2 of 2 items passed, 158 s
   PASS  equiv        5 of 5 items passed, 158 s
   PASS  placement    4 of 4 items passed, 160 s
   PASS  routing      6 of 6 items passed, 478 s
   PASS  parasitics   3 of 3 items passed, 540 s
   PASS  rtl          5 of 5 items passed, 540 s
   PASS  electrical   13 of 13 items passed, 541 s
   PASS  slack        30 of 30 items passed, 541 s
   PASS  corners      11 of 11 items passed, 541 s
   PASS  coverage     3 of 3 items passed, 852 s
   PASS  power        3 of 3 items passed, 916 s
   PASS  grid         7 of 7 items passed, 920 s
   PASS  bench        14 of 14 items passed, 932 s
   PASS  clocks       10 of 10 items passed, 983 s
   PASS  constrained  19 of 19 items passed, 983 s
   PASS  exceptions   3 of 3 items passed, 983 s
   PASS  sdc          20 of 20 items passed, 983 s
   PASS  ir           2 of 2 items passed, 1067 s
   PASS  gatesim      22 of 22 items passed, 1274 s
   PASS  drc          3 of 3 items passed, 1294 s
   PASS  mutants      2 of 2 items passed, 1330 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_event_cycles=4541 synth_cells=24029 die_area_um2=5292.5
     core_area_um2=4976.4 cell_area_um2=3525.8 wire_length_um=84221
     power_mw=7.3758 period_ns=0.941 setup_slack_ns=0.001035
     hold_slack_ns=0.005681 timed_endpoints=8194 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS tva_tile: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, goals, faults

Every figure on the ``figures`` line equals that of run tile-signoff-1:
the same 1.0 ps of setup at SS, 5.7 ps of hold at FF, 24,029 synthesized
cells, 3,525.8 um2 of cell area and 7.38 mW. The tile's scan shift
simulation (``make scan-shift``) and the reset-X check (``make reset-x``)
passed on this build.

Five of the tile's mutants survive, as the command reports them:

.. code-block:: text

   survivor 14 (all): rtl/tva_tile.sv:143: fwd_op_q[0] stuck at 1 in
     'fwd_op_q == OP_ANNEAL', in the logic of anneal_word
   survivor 18 (all): rtl/tva_clock_gate.sv:20: g_lane[0].u_lane.g_slot[0]
     .u_gate_sums.clk inverted in 'clk & enable_latched', in the logic of
     g_lane[1].u_lane.g_slot[0].u_gate_t.clk_gated
   survivor 95 (control): rtl/tva_tile.sv:96: g_lane[0].u_lane.rst_n stuck
     at 1 in 'if (!rst_n) begin', in the logic of fwd_rd_valid_q
   survivor 101 (control): rtl/tva_divider.sv:47: g_lane[0].u_lane
     .u_divider.load inverted as the condition of 'if (load) begin', in the
     logic of g_lane[1].u_lane.u_divider.saturated
   survivor 103 (control): rtl/tva_tile.sv:159: g_lane[0].u_lane.rst_n
     stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of
     track_flight

The tile's bars are met. Survivor 14 is caught by the sizes run since
commit 9fa429c (29 of 30 over all modules), and the verification plan, in
section 3, gives the reason why each of the other four changes no output
of the top.
