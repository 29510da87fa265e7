=================================================
Top clock on routed wires: west against east, 3
=================================================

1 Cause
=======

The whole flow of commit 410728d took the trunk and H-tree of run
top-clock-2 through routing. On the routed top before its ECO, extracted
and reported at SS by the final stage's report script in a session of its
own, the tile clock pins spread over 321.6 to 356.7 ps, against 331.1 to
337.8 ps at the tree stage, and the top's registers over 420.7 to 521.2
ps. The eight tiles of segment nodes 0 and 1 (west of the hub) were
about 28 ps later than the eight of nodes 2 and 3, and the top's
registers west of x = 300 um were 30 to 50 ps later on average than
those east of it.

The H-tree is symmetric about the hub, but its west wires carried more
capacitance: 19.8 fF on the hub's west repeater's net against 13.6 fF on
the east one, which spans the same 69 um, and 33.4 fF against 20.8 fF on
the quarter points' nets. The west repeater's route guide climbs from
y = 125 um to 150 um around the fourth track buffer memory and back. The
four track buffer memories block M1 to M4, so every net that crosses them
in the middle of the band runs on M5 to M7, and the router steers the
clock nets, which it routes from M6, around that crowding. East of the
hub the band's middle holds no memory.

2 Probe
=======

Two tree-stage databases were global-routed in a session of their own
(the platform's layer adjustment and layer ranges, the clock from M6,
30 congestion iterations, 3 threads), and clock arrivals were read at SS
on the global router's parasitics (``estimate_parasitics
-global_routing``):

- the tree stage of the whole flow above (H-tree in the band's middle);
- the same placement through the tree stage with one line of
  ``tile_clock.tcl`` changed, in a folder of its own: the trunk, hub,
  repeaters, quarter points and segment nodes placed 2 um above the south
  tiles, in the strip of rows below the memories, instead of in the
  band's middle. The leaf buffers stayed beside the tile clock pins.

.. table:: Global-routed clock, SS, estimates of the global router

   ===============================  ==================  ==================
   Figure                           H-tree in middle    H-tree in strip
   ===============================  ==================  ==================
   Tile clock pins                  353.0 to 393.3 ps   324.7 to 332.4 ps
   West repeater net, wire          18.35 fF            12.50 fF
   East repeater net, wire          12.68 fF            12.25 fF
   West quarter net, wire           33.40 fF            24.63 fF
   East quarter net, wire           25.11 fF            24.68 fF
   Registers, x 0 to 300 um, mean   557.1 to 568.4 ps   551.2 to 564.2 ps
   Registers, x 300 to 600 um, mean 512.0 to 533.7 ps   507.6 to 529.3 ps
   ===============================  ==================  ==================

In the strip, the H-tree's west and east wires come out equal and the
tile clock pins within 7.7 ps of each other. The top's registers keep
their west-to-east step of about 40 ps, since the tree builder's own
upper branches still cross the memories.

3 Not done
==========

The strip placement is not in the flow: the whole flow then under way
kept the H-tree in the band's middle, and a second pass through routing,
the ECO and sign-off did not fit in the same session. The register
tree's step would need the register tree rooted at H-tree taps on each
side of the hub, which has not been tried.
