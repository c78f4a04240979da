Slice clock tree and routing
============================

The slice was taken from place-slice-3 through the clock tree, global route and detailed route in
a copy of its build folder, with the stage scripts ``flow/cts.tcl``, ``flow/grt.tcl``,
``flow/route.tcl`` and ``flow/eco.tcl``. Setup is read at SS and hold at FF, each stage after its
own repair, and each stage states the setup margin that its slack is judged with.

The tree was built on M5 wire RC with BUFx12 buffers, the SRAM clock pins taken off the net for
the build and hung on their gates' outputs after it. Straight after the build the stage read
-33.7 ps of setup and -71.2 ps of hold, and repair brought both back:

::

   cts_built ss: setup wns -33.7 ps  tns -1347.6 ps  hold wns -71.2 ps
   cts ss: setup wns 20.6 ps  tns 0.0 ps  hold wns 26.7 ps
   cts ff: setup wns 324.4 ps  tns 0.0 ps  hold wns 8.3 ps
   cts: setup slack 20.6 ps, less its margin of 20.0 ps: 0.6 ps

Global route on M2 to M6 needed extra iterations to clear its first overflow and ended with none
(16.4% of the resources used, M6 at 0.2%). On the routes, setup read -15.5 ps before repair and
+10.8 ps after it, at 52% utilization:

::

   grt_routed ss: setup wns -15.5 ps  tns -23.2 ps  hold wns 19.0 ps
   grt ss: setup wns 10.8 ps  tns 0.0 ps  hold wns 26.5 ps
   grt ff: setup wns 313.3 ps  tns 0.0 ps  hold wns 10.0 ps
   grt: setup slack 10.8 ps, less its margin of 10.0 ps: 0.8 ps

Detailed route converged from 8,382 violations in its first pass to 50 after the fourth and 2
after the sixth, and then held at 2 to its 64th iteration: both are pin-access markers on SRAM
read-data nets (``cb_rdata[0]`` and ``luma0_rdata[0]``). On OpenRCX parasitics of that routed
database, setup is +27.6 ps at SS and hold +2.3 ps at FF:

::

   route: 2 router markers
   eco_before ss: setup wns 27.6 ps  tns 0.0 ps  hold wns 20.0 ps
   eco_before ff: setup wns 327.8 ps  tns 0.0 ps  hold wns 2.3 ps

Every stage's slack less its margin (cts 0.6 ps, grt 0.8 ps) lies below the routed, extracted
slack of 27.6 ps, as the stage margins require. Hold at FF (+2.3 ps) is short of the 5 ps that the
slice keeps for the top (design review R11).

The ECO stage destroyed and rerouted the two marked nets with their neighbours (148 nets) and
stopped with the router's own error, the trap that ``signoff help closing`` describes for ECOs on
routed blocks:

::

   [ERROR DRT-1231] Pin u_io/sr_skid_data\[29\]$_DFF_P_/SE does not have access point

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup SS (ps)
     - hold FF (ps)
     - overflow
     - markers
     - utilization
   * - cts-slice-1
     - clock tree
     - +20.6
     - +8.3
     - \-
     - \-
     - 52%
   * - grt-slice-1
     - global route
     - +10.8
     - +10.0
     - 0
     - \-
     - 52%
   * - route-slice-1
     - detailed route, extracted
     - +27.6
     - +2.3
     - 0
     - 2
     - 52%
   * - eco-slice-1
     - ECO
     - \-
     - \-
     - \-
     - stopped at DRT-1231
     - \-

The finishing stage then filled the routed database (before the ECO, so with the two markers)
and streamed it to GDS with ``flow/stream.py`` (``fgp_slice_final.png``, filled rows and the four
SRAMs). The SRAM macros have no layout in the kit and stay black boxes in the GDS.

A whole ``signoff run`` of the slice on this GDS and database (before the ECO) ended with
SIGNOFF FAIL in 14.4 minutes. Setup at SS is +27.6 ps in both modes, hold at FF +2.3 ps, clock
latency 295 ps with 50 ps of skew, power 33.8 mW (25.3 mW of it the SRAMs, an estimate on their
typical-only models), utilization 52.3%, and mutants 96.7%. ``record`` also failed, because
``runs/signoff.csv`` has no row yet. Its items:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - result
     - what it printed
   * - slack
     - pass
     - 33 of 33 items: setup, hold and the other checks in both modes at SS and FF on extracted
       parasitics (SRAM paths are estimates, their views being typical only)
   * - lvs, drc, grid, placement, macros, parasitics, corners, clocks, sdc, constrained,
       exceptions, crossings, equiv, size, design, bench, gatesim, coverage, power
     - pass
     -
   * - ir
     - pass
     - 0.12% worst static drop on VDD (limit 0.5%), fed at the 51 M6 pin shapes
   * - routing
     - fail
     - ``rules/Metal_Spacing/M4: 2``, the two router markers at the SRAM read-data pins of
       ``cb_rdata[0]`` and ``luma0_rdata[0]``
   * - electrical
     - fail
     - ``port_buffers: 6 ports meet logic with no buffer or pad between: fg_in_head,
       fg_out_ready, rst_n, slice_id[0], slice_id[1] and 1 more``
   * - structure
     - fail
     - ``fg_out_data[31:16]`` constant and ``fg_in_data[31:16]`` unread; the grain lane's headers
       carry a 16-bit tag, so these need an entry under ``[[allow]]`` with that reason
   * - rtl
     - fail
     - ``4 of 4423 registers' next states differ from the RTL: u_fetch.u_luma_cur.at_last,
       u_fetch.u_luma_cur.pos[0], u_fetch.u_luma_up.at_last, u_fetch.u_luma_up.pos[0]``, the
       window-end flop added in 8e18ebe and the position bit it follows; not yet diagnosed

Both router markers sit where a column's two stacked SRAMs touch: the upper SRAM's
``rd_out[0]`` pin lies 48 nm above the lower SRAM's edge, so no wire reaches it cleanly. A gap of
about 1 um between the stacked SRAMs in the slice floorplan should clear them.

Not done: the SRAM gap, the ECO's second attempt (destroying the wires of the nets that lost their access
points too), buffers on the six ports, the ``[[allow]]`` entries, the diagnosis of the ``rtl``
finding, and the routed slice's views for the top.
These runs used the flow of ffd3dbc with the stage scripts as committed next to this record.
