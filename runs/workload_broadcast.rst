Workload throughput and the template broadcast
==============================================

The first workload run (bench-1) printed ``FIGURE grain_msps 3605`` against the goal of 3,800. The
window of the figure runs from the first to the last grained beat of the 512 x 128 frame. The
broadcast loaded the four slices one after another, 827 cycles each, so slice 3 started 2,481
cycles after slice 0, inside the window of about 27,100 cycles.

The broadcast unit now loads every slice that is asking when a load starts in the same pass of the
bus (cc25ed1). A slice that asks during a load waits for the next pass, at most 827 cycles, and
still never for another slice's work. At a frame start all four slices ask together.

.. list-table::
   :header-rows: 1

   * - run
     - grain_msps
     - upscale_msps
   * - bench-1
     - 3,605
     - 3,938
   * - bench-2
     - 3,964
     - 3,938

The upscale figure did not change, because CDEF rows do not wait for templates.
