=============
Run records
=============

1 Runs
======

Every run that decided something is listed below, with its record. Slacks
are at SS with 5% derates and 28 ps of setup uncertainty, from the placed
database with ideal clocks and estimated parasitics unless the record says
otherwise. Overflow and DRC count need global and detailed routing, which
no run has reached yet.

.. table:: Runs

   ====================  =========  ========  ============  =========  ========  =====  ==============  ============================
   Run                   Level      Stage     WNS (ps)      TNS (ps)   Hold      Ovfl.  Cell area um2   Record
   ====================  =========  ========  ============  =========  ========  =====  ==============  ============================
   tile-place-1          tile, L=4  place     -0.5          -2.4       +9.5      n/a    4,419           tile-place-1.rst
   tile-place-2          tile, L=3  place     -0.2          -0.7       +9.2      n/a    3,390           tile-place-2.rst
   ====================  =========  ========  ============  =========  ========  =====  ==============  ============================
