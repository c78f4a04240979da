# Goldeye-FGP

Goldeye-FGP is the AV1 post unit of an 8K TV decoder on ASAP7 at 1.0 GHz. It upscales CDEF-filtered
rows horizontally (super-resolution, denominators 9 to 16) and adds film grain to display rows,
bit-exact to the AV1 specification for 10-bit 4:2:0. A top level, `goldeye_fgp`, builds each
frame's grain templates and broadcasts them to four hardened slices, `fgp_slice`, which each run one
super-resolution lane and one film-grain lane at one sample a cycle. The block holds 22 SRAMs.

<img src="runs/goldeye_fgp_final.png" width="480" alt="routed top level of route-top-12: the west column with its six SRAMs and the watermark and AXI pins on its north edge, the four slices in a row above the band, the keep-out against the south edge under the first slice">

The design is not signed off. The slice, `fgp_slice`, passes sign-off: SIGNOFF PASS in
signoff-slice-8, on route-slice-8. The top, `goldeye_fgp`, is laid out on that slice as the
sixteenth pass (place-top-16 to route-top-12, `runs/top_backend.rst`). route-top-12 was routed with
no router marker and no antenna violation and finished to GDS without its ECO stage. Read one corner
a session on its extraction, setup misses by 106.5 ps at SS (TNS -586.0 ps), the worst a register
path inside the template generator, and hold by 12.5 ps at FF. The whole sign-off run on
route-top-12 ends FAIL. It reads the same slacks (13 setup endpoints at SS, 42 hold endpoints at FF,
a top scan input into `u_slice3`), fails port skew (`clk_core` 76.6 ps on 1 of 625 port registers,
`clk_ctrl` 167.3 ps on 6 of 114), one clock pin's slew at TT, the slew limit on 15 data pins and
size, and has no row of its own in `runs/signoff.csv`. Its DRC, LVS, IR drop (1.74%), power,
equivalence, gate-level simulation, placement and routing checks pass. `runs/README.rst` holds the
runs and `signoff/pending` what is known to fail. A seventeenth pass, which mends in the
placement and the tree the causes of route-top-12's clock misses, has reached its tree
(place-top-17, cts-top-26) and is not yet routed.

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

Figures come from the runs in `runs/README.rst`; the slice's are signoff-slice-8 on route-slice-8,
the top's route-top-12 and the runs of its pass, unless the row names an earlier run. Figures that
rest on the SRAMs' typical-only views (derated by 10%) are estimates.

| target | goal | result | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, extracted | 1.0 ns, slack >= 0 | slice +16.7 ps; top -106.5 ps at SS, TNS -586.0 ps, `u_tplgen/u_block/bit_count[0]` into `write_word[127]`, on 13 endpoints in sign-off's whole run, equal to the flow's extraction one corner a session (route-top-11 -186.5 ps; route-top-10 -69.8 ps on the earlier RTL) | signoff-slice-8; route-top-12 |
| hold at FF, extracted | slack >= 0, 5 ps kept in the slice | slice +11.1 ps; top -12.5 ps at FF on 42 endpoints (TNS -138.4 ps), `scan_in[35]` into `u_slice3`'s scan input, in sign-off's whole run as in the flow; +4.9 ps at SS | signoff-slice-8; route-top-12 |
| watermark bus skew inside the block | 0.35 ns: 0.3 ns pin to flop, flops within 50 ps | the flops' clock arrivals spread 56.6 ps at SS (954.4 to 1,011.0 ps), against the 50 ps the split assumes; every watermark output path meets its 0.3 ns bound on the extraction (163.4 ps at most, `wm_up_gray[25]`, sign-off at SS); the input paths were not read on the routed database (28.0 ps at most on route-top-11) | route-top-12 |
| grain throughput (`bench_grain_msps`) | >= 3,800 | 3,964 | CI function run |
| upscale throughput (`bench_upscale_msps`) | >= 3,800 | 3,938 (3,938 paced; row-serial 1,045 against the stated 1,000) | CI function run |
| grain path latency | <= 14 cycles | 13 on every sample | slice bench |
| cells, slice | estimate 20,000 | 21,366 at synthesis | signoff-slice-8 |
| cells, top's own logic | estimate 18,000 | 66,281 at synthesis, 68,853 placed, 87,458 routed | place-top-16, route-top-12 |
| SLVT share | <= 25% a level | slice 0.0% placed; top 3.1% routed (2,694 of 87,458 cells) | check-floorplan on route-slice-8's placement; route-top-12 |
| scan chains | 8 a slice, 4 at the top, within 10% | 8 x 551 to 552, 4 x 3,129; shift simulation passes through the 8 chains of route-slice-8, 64 bits through each | check-floorplan on both placements; scan shift on route-slice-8 |
| slice utilization | 54% | 49.9% placed (85.644 x 220.86 um; the pin strip takes the core's lowest 2.7 um) | check-floorplan on route-slice-8's placement |
| top outline | about 1.6:1, `die_area_um2` <= 142,307 | 477.36 x 297.27 um, 141,906 um2, 1.61:1 | check-floorplan on place-top-16 |
| channels between slices | <= 12 um | 11.610 um | check-floorplan on place-top-16 |
| keep-out | 40 x 30 um in the south half, no cells, no M1 to M7 supply | 40.0 x 30.0 um against the south edge, off centre, no row, no cell, routing obstructed on M1 to M7, no supply | check-floorplan on place-top-16 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.16% (1.15 mV); top 1.74% (12.2 mV on VSS at `u_slice0`; VDD 1.35%) | signoff-slice-8; route-top-12 |
| DRC, LVS | clean | slice clean; top clean: router 0 markers, no antenna violation, sign-off's DRC (258 rules) and LVS pass | signoff-slice-8; route-top-12 |
| mutants caught | 85% of 30, 70% of 20 | top 30 of 30 and 20 of 20, slice 29 of 30 and 20 of 20; the slice's survivor is proven to change no output (`tests/mutant_proofs`) | CI function run; signoff-slice-8 |
| coverage | 90% of lines and branches | top 99.6% and 98.2%, slice 99.7% and 99.4% | CI function run |
| power | reported | slice 34.6 mW, the SRAMs at their stated figure; top 200.6 mW at TT on the workload run, 173.3 mW of it in the macros | signoff-slice-8; route-top-12 |
| RC table within 5% a layer, worst 200 endpoints within 20 ps | both levels, final run | not run on this pass's routes; on route-slice-4 and route-top-5 it failed on endpoints (pending row `rc-check`) | rc-check on route-slice-4 and route-top-5 |
| stage margins | no stage over the routed slack | not run on this pass's routes; on route-top-5 the global route's line overran (pending row `stage-margins`) | route-top-5 |

## What is open

- Top timing (route-top-12, `runs/top_backend.rst`, sixteenth pass). route-top-12 misses setup by
  106.5 ps at SS (TNS -586.0 ps) and hold by 12.5 ps at FF, read one corner a session on the flow's
  extraction. Its setup is 36.7 ps worse than route-top-10's -69.8 ps on the earlier RTL, and its
  `clk_ctrl` port skew (167.3 ps on 6 of 114 port registers, where route-top-10 passed) and clock
  pin slew (120.1 ps at TT, against 63.5 ps) are worse too. The worst path launches from a register
  at the north half of the west column, where the register tree arrives late (up to 173 ps after
  `clk_core`'s mean at SS, 28 to 30 buffers deep), into a gated branch 27 ps early. The slow clock
  pins lie where the first global route was crowded, at the west column's east edge, where the
  decoded watermark counts held beside their readers bring their wires; it needed 77 extra
  iterations. The ECO stage (`flow/eco_session.tcl`, `flow/eco.tcl`, part of `make route-top`) did
  not run, and route-top-12 was finished to GDS from its detailed route.
- The seventeenth pass (place-top-17, cts-top-26, `runs/top_backend.rst`) places the AXI4-Lite
  read data registers at their north pins, so that their clock gate no longer sits amid registers
  spread over 178 um, and moves a clock gate that the tree builder hangs more than 60 um from its
  driver to the register tree's nearest leaf (four gates on cts-top-26, among them
  `u_bcast/clock_gate_1`, whose clock pin was the slowest at grt-top-22, and one that the builder
  fed through repeaters from a leaf 330 um away, its registers 309 ps late on cts-top-25). On cts-top-26's estimate the read data registers come +29.5
  to +33.3 ps from `clk_ctrl`'s mean, and setup reads -40.3 ps at SS after the tree's repairs
  (`u_params/prm_done` into `u_regs/axil_rdata[15]`, both corners loaded), against cts-top-24's
  -55.8 ps. Its global and detailed routes have not run, so whether the routed layout is no worse
  than route-top-10 on setup, `clk_ctrl`'s port skew and the clock pins' slew is not known. The
  decoded watermark counts keep their hold, since a placement without it read -180.3 ps at a
  reader (place-trial-4); the crowding at the west column's east edge therefore stays. Nothing
  mends the register tree's late north end: a trial that moved late leaves up the tree made the
  latest register later (+166.4 to +221.0 ps on cts-top-24) and was not adopted.
- The watermark flops' clock spread. The split of the watermark buses' skew gives the block
  0.3 ns of path and 50 ps of clock spread between its watermark flops. On route-top-12 their
  clock arrivals spread 56.6 ps at SS (route-top-11: 99.4 ps), and no constraint or stage of the
  flow holds that spread.
- The top fails sign-off (pending row `signoff-top`): setup, hold, slew on 15 data pins, port skew
  (`clk_core` 76.6 ps, `clk_ctrl` 167.3 ps at SS, against route-top-10's 98.2 ps and a pass),
  one clock pin's slew (120.1 ps at TT, against route-top-10's 63.5 ps) and size; the top has no
  row in `runs/signoff.csv`, which a run with `--record` writes.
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
- Carried: flat timing, `make rc-check` and `make stage-margins` were not run on this pass's
  routes (pending rows); the top's own logic is over three times its estimate, and sign-off's size
  check fails (60,791 cells against 54,000 on route-top-12); one slice mutant survives sign-off's
  mutation check (`u_fetch.chroma_up_pass` held at 0 at the left edge), and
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
