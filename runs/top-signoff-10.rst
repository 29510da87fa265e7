=====================================================================
Sign-off of both levels on the top of run top-eco-14, 9 and 10
=====================================================================

1 Runs
======

Both runs read the databases of runs top-eco-13 and top-eco-14: the tile
of run top-eco-13 and the top whose loop stage converged in run
top-eco-14.

- Runs tile-signoff-8 and top-signoff-9 were the sign-off steps of the
  ``make -k signoff TOP_LATE_CORES=12 SIGNOFF_JOBS=8
  SIGNOFF_FLAGS=--record`` of run top-eco-14, at commit 2cdd225 (views of
  that top committed while the tile's sign-off ran). The tile gave SIGNOFF
  PASS. The top gave SIGNOFF FAIL only because two pending rows had
  nothing left under them: ``tva:slack:setup/func/SS`` and
  ``tva:electrical:slew/*``. Every other check passed, drc included. Make
  then skipped the own checks that follow the top's sign-off.
- Commit 7eaa05f removed those two rows. Runs tile-signoff-9 and
  top-signoff-10 are the sign-off steps of a second ``make -k signoff``
  with the same options at that commit, in which every stage was found
  unchanged. Both levels gave SIGNOFF PASS, and ``runs/signoff.csv`` was
  written by ``--record``.

.. code-block:: text

   SIGNOFF PASS tva_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS tva: 29 passed; not applicable: lock, frozen, antenna, faults, record

``lock`` is not applicable in a clone that stands alone; ``signoff
lock`` passes in the project's checkout. The top's run took from 10:54
to 11:08, its drc 2,053 s of it.

2 Figures
=========

.. table:: Sign-off figures (report.json of runs tile-signoff-9 and top-signoff-10)

   ==============================  ===============  ===============
   Figure                          tva_tile         tva
   ==============================  ===============  ===============
   Setup at SS, func               +1.0 ps          +20.2 ps
   Hold at SS, func                +25.5 ps         +12.3 ps
   Hold at FF, func                +5.7 ps          +6.9 ps
   Setup at FF, func               n/a              +173.7 ps
   Clock latency at SS             166.2 ps         445.7 ps
   Clock skew                      14.8 ps          72.4 ps
   Clock slew at registers         18.9 ps          59.1 ps
   Cell area                       3,525.8 um2      3,108.0 um2
   Utilization                     n/a              67.1%
   Die area                        5,292.5 um2      138,982.6 um2
   IR drop                         0.44%            1.34%
   Power                           7.38 mW          175.5 mW
   Mutants, all and control        96.7%, 85%       90%, 85%
   DRC violations                  0                0
   ==============================  ===============  ===============

Against the last signed-off top (run top-signoff-7), setup at SS is
15.2 ps wider (+5.0 to +20.2 ps) and hold at FF 1.9 ps wider (+5.0 to
+6.9 ps). The clock slew at the top's registers rose from 47.6 to
59.1 ps, 0.9 ps under the 60 ps limit; why has not been read.

The worst paths of both runs are in ``top-signoff-10-paths.txt`` and
``tile-signoff-9-paths.txt``. The worst top setup path at SS runs inside
a segment, ``capture_sum[11]`` to ``segment_sum[10]``.

3 Own checks
============

The second make ran every own check on these databases. Results:

.. code-block:: text

   SCAN PASS: 8 chains, longest 248 flops, 2 scan_en changes
   SCAN PASS: 16 chains, longest 192 flops, 2 scan_en changes
   RESET PASS: trk_ready, res_valid, res_type and res_last known after reset
   PASS SLVT share: 4063 of 29145 cells, 13.9% (at most 25%)
   PASS SLVT share: 2546 of 22659 top cells, 11.2% (at most 25%)
   PASS  setup/func/SS            worst 1.1 ps, TNS 0.0 ps
   PASS  hold/func/SS             worst 12.3 ps, TNS 0.0 ps
   PASS  insertion/func/SS        390.0 to 518.9 ps over 34785 registers (at most 595)
   PASS  skew/func/SS             72.4 ps (at most 100)
   PASS  port_spread/func/SS      5.2 ps from the mean of 422.7 ps over 144 registers
   PASS  tile_pins/func/SS        287.2 to 296.3 ps at the first cells of the 16 tile clock nets (at most 360)
   PASS  setup/func/FF            worst 174.2 ps, TNS 0.0 ps
   PASS  hold/func/FF             worst 6.1 ps, TNS 0.0 ps
   PASS  insertion/func/FF        267.0 to 363.0 ps over 34785 registers (at most 595)
   PASS  skew/func/FF             57.4 ps (at most 100)
   PASS  port_spread/func/FF      4.3 ps from the mean of 295.7 ps over 144 registers
   PASS  tile_pins/func/FF        200.2 to 207.7 ps at the first cells of the 16 tile clock nets (at most 360)

Flat timing over both levels in func mode passed at both corners, for
the first time with the current flow. Its worst setup path at SS is
inside a tile, from the broadcast register ``norm_t_probability[2]`` to
``g_lane[2].u_lane/term_t[23]``, at +1.1 ps, equal to the tile alone
(+1.0 ps): the in-context loss of 4 to 6 ps that earlier flat runs read
inside the tiles is not seen on this top. The top's registers and the
tiles' registers now arrive together:

.. code-block:: text

   clock arrival, top          mean 445.7 (415.9 to 488.3, 3057) ps
   clock arrival, tiles        mean 441.6 (428.7 to 452.7, 31728) ps
   clock arrival, west         mean 444.4 (434.1 to 452.7, 15864) ps
   clock arrival, east         mean 438.9 (428.7 to 447.8, 15864) ps

The top's registers arrive 4.1 ps after the tiles' at SS (41.5 ps in run
top-signoff-8), and the halves west and east of the hub differ by 5.5 ps.

Flat timing in shift mode passed at SS and FF. The IR sum over both
levels passed (VDD 0.70%, VSS 0.62% at the worst tile). The floorplan,
scan and SLVT checks of both final databases passed, and the top's LEF
equals its database (431 pins).

4 View checks
=============

The tile views' error at the 3,328 tile pins of the sixteen copies
(``make view-error``; view minus flat, positive where the view reads more
slack) at SS: setup at inputs 11.3 to 58.3 ps (median 19.2 ps), at
outputs 3.6 to 17.7 ps (median 4.7 ps); hold at inputs -24.3 to 13.8 ps
(median 9.1 ps). At FF, setup at inputs 5.6 to 32.4 ps (median 10.2 ps).
The ECO's tile pin margins allow for this error; the flat run above is
the figure that counts.

The top's view check (``make check-view``) failed, and the make ended
with that target's error:

.. code-block:: text

   VIEW FAIL: SS, 692 checks over 5 ps, 2 ports without a match
   VIEW FAIL: FF, 461 checks over 5 ps, 2 ports without a match

Median of view minus flat at SS, by port group: ``trk_*`` inputs setup
+7.6 to +8.1 ps and hold -6.4 to -7.0 ps, ``res_*`` outputs setup -0.8
to -1.5 ps and hold +18.8 to +20.4 ps, ``scan_in`` setup +24.8 ps,
``scan_out`` setup +15.4 ps; ``scan_en`` reads no value through the view.
Against run top-signoff-8, writing the view at the clock slew that the
SDC's driving cell gives at ``clk`` (46.1 ps rise at SS, commit 96b89fb)
took the outputs' setup error from about +9 ps to under 2 ps, but the
inputs went from within 4 ps to 7 to 8 ps off and output hold from about
+10 to +19 ps. write_timing_model counts that slew into every arc, the
check arcs too, so the change does not serve and is to be taken back.

5 Not checked
=============

No run was made with ``--release``. The view check above stays open in
the pending list.
