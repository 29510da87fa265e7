=====================================================================
Sign-off of the head: runs tile-signoff-14, top-signoff-12 and -13
=====================================================================

1 Runs
======

The databases are those of run top-eco-28: the tile of run top-eco-17,
whose figures equal release 1.0's, and the top routed in the ECO's six
sessions (record ``top-eco-28.rst``). ``make top-final`` and ``make
handoff-views TOP_LATE_CORES=12`` at commit af21ac0 wrote the final top
and the views, which commit 4e9ea8b holds.

- Run tile-signoff-14: ``make signoff-tile-start SIGNOFF_TILE_JOBS=3
  SIGNOFF_FLAGS=--release`` at commit a7912c2, started before the top's
  ECO. The command gave its verdict in 20 seconds and its report lists
  the times of run tile-signoff-13, whose checks it did not run again on
  the same inputs.
- Run top-signoff-12: ``make -k -o signoff-tile-start signoff
  TOP_LATE_CORES=12 SIGNOFF_JOBS=10 SIGNOFF_TILE_JOBS=3
  SIGNOFF_FLAGS=--record`` at commit 4e9ea8b. The top's sign-off and then
  every own check of the make ran; ``runs/signoff.csv`` was renewed and
  committed in 3c3c97c. A first start of the same make with
  ``--release`` was stopped during its top sign-off: its ``record`` check
  compares the run's figures with the record within 2%, and the record
  held release 1.0's top (setup +20.2 ps against +8.1 ps), while
  ``signoff`` refuses ``--record`` in a release run.
- Run top-signoff-13: ``signoff run signoff/tva.toml -j 11 --release
  --out build/signoff/tva-release`` at commit 3c3c97c, with only
  documents changed in the working tree. A start at 3 threads, beside the
  own checks, was stopped and started again at 11 threads while the last
  of them (flat timing of the shift mode at FF, 4 threads) was still
  running. Its ``drc`` check took 22 minutes and its ``record`` check
  passed against the renewed record.

.. code-block:: text

   SIGNOFF PASS tva_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults   (tile-signoff-14)
   SIGNOFF PASS tva: 30 passed; not applicable: frozen, antenna, faults, record               (top-signoff-12)
   SIGNOFF PASS tva: 31 passed; not applicable: frozen, antenna, faults                       (top-signoff-13)

2 Top against release 1.0
=========================

.. table:: Figures of the top's sign-off and the own checks

   ==========================================  ==================  ==================
   Figure                                      Head                Release 1.0
   ==========================================  ==================  ==================
   Setup at SS, top                            +8.1 ps             +20.2 ps
   Hold at FF, top                             +4.8 ps             +6.9 ps
   Hold at SS, top                             +29.7 ps            +12.3 ps
   Clock slew at the top's registers (TT)      41.5 ps             59.1 ps
   Flat setup at SS, both levels               +1.1 ps             +1.1 ps
   Flat hold at FF, both levels                +4.8 ps             +6.1 ps
   Insertion delay at SS, both levels          362.3 to 485.9 ps   390.0 to 518.9 ps
   Skew at SS, both levels                     70.1 ps             72.4 ps
   Skew at FF, both levels                     59.3 ps             57.4 ps
   Tile clock pins at SS                       290.0 to 297.9 ps   287.2 to 296.3 ps
   Port registers from their mean, SS and FF   6.6 and 6.0 ps      5.2 and 4.3 ps
   Static IR drop of the top, VDD and VSS      1.60%, 1.28%        1.33%, 1.34%
   IR drop summed at the tiles, VDD and VSS    0.72%, 0.62%        0.70%, 0.62%
   Power on the sustained workload             177.1 mW            175.5 mW
   Top cells (standard, placed)                22,498              22,667
   Top wire length                             551,574 um          567,088 um
   View check, worst difference SS and FF      0.09 and 0.07 ps    0.09 and 0.08 ps
   ==========================================  ==================  ==================

The head's top figures are those of run top-signoff-12 and its own
checks; release 1.0's those of run top-signoff-11 and its record. The
worst setup path at SS runs from
``g_segment[3].u_segment.capture_key[39]`` to ``segment_key[3]`` in the
same node; the worst hold path at FF from ``segment_rd[26]`` to
``segment_rd[29]``'s scan input (``top-signoff-12-paths.txt``). The worst
VDD drop lies at the register tree's buffer
``clkbuf_3_1_0_clk_trunk_regs`` at (157.2, 123.9) um. The worst slew at a
tile input is 102.2 ps at SS against its limit of 110 ps, at
``g_segment[2].g_tile[1].u_tile/fwd_it[7]``.

3 Own checks
============

Every own check of the make of run top-signoff-12 passed:

.. code-block:: text

   SCAN PASS: 8 chains, longest 248 flops, 2 scan_en changes      (tile, 6_final.odb)
   SCAN PASS: 16 chains, longest 214 flops, 2 scan_en changes     (top, 6_final.odb)
   RESET PASS: trk_ready, res_valid, res_type and res_last known after reset
   FLAT PASS: func/SS, func/FF, shift/SS, shift/FF
   VIEW PASS: timing at SS and FF, LEF
   IR SUM PASS
   PASS: every check passed                                       (floorplan, scan, SLVT; both levels)

The shift simulations read the netlists of the final databases of both
levels; the reset-X check reads the final top with the final tile. The
top's floorplan check on the final database includes the check that
every tile input is driven by a register of its own segment node. The
view error of the tiles' views against flat timing, which sets the ECO's
tile input margins, reads at most 40.4 ps of setup on a tile input at SS
(``g_segment[2].g_tile[1].u_tile/fwd_it[7]``, 579.6 ps of flat slack); on
the tile outputs with the least flat slack it reads 5.1 to 5.7 ps.
