Goldeye-FGP design specification
================================

Goldeye-FGP is the AV1 post unit of the 8K TV decoder SoC. It upscales CDEF-filtered rows
horizontally (super-resolution) and adds film grain to display rows, bit-exact for 10-bit 4:2:0.
It sits behind four frame-parallel reconstruction cores. Each core sends two gray-coded row
counts, one for rows past CDEF that releases CDEF rows and one for final rows that releases
display rows, and the block reports its upscaled row progress back in the same form.

The block is a top level, ``goldeye_fgp``, holding four identical hardened slices, ``fgp_slice``.
The top builds each display frame's grain templates once and broadcasts them to the slices. Every
slice runs one super-resolution lane and one film grain lane at one sample a cycle per function
(``LANES`` = 1 in ``fgp_pkg``).

The normative processes are those of the AV1 Bitstream and Decoding Process Specification: the
Upscaling process, and the Film grain synthesis process with its Random number, Generate grain,
Scaling lookup initialization and Add noise synthesis processes. Parameter values are as the Film
grain params semantics define them. What is seen at the ports and registers is defined in the
interface specification, and what the SoC must provide around the block is in the integration
notes.

Throughput
----------

Both functions are sized for 8K at 60 frames a second in 4:2:0.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - quantity
     - value
   * - samples in one 7680 x 4320 frame, luma and chroma
     - 7680 x 4320 x 1.5 = 49.8 M
   * - needed at 60 frames a second
     - 2.99 Gsamples/s
   * - four slices at one sample a cycle and 1.0 GHz
     - 4.0 Gsamples/s

An upscaled frame has as many samples as the display frame, so the upscaler needs the same rate as
film grain. CDEF rows are shorter than the upscaled rows, so the input side of the upscaler is not
the limit. The third in hand over the 8K60 rate covers row and frame boundaries, header transfers
and output stalls, and the sign-off goals hold the workload run to 95% of the peak rate.

``LANES`` may be 1 or 2. It stays at 1 unless the first synthesis puts a slice far below its
estimate of 20,000 cells, in which case 2 is tried and the one nearer the estimate is kept. The
first synthesis gave 21,431 cells a slice at ``LANES`` = 1, 7% over the estimate, so ``LANES``
stays at 1, and 2 was not tried.

Full rate needs all four slices busy. CDEF rows are distributed by row (luma row ``r`` and chroma
row ``c`` to slice ``r & 3`` and ``c & 3``), so the 64 rows that a core releases at a time keep
all four slices working. Final rows are distributed by 32-row grain band, so the final-row producer
must interleave the four bands as the interface specification states.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``fgp_clkrst``
     - control clock gate, reset synchronizers, scan-mode reset bypass, control phase flop
   * - ``fgp_regs``
     - AXI4-Lite slave and registers on ``clk_ctrl``, windows onto the parameter and Gaussian
       SRAMs, interrupt
   * - ``fgp_params``
     - parameter SRAM of eight slots, slot commit with its stepX and initialSubpelX division, slot
       table, decoded bits, display queue of eight entries
   * - ``fgp_gauss``
     - Gaussian table of 2,048 entries, eight a word, written over AXI at boot
   * - ``fgp_tplgen``
     - per display frame: scaling segment slopes, the slice parameter block, and the luma, Cb and
       Cr templates into the four master SRAMs
   * - ``fgp_bcast``
     - loads each slice over one 128-bit bus with the parameter block and templates of the next
       display frame as soon as that slice has finished its bands of the current frame
   * - ``fgp_dist``
     - input skid buffers, watermark gates, routing to per-slice FIFOs of two beats, narrowing to
       slice transfers, row headers with the slot's super-resolution fields
   * - ``fgp_merge``
     - per-slice packers, round-robin merge per output stream, upscaled row tracking and
       watermark counts per core
   * - ``fgp_wmsync``
     - eight 16-bit two-stage gray synchronizers in (the CDEF and final count of each core), four
       gray output registers

Template generation
~~~~~~~~~~~~~~~~~~~

``fgp_tplgen`` waits for ``CTRL.gauss_ready`` and a slot at the head of the display queue. It pops
the slot and reads its parameter set, then computes the scaling segment slopes (the
``delta`` of the Scaling lookup initialization process) with one serial division a segment. It
generates the luma template (82 x 73) and then the Cb and Cr templates (44 x 38 each) by the
Generate grain process into the master SRAMs, and last writes the slice parameter block
(``slice_params_t``, twelve 128-bit words) into master Cb words 192 to 203.

The autoregressive filter reads the three rows above each sample back from the master SRAMs, so
only a short window of each row is held in registers. The taps of the rows above (up to 21, plus
the co-sited luma average for chroma) are summed on eight multipliers over three phases, and the
three taps to the left close the recurrence. One template sample therefore takes three cycles.

.. list-table:: Generation time, estimated
   :header-rows: 1
   :widths: 55 45

   * - work
     - cycles
   * - luma, 82 x 73 samples at three cycles
     - 17,958
   * - Cb and Cr, 2 x 44 x 38 samples at three cycles
     - 10,032
   * - row set-up, slopes, parameter reads and the parameter block
     - the rest of the budget
   * - budget
     - 40,000

The budget is 40 us at 1.0 GHz, far below the time in which four slices grain a frame of any
practical size (a 1920 x 1080 frame takes about 780,000 cycles at four samples a cycle), so in
steady streaming no frame waits for its templates. The first frame after an idle period waits for
its generation and one load. The generation time has not been measured on the RTL yet.

Double buffering
~~~~~~~~~~~~~~~~

The master SRAMs and the slices' copies form a double buffer. Frame N+1 is generated into the
master SRAMs while the slices apply frame N from their copies. When the generator finishes, it
raises ``set_valid`` and gives the master read port to ``fgp_bcast``. Each slice that has finished
its last band of frame N (or had none) is loaded with N+1 at once, one transfer a cycle:

.. list-table:: Slice load
   :header-rows: 1

   * - region
     - transfers
   * - parameter block
     - 12
   * - luma template
     - 511
   * - Cb template
     - 152
   * - Cr template
     - 152
   * - total
     - 827

Generation of N+2 starts only after all four slices hold N+1. A slice that waits for its templates
therefore waits at most one load of about 830 cycles, never for another slice, so the shared
final-row stream cannot deadlock at a frame boundary.

Distribution and merge
~~~~~~~~~~~~~~~~~~~~~~

``fgp_dist`` takes each input beat into a registered skid buffer, holds a row's head beat at the
watermark gate until its rows are covered, and routes the row to the FIFO of its slice. CDEF rows
are gated by the core's CDEF count against ``wm_base`` and final rows by its final count against
``wm_final_base``. Both distances are read as signed 16-bit numbers, so a frame committed ahead of
its core waits and its sticky decoded and restored bits stay clear. The gate compares in a
pipeline of three registers (count and base, distance, decision) and holds a head beat for its
first two cycles at the gate. Beats of a slot cut by a core reset and not yet committed again are
taken and dropped at the gate, so that the rest of an interrupted row cannot block the stream. On
the CDEF stream the rows of a released slot are dropped the same way from their head beat on. On
the final-row stream they pass the gate at once instead, because the slices hold the released
frame's showings and finish them only on their rows. Each
slice FIFO holds two beats and sits in the south band under its slice's pins, where the beat is
narrowed to one sample a transfer. A CDEF row is preceded by three header transfers that carry its
tag, stepX, initialSubpelX, the output width and the input length, so that frames with different
denominators can be upscaled side by side. The release rules and the header layouts are in the
interface specification.

``fgp_merge`` packs each slice's output transfers back into 8-sample beats and merges the four
slices round robin into the ``up_`` and ``fg_`` output registers. It numbers each core's frames
with super-resolution in commit order, modulo 16, from the committed bits, and the core's current
frame is the one with the core's next number, whether or not a row of it has left. For each core
and each slice it keeps the number of the frame the slice last reported and that frame's next
upscaled row that has not left. A slice on a later frame counts as finished with the current one,
and a slice on an earlier frame counts from its first row. A row counts only if its header went
to the slice after its slot's last commit: for each slot and slice the merge counts the rows inside
the slice from the header on, and the rows still inside when the slot is committed again are the
oldest there and are passed over as they leave. From these it steps the core's upscaled watermark
toward its target by one count (toward a target 32,768 or more counts ahead as below) at most
every second cycle, which keeps two changes further apart than a decoder cycle. A frame's first target is taken wherever it lies. When it is 32,768 or more
counts ahead, the count flips gray bit 15 or 14 to land short of it and then fills its low zero
bits with ones, one gray bit a change, so that it never reads as rows of the frame that have not
left. The watermark output registers and their targets are reset only while both resets are
asserted. A core reset alone, or a release of the current frame, closes that frame instead: the
trackers still name its slot, and one shared lookup, visiting the cores in turn, sets the target to
the frame's ``wm_base`` plus its height once a row of it has left. A frame counts as begun when it
becomes current if a slice has already reported a row of it or of a later frame. The cores then see
the aborted frame end, and the next frame counts from its own base.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``fgp_slice_io``
     - port registers and skid buffers, one-sample stream transfers with row headers, grain path
       admission, frame state and ``bc_req``
   * - ``fgp_superres``
     - position accumulator (initialSubpelX, stepX), 8-sample window with edge clamp, 64-phase
       coefficient table, 8-tap multiply and adder tree, round and clip
   * - ``fgp_grain_fetch``
     - stripe random number generators for the current and the upper stripe, block offsets,
       template word prefetch, overlap blending
   * - ``fgp_grain_apply``
     - chroma combined index, piecewise-linear scaling from points and slopes, grain multiply,
       round, add and clip
   * - ``fgp_tplmem``
     - four template SRAMs and their load port from the broadcast bus

The upscaler reads the three header transfers of each CDEF row, then produces the output width of
samples from the input samples by the Upscaling process with ``minX`` 0 and ``maxX`` one less than
the input length. A CDEF row carries the decoded width, which can exceed the frame width, so the
last output samples of a row may read columns at or beyond FrameWidth.

Overlap blending follows the Add noise synthesis process per plane. Luma blends two samples (27/17,
then 17/27) at block and stripe edges, and 4:2:0 chroma blends one sample (23/22). Vertical
blending takes rows 32 and 33 (luma) or row 16 (chroma) of the stripe above, at block offsets from
the upper stripe's random number generator.

The scaling function is evaluated from the frame's points and the segment slopes computed at the
top. A 256-entry table per plane would cost about 6,000 flip-flops a slice.

Grain path latency
~~~~~~~~~~~~~~~~~~

The display pipe's line budget fixes the grain path at 14 cycles at most, from the sample taken at
the slice's input port to the grained sample leaving its output port, port registers included.
The path takes 13.

.. list-table:: Grain path stages
   :header-rows: 1
   :widths: 50 15 35

   * - stage
     - cycles
     - unit
   * - input port register
     - 1
     - ``fgp_slice_io``
   * - chroma combine and scaling index
     - 3
     - ``fgp_grain_apply``
   * - segment select
     - 1
     - ``fgp_grain_apply``
   * - slope multiply
     - 2
     - ``fgp_grain_apply``
   * - interpolation
     - 1
     - ``fgp_grain_apply``
   * - grain multiply and round
     - 2
     - ``fgp_grain_apply``
   * - add
     - 1
     - ``fgp_grain_apply``
   * - clip and pack
     - 1
     - ``fgp_grain_apply``
   * - output port register
     - 1
     - ``fgp_slice_io``
   * - total
     - 13
     -

Luma samples pass the chroma stages unchanged, so luma and chroma take the same number of cycles
and the order is kept. The grain fetch depends only on position and runs ahead of the samples.
``fg_in_ready`` is raised only when the sample it admits can enter the path with its grain value,
and the whole path advances on one registered enable, so the latency does not vary from
sample to sample. When ``fg_out_ready`` falls, the output skid buffer takes the one transfer in flight.

Memories
--------

The block holds 22 SRAMs from the ASAP7 platform. Every SRAM sits behind a wrapper
(``fgp_sram_256x128``, ``fgp_sram_256x64``) whose clock gate passes the macro clock only for an
access and not at all in scan mode. Read data appears the cycle after the access and holds until the
next one.

.. list-table::
   :header-rows: 1
   :widths: 24 18 10 48

   * - instance
     - macro
     - count
     - contents
   * - slice luma, two a slice
     - ``fakeram_256x128``
     - 8
     - luma template words 0 to 255 and 256 to 510
   * - slice Cb and Cr, two a slice
     - ``fakeram_256x128``
     - 8
     - chroma template words 0 to 151
   * - master luma
     - ``fakeram_256x128``
     - 2
     - luma template words 0 to 255 and 256 to 510
   * - master Cb
     - ``fakeram_256x128``
     - 1
     - Cb template words 0 to 151, slice parameter block in words 192 to 203
   * - master Cr
     - ``fakeram_256x128``
     - 1
     - Cr template words 0 to 151
   * - Gaussian
     - ``fakeram_256x128``
     - 1
     - 2,048 entries, eight a word
   * - parameters
     - ``fakeram_256x64``
     - 1
     - eight slots of 32 words

.. list-table:: Word formats
   :header-rows: 1
   :widths: 20 80

   * - SRAM
     - word
   * - template
     - a template word of the slice load. Luma word ``n`` is at ``n`` in the first luma SRAM
       below 256 and at ``n - 256`` in the second, and bits 127:120 are zero.
   * - parameter block
     - a parameter word of the slice load
   * - Gaussian
     - entry ``e`` in word ``e >> 3``, bits ``16(e & 7) + 11 : 16(e & 7)``, 12-bit two's complement
   * - parameters
     - slot ``s`` word ``w`` at address ``32s + w``, eight bytes little-endian

The slice load and the parameter set are defined in the interface specification.

.. list-table:: Macro views
   :header-rows: 1

   * - macro
     - size (um)
     - area (um²)
     - read clock to output
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
     - 218 ps, 240 ps with derate
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - 218 ps, 240 ps with derate

Both macros have their signal pins on M4 along the west edge in R0 and M4 supply rails across
their width. Their timing views are typical only, so they are derated by 10% in all corners, and
timing and power figures that rest on them are estimates. A read output feeds only a few levels of
logic before a flop.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 13 13 24

   * - clock
     - source
     - func
     - shift
     - logic
   * - ``clk_core``
     - port ``clk_core``
     - 1.0 ns
     - 10.0 ns
     - all units but ``fgp_regs``, all SRAMs, the slices
   * - ``clk_ctrl``
     - output of the control clock gate in ``u_clkrst``, edges 1, 2 and 5 of ``clk_core``
     - 2.0 ns
     - follows ``clk_core``
     - ``fgp_regs``

The timing corners are SS at 0.63 V and 100 C for setup and hold, and FF for hold, with 5% OCV
early and late on cells and nets. Setup uncertainty is 30 ps on ``clk_core`` and 60 ps on
``clk_ctrl``, and hold uncertainty 8 ps on both.

``clk_ctrl`` is ``clk_core`` through an integrated clock gate whose enable is the pin
``ctrl_clk_en``. The SoC raises the pin in the core cycle before each control edge, so the control
clock is a 0.5 ns pulse every 2 ns and both clocks share one root and one tree. The pin goes to the
gate without a register or reset, because a boundary register would move each control edge by
one core period and leave the AXI budgets no time, while STA, reading the generated clock, would
still show slack. Its 0.40 ns input budget is met at the gate.

Paths between the clocks are synchronous and timed at one core period. A control-domain pulse is
seen by two core edges, so the core domain acts on a control-domain signal only at the edge where
``ctrl_phase`` (a core flop of ``ctrl_clk_en``) is high. Signals from the core domain to the
control domain are levels or toggles.

The decoder clock (800 MHz) never enters the block. The two input counts of each core cross as
16-bit gray codes through two-flop synchronizers, the upscaled count leaves from gray output
registers, and each path is bounded to one core period. The watermark paths are bounded to 0.3 ns
between pin and flop as well, which with 50 ps of clock spread between those flops makes the
block's 0.35 ns share of the bus skew (integration notes, Watermarks). Those flops are placed at
their pins, and the decoded counts, one register stage later, beside the logic that reads them.

``rst_core_n`` and ``rst_ctrl_n`` are synchronized in two stages to their clocks, and the
synchronized resets are held inactive in scan mode. Registers use synchronous reset, because the
ASAP7 scan flops have no asynchronous reset, and only control state is reset. What each reset does
alone is stated in the interface specification.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` (``scan_en`` and ``scan_mode`` at 0) and ``shift`` (both at 1), with shift at
100 MHz. Scan is full. Every flop is replaced by its scan twin after synthesis, and in shift the
test enable opens the register clock gates, so all registers shift on ``clk_core``. The SRAM
clocks stay off in scan mode.

There are eight chains a slice and four at the top, 36 in all, stitched in placement order. At the
top, each run of 64 flops along a chain is ordered gated flops first, because the tree clocks the
gated branches later than the free registers, and a step from a free to a gated flop needs hold
delay. Chains
0 to 3 belong to the top, and chain ``4 + 8k + j`` is chain ``j`` of slice ``k``, which reaches the
top ports directly. At each level the longest chain holds at most 10% more flops than the shortest.

The flow's SDC leaves ``scan_en`` and ``scan_mode`` free, so that shift paths through the clock
gates get hold repair. The sign-off modes hold them by case analysis.

Port timing budgets
-------------------

Budgets are the share of the period taken outside the block, counted from the mean clock arrival
at the port registers. Every port but ``ctrl_clk_en``, the resets and the watermarks meets a
register at the boundary, and the input streams use a registered skid buffer so that ``*_ready``
leaves a flop. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 20 18

   * - ports
     - clock
     - input delay
     - output delay
     - edge
   * - ``cdef_*``, ``fin_*``
     - core
     - 0.40 ns
     - 0.40 ns
     - west
   * - ``up_*``
     - core
     - 0.40 ns
     - 0.40 ns
     - west
   * - ``fg_*``
     - core
     - 0.45 ns
     - 0.45 ns
     - east
   * - ``axil_*``, ``irq``
     - control
     - 1.0 ns
     - 1.0 ns
     - north
   * - ``ctrl_clk_en``
     - core
     - 0.40 ns
     -
     - south
   * - ``wm_core_gray``, ``wm_final_gray``, ``wm_up_gray``
     - none
     - max delay 1.0 ns, 0.3 ns to the flop
     - max delay 1.0 ns, 0.3 ns from the flop
     - north
   * - ``rst_core_n``, ``rst_ctrl_n``
     - none
     - max delay 1.0 ns
     -
     - south
   * - ``scan_*``
     - core
     - 40% of the period
     - 40% of the period
     - south

Every slice port meets a register on both sides of the boundary. The slice's constraints give
0.40 ns outside on each port, for a band register's clock to output and up to 60 um of band wire
and buffering, and the slice keeps the other 60% for its wire to the port register, so that
neither level closes on the other's slack.

Floorplan
---------

All figures here are first estimates from the macro views and the cell estimates, and are redone
after the first synthesis. The slice floorplan script derives its core from the synthesized
netlist and the macro LEF in the same way.

Slice
~~~~~

Slice utilization is the area of standard cells (taps included, fill and decap excluded) plus
macros, over the slice core, and is judged on the routed slice at 54% within 2 points. Scan, tree,
repair and hold buffers add about 30% to the synthesized cell area by routing, so the core is sized
from the synthesized area times 1.3.

.. list-table:: Slice core
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - derivation
   * - standard cells at synthesis
     - 2,600 um²
     - 20,000 cells at 0.13 um²
   * - standard cells routed
     - 3,380 um²
     - x 1.3
   * - SRAMs
     - 5,618 um²
     - 4 x 16.72 x 84.0 um
   * - core area
     - 16,660 um²
     - (3,380 + 5,618) / 0.54
   * - core height
     - 208 um
     - two SRAMs stacked (168 um) and the 40 um port band
   * - core width
     - 80 um
     - area over height
   * - outline
     - 82.2 x 210.3 um
     - core on rows and sites, with a 1.08 um margin

Two SRAMs stand stacked against the west edge, flush with the north edge and mirrored (MY) so that
their pins face east. The other two stand against the east edge in R0, facing west. Between them
the spine is 46.6 um wide, about 42 um of rows after the 2 um halos, and it holds the upscaler and
grain datapaths. The port logic fills the 40 um below the SRAMs. All 308 slice pins are on the
south edge on M5, where the top's band reaches them, and at two tracks apart they take less than
30 um of the 80 um edge. Slice routing and supply use M1 to M6.

The slice keeps a pin strip along its south edge: its core starts 2.7 um up, each pin runs from
the edge to 2.52 um (below the feet of the M5 supply stripes), routing blockages keep the slice's
other layers out of the strip up to 2.16 um, and the abstract's obstructions start there. The top
reaches each pin through open global-route cells; with the abstract obstructed from the edge, the
top's global route could not clear. The pin positions are frozen in ``flow/fgp_slice_pins.tcl``
once the top is built on them.

Top
~~~

The top is a rectangle of about 1.60:1. From west to east it holds a column for the top-level units
and SRAMs, then the four slices in one row, each placed R0 with 12 um channels between them, over
a south band 70 um high.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - derivation
   * - height
     - 284 um
     - 70 um band, 210.3 um slice outline and about 4 um of core margin
   * - width
     - 454 um
     - 1.60 x 284 um
   * - slices and channels
     - 365 um
     - 4 x 82.2 um and 3 x 12 um
   * - west column
     - 89 um
     - the rest of the width

The west column, about 90 um wide, holds the stream port registers along the west edge,
``fgp_dist`` and ``fgp_merge`` for ``up_``, the generator with its six SRAMs in facing pairs, and
``fgp_regs`` and ``fgp_wmsync`` at its north end under the AXI4-Lite and watermark pins. The SRAM
stack starts 30 um above the south edge, so that the column's wires to the band pass under it
(over an SRAM only M6 runs horizontally). Its
25,300 um² carry 7,725 um² of SRAM (five 256x128 and one 256x64) and the top logic outside the
band. The top logic is estimated at 18,000 cells, about 3,040 um² routed.

The band holds each slice's FIFOs and packers under its pins, the pipelined buses (template
broadcast, CDEF and final rows eastward, upscaled rows westward, grained rows eastward to the
``fg_`` registers at the east edge), the clock entry, and the scan and reset pins. The five buses
carry 640 data bits and about 90 tag, address and handshake bits, about 730 horizontal wires.

Because the slices use M1 to M6 and M7 runs north-south, top-level signals reach a slice only from
the band, never across it. For the same reason no top cell stands in the channels or in the strips
beside and above the slices: their rows are removed, the clock tree is kept out of them by a
blockage, north pins stay above the west column and east pins beside the band. The band is 70 um high so that 40 um of it stays free beside the 40 x
30 um keep-out wherever the keep-out goes. In 40 um the horizontal layers M2, M4 and M6 offer about
2,500 tracks, and about 1,740 after rails and straps, against the 730 bus wires and the slice pin
escapes.

The keep-out first sat in the band under the third slice (``u_slice2``), east of the centre. Its
final place is next to the hottest 20 um bin that top-level area allows in the south half, taken
from the power map of the first full run (route-top-3): that bin lies at 140 to 160 by 40 to 60
um, under the first slice, so the keep-out spans 130 to 170 um against the south edge, directly
below it, and the band's upper 40 um stay free over it. It takes no cells, no signal routing and
no M1 to M7 supply. M8 and M9 supply may cross it.

No top cell stands within 30 um of the keep-out's sides or 10 um above it: the rows there are
removed with the keep-out's own. Every wire between cells on its two sides must go round it
through the band above, and cells at its sides near the south edge gave the global router about a
fifth of its first-pass overflow there (place-top-10). The clearance takes 2,800 um2 of rows.

``clk_core`` enters on the south edge near the middle, clear of the keep-out.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The routed slice is 85.644 x 220.86 um (its abstract), sized for 54% utilization and routed at
52.3%. ``flow/floorplan_top.tcl`` builds the top outline from it. Slice origins lie on a 0.432 um
grid in x, where the sites and the M5 tracks of both levels coincide, and on whole row pairs
(0.54 um) in y.

.. list-table:: Top outline from the routed slice
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - value
     - derivation
   * - slice pitch
     - 97.632 um
     - 85.644 um slice and a 12 um channel, rounded down to the 0.432 um grid (channel 11.988 um)
   * - core width
     - 476.550 um
     - 90 um west column, 3 x 97.632 um, 85.644 um for the fourth slice and an 8 um east margin
   * - band
     - 70.2 um
     - 70 um rounded up to whole row pairs
   * - core height
     - 295.110 um
     - band, 220.86 um slice and a 4 um north margin, with the slices' row start on the grid
   * - die
     - 478.710 x 297.270 um
     - core and a 1.08 um margin on each side, 1.61:1
   * - die area
     - 142,306 um²
     - the goal ``die_area_um2`` in ``signoff/goldeye_fgp.toml``

Power grid
----------

The block has one supply (VDD, VSS) and is fed on M9 from bumps assumed at 50 um per rail with
16 um pads.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - grid
   * - slice
     - M1 and M2 followpin rails, M5 columns (0.12 um at 2.16 um pitch), M6 straps (0.288 um at
       4.32 um pitch) that are the slice's supply pins. The SRAMs' M4 rails connect to the M5
       columns that cross them.
   * - top
     - followpin rails and M5 and M6 meshes in the west column and the band, M7 straps over the
       slices onto their M6 pins, M8 and M9 meshes over the whole die

The static IR drop limit of 3% per rail is shared between the levels, because their drops add. The
top takes 2.5%, from the bumps to the slices' M6 pins, and a slice takes 0.5%. A slice fed at its
M6 pins drops about 0.2%, while the top carries the whole path from the bumps and, scaled from
measured drops, reads 1.7 to 2.0%. A split of 2% and 1% would leave the top almost no margin and
the slice far more than it needs. The drop is computed with 6 mW
for each 256x128 macro and 3.5 mW for the 256x64 macro at 1 GHz, 129.5 mW for the 22 SRAMs and
24 mW a slice, added to the SRAM model's own power, which errs high. The drop figures are
therefore estimates.

Clock tree
----------

The top tree runs from the south entry along the band to each slice's clock pin and into the west
column, and is balanced to the slices' insertion delay. SRAM clock pins are hung on the register
tree after the tree is built. Each clock gate but the control gate is placed in the middle of its
registers before the tree is built, so that its branch is short and its clock pin hangs near the
registers' arrival. The upscaled stream's output registers are placed at their pins on the west
edge, which keeps their gate's branch within the column. The tree's cells are held unchanged by the
timing repairs of later stages.

Slice timing views are written from the routed slice, one corner a session, from an SDC without
``set_driving_cell``. The driving cell adds about 25 ps to each arc of the view and would hide hold
misses at the boundary. After the top tree is built, the skew from the top to each slice is
measured flat and trimmed on the band's leaf nets, and a slice keeps at least 5 ps of hold margin
of its own.

Sign-off
--------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for ``fgp_slice`` and for
``goldeye_fgp``.

.. list-table:: Sign-off names
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - levels
     - ``fgp_slice`` (instances ``u_slice0`` to ``u_slice3``), ``goldeye_fgp``
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``clk_core``, ``clk_ctrl``
   * - corners
     - SS and FF for timing, TT for power and drop, as the kit defines them
   * - throughput figures
     - ``FIGURE grain_msps N`` and ``FIGURE upscale_msps N`` of the top testbench's workload run:
       samples leaving ``fg_`` and ``up_`` per microsecond of simulated time at the 1.0 ns clock,
       from the first to the last output beat of the run's largest frame, a frame in which all four
       slices work

The specification's limits stand in ``signoff/fgp_slice.limits.toml`` and
``signoff/goldeye_fgp.limits.toml``. No limit is relaxed.

.. list-table:: The specification's limits
   :header-rows: 1
   :widths: 34 33 33

   * - limit
     - ``fgp_slice``
     - ``goldeye_fgp``
   * - ``cells`` (twice the estimate)
     - 40,000
     - 36,000
   * - static IR drop
     - 0.5%
     - 2.5%
   * - top signal layer
     - M6
     - M7
   * - top supply layer
     - M6
     - M9
   * - macro power at 1 GHz
     - 6 mW a 256x128
     - 6 mW a 256x128, 3.5 mW a 256x64
   * - clock periods
     - ``clk_core`` 1.0 ns, 10.0 ns in ``shift``
     - ``clk_core`` 1.0 ns, ``clk_ctrl`` 2.0 ns, 10.0 ns in ``shift``
   * - uncertainty, hold and setup
     - 8 and 30 ps
     - 8 and 30 ps, 8 and 60 ps on ``clk_ctrl``
   * - port budgets
     - none locked
     - as under port timing budgets
   * - goals
     - none
     - ``bench_grain_msps`` and ``bench_upscale_msps`` at least 3,800

The cell estimate is 20,000 a slice and 18,000 for the top-level logic, 98,000 in all, and the
count at the first synthesis is reported against it.

.. list-table:: Cells at the first synthesis and at placement
   :header-rows: 1

   * - level
     - estimate
     - first synthesis
     - placement (place-slice-3, place-top-2)
   * - ``fgp_slice``
     - 20,000
     - 21,431
     - 21,485
   * - ``goldeye_fgp`` own logic
     - 18,000
     - 56,295
     - 55,924
   * - block
     - 98,000
     - 142,019
     - 141,864

The top's own logic is about three times its estimate. The template generator takes about
23,000 cells, because the 40,000-cycle budget needs about seven multiplies a cycle, and the merge
and distribution take 12,500 and 9,900 with their per-slice FIFOs, packers and watermark
trackers.

The project's scripts measure what the command does not: slice utilization, channel widths,
the keep-out, pin edges, macro orientation, routing layers, chain count and balance, the SLVT
share (at most 25% of instances at each level), grain path latency, flat timing across the
hierarchy, scan shift through every chain, a four-state reset simulation, RC correlation and
stage margins. The floorplan and scan check has run on both placed levels, the scan shift
simulation on the placed slice, the four-state reset simulation on the RTL of both levels, and
flat timing only on the placed slice without parasitics.

Stage margins and RC correlation
--------------------------------

Each stage that repairs timing against estimated parasitics reports its worst setup slack at the
slow corner with its margin, in the line ``STAGE: setup slack X ps, less its margin of Y ps: Z ps``.
The clock tree stage repairs setup to 20 ps over its placement estimate, and the global route
stage to 10 ps over its global-route estimate. On the final run, Z of every stage must be at or
below the routed, extracted slack of the same level. That slack is the ECO stage's when the ECO
extracted a patched layout, and the route stage's otherwise. ``make stage-margins`` reads the
stage logs of each level and fails when a stage overruns, when a log is missing or ends in an
error, or when no extracted slack is found. It must first fail on ``tests/cases/margins_bad``,
where the global route stage overruns.

.. list-table:: Stage margins on the slice's first routed run
   :header-rows: 1

   * - stage
     - setup slack (ps)
     - margin (ps)
     - slack less margin (ps)
   * - clock tree
     - 20.6
     - 20.0
     - 0.6
   * - global route
     - 10.8
     - 10.0
     - 0.8
   * - routed, extracted
     - 27.6
     - 0
     - 27.6

The flow estimates parasitics with the layer RC table ``flow/tech/rc_table.tcl``, which the
technology set-up names as ``tech(rc)`` in place of the platform's ``setRC.tcl``. The table is
fitted by ``make rc-table`` to OpenRCX extraction of this block's routed databases, with the
platform's ``rcx_patterns.rules``. Each database is extracted again with ``-max_res 0``, so that
every resistor of the extracted network belongs to exactly one wire or via shape. A resistor's
resistance and ground capacitance count to the layer of its shape, and a coupling capacitance to
the layer of the node that carries it. This attributes all of the extracted capacitance (25,021
of 25,021 fF on the slice). A layer's resistance and capacitance per micron are its extracted
totals over its routed centre-line length, summed over the signal nets of both levels.

Clock nets are left out of the layer values and give the clock pair of ``set_wire_rc`` on their
own, because their wider spacing lowers their capacitance (0.128 fF/um on M5, against 0.161 fF/um
for signal wires). The placement estimate has no vias, so the resistance of the signal and clock
pairs includes the vias of the routed nets. A layer that carries less than 1% of the signal wire
keeps the platform's values, because so little wire gives no stable figure. M8 and M9, which the
platform's table omits, get the minimum-width resistance of the extraction rules so that supply
analysis can run. Via resistances stay as the platform's, which extraction uses as well.

.. list-table:: Layer table fitted on the slice's first routed run (25,854 signal and 749 clock nets)
   :header-rows: 1

   * - layer
     - routed wire (um)
     - R fitted (ohm/um)
     - R platform (ohm/um)
     - C fitted (fF/um)
     - C platform (fF/um)
   * - M2
     - 27,390
     - 31.4
     - 46.2
     - 0.176
     - 0.185
   * - M3
     - 76,469
     - 32.0
     - 36.3
     - 0.163
     - 0.154
   * - M4
     - 27,146
     - 18.3
     - 20.3
     - 0.154
     - 0.189
   * - M5
     - 21,547
     - 19.1
     - 19.3
     - 0.161
     - 0.172
   * - M6 (platform values kept)
     - 488
     - 11.9
     - 11.9
     - 0.176
     - 0.176
   * - signal pair, vias included
     - 153,040
     - 54.1
     - 32.3
     - 0.163
     - 0.173
   * - clock pair, vias included
     - 11,573
     - 56.4
     - 51.4
     - 0.160
     - 0.145

``make rc-check`` judges the table on the routed database of each level. For every layer that
carries at least 1% of the signal wire, the table's resistance and capacitance applied to the
layer's routed length and summed over the signal nets must lie within 5% of the extracted
resistance and capacitance attributed to that layer. The same bar holds for the signal and clock
pairs and for each via layer. Slack is compared on the same database, so that only the parasitics
differ. The estimate is the global-route estimate from the database's own guides, the one that
the global route stage repairs against, and the reference is the routed extraction. The 200
``clk_core`` endpoints with the worst extracted setup slack at the slow corner are matched by name,
and each must lie within 20 ps of its estimated slack. Every endpoint is judged, not only the
worst, because timing repair chooses its paths from the estimate. The check must first fail with
the damaged table of ``tests/cases/rc_bad`` (M3 capacitance 12% high, M4 resistance 10% low).

.. list-table:: Correlation on the slice's first routed run
   :header-rows: 1

   * - figure
     - platform table
     - fitted table
   * - judged layer figures within 5%
     - 2 of 8 (M2 R +47.3%, M4 C +23.2%)
     - 8 of 8
   * - signal pair R and C
     - -40.3% and +6.0%
     - 0.0% and 0.0%
   * - clock pair R and C
     - -8.9% and -9.4%
     - 0.0% and 0.0%
   * - signal wire capacitance in the global-route estimate
     - 30,206 fF (+20.7%)
     - 29,443 fF (+17.7%)
   * - worst 200 endpoints beyond 20 ps
     - 73
     - 42
   * - mean and largest slack difference
     - -18.0 and -45.4 ps
     - -15.2 and -42.9 ps
   * - worst slack, estimated and extracted
     - 10.8 and 27.6 ps
     - 13.9 and 27.6 ps

The table was fitted on this database, so its layer figures match by construction, and only the
next routed run tests it. The slack target is missed, and the cause lies in the global route, not
in the table. Most of the estimate's extra capacitance comes as a fixed amount per net: the 18,818
signal nets under 0.5 fF get 0.13 fF more each, while nets over 10 fF get 4% less. A per-micron
table cannot remove a per-net offset without making the long nets wrong. The estimate errs
pessimistic, so the stage margins are not put at risk by it.

To fit the table for another block, route it once with the current table and run
``make rc-table`` with ``SLICE_ROUTE`` and ``TOP_ROUTE`` naming the routed folders. The fit uses
the slice alone until the top has a routed database, and both levels from then on. The new
table's first line names the databases. Every stage from placement on is then run again before
``make rc-check`` and ``make stage-margins`` are judged on the final run.

The first routed runs of both levels estimated with the platform's table. The fitted table is
committed with its generator, and the technology set-up names it from the next full run on, so
the correlation above has not yet been judged on a run that estimated with the fitted table.

Routed ECO
----------

The ECO stage (``flow/eco.tcl``) repairs what the extraction of the routed layout shows: hold,
then setup, and the nets at the detailed router's last markers. The slice repairs with both
corners and routes the touched nets again. The top differs in three ways, each from a run of
``runs/top_backend.rst``:

* Its control clock, generated at a gate deep in the tree, mixes the corners when both are
  loaded, and reads false hold misses of up to 230 ps on the paths to and from it. Those paths are
  left out of the ECO's hold repair only; they were repaired one corner a session after the tree
  and the global route, and are judged one corner a session (``flow/corner.tcl``) and by sign-off.
* The detailed router does not take up a routed layout where it left it: on the unchanged slice it
  ran a whole pass and left 446 spacing markers. The top's ECO removes every signal wire ahead of
  the repair, so that the repair estimates changed nets from placement and keeps the extraction
  of the others, and then routes the whole top again, globally and in detail. That costs about as
  much as the first route (about two hours at 12 to 14 threads). On route-top-3 the new route gave
  the clock nets about twice their first capacitance and left timing worse than before the ECO,
  so the clock nets must keep their wires; that part of the stage is not settled.
* A chain that ends on a synchronizer's first stage has that stage swapped with its second
  (``flow/chain_end.tcl``), which keeps each chain's length and inversions.

Verification
------------

A bit-exact Python reference model of both functions, written from the specification, produces
the expected outputs of the test vectors in ``tests/cases``. The tests use a generated Gaussian
table of the same range, extremes included, because the normative table is data loaded at boot.

The top testbench is self-checking and selects a run with ``+test=NAME``, its cases with
``+case=NAME[,NAME]`` and a directed test that follows the run's own case with
``+directed=NAME``. It checks each output beat against the model, each row's release against the
watermark rules, and each change of ``wm_up_gray``. The runs and the faults they cover are listed
in the design review record. The slice testbench asserts the grain path latency on every sample.
