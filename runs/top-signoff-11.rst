=====================================================================
Release run: both levels with the release bars, 10 and 11
=====================================================================

1 Runs
======

Runs tile-signoff-10 and top-signoff-11 are the sign-off steps of
``make -k signoff TOP_LATE_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
at commit 95deb38, in the build folder of runs top-eco-13 and top-eco-14.
Every stage of both levels was found unchanged. The hand-off steps had
been run again at commit acf6d99 with the top's new Liberty arcs
(section 2), and the views that they built were committed in 95deb38,
with the pending list emptied.

.. code-block:: text

   SIGNOFF PASS tva_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS tva: 30 passed; not applicable: lock, frozen, antenna, faults

A first try with ``SIGNOFF_FLAGS="--release --record"`` stopped at once
with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``. The release run therefore compares its
figures with ``runs/signoff.csv`` as written by runs tile-signoff-9 and
top-signoff-10, and the ``record`` check passed at both levels. Its
figures equal those of runs tile-signoff-9 and top-signoff-10 (record of
run top-signoff-10), since the databases are the same: top setup +20.2 ps
at SS, hold +6.9 ps at FF and +12.3 ps at SS, clock slew 59.1 ps, skew
72.4 ps, IR drop 1.33% VDD and 1.34% VSS, power 175.5 mW, drc clean; tile
setup +1.0 ps, hold +5.7 ps.

2 Top views from flat timing
============================

2.1 Before
----------

With commit 96b89fb taken back, the top's Liberty written by
``write_timing_model`` alone read the ports as below through the view
check's wrapper (view minus flat, ps, positive where the view reads more
slack; run top-eco-14's databases, flat tables of run top-signoff-10 at
SS and of a flat run with the new port table at FF).

.. table:: Model alone, view minus flat, mean (min to max)

   ==============  =======================  =======================
   Ports, check    SS                       FF
   ==============  =======================  =======================
   trk_data setup  -0.3 (-1.0 to +0.7)      +1.3 (+1.0 to +1.7)
   trk_data hold   +2.4 (+1.5 to +3.2)      -0.7 (-1.0 to -0.4)
   res_data setup  +8.9 (+8.0 to +10.3)     +2.7 (+1.9 to +3.8)
   res_data hold   +10.2 (+9.1 to +13.8)    +9.1 (+8.3 to +10.4)
   trk_ready hold  +15.0                    +11.6
   scan_in setup   +16.8 (-11.7 to +42.5)   +9.6 (-7.0 to +26.1)
   scan_in hold    +8.8 (-10.6 to +26.9)    +5.6 (-4.7 to +16.1)
   scan_out setup  +25.0 (+16.2 to +43.2)   +20.4 (+12.6 to +38.3)
   scan_out hold   -2.0 (-23.1 to +8.9)     -5.9 (-25.8 to +3.3)
   ==============  =======================  =======================

That is 540 of 854 checks over 5 ps at SS and 465 at FF (the views of run
top-signoff-10, with the clock slew of 96b89fb, had 692 and 461).

2.2 Causes
----------

The paths to ``res_data[0]`` and from ``trk_data[0]``, ``scan_in[0]`` and
to ``scan_out[0]`` were read flat over both levels and through the
wrapper at SS:

- The clock port's driving cell gives 23.7 ps into the port's net flat
  (late), and 19.0 ps into the view's ``clk`` pin, which holds the net as
  one capacitance (9.24 fF). The inputs' check arcs and the outputs' arcs
  absorbed this 4.7 ps in opposite ways.
- The latest clock-to-output path of ``res_data[0]`` reads 584.9 ps from
  ``clk`` flat and the view's arc 581.5 ps; its earliest path reads
  506.9 ps flat and the same arc, with the early derate, 524.0 ps. A
  clock-to-output arc holds one path, the latest.
- ``scan_in[0]`` has a 13.0 fF net whose edge slows from 50.0 ps at the
  port to 109.0 ps at its first buffer; the model is written from an
  ideal edge at the port. ``scan_out[0]`` has 47.4 ps of wire delay
  between its last buffer and the port (slew 202.2 ps there).

2.3 Fix
-------

Commit 3c1afb0 sets every arc of the top's view from a flat reading of
both levels at the same corner (``flow/handoff/characterize.tcl``, with
the hand-off netlists and parasitics and the ``func`` constraints of
sign-off, every input delay at zero and no clock uncertainty). The
driving cells' delay into the view's pins is read in a session of its
own (``flow/handoff/drivers.tcl``) and taken out, and each output gets a
second clock-to-output arc at its earliest arrival. OpenSTA kept only the
first of two alike arcs (hold through the view stayed about 18 ps
optimistic on the first try), so the second carries ``sdf_cond :
"earliest_path"``. The integration notes (section 8) describe the method
and its limits.

2.4 After
---------

The view check of the release make read every port through the views of
95deb38:

.. code-block:: text

   Difference view - flat at SS over 854 checks: min -0.09, median +0.00, max +0.09 ps
   No path through the view nor flat: 2 checks (scan_en setup, scan_en hold)
   Over 5 ps: 0
   VIEW PASS: SS
   Difference view - flat at FF over 854 checks: min -0.08, median +0.00, max +0.08 ps
   No path through the view nor flat: 2 checks (scan_en setup, scan_en hold)
   Over 5 ps: 0
   VIEW PASS: FF
   VIEW PASS: LEF outline and 431 pins equal the final database

``scan_en`` is held low in ``func``, so it starts no path through the view
nor flat; commit 3c4ddeb lists such checks, and the flat port table gives
them no figure (commit 3c1afb0), where it gave the pin's arrival against
no requirement before (-899.2 ps).

The check was seen to fail on two bad inputs, both read against the flat
tables of this make with ``scripts/check_top_view.sh``, which ended with
``VIEW FAIL: SS FF`` each time:

- the model without the flat arcs (section 2.1): 540 checks over 5 ps at
  SS and 465 at FF;
- the model written from the constraints with their driving cells left in
  (``flow/handoff/liberty.tcl`` with its filter of ``set_driving_cell``
  taken out, and no flat arcs): 764 over at SS (view minus flat -18.6 to
  +65.5 ps, median +22.0 ps) and 746 at FF (median +13.7 ps).

2.5 Away from the specified port conditions
------------------------------------------

The views are exact at the constraints' driving cells and loads only. To
size the error elsewhere, the flat run and the check's wrapper were both
run with ``BUFx2_ASAP7_75t_R`` on every input (``clk`` too) and twice the
loads (8 fF on ``trk_ready``, 20 fF on the other outputs), on copies of
``flow/top/tva_func.sdc`` and ``scripts/check_top_view.tcl`` changed in
those lines only, with the views of this run:

.. code-block:: text

   Difference view - flat at SS over 854 checks: min -36.19, median +1.41, max +40.06 ps
   VIEW FAIL: SS, 405 checks over 5 ps
   Difference view - flat at FF over 854 checks: min -34.55, median +0.26, max +38.25 ps
   VIEW FAIL: FF, 314 checks over 5 ps

.. table:: View minus flat at the changed conditions, mean (min to max), ps

   ==============  =======================  =======================
   Ports, check    SS                       FF
   ==============  =======================  =======================
   trk_data setup  -3.9 (-4.9 to -2.8)      -0.9 (-1.5 to -0.4)
   trk_data hold   +5.0 (+4.2 to +5.9)      +1.5 (+1.1 to +1.9)
   res_data setup  +5.5 (+4.8 to +6.5)      +2.3 (+1.7 to +2.9)
   res_data hold   -4.2 (-4.8 to -3.8)      -1.7 (-2.3 to -1.3)
   scan_in setup   -0.5 (-8.7 to +5.8)      -2.2 (-4.7 to +0.7)
   scan_in hold    +2.8 (-1.8 to +8.1)      +3.0 (-0.1 to +7.0)
   scan_out setup  +17.7 (+9.5 to +40.1)    +18.1 (+10.1 to +38.2)
   scan_out hold   -16.4 (-36.2 to -8.5)    -16.5 (-34.5 to -8.4)
   ==============  =======================  =======================

The ``trk_*``, ``res_*`` and ``rst_n`` ports move by about 4 to 5 ps at
SS, the same amount in opposite signs at setup and hold, which is the
slower clock edge of ``BUFx2`` at ``clk``: the arcs are single values in
the clock's slew. The ``scan_out`` ports are the large error: their nets
inside the block are long (47 ps of wire at 10 fF for ``scan_out[0]``),
and the model's load steps hold them as one capacitance, so the added
10 fF at the far end of that wire costs more flat than in the tables.
This is listed as a weakness; the views were not changed for it.

3 Own checks
============

Every own check of the make passed, and the make ended without an error:

.. code-block:: text

   SCAN PASS: 8 chains, longest 248 flops, 2 scan_en changes
   SCAN PASS: 16 chains, longest 192 flops, 2 scan_en changes
   RESET PASS: trk_ready, res_valid, res_type and res_last known after reset
   PASS SLVT share: 4063 of 29145 cells, 13.9% (at most 25%)
   PASS top scan chains: 16 chains of 184 to 192 flops (under 450), 3057 of 3057 scan flops chained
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
   FLAT PASS: func/SS, func/FF, shift/SS, shift/FF
   PASS  ir_sum/VDD    4.87 mV = 0.70 % of 0.700 V (at most 3 %, 21.0 mV)
   PASS  ir_sum/VSS    4.33 mV = 0.62 % of 0.700 V (at most 3 %, 21.0 mV)

The tile views' error at the 3,328 tile pins (``make view-error``, view
minus flat at SS) is as in run top-signoff-10: setup at inputs 11.3 to
58.3 ps (median 19.2 ps), at outputs 3.6 to 17.7 ps (median 4.7 ps). The
top's sign-off reads the tiles through those views, and its tile pin
margins allow for that error; the flat run is the figure that counts.
The top's own views no longer pass this error on, since their arcs are
read flat.

4 Hand-off views
================

``make handoff`` at commit 95deb38 wrote ``build/handoff/MANIFEST``:

.. code-block:: text

   # MANIFEST: written by make handoff (flow/handoff/manifest.sh)
   commit 95deb38d225be49cb3f80185e4d0de823e828eea

   file                            bytes  sha256
   tva.gds                      80061022  1f04a8ffa24955669885f8f5e932a03fe64cfc7024a8c326c5e3993286385834
   tva.lef                         71720  c8f071e0c0a0a9fc7eb15761b8ce3c3415294e4b821d8767498700713f0fb809
   tva.v                         2742659  1d3abf3a170a89d3842175f5c995de9a6df840a8899d26a7824d301da0846968
   tva_ff.lib                     584962  767200a6596e0a4eec3562379f64cb7bc6dcf15fe7a4bc3bffea31ae43ae705e
   tva_ff.spef                  43778966  1c5cbd58498d2907e236f61701b399ce61f1d12c53dfe7120e32ec73add07711
   tva_func.sdc                   178205  9de472616f2b9462baf01d43668d165679a1deb129b78caa2c1d046a267e115d
   tva_pg.v                      3423434  9ced05d29b5ddd4fe70fc9832a67d6187f4d624fdcee7e85e6844f7977763240
   tva_shift.sdc                  178636  bce6c640eeabd29031cbbfd5e5a437bb5cc42b46f1ea7a324b6374cc31f98bbd
   tva_ss.lib                     586908  fa46921f2163cfa7c344d72281f09a51f1ed3f463781825b66f0d3ec5deb3deb
   tva_ss.spef                  43778966  89b0cee23bf9a815374078d74a670b23209caf5a93ed76914169e1297fc8662e
   tva_tile.gds                 34613876  a63a7901cd260bb16200d66ac0109dbcbf2b25bdfa9746b307a91364317a4a40
   tva_tile.lef                    35929  3a7b330a35b1518490c728f7ab133bd1fdca942de9d3696554d390b4d5cfee59
   tva_tile.v                    5460067  97aa62ce59ea2986147efb3ed1aaa33a7726cd4f4928a20cd2c8fac22b040da1
   tva_tile_ff.lib                163304  38028fcf4f952e89d4b42845007a73cfc995c0fd1b110e84556e86da4beb535a
   tva_tile_ff.spef             35274191  9bb2430b1c8d8a9efa6337ad4ba238731219341a6984037e7176cb52b925e99b
   tva_tile_func.sdc               91650  ef9a51afe3a09ed302c265ff4866ad4288aa65a3cbe22497e6fb554337d4f432
   tva_tile_pg.v                 6334462  7bedd842f888a86e322cbefd376dba207cb792abe74b6838b1716007f09178b7
   tva_tile_shift.sdc              83892  c3f5dafe59958bac12e76c6e91634681cbf0e49ae2ce574b673ba89dd7765331
   tva_tile_ss.lib                163576  9e7a8665fcd928406122cb382022d325f8f578a239352ee455256b4f421c52f5
   tva_tile_ss.spef             35274191  f4b5fd370a5662a86c51add1fe734a2bdec51031a5bd6f28789002ef56e09a18
   tva_tile_tt.lib                163392  a696cc18eae6d7bad9ad18f67a29c51e7304ee52d361e983c6e72da03a2288b6

5 Not checked
=============

No build from an empty folder was made at the release commit in one
piece: it takes about 9 hours. Run top-eco-15, a build from an empty
folder at commit 95deb38, was started beside this run at lower priority
and stopped unfinished in the top's timing pass (its record gives the
stages and the comparison with the signed-off databases).
