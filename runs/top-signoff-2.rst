==========================================
Top whole sign-off, run 2
==========================================

1 Run
=====

The routed top of run top-eco-4 (ECO and its timing pass) was given to
the sign-off command whole, in both modes and at every corner, with the
pending list of commit d4ff068:

.. code-block:: text

   openroad -python -no_splash -exit scripts/power_sources.py \
       build/top/results/asap7/tva/base/6_final.odb --toml signoff/tva.toml
   signoff run signoff/tva.toml -j 8 --out build/signoff/tva

The feed points came out as committed. The tile counts with run
tile-signoff-2, built in the same empty build folder. The run took 27
minutes, most of it in DRC over 292 windows.

2 Result
========

The verdict is SIGNOFF FAIL. One check is open on its pending row and one
failed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 59 s
           fail setup/func/SS: -0.020168 ns (at least 0),
             g_segment[0].u_segment.tile_nrm_z[12]$_DFFE_PP_/QN to
             g_segment[0].g_tile[2].u_tile/nrm_z[12]; 8 of 8708 endpoints
             miss, by 0.07875 ns in all [open: ...]
   PASS  clocks       10 of 10 items passed, 147 s
   PASS  lvs          7 of 7 items passed, 316 s
   PASS  ir           2 of 2 items passed, 420 s
   PASS  drc          3 of 3 items passed, 1596 s
   FAIL  record       14 of 15 items passed, 0 s
           fail cell_area_um2: 3000.8, recorded as 2799.4 (within 56)
   figures: bench_event_cycles=4541 synth_cells=13655 die_area_um2=1.3898e+05
     core_area_um2=1.3725e+05 cell_area_um2=3000.8 wire_length_um=5.6256e+05
     power_mw=174.77 period_ns=0.941 setup_slack_ns=-0.020168
     hold_slack_ns=0.001705 timed_endpoints=17834 exceptions=2
     excepted_endpoints=0
   SIGNOFF FAIL tva (not signed off): 28 passed; failed: record; open:
     slack; not applicable: frozen, antenna, rebuilt, faults

The misses of run top-signoff-1 and this run are compared below.

.. table:: Misses of runs top-signoff-1 and top-signoff-2

   ================================  ======================  ======================
   Item                              top-signoff-1           top-signoff-2
   ================================  ======================  ======================
   Setup, SS                         -2.6 ps, 1 endpoint     -20.2 ps, 8 endpoints
   Hold                              -16.2 ps, 17 endpoints  met, +1.7 ps
   Clock slew at registers           62 registers over       met
   Signal slew                       57 pins over            met
   Record of the main figures        met                     cell area 7% over
   ================================  ======================  ======================

The setup figure of run top-signoff-1 did not count the slew at the
tiles' inputs, which the tile's view does not see. The flat timing over
both levels found those paths 47.5 ps short then. The ECO buffers every
slow tile input, so the top's own timing now sees those edges.

The record item compares the main figures with ``runs/signoff.csv``. The
ECO added 1,452 tile-input buffers, 24 clock-leaf copies and about 650
repair buffers, so the top's cell area grew from 2,799.4 to 3,000.8 um2.
The file was not rewritten (``--record``), because the design is not
closed.

Every other check passed: DRC, LVS, routing, IR drop, power, the clock
checks, the electrical checks, the bench with 12 runs, coverage, mutants
(six survivors, the same as in the verification plan), equivalence, the
gate-level simulation and the tile's level check.

3 Own checks
============

The project's own checks of ``make signoff`` ran on the same database:

.. table:: Own checks on the database of run top-eco-4

   ========================================  ======================================  =======
   Check                                     Result                                  Verdict
   ========================================  ======================================  =======
   Scan shift of the top's 16 chains         every pattern back, longest 192 flops   pass
   Floorplan, scan and SLVT of both levels   top SLVT 10.0%                          pass
   IR sum over both levels                   0.74% VDD, 0.62% VSS                    pass
   Flat setup, func, SS                      -31.2 ps, TNS -222.0 ps                 fail
   Flat hold, func and shift, FF             -0.1 ps, one endpoint in a tile         fail
   Flat slew, both modes, SS and FF          no pin over its limit                   pass
   Flat parasitics                           every driver with loads annotated       pass
   Flat insertion, SS                        416.7 to 573.8 ps (595 ps)              pass
   Flat skew, SS and FF                      91.9 ps and 97.6 ps (100 ps)            pass
   Port registers from their mean            29.8 ps SS, 25.5 ps FF (25 ps)          fail
   ========================================  ======================================  =======

The flat setup misses lie on the same normalizer paths into the tiles as
the top's own, 11 ps worse than the top's figure, which reads the tile's
view at its pins. The flat hold miss is inside tile 3 of segment
node 3, from ``fwd_temp_q[0]`` to ``temp_difference[0]``, where the
capture flop's clock comes 49 ps after the launch flop's at FF. The tile's
own sign-off, with a sharp edge at its clock pin, finds no hold miss in
the tile (worst +5.7 ps at FF). The worst port register is ``u_skid_buffer.data_q[47]``. Its
register was not moved to a mirror-image leaf, and none of the port
registers are.
