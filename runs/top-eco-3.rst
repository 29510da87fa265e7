==========================================
Top ECO on the routed database, run 3
==========================================

1 Run
=====

The ECO stage ran again on the same routed top as run top-eco-2, with the
flow's list of left-out cells set before any repair (commit c64fcc1, 12
threads). The structure pass gave exactly the same cuts and figures as in
run top-eco-2. The repair pass inserted 400 slew buffers in 301 nets, all
of them from the allowed list, resized 12 cells to a lower threshold and
inserted 215 hold buffers. It read +5.4 ps of setup and +8.1 ps of hold
on the repaired nets without wires. Detailed routing of the 1,805 changed
nets went from 13,341 violations to none in nine rounds.

2 Result
========

The final stage, with the whole top extracted and one corner in each
session, gives:

.. table:: Routed top before and after ECO run 3, extracted

   ============================  ====================  ==================
   Figure                        Before ECO            After ECO
   ============================  ====================  ==================
   Setup, SS                     -2.6 ps               -67.9 ps
   Setup TNS, SS                 -2.6 ps               -507.8 ps
   Hold, SS                      -16.2 ps              +9.8 ps
   Hold, FF                      -13.9 ps              -8.2 ps
   Pins over the slew limit, SS  57                    28
   Tile clock pins, SS           318.3 to 372.1 ps     320.8 to 369.2 ps
   Port registers, off mean, SS  24.6 ps               29.7 ps
   Port registers, off mean, FF  20.3 ps               25.4 ps
   ============================  ====================  ==================

The worst path runs from segment node 0's normalizer register to tile 3
of its column, through two BUFx2 slew buffers of the repair, and the
misses over the slew limit are at the inputs of the tile-input buffers:

.. code-block:: text

   3   18.5  125.7   56.5 1193.8 ^ wire11826/Y (BUFx2_ASAP7_75t_L)
   2   13.2   92.1   70.0 1263.8 ^ load_slew11825/Y (BUFx2_ASAP7_75t_L)
   1    3.7   28.2  102.2 1366.0 ^ eco_tile_input_44510809/Y (BUFx4_ASAP7_75t_R)
                              -67.9   slack (VIOLATED)

The repair sized its buffers for wires that it could not see. A timing
pass on the extracted result was added as its own stage
(``flow/top/eco_timing.tcl``, run top-eco-4).

The port registers now stand up to 29.7 ps from their mean at SS, against
25 ps, where they stood 24.6 ps from it before the ECO. The cause was not
traced.
