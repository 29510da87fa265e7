=================================================
Top ECO timing pass, third round at FF alone, 7
=================================================

1 Runs
======

Two tries at the third round of the ECO timing pass, on the build of run
top-eco-6, each with 12 threads:

- ``make top-eco-timing`` at commit 1c6558e ran the whole stage again.
  Rounds 1 and 2 repeated those of run top-eco-6 figure for figure. The
  third round, in a session with the fast corner alone, read hold at
  -17.8 ps on the same three scan inputs as the final report did, but
  ``repair_timing -hold`` put in no buffer, and the final stage still read
  -18.2 ps at FF.
- Commit e9c4a47 replaces that repair by chains of RVT BUFx2 at each
  endpoint under 4 ps, one for each 10 ps short. The third round alone
  was then run on the saved result of round 2 (``5_6_eco_timing_2.odb``
  and its extraction), by the flow's ``run`` target with
  ``RUN_SCRIPT=flow/top/eco_timing.tcl``, ``ECO_HOLD_ROUND=1`` and
  ``CORNERS=fast``, as the stage itself starts it. It put 3, 3 and 2
  buffers at the three tile scan inputs, routed 11 nets again without
  violations, filled and wrote ``5_route.odb``. The final stage then ran
  by its commands from ``flow/top/top.mk``.

Because the stage ran in two parts, its stamp still holds the hash of
commit 1c6558e, and ``make`` builds the timing pass and the final stage
again.

2 Result
========

Final stage, each corner extracted and reported in a session of its own:

.. table:: Final top, run top-eco-7

   ============================  ==================  ==================
   Figure                        SS                  FF
   ============================  ==================  ==================
   Setup                         +7.9 ps             +147.2 ps
   Hold                          +15.2 ps            +6.7 ps
   Pins over slew, cap, fanout   none                none
   Tile clock pins               322.6 to 364.4 ps   227.8 to 263.9 ps
   Registers                     418.8 to 499.5 ps   280.6 to 351.4 ps
   Port registers, off mean      21.4 ps             16.7 ps
   ============================  ==================  ==================

The top holds 21,860 cells, 10.4% of them in SLVT. The picture
``runs/top-eco.png`` is drawn from this database.
