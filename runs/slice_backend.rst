Slice clock tree and routing
============================

The slice is taken from its placement through the clock tree, global route, detailed route, ECO
and finishing stages (``flow/cts.tcl``, ``flow/grt.tcl``, ``flow/route.tcl``, ``flow/eco.tcl``,
``flow/finish.tcl``), driven by ``flow/backend.mk``. Setup is read at SS and hold at FF, each
stage after its own repair, and each stage states the setup margin that its slack is judged with.
The routed slice's abstract and timing views for the top are written by
``flow/abstract_routed.tcl``, one corner a session, from the functional constraints without a
driving cell.

First pass
----------

The first pass (route-slice-1) started from a copy of place-slice-3. The tree was built on M5
wire RC with BUFx12 buffers, the SRAM clock pins taken off the net for the build and hung on their
gates' outputs after it. Detailed route converged to 2 markers after its sixth iteration and held
them to the 64th. On OpenRCX parasitics of that database, setup was +27.6 ps at SS and hold
+2.3 ps at FF:

::

   cts ff: setup wns 324.4 ps  tns 0.0 ps  hold wns 8.3 ps
   grt ff: setup wns 313.3 ps  tns 0.0 ps  hold wns 10.0 ps
   route: 2 router markers
   eco_before ss: setup wns 27.6 ps  tns 0.0 ps  hold wns 20.0 ps
   eco_before ff: setup wns 327.8 ps  tns 0.0 ps  hold wns 2.3 ps

The ECO stage repaired hold, destroyed and rerouted 148 nets, and stopped in the router's second
iteration:

::

   [ERROR DRT-1231] Pin u_io/sr_skid_data\[29\]$_DFF_P_/SE does not have access point

A whole ``signoff run`` on the routed database from before the ECO ended with SIGNOFF FAIL. The
failing items were these:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - check
     - what it printed
   * - routing
     - ``rules/Metal_Spacing/M4: 2``, at ``cb_rdata[0]`` (17.788, 135.768 um) and
       ``luma0_rdata[0]`` (67.856, 135.768 um)
   * - electrical
     - ``port_buffers: 6 ports meet logic with no buffer or pad between: fg_in_head,
       fg_out_ready, rst_n, slice_id[0], slice_id[1] and 1 more``
   * - structure
     - 16 constant outputs (``fg_out_data[31:16]``) and 16 unread inputs (``fg_in_data[31:16]``)
   * - rtl
     - ``4 of 4423 registers' next states differ from the RTL: u_fetch.u_luma_cur.at_last,
       u_fetch.u_luma_cur.pos[0], u_fetch.u_luma_up.at_last, u_fetch.u_luma_up.pos[0]``
   * - record
     - ``runs/signoff.csv`` had no row

Causes and fixes
----------------

**Router markers.** Each column's two SRAMs were abutted. The upper SRAM's ``rd_out[0]`` pin lies
48 nm above its lower edge, and so 48 nm above the lower SRAM's M4 obstruction, which leaves no
legal M4 wire onto the pin. The floorplan now places the lower SRAM of each column 1.008 um
(21 M4 tracks) below the upper one. The core (83.48 x 218.70 um), the pins and the macro area are
unchanged. The SRAM origins are now y = 135.744 um (upper) and 50.736 um (lower).

**Port buffers.** The placement script inserted no port buffers, and a port passed only where hold
repair had happened to put a lone buffer on its net. ``flow/place.tcl`` now runs ``buffer_ports``
on inputs and outputs after the timing-driven placement. Any input whose net still reaches more
than one buffer afterwards is buffered with ``insert_buffer``, which covers ports under case
analysis and inouts. On the slice this gave:

::

   [INFO RSZ-0027] Inserted 209 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 65 BUFx2_ASAP7_75t_L output buffers.
   place: 0 ports buffered by insert_buffer

The 16 constant outputs and 16 unread inputs get no buffer.

**Structure.** The grain lane's headers are ``{16'b0, fin_user}`` and its samples 10 bits, so at
``LANES`` = 1 the upper half of the 32-bit lane bus is never read on the way in and is driven 0 on
the way out. The 32 bits are listed under ``[[allow]]`` in ``signoff/fgp_slice.toml``.

**RTL comparison.** No registers were merged into the failing ones, and none were retimed. The
plan stage computes the luma window columns as 9 + 2x, which is always odd, so
``stage_luma_cur_col[0]``, ``stage_luma_up_col[0]`` and the plan's output registers
``luma_cur_pos[0]`` and ``luma_up_pos[0]`` always hold 1. Yosys replaces such registers by a
constant (``opt_dff``, 11 bits in ``u_fetch.u_plan``), and ``hilomap`` ties the position bits
high:

::

   Add .../u_plan/$auto$insbuf.cc:97:execute$70450: $auto$hilomap.cc:39:hilomap_worker$70256 -> \luma_cur_pos [0]

The sources ``u_luma_cur`` and ``u_luma_up`` keep their hierarchy, so their ``pos[0]`` and
``at_last`` survive with a tie on ``load_pos[0]``, while the RTL side loads them from a register
that has no partner in the netlist. This removal cannot be turned off in Yosys. A ``keep``
attribute on the flip-flops and ``opt_merge -keepdc`` stop merging, but the constant pass ignores
both. The two RTL registers are therefore listed under ``[[retimed]]``, and the fan-out is
compared over random cycles. The other RTL registers without a partner (``u_apply.s9_low[3:0]``,
unused because ``noise_sum[3:0]`` is never read, and ``stage_luma_*_end[1]``) cause no
difference.

**Hold.** The 7.7 ps between the global-route estimate (+10.0 ps) and extraction (+2.3 ps) left
the slice below the 5 ps that it keeps for the top, and the ECO that was to restore it could not
be routed. ``flow/grt.tcl`` now takes its hold margin from ``HOLD_MARGIN`` (10 ps by default),
and ``flow/backend.mk`` sets 20 ps for the slice. Global route then inserts 746 hold buffers
(180 at 10 ps), and the route meets the ECO stage's 8 ps without an ECO.

**Detailed route run time.** Of the first pass's 89 minutes, iterations 0 to 3 took 65 (19, 22, 15
and 9 minutes, from 8,382 violations to 50), and iterations 6 to 64 took 22 minutes on the two
markers that no iteration could fix. The early iterations are slow because the logic is packed
into the south half of the channel between the SRAMs. The placer holds it to its 60% target
density, while the cells fill only 29.5% of the core outside the SRAMs, so the upper SRAMs' pins
are reached by long wires through a crowded region. The SRAM gap removes the tail of futile
iterations. A lower placement density in ``flow/fgp_slice.cfg`` should shorten the early
iterations, but this was not tried.

**ECO.** ``flow/eco.tcl`` now captures the router's output, and on DRT-1231 it destroys the
wires of each net whose pin lost its access point and routes again, at most three times. A
missing marker report from a clean route is no longer an error.

Second pass
-----------

The second pass (route-slice-2) was rebuilt from synthesis in ``build/fgp_slice_be2`` at 6
threads, while the top ran beside it:

::

   FLOW_THREADS=6 make -f Makefile -f flow/backend.mk SLICE=build/fgp_slice_be2 views-slice

::

   cts ss: setup wns 18.6 ps  tns 0.0 ps  hold wns 22.2 ps
   cts ff: setup wns 292.3 ps  tns 0.0 ps  hold wns 7.2 ps
   [INFO RSZ-0032] Inserted 746 hold buffers.
   grt ss: setup wns 11.1 ps  tns 0.0 ps  hold wns 40.9 ps
   grt ff: setup wns 290.1 ps  tns 0.0 ps  hold wns 18.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 router markers
   route ss: setup wns 10.7 ps  tns 0.0 ps  hold wns 30.4 ps
   route ff: setup wns 297.7 ps  tns 0.0 ps  hold wns 10.4 ps
   eco: nothing to repair

Detailed route went from 8,314 violations after iteration 0 to 21 after iteration 3 and 0 after
the stubborn-tile iteration 6, in 95.5 minutes at 6 threads on a loaded machine. The stage
margins hold: the tree's slack less its margin (-1.4 ps) and the global route's (1.1 ps) lie
below the routed 10.7 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis to placement
     - 5.2
   * - clock tree
     - 1.9
   * - global route and repair
     - 17.9
   * - detailed route and extraction
     - 101.0
   * - ECO, finishing and GDS
     - 2.4
   * - views at SS, TT and FF
     - 1.7

The whole sign-off of this layout passed in 21.7 minutes and wrote the first row of
``runs/signoff.csv``:

::

   signoff run build/fgp_slice_be2/fgp_slice.toml -j 6 --out build/so/slice_be2 --record
   PASS  rtl          7 of 7 items passed, 1097 s
   PASS  routing      6 of 6 items passed, 745 s
   PASS  electrical   13 of 13 items passed, 164 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fgp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The rtl check proves all but 84 of 13,786 compare points, which rest on random cycles as before.
Hold is +10.4 ps at FF in both modes, and setup +10.7 ps at SS in the functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - route-slice-1
     - route-slice-2
   * - router markers (routing)
     - 2, M4 spacing
     - 0
   * - ports without a buffer (electrical)
     - 6
     - 0
   * - unlisted constant outputs and unread inputs (structure)
     - 32
     - 0, 32 listed
   * - registers that differ from the RTL (rtl)
     - 4
     - 0
   * - setup at SS, func mode
     - +27.6 ps
     - +10.7 ps
   * - hold at FF, func and shift
     - +2.3 ps
     - +10.4 ps
   * - hold at TT
     - +12.3 ps
     - +23.3 ps
   * - clock latency and skew at SS
     - 295 ps, 50 ps
     - 308 ps, 59 ps
   * - cell area and utilization
     - 3,865.6 um2, 52.3%
     - 4,126.9 um2, 53.7%
   * - wire length
     - 164,669 um
     - 170,740 um
   * - power (SRAMs)
     - 33.8 mW (25.3 mW)
     - 34.0 mW (25.3 mW)
   * - static IR drop on VDD
     - 0.12%
     - 0.16% (1.1 mV)
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - detailed route
     - 89.4 min at 8 threads
     - 95.5 min at 6 threads
   * - sign-off
     - FAIL, 14.4 min
     - PASS, 21.7 min

The routed slice's views are ``fgp_slice.lef`` (written at SS) and ``fgp_slice_ss.lib``,
``fgp_slice_tt.lib`` and ``fgp_slice_ff.lib`` beside ``final.gds`` in the build folder.

The hold buffers raised the utilization to 53.7%, just under the floorplan's 54% target. The
SRAM macros have no layout in the kit and stay black boxes in the GDS.

Third pass: a pin strip for the top
-----------------------------------

The top's global route did not converge because every slice pin lay in a global-route cell that
the abstract's obstruction closed (``top_backend.rst``). route-slice-3 (flow of bc027e2, with the
fitted RC table of 4a9198f, on a new machine and so from synthesis) keeps a 2.7 um strip along the
south edge: the core starts at its top and the outline is unchanged (85.644 x 220.86 um), each M5
pin ran from the edge to the core, routing blockages on M1 to M4 and M6 fill the strip up to
2.16 um, and ``flow/abstract_strip.tcl`` starts the abstract's obstructions at 2.16 um
(``abstract: 12 obstructions start at y = 2.160 um, above the pin strip``). It placed at +70.2 ps,
was +17.6 ps at SS and +11.5 ps at FF on extraction, had no router marker after 71 minutes of
detailed route at 8 threads, and needed no ECO.

Its ``signoff run`` (signoff-slice-3, 12 minutes) failed routing, LVS and DRC at the pins:

::

   FAIL  routing      5 of 6 items passed, 580 s
           fail shorts: 31 shorts: VSS to fg_in_data[12] on M5 at 41.434 2.694 um, VSS to fg_in_data[10] on M5 at 45.754 2.694 um, ...
   FAIL  lvs          6 of 7 items passed, 139 s
           fail shorts: 1 shorts: VSS to bc_addr[4] to bc_data[112] to bc_data[118]
   FAIL  drc          3 of 4 items passed, 685 s
           fail rule/M5.AUX.3: 22 of 'M5 may not bend' at (21.96, 2.68) in fgp_slice, ...

The VSS stripes on M5 start at 2.677 um, on the core's lowest rail, and a pin under a stripe that
ran up to 2.7 um overlapped its foot; the router, which reported no marker, saw pin and stripe as
touching shapes. Every other check passed: setup +7.9 ps at SS and hold +11.5 ps at FF in both
modes, IR drop 0.17%, 34.0 mW, 54.1% utilization (the strip takes the core's lowest rows).

The pins now end at 2.52 um, 0.157 um below the stripes (b8e7c56). Their positions are kept:
``make pins-freeze`` wrote them from route-slice-3 to ``flow/fgp_slice_pins.tcl``, and the pin
script places them there, since the top's floorplan, abstract and routes are built on them and a
rebuilt slice would otherwise assign them again after its own placement. route-slice-4 is the
slice rebuilt from route-slice-3's scan netlist with that change.

route-slice-4 (flow of b8e7c56, from route-slice-3's scan netlist) placed at +57.1 ps, was
+9.7 ps at SS after the global route's repairs and +22.2 ps on extraction, with hold +10.5 ps at
FF by the flow's estimate. Detailed route converged in 37 minutes at 8 threads (8,436, 1,244, 968,
18 and 0 markers), and no ECO was needed. Its whole ``signoff run --record`` (signoff-slice-4)
passed:

::

   figures: synth_cells=21399 die_area_um2=18915 core_area_um2=18123 cell_area_um2=4106.1 wire_length_um=1.696e+05 power_mw=34.004 period_ns=1 setup_slack_ns=0.022186 hold_slack_ns=0.005272 timed_endpoints=18422 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS fgp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off reads hold at FF as +5.3 ps, 5 ps below the flow's estimate and just above the 5 ps that
the slice keeps for the top. The pins of route-slice-4 lie where route-slice-3's did, so the top's
fifth pass, built on route-slice-3's abstract, continues on route-slice-4's views.

Fourth pass: a frame without a band
-----------------------------------

The slice was rebuilt from synthesis because a frame in which it has no band opened ``fg_in``
for one cycle at the load and took the header of its next frame's row (5e30329). The flow is
that of 5781766: the tree takes its buffers from the technology's clock-buffer list and stops on
any other cell on a clock net, which on this tree found none (312 BUFx24, 367 BUFx12 and 69 clock
gates). route-slice-7 was built by ``make final-slice`` at 8 threads on a new machine:

=================== ========= =========
stage               setup     hold
=================== ========= =========
global route (SS)   +12.0 ps  +19.0 ps
routed, extracted   +23.8 ps  +8.9 ps
=================== ========= =========

The detailed route took 35 minutes and ended with no marker and no antenna violation, and the ECO
stage found nothing to do. Its whole ``signoff run`` at 3 jobs (signoff-slice-7, 17 minutes) gave:

::

   figures: synth_cells=21366 die_area_um2=18903 core_area_um2=18111 cell_area_um2=4096.6 wire_length_um=1.7082e+05 power_mw=34.004 period_ns=1 setup_slack_ns=0.023792 hold_slack_ns=0.008858 timed_endpoints=18422 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS fgp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The mutant that survives is the one of earlier passes (``u_fetch.chroma_up_pass`` held at 0 at the
left edge), 29 of 30 caught.

Fifth pass: the tree's cells held through the repairs
-----------------------------------------------------

The stages after the tree now mark every cell that drives a clock net dont_touch while they
repair timing, and check the tree's cells before they write a database (7b27284). The slice was
laid out again from its tree on route-slice-7's placement, whose inputs did not change
(route-slice-8, ``make final-slice`` at 8 threads beside the top's trials):

=================== ========= =========
stage               setup     hold
=================== ========= =========
tree (SS, FF)       +25.9 ps  +7.8 ps
global route        +7.0 ps   +19.2 ps
routed, extracted   +17.7 ps  +11.1 ps
=================== ========= =========

The detailed route took 44 minutes and ended with no marker, and the ECO stage found nothing to
do. No stage found a cell off the clock-buffer list on a clock net. Its whole ``signoff run`` at 3
jobs (signoff-slice-8, 21 minutes) gave:

::

   figures: synth_cells=21366 die_area_um2=18903 core_area_um2=18111 cell_area_um2=4160.5 wire_length_um=1.7107e+05 power_mw=34.61 period_ns=1 setup_slack_ns=0.016712 hold_slack_ns=0.011079 timed_endpoints=18422 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS fgp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The static IR drop is 0.16% (1.15 mV). The tree as built read a TNS 0.9 ps worse than
route-slice-7's, from the same placement and the same steps up to that point, so the tree builder
does not repeat exactly. The mutant that survives is the one of earlier passes
(``u_fetch.chroma_up_pass``).

Not checked
-----------

The ECO stage's DRT-1231 retry did not run, because the route needed no ECO. The lower placement
density was not tried. Flat timing at the top with these views has not been run.
