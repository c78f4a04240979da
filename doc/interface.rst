Goldeye-FGP interface specification
===================================

Goldeye-FGP upscales CDEF-filtered rows horizontally and adds film grain to display rows of
10-bit 4:2:0 frames, bit-exact to the AV1 Bitstream and Decoding Process Specification (Upscaling
process and Film grain synthesis process). Rows arrive and leave on 128-bit valid/ready streams,
software programs it over AXI4-Lite, and gray-coded watermarks from the four reconstruction cores
release its rows. This document defines what is seen at the ports of ``goldeye_fgp`` and of its
hardened slice ``fgp_slice``.

Clocks and resets
-----------------

All logic runs on ``clk_core`` (1.0 GHz). The register block runs on ``clk_ctrl``, which is
``clk_core`` through a clock gate whose enable is the pin ``ctrl_clk_en``. The SoC drives
``ctrl_clk_en`` high in the core cycle before each control clock edge, so the control clock is a
0.5 ns pulse every 2 ns and its edges coincide with every second core edge. The pin drives the
gate enable directly and has no reset, because a boundary register would move each control edge
by one core cycle. In scan shift the gate is held open by ``scan_en``.

Paths between the two clocks are synchronous and timed at one core period. A control-domain
signal is acted on in the core domain only at the first core edge after the control edge that
launched it (the control phase, a flop of ``ctrl_clk_en``). Signals from the core domain into the
control domain are levels or toggles that stay stable for at least two core cycles.

``rst_core_n`` and ``rst_ctrl_n`` are active low and asynchronous at the pins. Each is
synchronized to its own clock through two stages, so assertion and release both take effect two
edges of that clock after the pin changes. Registers use synchronous reset. In scan mode the
synchronized resets are held inactive.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 28 36 36

   * - state
     - ``rst_core_n`` asserted
     - ``rst_ctrl_n`` asserted
   * - ``cdef_ready``, ``fin_ready``, ``up_valid``, ``fg_valid``
     - low from the cycle the reset reaches the logic behind them
     - unchanged, streams keep running
   * - frames in flight, slots, display queue, slices
     - cleared; every slot becomes free and must be committed again
     - unchanged; the core domain finishes the committed frames
   * - AXI4-Lite
     - keeps working; parameter and Gaussian window accesses and every write to a command
       register return SLVERR
     - every ``axil_*ready`` and ``axil_*valid`` output and ``irq`` low; registers return to
       their reset values, except ``CTRL.gauss_ready``, which clears only while both resets are
       asserted so that template generation keeps going
   * - ABORTED register, IRQ bit 0
     - ABORTED takes the committed slots of the moment the reset was seen; IRQ_STATUS bit 0 sets
     - cleared
   * - aborted bits (SLOT_STATE2 bits 15:8)
     - set for every slot committed when the reset began, others kept
     - unchanged
   * - ``wm_up_gray`` and the upscaled row counts
     - held while the reset lasts. Afterwards the count of a core whose current frame was aborted
       after a row of it had left ``up_`` steps to that frame's end (see Watermarks).
     - unchanged
   * - parameter and Gaussian SRAM contents
     - kept
     - kept

``wm_up_gray``, its counts and the aborted bits are cleared only while both resets are asserted
(for example at power-on), because a core reset alone must never make the outgoing watermark jump.

Each reset pin must be held low for at least four control cycles (eight core cycles), so that
the control domain sees a core reset. No port accepts a transfer while the logic behind it is in
reset. The first cycle after a reset
ends is an ordinary cycle, and a transfer offered then is taken by the usual rules.

Modes
-----

``scan_en`` and ``scan_mode`` are 0 in functional mode and 1 in scan shift. Scan chains run from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 3 belong to the top level, and chain
``4 + 8k + j`` is chain ``j`` of slice ``k``.

Ports of goldeye_fgp
--------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 52

   * - port
     - dir
     - clock
     - use
   * - ``clk_core``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_core_n``, ``rst_ctrl_n``
     - in
     - async
     - core and control resets, active low
   * - ``ctrl_clk_en``
     - in
     - core
     - control clock gate enable
   * - ``cdef_valid``, ``cdef_ready``, ``cdef_data[127:0]``, ``cdef_user[17:0]``, ``cdef_last``
     - in
     - core
     - CDEF rows in (``cdef_ready`` out)
   * - ``fin_valid``, ``fin_ready``, ``fin_data[127:0]``, ``fin_user[15:0]``, ``fin_last``
     - in
     - core
     - final rows in (``fin_ready`` out)
   * - ``up_valid``, ``up_ready``, ``up_data[127:0]``, ``up_user[17:0]``, ``up_last``
     - out
     - core
     - upscaled rows out (``up_ready`` in)
   * - ``fg_valid``, ``fg_ready``, ``fg_data[127:0]``, ``fg_user[15:0]``, ``fg_last``
     - out
     - core
     - grained rows out (``fg_ready`` in)
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - both
     - control
     - AXI4-Lite slave, 16-bit address, 32-bit data, ``wstrb``; no ``prot`` signals
   * - ``irq``
     - out
     - control
     - interrupt, active high, level
   * - ``wm_core_gray[63:0]``
     - in
     - async
     - CDEF count of core ``k`` in bits ``16k+15:16k``, gray code
   * - ``wm_final_gray[63:0]``
     - in
     - async
     - final count of core ``k`` in bits ``16k+15:16k``, gray code
   * - ``wm_up_gray[63:0]``
     - out
     - async
     - upscaled watermark of core ``k`` in bits ``16k+15:16k``, gray code, from flops
   * - ``scan_en``, ``scan_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - both
     - shift
     - scan

Every port except ``ctrl_clk_en``, the resets and the watermarks is registered at the boundary.
Input streams enter a registered skid buffer, so ``cdef_ready`` and ``fin_ready`` come from flops.

Row streams
-----------

A beat carries eight samples in 16-bit containers. Sample ``i`` of the beat is in
``data[16i+9:16i]``, sample 0 first in stream order, and bits ``16i+15:16i+10`` are zero. ``last``
marks the last beat of a row. Containers of a last beat beyond the end of the row are zero and
carry no sample. Every beat of a row carries the same tag.

.. list-table:: Tags
   :header-rows: 1

   * - field
     - ``cdef_user``, ``up_user``
     - ``fin_user``, ``fg_user``
   * - frame slot
     - bits 2:0
     - bits 2:0
   * - row (in its plane)
     - bits 15:3
     - bits 15:3 (luma row)
   * - plane (0 Y, 1 Cb, 2 Cr)
     - bits 17:16
     -

Plane code 3 and the upper container bits carry no meaning. They are ignored on input and zero on
output.

Row lengths follow from the frame's parameter set. ``W`` is FrameWidth, ``U`` is UpscaledWidth and
``H`` is FrameHeight.

.. list-table::
   :header-rows: 1

   * - row
     - samples
   * - CDEF luma row
     - ``8 * ceil(W / 8)`` (MiCols x 4, the decoded width that the Upscaling process clamps to)
   * - CDEF chroma row
     - ``4 * ceil(W / 8)``
   * - upscaled luma row
     - ``U``
   * - upscaled chroma row
     - ``(U + 1) >> 1``
   * - final row, even luma row number
     - ``U + 2 * ceil(U / 2)``: groups Y(2k), Y(2k+1), Cb(k), Cr(k); with odd ``U`` the last group
       is Y(U-1), Cb, Cr
   * - final row, odd luma row number
     - ``U`` luma samples
   * - grained row
     - as its final row

There are ``H`` luma rows and ``(H + 1) >> 1`` chroma rows in each chroma plane. The step and the
initial subpixel position of the upscaler come from the parameter set's FrameWidth and
UpscaledWidth, never from the row length. Chroma follows the two luma samples that its scaling
index averages, so a final row is self-contained.

Order and distribution
~~~~~~~~~~~~~~~~~~~~~~

CDEF rows are planar. CDEF luma row ``r`` is upscaled by slice ``r & 3`` and chroma row ``c`` by
slice ``c & 3``. The rows bound for one slice must arrive whole (their beats not interleaved with
another row of that slice), within one plane of one frame in increasing row order, and every such
row of a core's frame before any row of that core's next frame. Beats of rows bound for different
slices may interleave beat by beat.

For the full upscaling rate the CDEF producer must interleave, beat by beat, rows bound for four
different slices (for example luma rows ``r`` to ``r + 3``). Each slice FIFO holds two beats, so a
producer that sends whole rows one after the other keeps one slice busy at a time. A slice makes
one output sample a cycle and takes the next input beat only when it needs it, one beat per
``8 U / W`` cycles. At an upscaling ratio of 2 that is one beat every 16 cycles, and row-serial
traffic is upscaled at about 1.0 Gsamples/s for the whole unit instead of 4.

Final luma row ``r`` and its chroma are grained by slice ``(r >> 5) & 3``, so each slice owns every
fourth 32-row band. The rows bound for one slice must arrive whole, in increasing row order within
a frame, and frame by frame in display queue order. Rows bound for different slices may interleave
beat by beat, so one slice can start frame N+1 while another still works on frame N. A row of
frame N+2 may be offered only after every beat of frame N has been taken. The templates of N+2 are
built only after every slice has loaded N+1, so a row of N+2 offered earlier would block the rows of
N behind it, and the stream would deadlock. A producer that interleaves the four bands beat by beat is served at the full
rate of four samples a cycle. A producer that sends whole bands in turn is served at one slice's
rate, one sample a cycle. Frame N+1 may follow frame N directly.

Every CDEF row of a frame that uses super-resolution, and every final row of each showing of a
frame, is sent exactly once.

Each slice keeps its rows in the order they came, and the outputs merge the four slices' beats
round robin, whole rows not being kept together. Upscaled and grained beats therefore leave
interleaved by slice, each beat with its tag, and the rows of one slice in order. Grained rows of
a frame leave band-interleaved, and the integration notes give the buffering the display pipe
needs.

Watermarks
----------

Each core sends two free-running 16-bit counts of its luma rows in gray code. Neither is reset
while the unit runs. Each input bit is synchronized in two stages, and the result is converted to
binary.

.. list-table::
   :header-rows: 1
   :widths: 18 16 40 26

   * - port
     - count
     - a count N means that
     - releases
   * - ``wm_core_gray``
     - CDEF count
     - luma rows below N and chroma rows below N/2 have passed CDEF
     - CDEF rows (``cdef_``)
   * - ``wm_final_gray``
     - final count
     - luma rows below N and chroma rows below N/2 are final, after loop restoration
     - final rows (``fin_``)

Each parameter set names its core and that core's two counts at the frame's start, ``wm_base``
for the CDEF count and ``wm_final_base`` for the final count. For a row of slot ``S`` the unit takes
the count and base of the row's own stream and computes ``D = (count - base) mod 65536``. D is read
as a signed 16-bit number. A D of 32,768 or more is negative and means that the core has not yet
reached the frame's start, so none of the frame's rows is released and neither sticky bit sets. The
first beat of a row (its head beat) is taken only when ``S`` is committed and the row is released:

.. list-table::
   :header-rows: 1

   * - row
     - count
     - released when ``D < 32768`` and
   * - CDEF luma row ``r``
     - CDEF
     - ``D > r``
   * - CDEF chroma row ``c``
     - CDEF
     - ``D > 2c + 1``
   * - final row ``r``, even
     - final
     - ``D > r + 1`` (it also carries chroma row ``r/2``)
   * - final row ``r``, odd
     - final
     - ``D > r``

Once the CDEF count gives ``D < 32768`` and ``D >= H``, a sticky bit marks the slot decoded. Once the
final count does the same, a second sticky bit marks it restored. From then on the rows of that
stream are released without comparing, so a frame shown long after its decode never sees the count
wrap. The unit checks every committed slot at least once every 8 cycles. A commit clears both bits.

The largest lead is 32,767 rows. When a frame is committed, its ``wm_base`` may be at most 32,767
counts ahead of the core's CDEF count, and its ``wm_final_base`` at most 32,767 counts ahead of the
final count. A larger lead reads as a positive D, and the frame looks decoded at once. Likewise a
count must not have passed its base by 32,768 or more at commit, or the frame reads as not started
and its rows wait.

The counts only decide when a row may enter. The agents that feed ``cdef_`` and ``fin_`` must read
and offer a row only after its core has completed it, a CDEF row once the CDEF count covers it and a
final row once the final count covers it. The gate stays as the final check, and a head beat that
waits holds the stream behind it, including the rows bound for other slices.

``wm_up_gray`` of core ``k`` counts luma rows N such that every luma row below N and every chroma
row below N/2 of that core's current frame has left ``up_``. The count follows the core's frames
that use super-resolution in the order in which they are committed, so software commits each
core's frames in decode order. A frame without super-resolution takes no part in it. CDEF rows sent
for such a frame leave ``up_`` but are not counted, and its upscaled bit stays clear. The current
frame is the first of the core's frames in that order that is not complete, whether or not a row of
it has left ``up_``. A core without one keeps its count. A row counts for the frame that its slot
held when the row's header went to its slice. Rows of a released frame that are still inside the
unit count for no frame, also when they leave after the slot has been committed again.

A core reads the count against the ``wm_base`` of its current frame as the gate reads its counts:
``D = (count - wm_base) mod 65536``, and a D of 32,768 or more means that no row of the frame has
left ``up_``. Read in this way, the count never covers a row of the frame that has not left, from
100 core cycles after the frame becomes current (its commit, or the completion of the core's frame
before it, whichever is later).

For each slice and plane the unit keeps the next row that has not left. A slice that has sent a row
of a later frame of the core has sent every row of the current one, because each slice takes a
core's frames in order, and it counts as finished. A slice that has sent no row of the current
frame counts from its first row. The target is the current frame's ``wm_base`` plus the smallest of
these next rows, chroma rows counted as 2c, and at most H. The count therefore reaches a frame's
end only when the frame is complete, and the core's next frame then becomes current. The output
register steps by one count toward the target (toward a target 32,768 or more ahead as described
below), never past it and at most once every two core cycles. Exactly one bit of the gray code changes at a time, and two changes are at least 2.0 ns
apart, longer than a decoder cycle (1.25 ns).

A frame's base can lie 32,768 or more counts ahead of the count, for example after a long run of
frames without super-resolution. Its first target is taken all the same. The count then first
flips gray bit 15 or bit 14, whichever leaves it at most 32,767 counts short of the target, so
that it reads as short of the frame's base. From there each change sets the count's lowest zero
bits to ones as far as the target allows, at least one count, until the count reaches the
target. This takes at most 64 changes, each of one gray bit and at least 2.0 ns after the one
before.

Frames are told apart by their place in this order modulo 16. A core may therefore have at most
seven frames committed after its current frame, counting those released since they were
committed.

Core reset and frames in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone aborts every frame in flight. For each core whose current frame has had a row
leave ``up_`` when the reset begins, the target becomes that frame's ``wm_base + H``, also when
those rows left while the frame before it was still current. The count does not move while the
core domain is in reset, and afterwards it steps to the target at the usual rate. The first
frame of the core committed after the reset then becomes current and counts from its own
``wm_base``. The cores must discard the aborted frames, and software must give a core's next
frame a ``wm_base`` at or after the end (``wm_base + H``) of every aborted frame of that core.
Recovery needs no control reset. Any other core keeps its count.

The reset also marks every slot that was committed when it began as aborted (SLOT_STATE2 bits
15:8). A second core reset adds the slots committed at that moment. After the reset, every beat on
``cdef_`` or ``fin_`` whose tag names a slot that is aborted and not committed is taken and
discarded, head beat or not, at up to one beat a cycle. The rest of a row cut by the reset therefore
drains without blocking the stream, and no watermark or slice sees it. A slot's aborted bit clears
when the slot is committed again, and its beats are then handled as rows of the new frame. Software
must commit an aborted slot again only after the producers have confirmed that its old beats are
drained or cancelled, and the producers must offer no beat of the new frame before the commit's
write response. The ABORTED register differs from these bits: it holds the slots committed when
the last core reset began and is cleared by a control reset.

Registers
---------

Addresses are byte addresses. Every register is 32 bits and must be accessed as a whole word.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x46475031
   * - 0x0004
     - CTRL
     - RW
     - bit 0 ``gauss_ready``: the Gaussian table is loaded. Template generation starts only while
       it is set; a generation that has started finishes.
   * - 0x0008
     - STATUS
     - RO
     - bit 0 core domain in reset; bits 7:4 display queue occupancy (0 to 8); bits 10:8 slot at
       the head of the display queue (0 when it is empty)
   * - 0x000C
     - IRQ_STATUS
     - RW1C
     - bit 0 a core reset occurred (ABORTED may be 0); bit 1 a slot became upscaled; bit 2 a slot became
       displayed; bit 3 a slot command was refused
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - enables for the IRQ_STATUS bits; ``irq`` is high while any enabled status bit is set
   * - 0x0014
     - SLOT_COMMIT
     - WO
     - bits 2:0 slot to commit
   * - 0x0018
     - SLOT_RELEASE
     - WO
     - bits 2:0 slot to release
   * - 0x001C
     - DISP_PUSH
     - WO
     - bits 2:0 slot appended to the display queue
   * - 0x0020
     - SLOT_STATE
     - RO
     - bits 7:0 committed, 15:8 decoded, 23:16 upscaled, 31:24 displayed (bit ``s`` for slot ``s``)
   * - 0x0024
     - SLOT_STATE2
     - RO
     - bits 7:0 restored, 15:8 aborted (beats of the slot are discarded)
   * - 0x0028
     - ABORTED
     - RO
     - bits 7:0 slots that were committed when the last core reset began
   * - 0x0030 + 4k
     - WM_CORE[k]
     - RO
     - bits 15:0 synchronized CDEF count of core ``k``, binary
   * - 0x0040 + 4k
     - WM_UP[k]
     - RO
     - bits 15:0 upscaled watermark count of core ``k``, binary
   * - 0x0050 + 4k
     - WM_FINAL[k]
     - RO
     - bits 15:0 synchronized final count of core ``k``, binary
   * - 0x1000 to 0x17FF
     - parameter window
     - RW
     - slot ``s`` byte ``b`` at 0x1000 + 256s + b
   * - 0x2000 to 0x2FFF
     - Gaussian window
     - RW
     - entry ``e`` at 0x2000 + 2e, a 16-bit container with the value in bits 11:0

Reserved bits read as zero. ``wstrb`` is honoured on CTRL, IRQ_STATUS and IRQ_ENABLE. A command
register acts on any write with ``wstrb[0]`` set, and a write without it is answered OKAY and does
nothing. Command registers read as zero, and writes to read-only registers are answered OKAY and
ignored. Window writes need ``wstrb`` of 4'hF, and any other strobe gets SLVERR and writes nothing.
Unmapped and misaligned addresses (bits 1:0 not zero) return SLVERR with read data zero. A refused
slot command is answered OKAY and reported by IRQ_STATUS bit 3.

The parameter SRAM holds 64-bit words, so a window write with address bit 2 clear is held in the
block, and a write with bit 2 set writes the word with the held half as its low half. The Gaussian
SRAM holds 128-bit words of eight entries, so writes to offsets 0x0, 0x4 and 0x8 of a word are
held, and a write to offset 0xC writes the whole word. Reads return the addressed 32 bits. Bits
15:12 of a Gaussian entry are stored and read back but not used.

A write response is given only after the core domain has completed the write, for commands
including the commit's computation. AXI write address and data are taken in the same cycle once
both are valid. The block serves one write and one read at a time, and when both are pending it
serves the read first.

Slot life
---------

A slot holds the parameter set of one frame in flight. Software writes the set through the
parameter window, commits the slot, and appends it to the display queue when the frame is to be
shown. Commit reads the frame size and watermark fields (words 0, 1 and 3 of the slot), computes
stepX and initialSubpelX for luma and chroma exactly as the Upscaling process does (chroma from
``Round2(W, 1)`` and ``Round2(U, 1)``), marks the slot committed and clears its decoded, restored,
upscaled, displayed and aborted bits. Rows of the slot are then accepted as their counts allow.

The template generator takes the head of the display queue, builds the frame's grain templates and
scaling slopes, and the broadcast unit loads them into each slice as soon as that slice has finished
its last band of the frame before. The upscaled bit of a frame with super-resolution sets when every
upscaled row of the frame has left ``up_``, and its displayed bit when every slice has finished its
bands. Each showing of a frame pushed more than once is counted on its own, and the displayed bit
sets when every slice has finished the first. A showing that some slice has not finished when its
slot is released sets no displayed bit, neither for its own frame nor for the next frame committed
to the slot. Each of these bits, and its IRQ_STATUS bit, sets within 200 core cycles of its event.
A slice without a band in a frame finishes it as soon as it is loaded with it.

Software releases a slot when it no longer needs it, normally once the upscaled bit (if the frame
uses super-resolution) and the displayed bit are set. The unit never releases a slot itself. A
frame that is never upscaled, or is shown more than once (pushed again before release), is
released by software when it chooses.

.. list-table:: Slot commands
   :header-rows: 1
   :widths: 20 40 40

   * - command
     - refused (IRQ bit 3, nothing changes) when
     - otherwise
   * - commit ``s``
     - ``s`` is committed
     - as above
   * - release ``s``
     - ``s`` is not committed, or ``s`` is in the display queue
     - ``s`` becomes free; its decoded, restored, upscaled and displayed bits clear
   * - display push ``s``
     - ``s`` is not committed, or the queue holds 8 entries
     - ``s`` is appended

Changing a committed slot's parameter set has no effect on the frame size and watermark fields
taken at commit, and an undefined effect on grain parameters not yet read by the generator.

Parameter set
~~~~~~~~~~~~~

A slot is 256 bytes, 32 little-endian 64-bit words. Fields hold the values of the AV1 Film grain
params semantics for BitDepth 10, 4:2:0, ``mono_chrome`` 0 and matrix coefficients other than
identity. Unlisted bytes are reserved and must be written as zero.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - offset
     - size
     - field
   * - 0x00
     - 16
     - FrameWidth, luma width before upscaling (equal to UpscaledWidth when not upscaled)
   * - 0x02
     - 16
     - UpscaledWidth, luma width after upscaling and the width of film grain
   * - 0x04
     - 16
     - FrameHeight
   * - 0x08
     - 8
     - flags: bit 0 ``apply_grain``, bit 1 ``use_superres``, bit 2 ``overlap_flag``, bit 3
       ``clip_to_restricted_range``, bit 4 ``chroma_scaling_from_luma``
   * - 0x09
     - 8
     - bits 1:0 core whose watermark releases the frame
   * - 0x0A
     - 16
     - ``wm_base``, that core's CDEF count at the frame's start
   * - 0x0C
     - 16
     - ``grain_seed``
   * - 0x0E
     - 8
     - bits 1:0 ``grain_scaling_minus_8``, 3:2 ``ar_coeff_lag``, 5:4 ``ar_coeff_shift_minus_6``,
       7:6 ``grain_scale_shift``
   * - 0x10, 0x11, 0x12
     - 8 each
     - ``num_y_points``, ``num_cb_points``, ``num_cr_points``
   * - 0x13, 0x14, 0x15, 0x16
     - 8 each
     - ``cb_mult``, ``cb_luma_mult``, ``cr_mult``, ``cr_luma_mult``
   * - 0x18, 0x1A
     - 16 each
     - ``cb_offset``, ``cr_offset`` (9 bits used)
   * - 0x1C
     - 16
     - ``wm_final_base``, that core's final count at the frame's start
   * - 0x20, 0x30
     - 14 x 8
     - ``point_y_value``, ``point_y_scaling``
   * - 0x40, 0x50
     - 10 x 8
     - ``point_cb_value``, ``point_cb_scaling``
   * - 0x60, 0x70
     - 10 x 8
     - ``point_cr_value``, ``point_cr_scaling``
   * - 0x80
     - 24 x 8
     - ``ar_coeffs_y_plus_128``
   * - 0xA0, 0xC0
     - 25 x 8 each
     - ``ar_coeffs_cb_plus_128``, ``ar_coeffs_cr_plus_128``

FrameWidth, UpscaledWidth and FrameHeight must lie between 16 and 8191, since the unit keeps
13 bits of each. Point values of a plane must increase, as bitstream conformance requires. With ``apply_grain`` 0
the frame's final rows leave unchanged. CDEF rows are sent for frames that use
super-resolution (denominators 9 to 16). For a frame without it, FrameWidth equals UpscaledWidth,
commit computes a stepX of 16384, and a CDEF row sent for it leaves ``up_`` unchanged, since the
Upscaling process returns its input when ``use_superres`` is 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - AXI window access and the template generator on the parameter or Gaussian SRAM in one cycle
     - the AXI access takes the cycle; the generator's read is refused and retried the next cycle
   * - AXI read and write pending together
     - the read is served first
   * - slot command and a slot at work
     - commit of a committed slot and release of a queued slot are refused (table above); release
       of a slot whose rows are still in flight is allowed and their output is undefined (below)
   * - release of a slot and its rows in flight
     - On ``cdef_`` every row of the slot whose head beat has not gone to a slice, the one waiting
       at the gate included, is taken and discarded whole until the slot is committed again, and a
       row whose head beat went before the release goes on whole. If the frame is its core's
       current frame, it is closed as by a core reset, so once a row of it has left ``up_`` the
       count steps to its ``wm_base + H`` and the core's next frame becomes current. A frame
       released before it becomes current is left out of the count. On ``fin_`` every row of the
       slot passes the gate without waiting for a commit or the final count, until the slot is
       committed again. It goes on to its slice, and its grained row leaves ``fg_`` with the slot's
       tag and undefined samples. The slices finish a showing only on its rows, so the producer
       still sends every final row of the released frame's showings, which have all left the
       display queue, and the frames behind them are displayed as usual. The displayed bit of
       the released slot stays clear. Software commits the slot again only after the producers
       have drained its old beats, or on ``cdef_`` cancelled them.
   * - template load and a slice at work
     - a slice is loaded only after it has finished every row of its bands of the frame before,
       so no load overlaps grain work; every slice that asks when a load starts takes the same
       pass of the bus, and a slice that asks later waits at most one load (827 cycles)
   * - generation of frame N+2 and the slices' copies of N+1
     - generation of N+2 starts only after all four slices have loaded N+1
   * - watermark release and the row of a slot not committed
     - the row waits, and the stream behind it waits, unless the slot is aborted (below) or was
       released after its last commit (above)
   * - beat of an aborted slot that is not committed
     - taken and discarded, head beat or not; the stream behind it moves on
   * - commit of an aborted slot and beats of that slot
     - a beat that reaches the gate after the commit has completed belongs to the new frame, so
       software commits only once the old beats are drained or cancelled
   * - core reset and a core's upscaled count
     - the count holds during the reset, then steps to the end of the aborted current frame
   * - two rows ready for the same output in one cycle
     - round robin over the slices
   * - core reset and a pending AXI window access or command
     - completed with SLVERR, unless the core domain completed it in the control cycle in which
       the reset was seen, which gets OKAY (ABORTED then lists every slot whose commit got OKAY);
       a window read caught by the reset returns SLVERR with data zero or OKAY with the right data
   * - control reset and a command still running in the core domain
     - the next command is issued only after it completes

Slice interface
---------------

``fgp_slice`` runs on ``clk_core`` with the top's synchronized core reset ``rst_n``.
``slice_id[1:0]`` gives its position. Every slice port is registered inside the slice.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - use
   * - ``sr_in_valid``, ``sr_in_ready``, ``sr_in_head``, ``sr_in_last``, ``sr_in_data[31:0]``
     - in
     - CDEF row transfers
   * - ``sr_out_valid``, ``sr_out_ready``, ``sr_out_head``, ``sr_out_last``, ``sr_out_data[31:0]``
     - out
     - upscaled row transfers
   * - ``fg_in_valid``, ``fg_in_ready``, ``fg_in_head``, ``fg_in_last``, ``fg_in_data[31:0]``
     - in
     - final row transfers
   * - ``fg_out_valid``, ``fg_out_ready``, ``fg_out_head``, ``fg_out_last``, ``fg_out_data[31:0]``
     - out
     - grained row transfers
   * - ``bc_req``
     - out
     - the slice holds no frame and asks for a load
   * - ``bc_valid``, ``bc_sel[1:0]``, ``bc_addr[8:0]``, ``bc_data[127:0]``, ``bc_last``
     - in
     - load transfers
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - both
     - scan

A stream transfer is either a header (``head`` 1) or ``LANES`` samples (``LANES`` is 1, sample in
``data[9:0]``, upper bits zero). ``last`` marks the final sample transfer of a row.

.. list-table:: Headers
   :header-rows: 1
   :widths: 18 82

   * - stream
     - header transfers before the row's samples
   * - ``sr_in``
     - H0 = tag (``cdef_user`` in bits 17:0); H1 = stepX in bits 28:14 and initialSubpelX in bits
       13:0; H2 = output width in bits 25:13 and input length in bits 12:0
   * - ``sr_out``
     - H0 = tag, then output width samples
   * - ``fg_in``
     - H0 = tag (``fin_user`` in bits 15:0), then the final row's samples in stream order
   * - ``fg_out``
     - H0 = tag, then the grained samples in the same order

With ``fg_out_ready`` high, each grained sample leaves ``fg_out`` exactly 13 cycles after it was
taken on ``fg_in`` (the limit is 14). Under backpressure the whole grain path stalls together.
``fg_in_ready`` drops for one cycle after each header while the slice checks the row's grain
position, and for about 12 cycles before the first row of a frame. A row that is not the next row
of the slice's bands is accepted, at the cost of restarting the grain fetch.

``bc_req`` is high from reset, and again after the slice has sent the last sample of its last row
of the loaded frame. The slice's bands are ``slice_id``, ``slice_id + 4`` and so on below
``ceil(H / 32)``, and its last row is the last row of its last band that lies below H. A slice with
no band in the frame raises ``bc_req`` right after the load. ``bc_req`` falls in the cycle after
``bc_last`` reaches the slice's port register. A load is 827 transfers, one a cycle, without
backpressure:

.. list-table::
   :header-rows: 1

   * - ``bc_sel``
     - words
     - contents
   * - 0
     - 0 to 11
     - film grain parameters of the frame, ``slice_params_t`` of ``fgp_pkg``, word ``k`` carrying
       bits ``128k+127:128k`` (the first field of the structure is the most significant)
   * - 1
     - 0 to 510
     - luma template, row ``y`` word ``k`` at ``7y + k``
   * - 2
     - 0 to 151
     - Cb template, row ``y`` word ``k`` at ``4y + k``
   * - 3
     - 0 to 151
     - Cr template, same layout

A template word holds twelve 10-bit two's complement samples, sample ``i`` in bits ``10i+9:10i`` for
column ``12k + i``. Columns beyond the template width (82 for luma, 44 for chroma) are zero. Template rows 0 to 2
and the three outer columns on each side hold unfiltered noise, which can reach +512 and is then
stored as 0x200. Slices never read those samples. Each
scaling slope is the ``delta`` of the Scaling lookup initialization process for the segment between
points ``i`` and ``i + 1``, as a 25-bit two's complement number, and unused entries are zero. Final
rows are accepted only while a frame is loaded.
