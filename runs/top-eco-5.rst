==========================================
Top ECO timing pass in two rounds, run 5
==========================================

1 Run
=====

The timing pass in two rounds (``flow/top/eco_timing.tcl``, commit
41e8f4c) ran on the ECO result of run top-eco-3 in a folder of its own,
with 6 threads beside the whole sign-off run of the top. Its first round
repeated that of run top-eco-4 (25 slew buffers, 13 resized cells, 10
hold buffers, 134 nets routed again). On the first round extracted, the
second round read -7.2 ps of setup and +7.6 ps of hold, resized 13 cells
(1 up, 12 to a lower threshold), inserted 2 hold buffers and routed 27
nets again without violations.

2 Result
========

The result was extracted and reported at each corner in a session of its
own by the final stage's report script. The final stage itself, the GDS
and a whole sign-off run were not run on it.

The first column is that of run top-eco-4.

.. table:: Timing pass in one round and in two, extracted

   ============================  ====================  ==================
   Figure                        One round             Two rounds
   ============================  ====================  ==================
   Setup, SS                     -20.2 ps              -5.8 ps
   Setup TNS, SS                 -78.7 ps              -14.3 ps
   Hold, SS                      +15.5 ps              +15.5 ps
   Hold, FF                      +1.7 ps               +0.7 ps
   Pins over the slew limit      none                  none
   Tile clock pins, SS           321.8 to 370.0 ps     321.8 to 370.0 ps
   Port registers, off mean, SS  29.8 ps               29.9 ps
   ============================  ====================  ==================

Three endpoints still miss, all normalizer inputs of tile 2 of segment
node 0 (``nrm_z[7]``, ``nrm_t[4]`` and ``nrm_mant[3]``). The second round
had read +7.8 ps after its repair, so its own figure was 13.6 ps too
optimistic even with every wire extracted but those of its 27 changed
nets. That gap was not traced.
