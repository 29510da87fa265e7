==========================================
Top ECO timing pass, run 4
==========================================

1 Run
=====

``flow/top/eco_timing.tcl`` (commit 202e434) took the result of run
top-eco-3, extracted it in a session of its own and repaired it with
every net's wires known: slew first, then setup by sizing and threshold
swaps, then hold. It found 22 slew violations and inserted 25 buffers in
22 nets, resized 13 cells (2 up, 11 to a lower threshold), inserted 10
hold buffers, and read +8.1 ps of setup and +8.2 ps of hold. The 134
changed nets were routed again without violations.

The stamps of the top's stages had been removed in this build by an
edit of ``flow/top/top.mk``, whose content every top stage hashes, and
the stage's synthesis had started again before it was stopped. The
synthesis was run again by ``make top-synth``, and the timing pass and the
final stage were then run by the stages' own flow commands with 12
threads, without stamps.

2 Result
========

The final stage, with the whole top extracted and one corner in each
session, gives:

.. table:: Routed top after ECO run 3 and after the timing pass, extracted

   ============================  ====================  ==================
   Figure                        ECO run 3             Timing pass
   ============================  ====================  ==================
   Setup, SS                     -67.9 ps              -20.2 ps
   Setup TNS, SS                 -507.8 ps             -78.7 ps
   Hold, SS                      +9.8 ps               +15.5 ps
   Hold, FF                      -8.2 ps               +1.7 ps
   Pins over the slew limit      28 SS, 7 FF           none
   Tile clock pins, SS           320.8 to 369.2 ps     321.8 to 370.0 ps
   Port registers, off mean, SS  29.7 ps               29.8 ps
   Cells, SLVT share             21,624, 9.9%          21,659, 10.0%
   ============================  ====================  ==================

Eight endpoints miss setup, all of them normalizer inputs of tiles 2 and
3 of segment node 0 and tiles 1 and 3 of segment node 3. The worst path
passes two slew buffers that this pass inserted, whose wires it could
not see:

.. code-block:: text

   3   22.1  149.3   63.0 1131.0 ^ wire12434/Y (BUFx2_ASAP7_75t_L)
   2   15.5  107.6   81.4 1212.4 ^ load_slew12433/Y (BUFx2_ASAP7_75t_L)
   1    2.1   22.1   81.8 1294.2 ^ eco_tile_input_33010694/Y (BUFx4_ASAP7_75t_R)
                              -20.2   slack (VIOLATED)

The timing pass therefore now runs a second round, by sizing alone, on
the first round's result extracted again.
