=====================================================================
Top rebuilt from synthesis with the timing pass's loop stage, 12
=====================================================================

1 Run
=====

``make -k signoff TOP_LATE_CORES=12 SIGNOFF_JOBS=8`` in the folder of runs
top-eco-10 and top-eco-11, started at commit 78a169d and taken to commit
10f8a86 by ``git pull`` while the ECO stage ran; the commits in between
change only the loop stage, which had not started, and documents. The
edit to ``flow/top/top.mk`` in commit 97dec59 had changed the top's
synthesis hash, so the top ran again from synthesis; the tile's stages
were left as they were, their inputs unchanged.

2 Stages
========

Each database below was compared by MD5 with the one that run top-eco-10
had written from the same stage:

.. table:: Databases against run top-eco-10

   ===================  ==========
   Database             Equal
   ===================  ==========
   ``4_cts.odb``        yes
   ``5_1_grt.odb``      yes
   ``5_2_route.odb``    yes
   ``5_3_fillcell.odb`` yes
   ``5_5_eco.odb``      yes
   ===================  ==========

The figures of these stages are therefore those of run top-eco-10.

3 Not run
=========

The timing pass's two rounds (running at the time of this record), the
loop stage, the final stage and sign-off.

The run was stopped in the timing pass's first round, and its build
folder was later lost with its machine. Run top-eco-13 built both levels
again from an empty folder.
