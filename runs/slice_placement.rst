Slice placement at 1.0 GHz
==========================

The first placed slice (place-slice-1) missed setup by 162 ps at SS. The placement report showed
two causes among 73 failing endpoints, both in the grain path:

::

   32  u_fetch/u_luma_cur/pos -> u_fetch/u_luma_cur/head_word
   24  u_apply/s4_set -> u_apply/s5_slope
    8  u_apply/s4_set -> u_apply/s5_distance
    8  u_apply/s4_set -> u_apply/s5_base

   u_apply/s4_set[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      94.7
   ... five buffers of the fanout tree                    432.9 ... 574.1
   u_apply/s5_slope[15]$_DFF_P_/D                        1109.6
   -162.4   slack (VIOLATED)

The plane code of stage 4 selected the plane's point table, whose values feed the 14 comparators
of the segment select, and then gated 25-bit slopes of three planes. Its fanout tree alone took
400 ps. In the grain window, the compare ``pos == 11`` enabled 240 window flops.

Two fixes followed. Setup repair was added to the placement script after detailed placement
(place-slice-2, +3.6 ps on the same database, 11 SLVT cells). In the RTL (8e18ebe), the plane's
point table and one-hot plane flags are registered a stage earlier, and the window end is a flop
of its own (place-slice-3, +18.2 ps). The grain latency stays at 13 cycles, and the slice bench
passes unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - place-slice-1
     - -162.4
     - -4,746
     - 73
   * - place-slice-2
     - +3.6
     - 0
     - 0
   * - place-slice-3
     - +18.2
     - 0
     - 0

Not checked here: hold (-9.7 ps before the clock tree, left to the hold repair after it), wire
parasitics beyond the placement estimate, and the clock tree's skew.
