Goldeye-FGP design review record
================================

The plan was reviewed once before design work, against the requirements, by reviewers who had no
part in it. R1 to R13 are faults of high or medium severity, each shown with a concrete case, and
N1 to N8 are smaller points for the specification. The design specification carries every fix.

Top testbench runs are named as ``+test=NAME +case=NAME[,NAME]``, and a run named without a case
works with any top case. Model tests are the functions of ``tests/test_model.py``. A check marked
planned has not been written or run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With rows of four bands in flight, each slice has upscaled two luma rows after about 23,000
       cycles, and a per-core counter reads 8 while only rows 0 and 1 are complete. A chroma row
       also completes two luma rows at once, a two-bit gray step that the 800 MHz synchronizer can
       capture as 3.
     - high
     - Per core and slice, track the next unfinished row. The watermark is the base plus the
       smallest, and the output register steps one count (more toward a target 32,768 or more
       ahead, one gray bit a change) at most every second core cycle.
     - The bench checks in all runs that ``wm_up_gray`` does not count ahead of the rows that have
       left ``up_`` and changes one bit at a time. Interleaved traffic in ``+test=workload``,
       ``+test=paced +case=workload`` and ``+test=cases +case=two_cores_rows`` and ``+test=cases +case=eight_slots``.
   * - R2
     - At 4,320 rows (135 bands) slice 3 finishes its last band while slices 0 to 2 still work.
       A producer sends it frame N+1, whose broadcast waited for all four slices, so its two-beat
       FIFO fills, the shared stream blocks and no slice finishes.
     - high
     - Each slice loads the next frame as soon as it has finished its last band. Generation of
       N+2 waits for all four loads.
     - ``+test=cases +case=back_to_back`` (next frame directly behind, a partial last band group) and
       ``+test=cases +case=eight_slots``. Slice case ``slice_two_frames`` in the slice testbench.
   * - R3
     - Output watermark registers on the core reset jump from gray(40,100) to gray(0), ten bits at
       once, and (0 - base) mod 2^16 then covers all rows, so each frame looks upscaled. Without
       a reset they are unknown after power-on.
     - high
     - Clear them only while both resets are asserted. A core reset alone aborts the frames in
       flight and reports them in ABORTED and by ``irq``.
     - ``+test=core_reset`` checks that ``wm_up_gray`` holds through the reset and changes one bit
       at a time after it. The four-state reset simulation (``scripts/reset_x.tcl``) on the RTL.
   * - R4
     - UpscaledWidth 7680 at denominator 9 gives FrameWidth 6827 and maxX 6831. Luma outputs 7677
       and 7678 read column 6827 with weights -1 and 2, and chroma 3836 to 3839 read 3414 and 3415,
       so a row clamped at FrameWidth is wrong there. Denominators 11, 13 and 14 fail alike.
     - high
     - CDEF rows carry (MiCols x 4) >> subX samples. stepX and initialSubpelX come from the
       parameter set.
     - Model tests ``test_right_edge_reads_past_frame_width`` (6827 to 7680) and
       ``test_step_x_for_every_denominator``. The cases of
       ``+test=late +case=grain_lag3_overlap``, ``+test=edge +case=csfl_odd`` and
       ``+test=cases +case=eight_slots`` read past FrameWidth at denominators 9, 13, 11 and 14 on
       narrow frames. No bench case is 7680 wide.
   * - R5
     - A 30 um keep-out in a 50 um band leaves 20 um, about 870 usable horizontal tracks after
       rails and straps, for 732 bus wires and the slice pin escapes. M7 runs north-south and
       cannot detour over the slices. The clock entry at the middle also fell under the keep-out.
     - high
     - Band of 70 um with 40 um free beside the keep-out wherever it goes. Clock entry clear of
       the keep-out.
     - Global route of the first top placement with the keep-out under the third slice
       (grt-top-1): no overflow on any layer after 22 extra iterations, so the router wrote no
       map, and where its first pass overflowed is not known. The power map of route-top-3 put
       the keep-out's final place at 130 to 170 um under the first slice; the global route there
       (grt-top-7) cleared its overflow after 27 extra iterations, with M2 to M4 at 25 to 31% of
       their derated capacity.
   * - R6
     - Cores 0 and 1 decode frames at denominators 16 and 9 at once, and both send CDEF rows to
       slice 0, whose only per-frame path was the display-order broadcast.
     - medium
     - ``fgp_dist`` sends header transfers with each CDEF row carrying the slot's
       super-resolution fields.
     - ``+test=cases +case=two_cores_rows`` (denominators 10 and 15 interleaved row by row). Slice
       case ``slice_overlap`` (two denominators on ``sr_in``).
   * - R7
     - In 4:2:0 the chroma blend is one sample, Round2(old x 23 + g x 22, 5). With old 100 and g
       -100 it gives 3, and the two-sample 27/17 blend gives 31.
     - medium
     - Blend weights per plane.
     - Model test ``test_chroma_and_luma_blend``. ``+test=cases +case=grain_lag3_overlap``
       (overlap on, chroma block and stripe edges). Slice cases ``slice_overlap`` and
       ``slice_sweep``.
   * - R8
     - The SoC raises ``ctrl_clk_en`` in cycle k for a control edge at 1 ns. A boundary register
       moves the edge to 2 ns and leaves the AXI budgets no time, while STA, reading the SDC's
       phase, still shows slack. The core reset would also stop the control clock.
     - medium
     - The pin drives the gate enable directly, with no register and no reset, and the phase
       convention is stated.
     - The bench drives ``ctrl_clk_en`` as the SoC does and fails if a register port output changes
       at a core edge that is not a control edge, in all runs. ``+test=axi``. Generated clock with
       edges 1, 2 and 5 in the functional SDC, timed by sign-off.
   * - R9
     - (5,618 + 2,600) / 15,192 = 54.1% at synthesis, but scan, tree, repair and about 2,700 SRAM
       hold buffers add 20 to 40% by routing, giving 58 to 61%.
     - medium
     - Judge utilization on the routed slice at 54% within 2 points, and size the core from the
       synthesized area x 1.3 (about 80 x 208 um).
     - The utilization check script on the final routed slice, planned.
   * - R10
     - Scaled from measured drops, the top over the slices reads 1.7 to 2.0% against a 2% share,
       while a slice fed at its M6 pins needs about 0.2% of its 1%.
     - medium
     - Split 2.5% top and 0.5% slice, with the SRAM power figures added to the model's power.
     - ``signoff`` ir at both levels with the bump model of the integration notes, planned.
   * - R11
     - A view written with ``set_driving_cell`` reads each arc about 25 ps late. A band packer fed
       by a slice port register then shows about 23 ps more hold slack at the top than flat, so a
       path that fails flat by 13 ps passes.
     - medium
     - Views from the routed slice, one corner a session, without a driving cell. Flat skew is
       measured and trimmed after the top tree, and the slice keeps 5 ps of hold margin.
     - The flat timing script at both corners, planned.
   * - R12
     - Chroma row c was released at count c + 1 but needs luma rows up to 2c + 1. A frame shown
       more than about 15 of its core's frames later sees (wm - base) mod 2^16 wrap below its rows
       and blocks.
     - medium
     - Release rules per stream, and a sticky decoded bit per slot.
     - ``+test=edge`` (count raised one row at a time, CDEF rows in decode order) and ``+test=late``
       (count wrapped past the frame before its final rows), both with the bench's check that no
       row leaves before its release. Model test ``test_watermark_gate``.
   * - R13
     - A core releases 64 rows at a time (one superblock row, two 32-row bands), so routing CDEF
       rows by band kept at most two slices busy (2 Gsamples/s) and rows finished far out of order.
     - medium
     - CDEF rows routed by row & 3.
     - ``+test=paced +case=workload`` fails below 3,800 samples/us with release in 64-row steps
       (``FIGURE upscale_paced_msps``). ``+test=workload`` prints ``FIGURE upscale_msps``.
   * - N1
     - A ready that is high while the logic behind it is in reset takes a transfer that is lost.
     - low
     - ``*_ready`` and ``*_valid`` are low from the cycle the reset reaches the logic behind them.
     - ``+test=core_reset`` checks the stream readys and valids low through a core reset and offers
       beats in the first cycle after it. ``+test=ctrl_reset`` checks the AXI readys, valids and
       ``irq`` low through a control reset, with a read and a write in the first control cycle
       after it.
   * - N2
     - An AXI window access during a core reset meets parameter and Gaussian logic that is in
       reset and cannot complete it.
     - low
     - Window accesses and commands during a core reset return SLVERR.
     - ``+test=core_reset`` (parameter and Gaussian window reads and a Gaussian write, a command).
   * - N3
     - A control-domain pulse lasts 2 ns and is seen by two core edges, so a command acts twice.
     - low
     - Core-domain consumers act only at the edge where the control phase is high.
     - ``+test=axi`` (eight pushes fill the display queue to eight, a ninth is refused).
   * - N4
     - At width 101 the last group of an even final row holds luma sample 100 alone, and the chroma
       scaling index needs lumaNextX clamped to 100.
     - low
     - Last group Y, Cb, Cr, and lumaNextX clamps.
     - Model test ``test_final_row_layout``. ``+test=late +case=grain_lag3_overlap`` and
       ``+test=edge +case=csfl_odd`` (widths 101 and 77).
   * - N5
     - A frame of 96 rows or fewer has no band for slice 3 (70 rows give bands 0 to 2), and a slice
       that waits for its last row does not report the frame as finished.
     - low
     - Such a slice counts as finished and asks for the next load at once.
     - ``+test=late +case=grain_lag3_overlap`` (70 rows) and ``+test=cases +case=eight_slots``
       (40 to 48 rows).
   * - N6
     - A frame that is never upscaled, or is pushed for display twice, has no event at which the
       unit could free its slot.
     - low
     - Software releases such slots. The interface specification states the rules.
     - ``+test=axi`` (eight pushes of one slot, a ninth refused, release of a queued slot refused),
       and the release at the end of each case.
   * - N7
     - A grain path over 14 cycles, port registers included, breaks the display pipe's line
       budget, and the count depends on the slice port width.
     - low
     - Budget of 13 of 14 cycles stage by stage, slice ports ``LANES`` samples wide.
     - The slice testbench checks the 13-cycle latency on every sample whose path saw no output
       stall, in all eight slice runs.
   * - N8
     - The 73 x 7 luma words do not fit one 256-word SRAM, the control clock needs a generated
       clock that STA reads correctly, and shift paths through the clock gates need hold repair.
     - low
     - Luma template addressed linearly, 511 words in two SRAMs. ``clk_ctrl`` is generated with
       edges 1, 2 and 5. The flow's SDC leaves ``scan_en`` free for hold repair.
     - Model test ``test_template_words`` and the grain cases of ``+test=cases``. Scan shift
       simulation through every chain (``scripts/scan_shift.tcl``), run on the placed slice only.

Watermark and reset review
--------------------------

A second review worked concrete cases through the watermark gate and the core reset alone. W1 to
W6 are its findings. W3 and W6 need no change to the design, and the specification now states the
rules they rest on.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - W1
     - A frame of height 2,160 is committed 32,000 rows ahead of its core, so D = 33,536. The gate
       already read that as not started, but the sticky check took (D - H) mod 2^16 = 31,376 as
       below 2^15, marked the slot decoded, and released every CDEF row before the core had made
       it.
     - high
     - Both sticky checks need D < 32,768 as well as D >= H. The largest lead of 32,767 rows is
       stated.
     - Model tests ``test_signed_distance`` and ``test_watermark_gate``. Top bench
       ``+test=edge +directed=lead``: a frame committed 3,320 rows ahead waits, stays not decoded,
       and flows once the count passes its base (fails on the design before the fix).
   * - W2
     - One count released both streams. Loop restoration finishes a row some rows after CDEF, so
       with the count at N the final rows below N were offered to grain before they were final.
     - high
     - A second input count per core, ``wm_final_gray``, with its own base ``wm_final_base``
       (parameter byte 0x1C), sticky restored bit and WM_FINAL registers. The CDEF count gates only
       ``cdef_`` and the final count only ``fin_``.
     - Model test ``test_two_counts_gate_their_own_streams``. Top bench ``+test=cases
       +directed=two_counts``: each count held back in turn, each stream released by its own
       count, sticky bits from their own counts. Every run drives both counts.
   * - W3
     - A producer that sends whole CDEF rows one after another fills the two-beat FIFO of slice
       ``r & 3`` and holds row ``r + 1`` behind it. At a ratio of 2 the unit then upscales about
       1.0 Gsamples/s against the 3.0 that 8K60 needs.
     - medium
     - No design change. The interface specification requires the CDEF producer to interleave the
       rows of four slices beat by beat and states the row-serial rate.
     - ``+test=workload`` and ``+test=paced +case=workload`` with an interleaving producer
       (``FIGURE upscale_msps``). ``+test=serial +directed=cdef_serial`` measures row-serial
       traffic (``FIGURE upscale_serial_msps``, 1,045) against the stated rate.
   * - W4
     - A core reset in the middle of a frame (``wm_base`` 40,000, H 2,160) left that core's
       upscaled count at 40,100. The frame is never resent, so the count stayed inside it until a
       row of a later frame left ``up_``, and a core whose next frames are not upscaled never saw
       the aborted frame end.
     - medium
     - A core reset alone sets the target of each core's current frame to its ``wm_base + H``,
       reached one count at most every second core cycle after the reset. The next frame counts from its own base. The
       trackers still clear only with both resets.
     - ``+test=core_reset`` checks that ``wm_up_gray`` holds during the reset, changes one bit at
       a time after it, reaches the aborted frame's end and then counts the next frame (fails on
       the design before the fix).
   * - W5
     - A core reset cuts a CDEF row after 3 of its 30 beats. The first leftover beat reaches the
       gate as the head beat of a free slot and waits, and every row behind it on ``cdef_``
       blocks, the frames that software commits again included.
     - high
     - Slots committed when the reset began are marked aborted (SLOT_STATE2). Every beat of an
       aborted slot that is not committed is taken and dropped, on both inputs. The bit clears at
       the slot's next commit, which software issues only after the producers have drained.
     - ``+test=core_reset +directed=abort_drain``: the producer keeps offering the rest of a cut
       row, its beats are taken without output while other slots flow, and the slot works again
       after its next commit (fails on the design before the fix).
   * - W6
     - A final-row producer offers band 3's row 96 while the final count is 40. Its head beat waits
       at the gate, and released rows of bands 0 to 2 behind it stall until the count reaches 97.
     - medium
     - No design change. The gate stays the last check, and the interface specification and the
       integration notes require agents to offer a row only after its core has completed it.
     - ``+test=edge`` and ``+test=late`` check that no row leaves before its count releases it.
       ``+test=cases +directed=head_of_line`` shows a waiting head beat holding the rows behind
       it until its row is released.

Not adopted
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - point
     - reason
   * - upscaling the deblocked stripe-boundary rows that loop restoration reads
     - outside the requirements. The cores upscale those rows, as the integration notes state.
   * - nine frames in flight on four cores
     - the requirements fix eight parameter slots. The integration notes state the limit.
   * - raising the cell ceilings above twice the estimate
     - they stay at twice the estimate, and the README reports the count against the 20,000 and
       18,000 estimates.
