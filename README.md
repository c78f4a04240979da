# Goldeye-FGP

Goldeye-FGP is the AV1 post unit of an 8K TV decoder on ASAP7 at 1.0 GHz. It upscales CDEF-filtered
rows horizontally (super-resolution, denominators 9 to 16) and adds film grain to display rows,
bit-exact to the AV1 specification for 10-bit 4:2:0. A top level, `goldeye_fgp`, builds each
frame's grain templates and broadcasts them to four hardened slices, `fgp_slice`, which each run one
super-resolution lane and one film-grain lane at one sample a cycle. The block holds 22 SRAMs.

<img src="runs/goldeye_fgp_final.png" width="480" alt="routed top level of route-top-13: the west column with its six SRAMs and the watermark and AXI pins on its north edge, the four slices in a row above the band, the keep-out against the south edge under the first slice">

The design is not signed off. The slice, `fgp_slice`, passes sign-off: SIGNOFF PASS in
signoff-slice-9, on route-slice-9, which `make` built from a clean checkout with an empty build
folder (the figures of signoff-slice-8 again). The top, `goldeye_fgp`, has as its latest routed
layout route-top-13, the seventeenth pass (place-top-17 to route-top-13, `runs/top_backend.rst`),
whose global route was run by hand past the guard before detailed routing as the guard then stood.
route-top-13 was routed with no router marker and no antenna violation and finished to GDS without
an ECO stage. Read one corner a session on its extraction, setup misses by 32.4 ps at SS on one
endpoint, a register path inside the template generator, and hold by 4.6 ps at FF. The whole
sign-off run on route-top-13 ends FAIL. It reads the same slacks, fails `clk_core`'s port skew at
SS (52.8 ps, 141 of 625 port registers over 50 ps), the clock slew limit at TT on 2 pins (99.8 ps),
the data slew limit on 35 pins, size, and the slice's LEF against the one that the top's floorplan
was made with (its SLVT obstructions). `clk_ctrl`'s port skew, DRC, LVS, IR drop (1.74%), power,
equivalence, gate-level simulation, placement and routing pass. `runs/README.rst` holds the runs
and `signoff/pending` what is known to fail.

From a clean checkout, `make final-top` repeats that pass through its global route (place-top-18
to grt-top-24, the eighteenth pass, each figure as before). The guard before detailed routing
judges the top after its second round of global-route repairs, one corner a session: setup
+1.2 ps at SS against its floor of -25 ps and hold +8.4 ps at FF, so make goes on to the detailed
route. Its detailed route, route-top-14 (8 threads, 1 h 56 min), ends with no router marker and no
antenna violation and reads, one corner a session on its extraction, route-top-13's figures: setup
-32.4 ps at SS, hold -4.6 ps at FF. Make's later stages on the top, the ECO sessions and their new
route, the finish and sign-off, had not ended when this was written, so a clean `make signoff` has
not yet been seen to reach a sign-off of the top.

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

Figures come from the runs in `runs/README.rst`; the slice's are signoff-slice-9 on route-slice-9,
the top's route-top-13 and the runs of its pass, unless the row names an earlier run. Figures that
rest on the SRAMs' typical-only views (derated by 10%) are estimates.

| target | goal | result | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 1.0 ns, slack >= 0 | slice +16.7 ps; top -32.4 ps at SS on 1 endpoint, `u_tplgen/u_block/bit_count[0]` into `write_word[127]`, in sign-off's whole run as in the flow's extraction one corner a session (route-top-12 -106.5 ps; route-top-10 -69.8 ps on the earlier RTL) | signoff-slice-9; route-top-13 |
| hold at FF, extracted | slack >= 0, 5 ps kept in the slice | slice +11.1 ps; top -4.6 ps at FF on 10 endpoints (TNS -15.7 ps), `u_tplgen/luma_delay[18]` into `u_tplgen/overflow[96]`'s scan input, in sign-off's whole run as in the flow; +11.9 ps at SS (route-top-12 -12.5 ps) | signoff-slice-9; route-top-13 |
| watermark bus skew inside the block | 0.35 ns: 0.3 ns pin to flop, flops within 50 ps | every watermark path meets its 0.3 ns on the extraction at SS: inputs 36.0 ps at most to the first synchronizer stage (`wm_core_gray[2]`), outputs 154.0 ps at most from the flop (`wm_up_gray[59]`); the flops' clock arrivals spread 95.5 ps at SS (897.8 to 993.3 ps, midway between early and late; route-top-12 53.6 ps by the same probe), against the 50 ps the split assumes: 14 flops on two leaves come about 94 ps after the earliest | probes on route-top-13 |
| grain throughput (`bench_grain_msps`) | >= 3,800 | 3,964 | CI function run |
| upscale throughput (`bench_upscale_msps`) | >= 3,800 | 3,938 (3,938 paced; row-serial 1,045 against the stated 1,000) | CI function run |
| grain path latency | <= 14 cycles | 13 on every sample | slice bench |
| cells, slice | estimate 20,000 | 21,366 at synthesis | signoff-slice-9 |
| cells, top's own logic | estimate 18,000 | 66,281 at synthesis, 68,812 placed, 85,556 routed | place-top-17, route-top-13 |
| SLVT share | <= 25% a level | slice 0.0% placed; top 3.1% routed (2,678 of 85,556 cells) | check-floorplan on route-slice-8's placement; route-top-13 |
| scan chains | 8 a slice, 4 at the top, within 10% | 8 x 551 to 552, 4 x 3,129; shift simulation passes through the 8 chains of route-slice-8, 64 bits through each | check-floorplan on both placements; scan shift on route-slice-8 |
| slice utilization | 54% | 49.9% placed (85.644 x 220.86 um; the pin strip takes the core's lowest 2.7 um) | check-floorplan on route-slice-8's placement |
| top outline | about 1.6:1, `die_area_um2` <= 142,307 | 477.36 x 297.27 um, 141,906 um2, 1.61:1 | check-floorplan on place-top-17 |
| channels between slices | <= 12 um | 11.610 um | check-floorplan on place-top-17 |
| keep-out | 40 x 30 um in the south half, no cells, no M1 to M7 supply | 40.0 x 30.0 um against the south edge, off centre, no row, no cell, routing obstructed on M1 to M7, no supply | check-floorplan on place-top-17 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.16% (1.15 mV); top 1.74% (12.2 mV on VSS at `u_slice0`; VDD 1.35%) | signoff-slice-9; route-top-13 |
| DRC, LVS | clean | slice clean; top clean: router 0 markers, no antenna violation, sign-off's DRC (258 rules) and LVS pass | signoff-slice-9; route-top-13 |
| mutants caught | 85% of 30, 70% of 20 | top 30 of 30 and 20 of 20, slice 29 of 30 and 20 of 20; the slice's survivor is proven to change no output (`tests/mutant_proofs`) | CI function run; signoff-slice-9 |
| coverage | 90% of lines and branches | top 99.6% and 98.2%, slice 99.7% and 99.4% | CI function run |
| power | reported | slice 34.6 mW, the SRAMs at their stated figure; top 200.3 mW at TT on the workload run, 173.3 mW of it in the macros | signoff-slice-9; route-top-13 |
| RC table within 5% a layer, worst 200 endpoints within 20 ps | both levels, final run | not run on this pass's routes; on route-slice-4 and route-top-5 it failed on endpoints (pending row `rc-check`) | rc-check on route-slice-4 and route-top-5 |
| stage margins | no stage over the routed slack | fails on route-top-13: its global route's log ends at the stage's guard, which the pass ran past (pending row `stage-margins`); on route-top-5 the global route's line overran | route-top-13; route-top-5 |

## What is open

- Top timing (route-top-13, `runs/top_backend.rst`, seventeenth pass). Setup misses by 32.4 ps at
  SS on one endpoint, `u_tplgen/u_block/bit_count[0]` into `write_word[127]`, and hold by 4.6 ps at
  FF on 10 endpoints. route-top-13 was finished to GDS from its detailed route without the ECO
  stage (`flow/eco_session.tcl`, `flow/eco.tcl`, part of `make route-top`), which has not run on a
  top of the last several passes. From a clean checkout make now passes the global route's guard
  (grt-top-24) and routes the top (route-top-14, route-top-13's figures); whether its later
  stages, the ECO sessions and their new route of the whole top, run through has not been seen on
  a top of these passes.
- Figures that route-top-13 made worse than route-top-12, each a miss: 35 data pins over the slew
  limit at SS (route-top-12: 15), mostly inputs of `u_tplgen/g_luma[0]` and `g_luma[1]`'s
  `u_stream` behind three buffers, and three long-wire repeaters up to 0.567 ns; 141 of `clk_core`'s
  625 port registers more than 50 ps from its mean at SS (route-top-12: 1), all early, the worst
  52.8 ps; the watermark flops' clock spread, 95.5 ps against route-top-12's 53.6 ps by the same
  probe, from two leaves that the tree feeds through five repeaters of its wire repair from
  y = 90 um; and sign-off's macros check, which passed on route-top-12.
- The slice's LEF in the top's database. route-top-13's netlist and floorplan were made while the
  slice's placed abstract stood in `build/fgp_slice`; the routed abstract, which the later stages'
  timing views and sign-off read, adds obstructions on SLVTN and SLVTP, and sign-off's macros check
  fails on the difference. A clean `make` builds the top's netlist after the slice's routed views
  (place-top-18 onward). `make synth-top` or `make place` in an empty build folder writes the
  placed abstract and makes the top's scan netlist on it; make makes the top again from its scan
  netlist once the routed views are newer.
- Clock slew. Two clock pins exceed 60 ps at TT, the worst 99.8 ps at
  `u_tplgen/luma_delay[3]/CLK`, which a repeater of the clock wire repair drives from 57 um away;
  route-top-10's worst was 63.5 ps. The register tree still arrives late at the west column's north
  end (up to +213.1 ps about `clk_core`'s mean), and `u_regs/aborted[6]` behind a clock repeater
  comes +128.9 ps after `clk_ctrl`'s mean.
- The top fails sign-off (pending row `signoff-top`): setup, hold, port skew of `clk_core` at SS,
  clock slew at TT, data slew, macros and size. `clk_ctrl`'s port skew passes at every corner.
- An ECO of the routed top in one session at SS with an incremental route (`flow/eco_patch.tcl`,
  not yet part of make) moves the watermark leaves that come more than 30 ps after the earliest
  onto the earliest's net and repairs slew with the clock tree held. Its first run on route-top-13
  had not finished its detailed route when this was written, and sign-off has not read it.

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
- Carried: `make rc-check` was not run on this pass's routes, and `make stage-margins` fails on
  route-top-13 since its global route ended at the stage's guard (pending rows); flat timing on
  route-top-13 fails by 45.1 ps of setup at SS and 23.3 ps of hold at FF, across the slices' edge;
  the top's own logic is over three times its estimate, and sign-off's size check fails (60,791
  cells against 54,000 on route-top-13); one slice mutant survives sign-off's mutation check
  (`u_fetch.chroma_up_pass` held at 0 at the left edge), and
  `tests/mutant_proofs/grain_fetch_hold.tcl` proves it changes no output; two always-odd window
  position bits of the slice are tied off by synthesis and listed under `[[retimed]]`.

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
