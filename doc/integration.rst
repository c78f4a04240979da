Goldeye-FGP integration notes
=============================

Goldeye-FGP is one hardened block of the decoder SoC with a single supply (VDD, VSS), a 1.0 GHz core
clock and a 500 MHz control clock derived inside it. These notes state what the SoC must provide
around it. The port behaviour is defined in the interface specification.

Clocks
------

``clk_core`` enters on the south edge near the middle of the block. It must be free of gating
outside the block, because the control clock is derived from it inside.

``ctrl_clk_en`` sets the phase of the control clock. The SoC clock controller drives it from a flop
on ``clk_core`` so that it is high during exactly one core cycle before each control clock edge,
every second cycle. Its budget is 0.40 ns from the core clock edge at the block's pin, and it
reaches the clock gate without a boundary register. The AXI4-Lite master of the SoC must run on a
500 MHz clock of the same phase (its edges at the core edges that follow a high ``ctrl_clk_en``),
with 1.0 ns of the 2 ns period for its own logic on each side.

The decoder clock (800 MHz) never enters the block. Watermarks cross from and to it as gray codes.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` may be asserted and released independently, at any time, and are
synchronized inside. Both must be asserted together at power-on, because only then are the
outgoing watermarks cleared. A control reset alone leaves the core domain running. When both
resets are asserted, the producers on ``cdef_`` and ``fin_`` are reset with the unit and offer no
beat of a row begun before the reset.

A core reset alone aborts the frames in flight, reports them in the ABORTED register and by
``irq``, and leaves every slot free. Recovery needs no control reset and goes as follows:

1. The cores drop the aborted frames, and each core's upscaled count steps to the end of the frame
   it was following.
2. The producers on ``cdef_`` and ``fin_`` drain or cancel the beats of the aborted slots. The unit
   takes and discards these beats, so a row cut by the reset does not block the stream.
3. Once the producers confirm this, software commits and queues the frames it still wants. A new
   frame of a core gets a ``wm_base`` at or after the end of every aborted frame of that core.
4. The producers offer the new frames' beats only after the commit's write response.

Watermarks
----------

Each core provides two free-running 16-bit gray counts of its luma rows, ``wm_core_gray`` for rows
that have passed CDEF and ``wm_final_gray`` for rows that are final after loop restoration. Each
changes by at most one count per decoder clock cycle (1.25 ns) and is never reset while the unit
runs. Each bit must come from a flop on the decoder clock, with no logic between flop and pin. The
skew of a bus is split between the SoC and the block, so that their sum stays below the time
between two changes:

============================= ================================ ==============================
bus                           SoC, between its flops and pins   block, between pins and flops
============================= ================================ ==============================
``wm_core_gray``,             below 0.65 ns                     below 0.35 ns
``wm_final_gray``
``wm_up_gray``                below 0.65 ns, to its             below 0.35 ns
                              synchronizer's first flops
============================= ================================ ==============================

The block's part is 0.3 ns of path between a watermark pin and its flop, which its constraints
bound, and 50 ps of clock spread between those flops. The block returns
``wm_up_gray`` from flops with no logic between flop and pin, and it changes at most once every
two core cycles (2.0 ns). A count of ``wm_up_gray`` for core ``k`` promises that those rows have
left ``up_``. The write path behind ``up_`` must make an upscaled row visible to the cores
before ``wm_up_gray`` counts it, either by ordering or by delaying the watermark by the write path's
depth.

A core reads ``wm_up_gray`` against the ``wm_base`` of the frame it restores, as the interface
specification states under Watermarks, and begins to read it for a frame at least 100 core cycles
after the frame is committed and after the core's frame with super-resolution before it is
complete. A count that lies 32,768 or more counts short of a frame's base leaves the end of the
earlier frame in one change, so such a frame is committed only after the core has read the earlier
frame complete.

Deblocked stripe-boundary rows that loop restoration also reads upscaled are not sent to this
block. The cores upscale those few rows themselves.

Software sets each frame's ``wm_base`` and ``wm_final_base`` to the core's two counts at the
frame's start. ``wm_base`` plus the frame height must not pass the ``wm_base`` of the core's next
frame, and the same holds for ``wm_final_base``. A frame may be committed at most 32,767 rows ahead
of its core's counts. At most eight frames can be in flight. With four cores decoding and a queue of frames waiting for
display, software must release slots promptly, since a ninth frame has no slot.

Streams
-------

The frame-buffer agents on the west edge feed CDEF and final rows and take upscaled rows. An agent
reads and offers a row only after its core has completed it, a CDEF row once the CDEF count covers
it and a final row once the final count covers it. The unit's watermark gate is only the last
check, and a head beat that waits there blocks every row behind it on that stream.

For the full rate of four samples a cycle both producers must interleave rows bound for the four
slices beat by beat. The CDEF producer sends rows ``r`` to ``r + 3`` of a plane in turn, and the
final-row producer sends rows ``r``, ``r + 32``, ``r + 64`` and ``r + 96`` in turn. Whole rows sent
one after the other keep one slice busy at a time. CDEF rows are then upscaled at one output sample
a cycle, about 1.0 Gsamples/s at an upscaling ratio of 2, and final rows are grained at one sample
a cycle.

Grained rows leave the east edge band-interleaved. The display pipe must therefore write them to
a buffer by tag and read them in raster order. With a band-interleaved producer, four bands (128
luma rows) are in flight at once, so a buffer of two such groups, 256 luma rows with their chroma,
lets the display read one group while the next is written.

Power
-----

The block is fed on M9. The SoC's bumps are assumed at a pitch of 50 um for each rail, each with a
16 um pad on the M9 straps. The static IR drop limit of 3% is shared between the levels: 2.5% for
the top level, from the bumps to the slices' M6 supply pins, and 0.5% inside each slice. The SRAM
power figures used for the drop are 6 mW for each 256x128 macro and 3.5 mW for the 256x64 macro at
1 GHz, added to the SRAM model's own power.

What the SoC must provide
-------------------------

- ``clk_core`` at 1.0 GHz and ``ctrl_clk_en`` as described above.
- An AXI4-Lite master on the control clock, 16-bit address, 32-bit data.
- Two watermark counts per core from flops on the decoder clock, with bus skew under 0.65 ns at
  the pins, and under 0.65 ns from the ``wm_up_gray`` pins to the SoC's synchronizer.
- Producers that interleave rows of four slices beat by beat on both input streams, offer a row
  only after its core has completed it, and drain the beats of aborted frames after a core reset.
- A write path behind ``up_`` that keeps ``wm_up_gray`` behind the visible rows.
- Display buffering of 256 luma rows with chroma for band-interleaved grained rows.
- Parameter sets for at most eight frames in flight, and their release by software.
- The Gaussian table of the AV1 specification, loaded through the Gaussian window before
  ``CTRL.gauss_ready`` is set.
- Bumps on M9 as assumed above.
