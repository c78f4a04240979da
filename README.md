# Goldeye-FGP

Goldeye-FGP is the AV1 post unit of an 8K TV decoder on ASAP7 at 1.0 GHz. It upscales CDEF-filtered
rows horizontally (super-resolution, denominators 9 to 16) and adds film grain to display rows,
bit-exact to the AV1 specification for 10-bit 4:2:0. A top level, `goldeye_fgp`, builds each
frame's grain templates and broadcasts them to four hardened slices, `fgp_slice`, which each run one
super-resolution lane and one film-grain lane at one sample a cycle. The block holds 22 SRAMs.

<img src="runs/goldeye_fgp_final.png" width="480" alt="routed top level of eco-top-8: the west column with its six SRAMs and the watermark and AXI pins on its north edge, the four slices in a row above the band, the keep-out against the south edge under the first slice">

The design is not signed off. The slice, `fgp_slice`, passes sign-off: SIGNOFF PASS in
signoff-slice-10, on route-slice-9, which `make` built from a clean checkout with an empty build
folder. The top, `goldeye_fgp`, is built by `make` from a clean checkout through its ECO stage and
finish: eco-top-8, the nineteenth pass (`runs/top_backend.rst`), is the ECO stage of the detailed
route route-top-14 with the clock mends of `flow/eco_clock.tcl`, all four ECO sessions and the new
route of the whole top, with no router marker and no antenna violation. `make signoff` reaches the
top's sign-off, which ends FAIL: setup misses by 60.6 ps at SS on 18 endpoints, the worst an input
path into `u_dist/u_fin_route/u_port`, hold by 13.9 ps at FF on 18 endpoints and by 3.8 ps at TT on
3, scan paths into the watermark synchronizers' first stages, 17 pins exceed the data slew limit at
SS, and size fails; the record check fails since setup is worse than the -32.4 ps that
`runs/signoff.csv` holds for route-top-13. The clocks pass: `clk_core`'s and `clk_ctrl`'s port skew
at every corner and the clock slew at TT. Macros, DRC, LVS, IR drop (1.74%), power, equivalence,
gate-level simulation, placement and routing pass. `runs/README.rst` holds the runs and
`signoff/pending` what is known to fail.

The ECO stage's clock mends repair the clock pin slew (no register clock pin over 60 ps at TT) and
`clk_core`'s port registers (none more than 50 ps from the mean at SS) and narrow the watermark
flops' clock spread from 95.5 to 73.4 ps. The ECO stage's new route of the whole top then leaves
setup and hold worse than the detailed route that it starts from (route-top-14: -32.4 ps at SS,
-4.6 ps at FF, one corner a session), and the spread and the data slew stay worse than before the
seventeenth pass's repairs (53.6 ps and 15 pins on route-top-12).

The RTL was frozen at commit 5f84348. Changes after it each give their reason, a report or a
failing test, in the commit message: `u_tplgen.luma_base` stored without its constant bit
(2406f85, for sign-off's rtl check), and the mends of interface faults at 5e30329 (a slice loaded
with a frame in which it has no band opened `fg_in`), ec071b6 (the template generator read the
frame size from the parameter SRAM after commit), 853a52a (the displayed bit of a frame shown
twice), 1e2b4af (the upscaled count's frame order, a release with rows at the CDEF gate, and the
count's rate of change), 1257e8b (a release with final rows still to come stopped `fin_`), 709e94d
(a reused slot took the displayed bit of its old frame's showing) and 87daa60 (the upscaled count
took a released frame's rows for the slot's next frame, did not follow a frame based 32,768 or more
ahead, and left open a frame whose rows left before it became current). Each of these has a test
that fails on the design before the mend.

## Targets and results

Figures come from the runs in `runs/README.rst`; the slice's are signoff-slice-10 on route-slice-9,
the top's eco-top-8 and its whole sign-off by `make signoff`, unless the row names an earlier run. Figures that
rest on the SRAMs' typical-only views (derated by 10%) are estimates.

| target | goal | result | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 1.0 ns, slack >= 0 | slice +16.7 ps; top -60.6 ps at SS on 18 endpoints (TNS -323.8 ps), `fin_data[56]` into `u_dist/u_fin_route/u_port/skid_data[38]`, in sign-off as in the flow's extraction one corner a session (route-top-14, before the ECO stage, -32.4 ps) | signoff-slice-10; eco-top-8 |
| hold at FF, extracted | slack >= 0, 5 ps kept in the slice | slice +11.1 ps; top -13.9 ps at FF on 18 endpoints (TNS -107.3 ps), `u_params/read_word_q[0]` into `u_wmsync/u_final_sync/meta[54]`'s scan input, and -3.8 ps at TT on 3; +7.1 ps at SS (route-top-14 -4.6 ps at FF) | signoff-slice-10; eco-top-8 |
| watermark bus skew inside the block | 0.35 ns: 0.3 ns pin to flop, flops within 50 ps | every watermark path meets its 0.3 ns in sign-off's setup report at SS, the output `wm_up_gray[59]` with 138.8 ps to spare; the flops' clock arrivals spread 73.4 ps at SS (903.2 to 976.6 ps, midway between early and late; route-top-12 53.6 ps and route-top-13 95.5 ps by the same probe), against the 50 ps the split assumes | sign-off of eco-top-8; probe on eco-top-8 |
| grain throughput (`bench_grain_msps`) | >= 3,800 | 3,964 | CI function run |
| upscale throughput (`bench_upscale_msps`) | >= 3,800 | 3,938 (3,938 paced; row-serial 1,045 against the stated 1,000) | CI function run |
| grain path latency | <= 14 cycles | 13 on every sample | slice bench |
| cells, slice | estimate 20,000 | 21,366 at synthesis | signoff-slice-10 |
| cells, top's own logic | estimate 18,000 | 66,281 at synthesis, 68,812 placed, 85,819 routed | place-top-18, eco-top-8 |
| SLVT share | <= 25% a level | slice 0.0% placed; top 3.1% routed (2,682 of 85,819 cells) | check-floorplan on route-slice-8's placement; eco-top-8 |
| scan chains | 8 a slice, 4 at the top, within 10% | 8 x 551 to 552, 4 x 3,129; shift simulation passes through the 8 chains of route-slice-8, 64 bits through each | check-floorplan on both placements; scan shift on route-slice-8 |
| slice utilization | 54% | 49.9% placed (85.644 x 220.86 um; the pin strip takes the core's lowest 2.7 um) | check-floorplan on route-slice-8's placement |
| top outline | about 1.6:1, `die_area_um2` <= 142,307 | 477.36 x 297.27 um, 141,906 um2, 1.61:1 | check-floorplan on place-top-17 |
| channels between slices | <= 12 um | 11.610 um | check-floorplan on place-top-17 |
| keep-out | 40 x 30 um in the south half, no cells, no M1 to M7 supply | 40.0 x 30.0 um against the south edge, off centre, no row, no cell, routing obstructed on M1 to M7, no supply | check-floorplan on place-top-17 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.16% (1.15 mV); top 1.74% (12.2 mV on VSS) | signoff-slice-10; sign-off of eco-top-8 |
| DRC, LVS | clean | slice clean; top clean: router 0 markers, no antenna violation, sign-off's DRC (288 windows) and LVS pass | signoff-slice-10; sign-off of eco-top-8 |
| mutants caught | 85% of 30, 70% of 20 | top 30 of 30 and 20 of 20, slice 29 of 30 and 20 of 20; the slice's survivor is proven to change no output (`tests/mutant_proofs`) | CI function run; signoff-slice-10 |
| coverage | 90% of lines and branches | top 99.6% and 98.2%, slice 99.7% and 99.4% | CI function run |
| power | reported | slice 34.6 mW, the SRAMs at their stated figure; top 200.6 mW at TT on the workload run, 173.3 mW of it in the macros | signoff-slice-10; sign-off of eco-top-8 |
| RC table within 5% a layer, worst 200 endpoints within 20 ps | both levels, final run | every layer within 5% at both levels; endpoints fail: slice 23 of 200 beyond 20 ps (largest -31.0 ps), top 117 of 200 (largest +66.9 ps, the estimate optimistic) (pending row `rc-check`) | rc-check on route-slice-9 and eco-top-8 |
| stage margins | no stage over the routed slack | slice passes; the top's tree line after its repairs (-60.3 ps less its margin) overruns the routed -60.6 ps at SS by 0.3 ps (pending row `stage-margins`) | stage-margins on route-slice-9 and eco-top-8 |

## What is open

- Top timing (eco-top-8, `runs/top_backend.rst`, nineteenth pass). Setup misses by 60.6 ps at SS
  on 18 endpoints (TNS -323.8 ps), input paths into `u_dist/u_fin_route/u_port` behind the port's
  400 ps budget and `clk_ctrl` paths into `u_regs/axil_rdata`; hold misses by 13.9 ps at FF on 18
  endpoints and by 3.8 ps at TT on 3, scan paths into the first stages of the watermark
  synchronizers. The ECO stage repairs timing on route-top-14's extraction (its sessions read
  -19.2 ps at SS on their estimate) and then routes the whole top again, which moves every wire:
  route-top-14 itself reads -32.4 ps at SS and -4.6 ps at FF, so the stage leaves setup and hold
  worse than the route it starts from. A repair that keeps the route's wires (an ECO routed
  incrementally) has not run on a top of these passes.
- Figures that the seventeenth pass's repairs made worse, against eco-top-8. Mended: no register
  clock pin exceeds 60 ps of slew at TT (the worst 48.5 ps, `u_tplgen/luma_delay[14]`; route-top-10
  had 3 over, up to 63.5 ps), and none of `clk_core`'s 625 port registers lies more than 50 ps from
  its mean at SS (-42.0 to +47.4 ps; route-top-12 had 1). Still worse, each a miss: the watermark
  flops' clock spread, 73.4 ps at SS against route-top-12's 53.6 ps (route-top-13 95.5 ps): the
  four leaves moved onto leaf 93's net made that net about 33 ps later; and 17 data pins over the
  slew limit at SS against route-top-12's 15 (route-top-13 35), the worst the input of the clock
  repeater `u_merge/u_fg/g_pack[2].u_pack/wire18962` (0.584 ns, on a clock net, which the ECO's
  slew repair leaves to the tree) and eight inputs in `u_params` on one net of the ECO's long-wire
  repair laid 90.7 um along the west column (0.57 ns).
- The register tree still arrives late at the west column's north end, and `u_regs/aborted[6]`
  behind a clock repeater late after `clk_ctrl`'s mean (route-top-13: +213.1 and +128.9 ps; not
  read on eco-top-8).
- The top fails sign-off (pending row `signoff-top`): setup, hold, data slew and size.
  The clocks check (port skew of both clocks, clock slew) and the macros check pass.
- `flow/eco_patch.tcl`, an ECO of the routed top in one session at SS with an incremental route,
  is not part of make and the new layout does not need it: the ECO stage's first session moves the
  watermark leaves (with the procedures that the script now shares, `flow/eco_clock.tcl`) and
  repairs slew. It was written at b3a0a87 for route-top-13, and its run there had not finished its
  detailed route; it has not run since.

- A release with rows in flight. On `fin_` the released frame's remaining final rows pass the gate
  and go to the slices with undefined samples, so the producer must still send every final row of
  its showings; only `cdef_` rows can be cancelled. A release that lands in the two cycles in which
  a gate's open flag still reads the old commit is argued from the RTL, not tested.
- The upscaled count's far move (a frame based 32,768 or more ahead) reads safely only from 100
  core cycles after the frame becomes current and with the commit rule of the integration notes;
  the move's branch that starts from the count's complement is not reached by any test. The 4-bit
  counts of a slot's rows inside each slice, which tell a released frame's rows from its
  successor's, rest on an estimate of about ten rows in a slice at most, not checked in simulation.
  `slot_reuse` fails on the design before its mend only with the second frame's chroma rows sent
  first.
- The slice reads whether it has a band in a frame at the load's last transfer, from the
  parameter word that the broadcast unit sends first. A load that sent that word less than three
  cycles before its last transfer would be misjudged; the broadcast unit never does.
- In the AXI run of the bench, `release_gate` must run before `size_rewrite`: after
  `size_rewrite` its own check that the CDEF stream stopped at a head beat of the slot to be
  released fails.
- The project's scripts other than the floorplan check (`scripts/scan_shift.tcl`,
  `scripts/reset_x.tcl`, `scripts/flat_timing.tcl`, `scripts/power_map.tcl`) and the sign-off
  configurations read `build/` by name, whatever `BUILD` says.
- Carried: `make rc-check` fails at both levels on the worst endpoints' estimate, and `make
  stage-margins` on the top's tree line by 0.3 ps (pending rows); flat timing on eco-top-8 fails
  at SS by 72.8 ps of setup (-60.6 ps in the top's own sign-off, -12.2 ps across the slices' edge;
  hold +7.1 ps there), and make stops its flat timing at that first failing corner, so FF and the
  shift mode were not read; the top's scan shift had not ended when this was written, while the
  slice's 8 chains, the four reset runs and the power map pass; the top's own logic
  is over three times its estimate, and sign-off's size check fails (60,791 cells against 54,000);
  one slice mutant survives sign-off's mutation check (`u_fetch.chroma_up_pass` held at 0 at the
  left edge), and `tests/mutant_proofs/grain_fetch_hold.tcl` proves it changes no output; two
  always-odd window position bits of the slice are tied off by synthesis and listed under
  `[[retimed]]`.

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
`make signoff` builds both levels to GDS, runs each level's sign-off and the project's own checks
through, and exits non-zero if any of them failed; it takes hours and is not part of CI.
Stages run at 8 threads unless `FLOW_THREADS` says otherwise (eco-top-8's ECO stage ran at 14; its
new route of the whole top took 2 h 42 min, and the top's sign-off 1 h 36 min at 6 jobs beside the
slice's).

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
