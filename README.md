# Goldeye-FGP

Goldeye-FGP is the AV1 post unit of an 8K TV decoder on ASAP7 at 1.0 GHz. It upscales CDEF-filtered
rows horizontally (super-resolution, denominators 9 to 16) and adds film grain to display rows,
bit-exact to the AV1 specification for 10-bit 4:2:0. A top level, `goldeye_fgp`, builds each
frame's grain templates and broadcasts them to four hardened slices, `fgp_slice`, which each run one
super-resolution lane and one film-grain lane at one sample a cycle. The block holds 22 SRAMs.

<img src="runs/goldeye_fgp_4_placed.png" width="480" alt="placed top level: west column with six SRAMs, four slices in a row over the south band, keep-out under the third slice">

The design is not signed off. Both levels are placed at 1.0 GHz. Clock trees, routing, GDS and
the sign-off runs of the back end are open.

## Targets and results

Figures come from the runs in `runs/README.rst` on the commits named there. Timing figures are
from placement with ideal clocks and the typical-only SRAM views derated by 10%, so they are
estimates and not sign-off slack.

| target | goal | result | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 ns, slack >= 0 | slice +18.2 ps, top -1.0 ps at placement | place-slice-3, place-top-2, ffd3dbc |
| grain throughput (`bench_grain_msps`) | >= 3,800 | 3,964 | bench-2, cc25ed1 |
| upscale throughput (`bench_upscale_msps`) | >= 3,800 | 3,938 (3,938 with watermark-paced release) | bench-2, cc25ed1 |
| grain path latency | <= 14 cycles | 13 on every sample | slice bench, 63271fc |
| cells, slice | estimate 20,000 | 21,485 at placement (21,431 at first synthesis), `LANES` = 1 | place-slice-3 |
| cells, top's own logic | estimate 18,000 | 55,924 at placement | place-top-2 |
| SLVT share | <= 25% a level | slice 0.05%, top 0.03% | place-slice-3, place-top-2 |
| scan chains | 8 a slice, 4 at the top, within 10% | 8 x 551 to 552, 4 x 2,909 to 2,910 | place-slice-3, place-top-2 |
| slice utilization | 54% +-2 after routing | 49.3% at placement (core 83.5 x 218.7 um) | place-slice-3 |
| top outline | about 1.6:1 | 478.7 x 297.3 um, 1.61:1 | place-top-2 |
| channels between slices | <= 12 um | 11.99 um | place-top-2 |
| keep-out | 40 x 30 um in the south half, no cells, no M1 to M7 supply | in place under the third slice, checks pass | place-top-2 |
| mutants caught | 26 of 30 and 14 of 20 | top 29 and 20, slice 29 and 20 | `make function`, c089f29 |
| coverage | 90% of lines and branches | top 99.4% and 98.0%, slice 99.6% and 99.2% | `signoff --only coverage`, c089f29 |
| hold at FF, IR drop, DRC, LVS, power, RC correlation, stage margins | as locked | not run yet | |

## What is open

- Clock tree, routing, GDS and the full `signoff run` at both levels. The slice is routed and
  streamed to GDS with two router markers left; its first whole `signoff run` passes slack in
  every mode and corner, LVS, DRC and IR drop (0.12%), and fails routing (the two markers),
  electrical (six unbuffered ports), structure (unused upper bits of the grain lane) and rtl (four
  registers of the grain window), as `runs/slice_backend.rst` records. The top has a clock
  tree and a global route with no overflow, but misses setup by 255 ps and hold at FF by 306 ps
  there (grt-top-1), with views of the placed slice standing in for the routed slice's
  (`runs/top_backend.rst`).
- The top's own logic is about three times its estimate, mostly the template generator (23,000
  cells), the merge (12,500) and the distribution (9,900). The size check allows 1.5 times the
  planned 36,000 cells without buffers and ties, and the first synthesized netlist sits just
  under that.
- One top mutant survives (bit 5 of the ninth Cb slope held at 0), and one slice mutant
  (`chroma_up_pass` at the left edge) is argued to be equivalent without a finished proof. Both
  bars are met.
- The RC table fitted to OpenRCX and the per-stage setup margins wait for routed databases.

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

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-tests, sign-off's
function checks at both levels (lock, design, bench, mutants) and the flow through placement of
`fgp_slice` with sign-off's early checks on both levels and the floorplan and scan check.
`make bench` runs the benches alone and `make place` builds both levels through placement.

Tools the project needs, used where they are installed: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with
pytest, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off.
