Top placement at 1.0 GHz
========================

The top is placed with the slice as a macro, timed by views written from the placed slice (ideal
clocks, no driving cell). The first run (place-top-1) missed setup by 87.8 ps at SS (TNS
-1,432 ps). With setup repair after detailed placement, as in the slice, place-top-2 reached
-1.0 ps (TNS -1.2 ps) and holds 14 SLVT cells of 55,924.

The routability-driven global placement stopped at an overflow of 0.194 without reaching its
target, and it takes about 35 of the run's minutes. The picture shows the cells packed into the
west column and the west half of the band, with the band east of the keep-out nearly empty, so the
overflow most likely sits in the west column. Global routing must confirm it before detailed
routing.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - place-top-1
     - -87.8
     - -1,432
     - not read
   * - place-top-2
     - -1.0
     - -1.2
     - -13.0

The worst hold is a top SRAM's 50 ps hold requirement before the clock tree. The slice views come
from the placed slice, so the top's figures are estimates until the routed slice's views exist.
The top's own logic is 55,924 cells against the 18,000 estimate; sign-off's size check counts it
without buffers and ties.
