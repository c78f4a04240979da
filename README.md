# Goldeye-FGP

Goldeye-FGP is the AV1 post unit of an 8K TV decoder on ASAP7 at 1.0 GHz. It upscales CDEF-filtered
rows horizontally (super-resolution, denominators 9 to 16) and adds film grain to display rows,
bit-exact to the AV1 specification for 10-bit 4:2:0. A top level, `goldeye_fgp`, builds each
frame's grain templates and broadcasts them to four hardened slices, `fgp_slice`, which each run one
super-resolution lane and one film-grain lane at one sample a cycle. The block holds 22 SRAMs.

<img src="runs/goldeye_fgp_final.png" width="480" alt="routed top level of route-top-10: the west column with its six SRAMs in two stacks above a 30 um corridor, the four slices in a row above the band, the keep-out against the south edge under the first slice">

The design is not signed off. The slice, `fgp_slice`, passes sign-off (SIGNOFF PASS, run
signoff-slice-4, on the slice rebuilt with a pin strip along its south edge, and again as
signoff-slice-5 and signoff-slice-6 after rebuilds from clean checkouts on new machines, with the
same figures). The top,
`goldeye_fgp`, has been routed to the end eight times, route-top-3 to route-top-10, each with no
router marker and no antenna violation. On an earlier machine the best, route-top-5 (ninth pass: keep-out clearance, no region adjustments), misses setup by
68.5 ps at SS on 37 endpoints and hold by 6.5 ps at FF on 11, in sign-off's timing check of its
layout without ECO (top-5); its structure, equivalence, crossings, placement, power, grid and
macros checks pass. Its ECO in one-corner repair sessions (eco-top-5) read +5.4 ps at SS before
it routed the whole top again, and -109.2 ps at SS and -10.2 ps at FF after. Sign-off's routing check, DRC deck and LVS passed on route-top-4, run alone at
one job (the DRC deck took 5 h 51 min). No whole sign-off run of the top has finished: the last
try, beside a detailed route, lost sign-off's own process at 14.8 GB to its 18 GiB memory group,
so the checks run in parts. On the thirteenth pass, on this machine, route-top-7 (no marker, no antenna violation) was
finished to GDS without ECO and read by sign-off's timing, layout and logic parts: setup -96.1 ps
at SS and hold -73.4 ps at FF. Its DRC deck (81 minutes at 3 jobs) and LVS (9 minutes) pass under
the current sign-off command. The fourteenth pass placed the top on the routed slice's views
(place-top-14), on which sign-off's macros check passes (route-top-9), climbed `clk_ctrl`'s gated
branches toward `clk_core`'s mean, and found that the flow's stages picked the port budgets'
reference register before loading any parasitics: on grt-top-19 the reference came 166 ps after
the registers' mean, and the hold sessions left the inputs' hold 80 ps short. Every stage now
reads its constraints after its parasitics (c6acfaa). The pass's last route, route-top-10 (no
marker), reads -69.8 ps at SS and -17.2 ps of hold at FF one corner a session, without ECO; the
best setup so far on this machine remains route-top-8's -52.0 ps (-24.7 ps of hold at FF).
`runs/README.rst` holds the runs and `signoff/pending` what is known to fail.

The RTL is frozen at commit 5f84348 (the watermark and core-reset fixes of the second review).
From there on an RTL change needs a reason from a report, a review or a failing test, written in
its commit message.

## Targets and results

Figures come from the runs in `runs/README.rst` on the commits named there. Figures that rest on
the SRAMs' typical-only views (derated by 10%) are estimates.

| target | goal | result | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 1.0 ns, slack >= 0 | slice +22.2 ps (signed off); top (fourteenth pass: route-top-10 -69.8 ps at SS on 59 endpoints, TNS -1,354 ps, in sign-off's timing part without ECO, equal to the flow's reading; route-top-9 -75.9 ps in sign-off's timing part, equal to the flow's reading; thirteenth pass: route-top-7, routed from grt-top-17's second round, -96.1 ps at SS in sign-off's timing part without ECO, 74 endpoints; with the control clock read one corner's way, grt-top-18 -24.5 ps at SS alone, TNS -31.0 ps, and its detailed route route-top-8 -52.0 ps at SS alone, TNS -129.1 ps, the flow's extraction without ECO; twelfth pass: grt-top-17 -132.3 ps at SS alone after its hold sessions, -65.2 ps after the second round); -68.5 ps on 37 endpoints in sign-off's timing check of route-top-5 without ECO, `u_params.slot_committed` through ten hold buffers (top-5); -109.2 ps after its ECO (eco-top-5, the flow's extraction one corner a session, on the parameter SRAM's address); earlier -95.2 ps (route-top-4, its own extraction), -60.1 ps (route-top-3) and -34.0 ps flat with the slices' extraction (route-top-3); the ninth pass's estimates -50.5 ps after the tree and +2.2 ps after the global route's repairs (cts-top-14, grt-top-14) | signoff-slice-4, b8e7c56; route-top-10, c270a39; route-top-9, 4fca23f; route-top-7, baedaf5; grt-top-18, route-top-8, 89b76ca; top-5 on route-top-5, 68e8552; grt-top-17, 33736b2 and baedaf5; eco-top-5, f896d4f; route-top-4, f8d592a; route-top-3, top-pre, fbe937f |
| hold at FF, extracted | slack >= 0, 5 ps kept in the slice | slice +5.3 ps in both modes; top -17.2 ps at FF on 6 endpoints in sign-off's timing part of route-top-10 (scan inputs of `u_merge.u_up`; the inputs pass), -45.2 ps at FF in sign-off's timing part of route-top-9 (scan inputs, judged by its hold sessions against a late reference); -73.4 ps at FF on 24 endpoints in sign-off's timing part of route-top-7 without ECO (a scan input of `u_params`), +1.4 ps at FF alone at grt-top-18's global route and -24.7 ps after its detailed route (route-top-8, the flow's extraction); -6.5 ps at FF on 11 endpoints (scan inputs of `u_params` between clock gates), TT passes, in both modes (top-5, without ECO); -10.2 ps after the ECO (eco-top-5); earlier -16.7 ps (route-top-4) and -49.8 ps (route-top-3); flat -31.9 ps at FF on route-top-3, into `u_slice3`, whose clock comes 41 ps late | signoff-slice-4; route-top-10; route-top-9; route-top-7; grt-top-18, route-top-8; top-5; eco-top-5; route-top-4; route-top-3, top-pre |
| grain throughput (`bench_grain_msps`) | >= 3,800 | 3,964 | CI function run, a87d923 |
| upscale throughput (`bench_upscale_msps`) | >= 3,800 | 3,938 (3,938 paced; row-serial 1,045 against the stated 1,000) | CI function run, a87d923 |
| grain path latency | <= 14 cycles | 13 on every sample | slice bench |
| cells, slice | estimate 20,000 | 21,399 at synthesis | signoff-slice-4 |
| cells, top's own logic | estimate 18,000 | 58,414 at synthesis (58,358 before the encodings were kept), 77,487 after the tree, its hold sessions and the global route's repairs, 78,669 with the global route's hold buffers (grt-top-5); 78,506 routed on the ninth pass | place-top-3, grt-top-5, route-top-5 |
| SLVT share | <= 25% a level | slice 0.7% (signoff-slice-2), top 1.6% routed (1,253 of 78,506 cells) | signoff-slice-2, route-top-5 |
| scan chains | 8 a slice, 4 at the top, within 10% | 8 x 551 to 552, 4 x 3,030 to 3,031; shift simulation passes through the 8 chains of the routed slice (route-slice-4), and through all 36 on the routed top without ECO (route-top-3, route-top-4, route-top-5) and after the ECO (eco-top-5) | route-slice-4, route-top-3, route-top-4, route-top-5, eco-top-5 |
| slice utilization | 54% | 54.1% routed (85.644 x 220.86 um; the pin strip takes the core's lowest 2.7 um) | signoff-slice-4 |
| top outline | about 1.6:1, `die_area_um2` <= 142,307 | 478.710 x 297.270 um, 142,306 um2, 1.61:1 | place-top-3 |
| channels between slices | <= 12 um | 11.988 um | place-top-3 |
| keep-out | 40 x 30 um in the south half, no cells, no M1 to M7 supply | 130.0 to 170.0 um against the south edge, under route-top-3's hottest top-level bin of the south half (140 to 160 by 40 to 60 um); global route there clears after 27 extra iterations (R5); no cell within 30 um of its sides or 10 um above it, first-pass overflow there 1,137 (place-top-11) against about 6,200 without (place-top-10) | place-top-6, grt-top-7; place-top-11, 5fe6dd4 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.17%; top 1.73% (12.1 mV) on route-top-5 without ECO (top-5); 1.72% on VSS and 1.41% on VDD with each bump a 16 um pad on its straps (route-top-3 before its ECO, an estimate: the SRAMs' power is their stated figure); 3.06% and 2.63% with each bump one point | signoff-slice-4, top-5, top-pre |
| DRC, LVS | clean | slice clean; top: router 0 markers, no antenna violation (route-top-3, route-top-4, route-top-5, eco-top-5), sign-off's DRC deck (81 min at 3 jobs, 288 of 1,440 windows) and LVS (9 min) pass on route-top-7 (thirteenth pass), routing check, DRC deck and LVS on route-top-4 (one job; DRC 5 h 51 min); route-top-7 to route-top-9 routed with no marker | signoff-slice-4, route-top-3, top-4, route-top-5; route-top-7 drc and lvs parts |
| mutants caught | 85% of 30, 70% of 20 | top 30 of 30 and 20 of 20, slice 29 of 30 and 20 of 20; the slice's survivor is proven to change no output (`tests/mutant_proofs`) | top: mutants run on 8a99242; slice: signoff-slice-5 |
| coverage | 90% of lines and branches | top 99.4% and 98.0%, slice 99.6% and 99.2% | CI function run, a87d923 |
| power | reported | slice 34.0 mW (25.3 mW of it the SRAM figure); top 192.5 mW with each slice at 34 mW (route-top-5), 190.5 mW on route-top-4 | signoff-slice-4, top-5, top-4 |
| RC table within 5% a layer, worst 200 endpoints within 20 ps | both levels, final run | slice: fitted on route-slice-1, used by the flow from 4a9198f; on route-slice-4 every layer within 5%, 12 of 200 endpoints beyond 20 ps (largest 30.4 ps, the estimate pessimistic). Top: with the slice's table, route-top-5 misses on M3 to M7 (+9.4 to -23.6% of capacitance) and 149 of 200 endpoints (mean 29.3 ps optimistic); the top's own table, fitted on route-top-5 (05620be), meets every layer there by construction and leaves 37 of 200 beyond 20 ps (mean 8.9 ps); used by the tenth pass (place-top-12 to grt-top-15), which is not routed | rc-check on route-slice-4 and route-top-5 |
| stage margins | no stage over the routed slack | slice passes (cts -3.0 ps, grt -0.3 ps less their margins, against +22.2 ps routed); top fails on the global route's line (-42.8 ps less its margin against -68.5 ps routed at SS alone), the tree's passes (-70.5 ps) | route-slice-4, route-top-5 |

## What is open

- The fourteenth pass (`runs/top_backend.rst`). route-top-10, its last route, left no marker and
  reads -69.8 ps at SS (TNS -1,353.8 ps; `u_params.prm_done` into `u_regs.axil_rdata[6]`, a
  `clk_core` path into `clk_ctrl`) and -17.2 ps of hold at FF (a scan input in `u_merge.u_up`),
  one corner a session, without ECO; the inputs' hold passes. Sign-off's timing part reads the
  same figures, port skew 98.2 ps at SS (3 of 625 port registers over 50 ps, against 384 on
  route-top-9), 3 clock pins over 60 ps at TT (63.5 ps) and 22 data pins over the slew limit.
  Neither its ECO stage nor a whole sign-off run has run on it. The gated branches of `clk_ctrl`
  (`u_regs`' clock gates) now climb `clk_ctrl`'s tree one gate at a time (5c274b2): on
  place-top-14's tree they came +44 to +106 ps from `clk_core`'s mean (+82 to +220 ps before);
  `u_regs/clock_gate_9` and a clone stayed at +128 ps, and the branches below the control gate's
  trimmed delay chains read +77 to +129 ps on the tree, since the gate's own enable, from the port
  `ctrl_clk_en`, holds the gate at its margin. The stages now read their constraints after their parasitics (c6acfaa);
  before, the hold sessions had judged the inputs against a reference register 166 ps late, and
  route-top-9 (the first route of this pass) misses hold by 52.0 ps at SS and 49.3 ps at FF on
  inputs, setup by 75.9 ps at SS. An incremental global route that stops on GRT-0228 is followed
  by a whole route (c270a39); on grt-top-20 that whole route undid the second round's setup repair
  (+32.1 ps before it, -75.9 ps after, `u_params.cmd_done` into `u_regs.write_state[2]` through
  twelve hold buffers), and no round repaired setup after it. No ECO stage ran on this pass.
- The thirteenth pass: route-top-7, finished to GDS without ECO, misses setup by 96.1 ps at SS
  (74 endpoints) and hold by 73.4 ps at FF (24) in sign-off's timing part, with port skew
  130.3 ps at SS, 9 data pins and 14 clock pins over their slew limits; its logic part fails size
  only (56,726 cells against 54,000). With the control clock read one corner's way (89b76ca), its
  successor route-top-8 reads -52.0 ps at SS and -24.7 ps of hold at FF (a scan input in
  `u_merge`) one corner a session, without ECO, the best routed top so far on this machine.
- The twelfth pass: the global route's estimate moves the registers' clock away from the tree's
  (u_tplgen 23.6 ps and u_bcast 84.8 ps later against the mean, u_dist 17.6 ps earlier), as
  route-top-5's extraction did; a balance of the leaves on the global route's estimate stopped
  on OpenROAD errors (EST-0104, GRT-0183) and congestion (GRT-0116) and is not in the flow.
  eco-top-7, the route that was running at the eleventh pass's record, went with an earlier
  machine and was not recorded.
- The top's timing. route-top-5 (ninth pass, `runs/top_backend.rst`) is the best routed top,
  with no marker and no antenna violation. Sign-off's timing check of it without ECO (top-5)
  misses setup by 68.5 ps at SS on 37 endpoints (TNS -825 ps) and hold by 6.5 ps at FF on 11;
  hold at TT passes, 2 pins exceed the data slew limit at SS, 3 clock pins the clock slew limit
  at TT (84.5 ps), and port registers' skew is 124.7 ps at SS against 50. The worst groups:
  `u_params.slot_committed` into `u_params`' command state (23 endpoints; the worst path runs
  through ten hold buffers, 304 ps, put in by the hold sessions on a setup margin read from the
  optimistic estimate), the parameter SRAM's address, the core reset's branches to `u_slice2`
  and `u_slice3`, and a clock gate's enable in `u_merge.u_wm`. The top's estimates now take an
  RC table fitted on route-top-5 (05620be), which brings the rc check's 200 worst endpoints from
  29.3 to 8.9 ps of mean error on that database; the tenth pass uses it and has not been routed.
  The flow's own
  extraction with both corners loaded reads -151.7 ps, on paths into `clk_ctrl`, whose latency
  mixes the corners; figures are read one corner a session (`flow/corner.tcl`, `make
  route-corners`).
- Flat timing on top-5 is 45 ps worse than the top's own: -113.5 ps at SS on the core reset into
  `u_slice3`, whose timing view gives its reset pin 136 ps of setup where the path inside the
  slice (two hold buffers, an input buffer and two repeaters before the logic) takes more, and
  -24.5 ps of hold at FF from `u_bcast` into `u_slice0`, whose registers come 37 ps after the
  top's mean at FF (55 ps at SS). The slice clock branches need trimming on extracted data.
- The top's ECO. The first routed ECO (eco-top, route-top-3) removed the clock nets' wires and
  their new routes carried twice the capacitance (setup -142.1 ps, hold -150.5 ps); the ECO now
  keeps each clock net's guides. It repairs in four sessions of one corner each (SS setup, FF
  hold, SS setup, FF hold; `flow/eco_session.tcl`), the FF sessions putting no hold buffer on
  nets under 50 ps of setup slack at SS, and then routes the whole top again. On route-top-5
  (eco-top-5) the sessions read +5.4 ps at SS and -0.1 ps at FF, and the new route, clean of
  markers, -109.2 ps at SS (TNS -940 ps, all on the parameter SRAM's address from
  `u_regs.win_gauss`, through a repeater stage of 144.9 ps) and -10.2 ps at FF: routing the whole
  top again moves long nets by far more than the 5 ps that the sessions kept. A second ECO on
  eco-top-5 (eco-top-6), with 20 ps kept at SS and the core reset's synchronizer taken up the
  routed tree, read -15.2 ps at SS and -8.9 ps at FF before its route; routed clean of markers,
  it reads -61.7 ps at SS (an input, `cdef_data[7]`, into `u_dist.u_cdef_route.u_port`) and
  -9.6 ps at FF, one corner a session; sign-off's timing part reads -48.8 ps at SS and -9.6 ps
  at FF, with 47 data pins over the slew limit and port skew 135.9 ps. route-top-6, grt-top-16's
  detailed route, reads -92.7 ps at SS and -7.3 ps at FF; its ECO sessions read -39.8 and +5.0 ps,
  and their new route (eco-top-7) had not finished when this was recorded. The tree now balances
  its leaves against the registers' mean (cts-top-17: 10,934 of 11,658 registers within 30 ps,
  9,411 before); its global route has not been run. The detailed router does
  not converge on its own wires (route-slice-4), so the ECO cannot yet keep the unchanged nets'
  routes. Sign-off's parts were not run on eco-top-5.
- The tenth pass (place-top-12, cts-top-15, grt-top-15, flow of bb7d39b with the top's own RC
  table) stopped at its global route's guard: -185.7 ps at SS, the core reset's synchronizer,
  clocked 183 ps after the registers' mean, into `u_params.clock_gate_6`'s enable. Its tree now
  takes that register up the clock tree (b444fb4: from +129.9 to -7.9 ps on cts-top-15's tree);
  its new tree, cts-top-16, reads -3.7 ps at SS after its repairs (cts-top-15: -102.4 ps), and
  its global route, grt-top-16, -40.3 ps on a single endpoint (`u_regs.win_gauss` into
  `u_params.clock_gate_6`) and +2.6 ps of hold at FF after its hold sessions; its stage's guard
  (-25 ps) stopped it, and its detailed route has not been started.
- No whole sign-off run of the top has finished (pending row `signoff-top`, a 'tool:' row). Tried
  again on route-top-9 at 2 jobs in an 18 GiB memory group beside a detailed route, it passed
  lock, design, structure, crossings, equiv and placement and failed size before the group killed
  sign-off's own process at 14.8 GB resident. The DRC deck, which at one job took 5 h 51 min on
  route-top-4 with KLayout processes of up to 22 GB, now passes on route-top-7 in 81 minutes at 3
  jobs, about 0.44 GB a window, and LVS in 9 minutes; the other checks run in parts.
- Sign-off parts on route-top-3 (top-pre, `runs/top_backend.rst`): timing fails on setup at SS
  (-34.0 ps, a cloned clock gate's enable), hold at FF (-18.6 ps, 230 endpoints) and at TT
  (-1.3 ps), data slew (183 pins over 0.32 ns at SS), clock slew (190 clock pins over 60 ps at
  TT) and port registers' skew (96.5 ps against 50); macros fails because route-top-3 was placed
  on route-slice-3's abstract; IR drop, power, grid, gatesim, mutants, levels, structure and
  equiv pass. On route-top-4 (top-4) structure, equiv, crossings, macros, grid, placement and
  power pass, and rtl differed from the frozen RTL on 10 of 12,147 registers only, all through
  `u_tplgen.luma_base[0]`, a register that always holds 1 and that synthesis ties off. Listing it
  under `[[retimed]]` stopped sign-off, because its random cycles never start the luma streams.
  The RTL now stores only bits 8 to 1 of `luma_base` (the change after the freeze, for this
  report), and sign-off's rtl check passes on route-top-5's synthesis netlist (`--only rtl`,
  7 of 7 items).
  Its timing part fails on setup (-95.2 ps at SS, 125 endpoints), hold (-14.4 ps at FF, 154
  endpoints; -3.3 ps at TT), data slew (37 pins over 0.32 ns at SS), clock slew (6 clock pins
  over 60 ps at TT, worst 89.9 ps) and port registers' skew (97.2 ps at SS against 50).
- Hold buffers: the seventh pass's tree took 14,102 in its two sessions, nearly all on scan
  inputs between registers of differently gated branches, which the tree builder leaves up to
  200 ps apart at SS. Scan windows ordered by clock gate took that to 7,127 to 8,668 on the
  eighth pass's four trees.
- `make rc-check` fails at both levels. Slice: 12 of the 200 worst endpoints beyond 20 ps on
  route-slice-4 (largest 30.4 ps, the global-route estimate pessimistic; every layer within 5%).
  Top, route-top-5: with the slice's table, capacitance of M3 to M7 off by +9.4 to -23.6% and 149
  of the 200 worst endpoints beyond 20 ps (mean +29.3 ps, optimistic); with the top's own table,
  fitted on that database, 37 of 200 (mean 8.9 ps). `make stage-margins` at the top now reads the
  routed slack at SS alone (`make route-corners`, -68.5 ps on route-top-5), against which the
  global route's line (+2.2 ps less its 45 ps margin) overruns; the tree's does not.
- Sign-off's mutation check failed once in CI when the command could not start one of its own
  bench scripts ("Text file busy"), a race inside the `signoff` command; CI passed on the
  commits after it.
- The slice's hold at FF is +5.3 ps, just above the 5 ps it keeps for the top.
- Two always-odd window position bits of the slice (`luma_cur_pos[0]`, `luma_up_pos[0]`) are
  tied off by synthesis and listed under `[[retimed]]` in the slice's sign-off configuration;
  removing them from the RTL would need a change after the freeze.
- The top's own logic is about three times its estimate (58,414 cells against 18,000).
- One slice mutant survives sign-off's mutation check (`u_fetch.chroma_up_pass` held at 0 at
  the left edge), since the check's own bounded proof of it ends undecided. It changes no output:
  `tests/mutant_proofs/grain_fetch_hold.tcl` proves the mutated `fgp_grain_fetch` equal to the
  original by a miter from reset and by induction over matched registers (9 minutes, outside CI).

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fgp_pkg.sv` holds `LANES` and shared definitions |
| `tb/` | top and slice testbenches, behavioural SRAM models, `run.sh` |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | model self-tests and the generated cases in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, one script per stage, level settings |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, flat timing |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `doc/` | plan, interface specification, integration notes, design review record |
| `runs/` | table of runs, run records and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-tests and the test
of the ECO's SPEF filter, sign-off's function checks at both levels (lock, design, bench, mutants)
and, beside them, the flow: `fgp_slice` through placement and its abstract, `goldeye_fgp` through
its power grid, sign-off's early checks on both levels and the floorplan and scan check.
`make bench` runs the benches alone and `make place` builds both levels through placement.

The floorplan and scan check (`scripts/check_floorplan.tcl`, `make check-floorplan`) judges the
placed slice on every item. In CI it judges the top's floorplan on its routing layers, pin edges,
the slices' and SRAMs' places and orientation, the channels, the outline, the keep-out (size,
place, rows, obstructions, supply, clock entry) and the chains' number and ports. It lists as not
judged what only placement shows: cells in the keep-out, utilization, the SLVT share and the
chains themselves. `make signoff` runs it on both placed levels, where every item is judged. A
missing database fails the check, and each run first sees it fail on the damaged copies in
`tests/cases/floorplan_bad` and `tests/cases/floorplan_bad_top`.

Tools the project needs, used where they are installed: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with
pytest, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off.
