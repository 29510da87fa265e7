=====================================
Flandreau-TVA integration notes
=====================================

1 Block
=======

``tva`` is a hard macro of 554.688 x 239.760 um that routes on M1 to M7.
Its ports, word formats and reset behaviour are given in the interface
description, and its timing budgets in section 14 of the specification.
Four copies are placed on the chip, each taking every fourth event.

2 Pins
======

The pins lie on the die edges as listed below.

.. table:: Pin placement

   ======================================  ==========================  =========
   Pins                                    Edge                        Layer
   ======================================  ==========================  =========
   ``trk_*``, ``rst_n``, ``scan_en``       west                        M4
   ``res_*``                               east                        M4
   ``clk``                                 west, 2.16 um above the     M4
                                           south-west corner
   ``scan_in``, ``scan_out`` of a tile     north or south, over that   M7
                                           tile
   ``scan_in``, ``scan_out`` 0 to 15       north (0 to 7) and south    M7
                                           (8 to 15), over a column
   ======================================  ==========================  =========

3 Clock
=======

The clock enters at the south-west corner, where the chip's spine taps
this quadrant. The insertion delay budget is 595 ps to any register of the
block, of which 360 ps lie between the pin and a tile's clock pin and
200 ps inside a tile. The port budgets of the track and result streams
count from the mean clock arrival at the block's registers.

4 Test
======

The block has 144 scan chains, 16 of the top's own and 8 in each tile, each
of fewer than 450 flip-flops, shifted at 200 MHz. Chains of ASAP7 scan
flip-flops invert at every stage, so a chain returns its input inverted
when its length is odd.

``scan_en`` must change at least five clock cycles (4,705 ps) before the
first shift or capture edge, with no clock edge in between. The block's
functional constraints time ``scan_en`` over five cycles for setup, and
keep its hold check at the launching edge, because it reaches every scan
flip-flop, clock gate and memory enable of the top and the tiles. A 5 ns
shift clock meets this with one period. An at-speed capture needs a pause
of five cycles after ``scan_en`` falls. Launch on shift is not supported.

5 Power
=======

The block's supply pins are its M7 straps, 0.544 um wide, with VDD and VSS
0.48 um apart and a pair every 10.8 um. The chip must feed them from
horizontal M8 straps of 1.6 um in VDD and VSS pairs every 21.6 um, with
vias at every M7 crossing. The block's static IR drop is budgeted at 2% at
the top and 1% inside a tile, so the chip's grid above M8 carries its own
share of the drop on top of these.

6 Views
=======

The hand-off views are the top's GDS, LEF, Liberty at SS and FF, netlist,
SPEF and SDC, with the tile's views. The tile's LEF and its Liberty at SS,
TT and FF are written from the routed tile, one corner in each session and
from an SDC without a driving cell. The top's GDS, netlist, SPEF and SDC
are written by its final stage. Its own LEF and Liberty are not written
yet.
