=====================================================================
Build from an empty folder at the release commit, run top-eco-15
=====================================================================

``make -k signoff TOP_LATE_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
was started at 15:53 in a fresh clone of commit 95deb38 with an empty build
folder, at lower scheduling priority, beside the release run (run
top-signoff-11). It was stopped at 19:49, unfinished, in the top's timing
pass (``eco_timing``). Its stage stamps are kept in its build folder, so
that a later make can go on from them; it is not a build in one piece.

Stage ends (stamp times):

.. code-block:: text

   tile synth 15:54, floorplan 15:56, place 16:02, cts 16:05, route 16:34, final 16:36, views 16:37
   top  synth 16:38, floorplan 16:39, place 16:43, cts 16:45, route 17:48, eco 19:19

Its results were compared with those of the signed-off build folder (runs
top-eco-13 and top-eco-14) by sha256:

.. code-block:: text

   tile 6_final.odb             equal
   tile views tva_tile_ss.lib   equal
   top 3_place.odb              equal
   top 4_cts.odb                equal
   top 5_5_eco_structure.odb    equal
   top 5_5_eco.odb              equal
   top 5_5_eco.spef             equal but for its date line

The tile's GDS differs in its bytes, which were not compared further. The
top's routed database of the signed-off folder was written again by its
later stages, so only the router's figures were compared: 229,627 vias
and 607,131 um of global-route wire length in both.
