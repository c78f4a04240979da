Runs
====

Each row is one run of the flow or of the benches. Setup is at the SS corner and hold at FF, with
5% OCV and the specification's uncertainty; placement runs use ideal clocks, later stages the
built tree. Overflow is global-route overflow and DRC is the detailed router's count; a dash
means the run did not reach that stage.
Commits name the RTL and flow that the run used.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 9 9 9 8 7 16

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - place-slice-1
     - fgp_slice
     - placement
     - -162.4
     - -4,746
     - -9.8
     - \-
     - \-
     - 3,317 um2 cells, 49% of 83.5 x 218.7 um
   * - place-slice-2
     - fgp_slice
     - placement
     - +3.6
     - 0
     - \-
     - \-
     - \-
     - as place-slice-1, 11 SLVT cells added
   * - place-slice-3
     - fgp_slice
     - placement
     - +18.2
     - 0
     - -9.7
     - \-
     - \-
     - 3,328 um2 cells, 49.3%
   * - place-top-1
     - goldeye_fgp
     - placement
     - -87.8
     - -1,432
     - \-
     - \-
     - \-
     - 8,501 um2 cells
   * - place-top-2
     - goldeye_fgp
     - placement
     - -1.0
     - -1.2
     - -13.0
     - \-
     - \-
     - 8,476 um2 cells, die 478.7 x 297.3 um
   * - route-slice-1
     - fgp_slice
     - detailed route, extracted
     - +27.6
     - 0
     - +2.3
     - 0
     - 2
     - 52%; clock tree and global route in ``slice_backend.rst``
   * - cts-top-1
     - goldeye_fgp
     - clock tree, stopped before repair
     - -1,442.9
     - -572,707
     - -1,841.6
     - \-
     - \-
     - placed slice views as written
   * - cts-top-2
     - goldeye_fgp
     - clock tree
     - -4.7
     - -4.7
     - -315.0
     - \-
     - \-
     - 10,558 um2 cells, 75,652 cells, 67%
   * - grt-top-1
     - goldeye_fgp
     - global route, repairs stopped
     - -255.0
     - -120,148
     - -305.6
     - 0
     - \-
     - as cts-top-2
   * - route-slice-2
     - fgp_slice
     - detailed route, extracted, GDS, sign-off
     - +10.7
     - 0
     - +10.4
     - 0
     - 0
     - 4,127 um2 cells, 53.7%; SIGNOFF PASS (signoff-slice-2)
   * - cts-top-3
     - goldeye_fgp
     - clock tree, hold at SS and FF alone
     - +13.6
     - 0
     - +9.0
     - \-
     - \-
     - 76,337 cells; routed slice views, placement of place-top-2
   * - grt-top-2
     - goldeye_fgp
     - global route, repairs stopped
     - -267.0
     - -100,742
     - -260.6
     - 0
     - \-
     - as cts-top-3
   * - place-top-3
     - goldeye_fgp
     - placement
     - -3.2
     - -5.9
     - \-
     - \-
     - \-
     - 9,002 um2 cells, 58,893 cells; frozen RTL, slices' row cleared
   * - cts-top-4
     - goldeye_fgp
     - clock tree, hold at SS and FF alone
     - -8.1
     - -15.0
     - +5.0
     - \-
     - \-
     - 17,590 hold buffers
   * - grt-top-3
     - goldeye_fgp
     - global route, stopped
     - \-
     - \-
     - \-
     - not cleared after 59 extra iterations
     - \-
     - as cts-top-4
   * - place-top-4
     - goldeye_fgp
     - placement
     - -4.5
     - -4.5
     - \-
     - \-
     - \-
     - target density 0.35
   * - cts-top-5
     - goldeye_fgp
     - clock tree, hold at SS and FF alone
     - -0.1
     - -0.1
     - +6.0
     - \-
     - \-
     - 81,030 cells, 11,265 um2; hold at SS -0.7 ps
   * - grt-top-4
     - goldeye_fgp
     - global route, stopped
     - \-
     - \-
     - \-
     - not cleared after 26 extra iterations; 64,137 in the first pass, 37,577 of it inside the slices
     - \-
     - as cts-top-5
   * - route-slice-3
     - fgp_slice
     - detailed route, extracted, GDS, sign-off
     - +7.9
     - 0
     - +11.5
     - 0
     - 0
     - 4,129 um2 cells, 54.1%; SIGNOFF FAIL (signoff-slice-3): 31 pin-to-VSS shorts
   * - route-slice-4
     - fgp_slice
     - detailed route, extracted, GDS, sign-off
     - +22.2
     - 0
     - +5.3
     - 0
     - 0
     - 4,106 um2 cells, 54.1%; SIGNOFF PASS (signoff-slice-4)
   * - place-top-5
     - goldeye_fgp
     - placement
     - -1.9
     - -1.9
     - -12.0
     - \-
     - \-
     - pin strip, SRAM corridor, chains ordered by clock gate
   * - cts-top-6
     - goldeye_fgp
     - clock tree, hold at SS and FF alone
     - -65.2
     - -876.6
     - +6.5
     - \-
     - \-
     - 9,016 hold buffers; hold at SS +3.9 ps
   * - grt-top-5
     - goldeye_fgp
     - global route, repairs, hold at SS and FF alone
     - +10.7
     - 0
     - +3.0
     - 0 after 9 extra iterations
     - \-
     - 77,487 cells before the hold sessions, 1,182 hold buffers in them; hold at SS +10.2 ps
   * - route-top-1
     - goldeye_fgp
     - detailed route, stopped
     - \-
     - \-
     - \-
     - 0
     - 30,434 after the first pass, 25,264 at 20% of the second
     - on grt-top-5, 7 threads
   * - grt-top-6
     - goldeye_fgp
     - global route with M2 to M4 held back, repairs, hold at SS and FF alone
     - +10.5
     - 0
     - -37.6
     - 0 after 31 extra iterations
     - \-
     - 77,516 cells before the hold sessions; hold at SS -16.0 ps; route-slice-4's views
   * - route-top-2
     - goldeye_fgp
     - detailed route, not finished when recorded
     - \-
     - \-
     - \-
     - 0
     - 23,807, 3,082, 1,562, 64, 7 and 7 after six passes; 7 left in the stubborn-tile passes
     - on grt-top-6, 14 threads
   * - route-top-3
     - goldeye_fgp
     - detailed route, extracted
     - -60.1
     - -892
     - -50.3 (SS), -49.8 (FF)
     - 0
     - 23,807 to 0 in seven passes, 1 h 48 min
     - on grt-top-6, 14 threads; hold one corner a session
   * - top-pre
     - goldeye_fgp
     - sign-off of route-top-3 without ECO, in parts
     - -34.0
     - -567
     - -18.6 (FF), -1.3 (TT)
     - \-
     - \-
     - whole run stopped on net names, then killed at 48.7 GB; parts: IR 1.72% VSS with 16 um pads, 189.7 mW
   * - place-top-6
     - goldeye_fgp
     - placement
     - -77.3
     - -31,011
     - \-
     - \-
     - \-
     - 92,718 um2, 66% of the rows; keep-out at 130 to 170 um; route-slice-4's abstract
   * - cts-top-7
     - goldeye_fgp
     - clock tree, hold at SS and FF alone
     - -130.5
     - -1,988
     - +7.9
     - \-
     - \-
     - slices trimmed to 18 ps apart at SS; 146 clock pins over 60 ps at SS; 14,076 hold buffers
   * - cts-top-8
     - goldeye_fgp
     - clock tree, hold at SS and FF alone
     - -133.8
     - -2,184
     - +9.9
     - \-
     - \-
     - leaves at their sinks, 80 um clock repeaters: 11 clock pins over 60 ps at SS; 14,102 hold buffers
   * - grt-top-7
     - goldeye_fgp
     - global route, repairs; stopped at the -25 ps floor
     - -52.4
     - -296
     - -296.3 (before the hold sessions)
     - 0 after 27 extra iterations
     - \-
     - run twice (the first database deleted by make's rule for a failed stage); hold sessions kept 25 ps at SS, 10 at FF
   * - route-top-4
     - goldeye_fgp
     - detailed route, extracted, GDS without ECO
     - -95.2
     - -2,832
     - -16.7 (FF), +14.3 (SS)
     - 0
     - 25,728 to 0 in seven passes, 1 h 49 min
     - on grt-top-7, 14 threads; hold one corner a session; 83,902 cells
   * - top-4
     - goldeye_fgp
     - sign-off of route-top-4 without ECO, in parts
     - -95.2
     - -2,461
     - -14.4 (FF), -3.3 (TT)
     - \-
     - \-
     - structure, equiv, crossings, macros, grid, placement, power pass (190.5 mW); rtl fails on 10 registers; slack fails (setup -95.2 ps SS, hold -14.4 ps FF), clocks (port skew 97.2 ps, 6 pins over 60 ps), electrical (37 pins over 0.32 ns); routing, drc (5 h 51 min at one job) and lvs pass
   * - place-top-7
     - goldeye_fgp
     - placement, fence east of the keep-out
     - -37.8
     - -308
     - -15.2
     - \-
     - \-
     - flow of 4d03324; scan windows by gate: 1,839 gate changes along the chains (6,973 before)
   * - cts-top-9
     - goldeye_fgp
     - tree, repairs, hold sessions
     - -22.7
     - -114
     - +9.4 (FF, after 2,579 + 4,649 buffers)
     - \-
     - \-
     - flow of 4df7607 (SRAM gates on core leaves); first tree -265.7 ps with SRAMs 590 ps late
   * - grt-top-8
     - goldeye_fgp
     - global route of cts-top-9, stopped
     - \-
     - \-
     - \-
     - not cleared after 50 extra iterations and 6 of a second round
     - \-
     - first-pass probe: 18,000 of 39,000 overflow around the keep-out
   * - place-top-8
     - goldeye_fgp
     - placement, fence west of the keep-out and below its upper edge
     - +1.1
     - 0
     - -14.6
     - \-
     - \-
     - flow of e078a6b; first-pass probe 40,010 overflow, 12,300 at the keep-out; 1,591 nets across x = 150 um
   * - cts-top-10
     - goldeye_fgp
     - tree, repairs, hold sessions
     - -134.0
     - -1,544
     - +9.8 (FF, after 2,955 + 5,618 buffers)
     - \-
     - \-
     - worst at the template generator's engine gate; control gate 31 levels up
   * - grt-top-9
     - goldeye_fgp
     - global route of cts-top-10, stopped
     - \-
     - \-
     - \-
     - not cleared after 50 extra iterations; again with less held back around the keep-out, not after 48
     - \-
     - 
   * - place-top-9
     - goldeye_fgp
     - placement, fence west of the keep-out above its upper edge
     - +0.6
     - 0
     - -18.6
     - \-
     - \-
     - flow of b49d5c9 (placement without the keep-out's blockage); first-pass probe 31,168 overflow; 1,680 nets across x = 150 um
   * - cts-top-11
     - goldeye_fgp
     - tree, repairs
     - -288.8
     - -115,990
     - \-
     - \-
     - \-
     - control gate at the root (21 levels): its port enable -231.5 ps; the first tree had a clone of the control gate (-593.9 ps)
   * - grt-top-10
     - goldeye_fgp
     - global route of cts-top-11's rerun, stopped
     - \-
     - \-
     - \-
     - not cleared after 23 extra iterations in 33 minutes
     - \-
     - stopped for place-top-10
   * - place-top-10
     - goldeye_fgp
     - placement, no fence, routers' ports and lanes without clock gates
     - -0.1
     - -0.1
     - -16.3
     - \-
     - \-
     - flow of d273bbe; 64,062 cells; 1,377 nets across x = 150 um; picture goldeye_fgp_place-top-10.png
   * - cts-top-12
     - goldeye_fgp
     - tree, repairs, hold sessions
     - -153.9
     - -625
     - +5.7 (FF, after 3,367 + 5,301 buffers)
     - \-
     - \-
     - control gate held by the enable guard: clk_ctrl 181.5 ps after clk_core; FF setup -91.8 ps
   * - cts-top-13
     - goldeye_fgp
     - tree, repairs, hold sessions
     - -13.5
     - -23.8
     - +5.7 (FF, after 1,736 + 5,391 buffers)
     - \-
     - \-
     - flow of 60094b7 (control gate eight levels up, clk_ctrl -3.8 ps); FF setup +143.3 ps; 75,386 cells
   * - grt-top-11, grt-top-12
     - goldeye_fgp
     - global routes of cts-top-12 and cts-top-13
     - \-
     - \-
     - \-
     - not cleared after 39 and 24 extra iterations when recorded; still running
     - \-
     - first-pass probe on place-top-10: 34,486 overflow, about 6,200 around the keep-out
   * - route-slice-5
     - fgp_slice
     - detailed route, extracted, GDS, sign-off
     - +22.2
     - 0
     - +5.3
     - 0
     - 0
     - route-slice-4 rebuilt from synthesis on a new machine, placed database identical; SIGNOFF PASS (signoff-slice-5)
   * - probe (6 threads)
     - goldeye_fgp
     - placement, keep-out without clearance
     - -1.9
     - -1.9
     - -11.7
     - first pass 32,000, 6,937 around the keep-out
     - \-
     - route-slice-5's placed views; 1,231 nets across x = 150 um
   * - probe (6 threads)
     - goldeye_fgp
     - placement, keep-out clearance 30 um at its sides, 10 um above
     - -4.3
     - -23.5
     - -12.0
     - first pass 30,629, 1,811 around the keep-out
     - \-
     - route-slice-5's placed views; 1,039 nets across x = 150 um
   * - place-top-11
     - goldeye_fgp
     - placement, keep-out clearance
     - -70.9
     - -284.4
     - -21.5
     - first pass 25,010, 1,137 around the keep-out
     - \-
     - flow of this pass, 8 threads, route-slice-5's views; 93,021 um2; 970 nets across x = 150 um
   * - cts-top-14
     - goldeye_fgp
     - tree, repairs, hold sessions
     - -50.5
     - -1,265
     - +9.5 (FF, after 2,050 + 4,834 buffers)
     - \-
     - \-
     - place-top-11; worst path the core reset into u_slice3; clk_ctrl +60.2 ps; FF setup +101.7 ps; 75,443 cells
   * - grt-top-13
     - goldeye_fgp
     - global route of cts-top-14, stopped
     - \-
     - \-
     - \-
     - stopped after 6 extra iterations
     - \-
     - region adjustments around the keep-out inflated M3, M5 and M7 (GRT-0053)
   * - grt-top-14
     - goldeye_fgp
     - global route of cts-top-14, repairs, hold sessions
     - +2.2 (-251.1 before repair)
     - 0 (-8,824 before repair)
     - +9.2 (FF, after 498 + 1,257 buffers)
     - 0 after 29 extra iterations
     - \-
     - flow of 68e8552 (no region adjustments); FF setup +162.0 ps; 78,506 cells; 4 clock pins over 60 ps (117.9 ps)
   * - route-top-5
     - goldeye_fgp
     - detailed route of grt-top-14, extracted, GDS without ECO
     - -68.5 (one corner a session; -151.7 with both loaded)
     - -849
     - -6.5 (FF), +13.0 (SS)
     - 0
     - 25,355 to 0 in seven passes, 3 h 16 min
     - flow of 68e8552, 12 threads; no antenna violation; 78,506 cells, 11,432.6 um2, 1.6% SLVT
   * - top-5
     - goldeye_fgp
     - sign-off of route-top-5 without ECO, in parts
     - -68.5
     - -825
     - -6.5 (FF), TT passes
     - \-
     - \-
     - structure, equiv, crossings, placement, power (192.5 mW), grid, macros, corners, parasitics, exceptions, constrained, sdc and ir (1.73%) pass; slack fails (37 endpoints at SS, 11 at FF), clocks (port skew 124.7 ps at SS, 3 clock pins over 60 ps at TT, worst 84.5 ps), electrical (2 pins over 0.32 ns at SS, one over its capacitance limit), rtl (the 10 registers behind luma_base[0]); routing, drc, lvs, gatesim, mutants and levels not run
   * - eco-top-5
     - goldeye_fgp
     - ECO of route-top-5: four one-corner repair sessions, whole top routed again, GDS
     - -109.2 (one corner a session; +5.4 read by the sessions before the route)
     - -940
     - -10.2 (FF), +2.4 (SS)
     - 0 after 11 extra iterations
     - 24,725 to 0 in five passes, 2 h 40 min
     - flow of f896d4f, 12 threads, up to 28.0 GB; no antenna violation; 78,611 cells, 11,438.8 um2, 1.6% SLVT; sign-off not run
   * - eco-top-6
     - goldeye_fgp
     - ECO of eco-top-5: sessions with 20 ps kept at SS and the reset synchronizer climbed, whole top routed again, GDS
     - -61.7 (one corner a session; -15.2 read by the sessions before the route)
     - -475
     - -9.6 (FF), +11.3 (SS)
     - 0 after 27 extra iterations
     - 24,611 to 0 in eight passes, 2 h 39 min
     - flow of 7defbfc, 12 threads, up to 27.9 GB; no antenna violation; 78,758 cells, 11,454.5 um2; worst path the input cdef_data[7] into u_dist.u_cdef_route.u_port
   * - place-top-12
     - goldeye_fgp
     - placement, top's own RC table
     - -37.7
     - -130.7
     - -21.5
     - \-
     - \-
     - flow of bb7d39b, 4 threads; place-top-11's synthesis and scan; 63,797 cells
   * - cts-top-15
     - goldeye_fgp
     - tree, repairs, hold sessions with setup-critical nets held off
     - -102.4
     - -398.5
     - +5.0 (FF, after 1,986 + 4,641 buffers)
     - \-
     - \-
     - place-top-12; clk_ctrl +79.6 ps; 1,939 nets held off at FF
   * - grt-top-15
     - goldeye_fgp
     - global route of cts-top-15, repairs; stopped by the stage's guard
     - -185.7 (-230.2 before repair)
     - -1,472 (-8,339 before repair)
     - -240.4 (FF, before the hold sessions)
     - 0 after 28 extra iterations
     - \-
     - worst path the core reset's synchronizer, clocked 183 ps late, into u_params.clock_gate_6
   * - cts-top-16
     - goldeye_fgp
     - tree with the reset synchronizer climbed, repairs, hold sessions
     - -3.7
     - -13.6
     - +7.0 (FF, after 1,836 + 4,730 buffers)
     - \-
     - \-
     - place-top-12, flow of b444fb4; synchronizer +109.1 to +1.9 ps from the registers' mean; 75,066 cells
   * - grt-top-16
     - goldeye_fgp
     - global route of cts-top-16, repairs; stopped by the stage's guard; hold sessions by hand
     - -40.3 (-198.7 before repair)
     - -40.3 (-4,075 before repair)
     - +2.6 (FF, after 338 + 281 buffers)
     - 0 after 14 extra iterations
     - \-
     - one endpoint under the guard's -25 ps: u_regs.win_gauss into u_params.clock_gate_6; 76,442 cells; 5 clock pins over 60 ps (163.6 ps)
   * - route-top-6
     - goldeye_fgp
     - detailed route of grt-top-16
     - -92.7 (one corner a session)
     - -4,392
     - -7.3 (FF), +8.6 (SS)
     - \-
     - 24,579 to 0, 2 h 44 min
     - flow of ead304e, 12 threads, up to 25.8 GB; started past the global route's guard (one endpoint at -40.3 ps); no antenna violation; ECO sessions then read -39.8 (SS) and +5.0 (FF)
   * - sign-off of eco-top-6, timing part
     - goldeye_fgp
     - ``--only timing``, one job
     - -48.8
     - -326
     - -9.6 (FF)
     - \-
     - \-
     - corners, parasitics, exceptions, constrained, sdc pass; electrical fails (47 pins over 0.32 ns at SS, up to 0.689 ns), clocks (port skew 135.9 ps at SS, 154 of 625; 3 clock pins over 60 ps at TT)
   * - cts-top-17
     - goldeye_fgp
     - tree with leaf balance, repairs, hold sessions
     - -9.3
     - -91.1
     - +7.0 (FF, after 1,669 + 4,587 buffers)
     - \-
     - \-
     - place-top-12; registers within 30 ps of the mean 9,411 to 10,934 of 11,658; 183 delay stages
   * - route-slice-6
     - fgp_slice
     - detailed route, extracted, GDS, sign-off
     - +22.2
     - 0
     - +5.3
     - 0
     - 0
     - the slice rebuilt by make from a clean checkout of 33736b2 on a new machine, 8 threads; detailed route 27.6 min, 0 markers; SIGNOFF PASS (signoff-slice-6, 28 checks, 3 jobs, 17 min), figures as signoff-slice-5
   * - place-top-13
     - goldeye_fgp
     - placement
     - -65.5
     - -629
     - -11.4
     - \-
     - \-
     - make from a clean checkout of 33736b2 (RTL of 2406f85), 4 threads, beside the slice's route, so on the placed slice's views; 63,632 cells, 9,474.6 um2; worst path inside u_merge.u_wm
   * - cts-top-18
     - goldeye_fgp
     - tree with leaf balance, repairs, hold sessions
     - -50.2
     - -277
     - -1.3 (FF, after 2,647 + 5,451 buffers)
     - \-
     - \-
     - place-top-13, flow of 33736b2, 4 threads, route-slice-6's views; registers within 30 ps of the mean 9,940 to 11,194; 75 gate climbs and 238 delay stages kept; 59 register clock pins over 60 ps (128.6 ps)
   * - cts-top-19
     - goldeye_fgp
     - as cts-top-18, leaves balanced and repairs timed with the RC table's clock pair
     - -48.8
     - -1,150
     - +7.6 (FF, after 4,312 + 8,123 buffers)
     - GRT-0116
     - \-
     - place-top-13; a trial, not committed; 16 gate climbs and 437 stages kept; its global route ended congested after repair_design (80,805 cells)
   * - grt-top-17
     - goldeye_fgp
     - global route of cts-top-18, repairs, hold sessions; stopped by the stage's guard
     - -132.3 (SS alone; -90.0 with both corners, -164.2 before repair)
     - -2,172 (SS alone)
     - -56.4 (FF alone, after 1,240 + 2,769 buffers)
     - 0 after 18 extra iterations
     - \-
     - worst path u_merge.u_wm's pick_valid to lookup_height[6] through 16 hold buffers; 81,451 cells; 1,093,079 um
   * - grt-top-17, second round
     - goldeye_fgp
     - grt-top-17's database, setup at SS and hold at FF again (flow of baedaf5)
     - -65.2 (SS alone)
     - -336 (SS alone)
     - -44.4 (FF alone)
     - \-
     - \-
     - 18 buffers removed by the setup repair; worst path the parameter SRAM's address from u_regs.win_req (clk_ctrl)
   * - route-top-7
     - goldeye_fgp
     - detailed route of grt-top-17 after its second round, extracted, GDS without ECO
     - -96.1 (SS alone)
     - -545 (SS alone)
     - -73.4 (FF alone)
     - \-
     - 0
     - flow of baedaf5, 12 threads, started past the global route's guard; detailed route 1 h 10 min, 26.2 GB; 81,445 cells, 11,874.4 um2; worst path the parameter SRAM's address from u_regs.win_req (clk_ctrl); scan shift passes through all 36 chains
   * - sign-off of route-top-7, timing, layout and logic parts
     - goldeye_fgp
     - ``--only timing``, ``--only layout``, ``--only logic``, one job each (a run of gatesim and the project checks had not ended at this record and is not recorded)
     - -96.1
     - -1,228
     - -73.4 (FF), -37.4 (TT)
     - \-
     - \-
     - timing 28 min: port skew 130.3 ps at SS, 9 data pins over the slew limit, 14 clock pins over 60 ps at TT (91.1 ps); layout 42 min: power 193.52 mW, ir, routing, grid, placement pass, macros fails (the slice's LEF as placed, SLVT obstructions); logic 4 min: size fails (56,726 cells against 54,000), equiv, rtl, structure, crossings pass
   * - cts-top-20
     - goldeye_fgp
     - tree with leaf balance, the control clock's second climb and delay trim, repairs, hold sessions
     - -51.4
     - -274
     - -1.3 (FF, after 2,117 + 3,005 buffers)
     - \-
     - \-
     - place-top-13, flow of 89b76ca, 10 threads, route-slice-6's views; gate 8 + 1 levels, 11 of 11 delay buffers below it taken; at SS alone clk_ctrl's registers +48.6 ps from clk_core's mean (cts-top-18 +103.7)
   * - grt-top-18
     - goldeye_fgp
     - global route of cts-top-20, repairs, hold sessions, second round
     - -24.5 (SS alone; -69.1 with both corners)
     - -31 (SS alone)
     - +1.4 (FF alone, after 885 + 2,173 buffers)
     - 0, routed whole again after GRT-0116 in the incremental route
     - \-
     - 80,881 cells, 11,901.2 um2; worst path the parameter SRAM's address from u_tplgen.u_block.state[2]; the control gate's enable -4.5 ps
   * - route-top-8
     - goldeye_fgp
     - detailed route of grt-top-18, extracted
     - -52.0 (SS alone)
     - -129 (SS alone)
     - -24.7 (FF alone)
     - \-
     - 0
     - flow of 89b76ca, 12 threads, started past the global route's guard; detailed route 1 h 3 min, 25.7 GB; worst path the parameter SRAM's address from u_regs.win_gauss (clk_ctrl, gated branch); no ECO, no sign-off part yet
   * - route-top-8, read again
     - goldeye_fgp
     - route-top-8's extraction, one corner a session, the SDC read after the parasitics (flow of c6acfaa)
     - -52.0 (SS alone)
     - -118 (SS alone)
     - -24.7 (FF alone)
     - \-
     - \-
     - the worst hold path at FF is a scan input in u_merge (u_fg.out_data[80] into u_up.land_beat[118]), not the clk_ctrl path that the earlier record named
   * - sign-off of route-top-7, drc and lvs parts
     - goldeye_fgp
     - ``--only drc`` at 3 jobs, then ``--only lvs`` at one job (signoff 1.6d)
     - \-
     - \-
     - \-
     - \-
     - \-
     - drc passes, 4,873 s, 288 of 1,440 windows, each KLayout process about 0.44 GB, 242,826 markers in 21 rules that stock blocks break too not judged; lvs passes, 516 s (metal traced to the cells' pins, fgp_slice traced to its pins)
   * - place-top-14
     - goldeye_fgp
     - placement after the routed slice's views, make's own order
     - -2.1
     - -2.4
     - -18.3
     - \-
     - \-
     - flow of 89b76ca (placement unchanged since), 4 threads, 13 min; 63,731 cells, 9,511.4 um2
   * - cts-top-21
     - goldeye_fgp
     - tree with the gated branches of clk_ctrl climbed in rounds, repairs, hold sessions
     - -120.1 (both corners; a clk_ctrl capture)
     - -784
     - -8.9 (FF, after 2,915 + 5,298 buffers)
     - \-
     - \-
     - place-top-14, flow of 4fca23f, 12 threads; u_regs' gated branches +52 to +250 ps from clk_core's mean, some later than before the climbs
   * - grt-top-19
     - goldeye_fgp
     - global route of cts-top-21, repairs, hold sessions, second round with setup kept at 30 ps
     - -78.8 (SS alone, SDC before the estimate); -11.3 (SDC after it)
     - -1,571; -24
     - +25.4 (SS, SDC before); -80.4 (SS, SDC after)
     - 0
     - \-
     - 85,069 cells, 12,212.0 um2; hold sessions 3,052 + 4,060 buffers, second round 1 + 22; the figures after the estimate show the inputs' hold that the sessions had read against a reference 166 ps late
   * - route-top-9
     - goldeye_fgp
     - detailed route of grt-top-19, extracted, GDS without ECO
     - -75.9 (SS alone)
     - -839 (SS alone)
     - -49.3 (FF alone), -52.0 (SS alone)
     - \-
     - 0
     - flow of 4fca23f, 12 threads beside other runs, detailed route 1 h 23 min; 85,091 cells, 12,213.6 um2; worst setup u_params.cmd_done into u_regs.write_state[1], worst hold scan and AXI4-Lite inputs; sign-off's macros check passes (``--only macros``, 214 s); scan shift passes through all 36 chains
   * - sign-off of route-top-9, whole run
     - goldeye_fgp
     - ``signoff run`` at 2 jobs in an 18 GiB memory group beside route-top-10's detailed route
     - \-
     - \-
     - \-
     - \-
     - \-
     - lock, design, structure, crossings, equiv and placement pass, size fails (56,726 cells against 54,000); sign-off's own process was then killed by the group at 14.8 GB resident, 17.5 min in
   * - cts-top-22
     - goldeye_fgp
     - tree with the gated branches of clk_ctrl climbed one at a time, repairs, hold sessions
     - -116.0 (both corners; a clk_ctrl capture)
     - -743
     - -8.9 (FF, after 2,936 + 5,358 buffers, flow of c6acfaa)
     - \-
     - \-
     - place-top-14, flow of 5c274b2, 4 threads; u_regs' gated branches +44.2 to +106.2 ps from clk_core's mean (two gates of 5 and 3 registers +128 ps); hold sessions on c6acfaa
   * - grt-top-20
     - goldeye_fgp
     - global route of cts-top-22, repairs, hold sessions, second round (flow of c6acfaa and the incremental route's fallback)
     - -75.9 (SS alone)
     - -991 (SS alone)
     - -4.7 (FF alone)
     - 0, routed whole again after GRT-0228 in the second round's incremental route
     - \-
     - 8 threads; 81,431 cells, 11,853.0 um2; the second round's setup repair read -63.0 to +32.1 ps at SS before the whole route; worst path after it u_params.cmd_done into u_regs.write_state[2] through twelve hold buffers
   * - sign-off of route-top-9, timing part
     - goldeye_fgp
     - ``--only timing``, one job, 18 GiB memory group
     - -75.9
     - -839
     - -52.0 (SS), -44.6 (TT), -45.2 (FF)
     - \-
     - \-
     - 26 min; equal to the flow's readings one corner a session (setup -75.9, hold -52.0 at SS); port skew 144.8 ps (clk_core, 384 of 625 registers over 50 ps) and 153.5 ps (clk_ctrl) at SS; 11 clock pins over 60 ps at TT (105.8 ps); 7 data pins over the slew limit at SS
   * - route-top-10
     - goldeye_fgp
     - detailed route of grt-top-20, extracted, GDS without ECO
     - -69.8 (SS alone)
     - -1,354 (SS alone)
     - -17.2 (FF alone), -21.3 (SS alone)
     - \-
     - 0
     - flow of c270a39, 12 threads, detailed route 1 h 0 min, 26.1 GB; 23,217 markers to 0 in 7 passes; worst setup u_params.prm_done into u_regs.axil_rdata[6] (clk_core to clk_ctrl), then u_tplgen.broadcast_source[1] into u_bcast.bc_data[21] (-59.4); worst hold a scan input in u_merge.u_up; the inputs' hold passes (axil_araddr[4] +14.9 ps at SS)
   * - sign-off of route-top-10, timing part
     - goldeye_fgp
     - ``--only timing``, one job, 18 GiB memory group
     - -69.8
     - -1,354
     - -21.3 (SS), -16.5 (TT), -17.2 (FF)
     - \-
     - \-
     - 25 min; equal to the flow's readings one corner a session; 59 endpoints miss setup at SS, 6 hold at FF (scan inputs); port skew 98.2 ps for clk_core at SS with 3 of 625 registers over 50 ps (route-top-9: 384), clk_ctrl's passes; 3 clock pins over 60 ps at TT (63.5 ps); 22 data pins over the slew limit and one over its capacitance limit at SS; scan shift passes through all 36 chains
   * - route-slice-7
     - fgp_slice
     - detailed route, extracted, GDS, sign-off
     - +23.8
     - 0
     - +8.9
     - 0
     - 0
     - the slice rebuilt by make from synthesis on the RTL of 5e30329 and the flow of b3fadd2 on a new machine, 8 threads; detailed route 35 min, 0 markers; tree of 312 BUFx24, 367 BUFx12 and 69 clock gates, no other cell on a clock net; SIGNOFF PASS (signoff-slice-7, 28 checks, 3 jobs, 17 min); scan shift passes through its 8 chains
   * - place-top-15
     - goldeye_fgp
     - placement
     - -166.8
     - -3,487
     - -12.8
     - \-
     - \-
     - ``make place-top`` on the RTL of 3246e52 and the flow of 95820ad, 8 threads, route-slice-7's views; the watermark flops locked at their pins (256 cells), the watermark paths +114 ps or more against their 0.3 ns; 64,844 cells, 9,601.6 um2; worst the synchronized counts' consumers (u_dist seen_count, u_params check1_watermark); the floorplan and scan check passes on it (4 chains of 3,052 flops, utilization 66.5%)
   * - cts-top-23
     - goldeye_fgp
     - tree with leaf balance, repairs, hold sessions
     - -228.5
     - -3,235
     - +0.9 (FF, after the SS and FF sessions)
     - \-
     - \-
     - place-top-15, flow of 610c936, 8 threads, the tree stage run by hand and its hold sessions by make; 1,334 BUFx12, 1,473 BUFx24 and 352 clock gates on the clock nets, no other cell; built -507.1 ps; worst up_ready into u_merge/u_up/clock_gate_3's enable; 78,756 cells after the hold sessions
   * - grt-top-21
     - goldeye_fgp
     - global route of cts-top-23, repairs, hold sessions, second round
     - -208.8 (SS, estimate)
     - -592 (after the stage's repair)
     - +10.0 (FF alone)
     - 0
     - \-
     - flow of 610c936, 8 threads, run by hand past the stage's guard (-193.3 ps after its repair); the second round's setup repair left up_ready into clock_gate_3 at -208.8 ps; 83,657 cells, 12,335.4 um2, SLVT 3.3%; 13 clock buffers swapped to their SLVT twins by the repair
   * - route-top-11
     - goldeye_fgp
     - detailed route of grt-top-21, extracted, GDS without ECO
     - -186.5 (SS alone)
     - -956 (SS alone)
     - -8.1 (FF alone), +9.7 (SS alone)
     - \-
     - 0
     - 12 threads, detailed route 1 h 13 min, 26.4 GB; 25,453 markers to 0 in 7 passes, no antenna violation; 18 endpoints miss setup at SS (two clock gates' enables, the parameter SRAM's address, u_params' state, the gates' seen_count, the core reset into u_slice3), 25 hold at FF (scan inputs in u_tplgen); watermark paths 28.0 ps in, 191.4 ps out against 0.3 ns
   * - sign-off of route-top-11, timing, lvs and drc parts
     - goldeye_fgp
     - ``--only timing`` (2 jobs), ``--only lvs`` (1 job), ``--only drc`` (8 jobs), side by side
     - -186.5
     - -956
     - -8.1 (FF)
     - \-
     - \-
     - timing equal to the flow's readings one corner a session (setup also -8.6 ps at TT on one endpoint; hold misses in both modes); port skew 134.0 ps for clk_core at SS (32 of 624 over 50 ps), 112.9 at TT, 99.9 at FF; one clock pin at 60.5 ps at TT; 23 data pins over the slew limit at SS; corners, parasitics, exceptions, constrained and sdc pass (21 minutes); lvs passes (402 s); drc passes (2,067 s at 8 jobs, 288 of 1,440 windows; 240,581 markers in 21 rules that stock blocks break too, not judged)
   * - route-slice-8
     - fgp_slice
     - tree to GDS, views, sign-off
     - +17.7
     - 0
     - +11.1
     - 0
     - 0
     - route-slice-7's placement, the flow of 7b27284 (the tree's cells dont_touch through the repairs), ``make final-slice`` at 8 threads; detailed route 44 min, 0 markers, ECO nothing to do; no cell off the clock-buffer list on a clock net at any stage; SIGNOFF PASS (signoff-slice-8, 28 checks, 3 jobs, 21 min: setup +16.7 ps, hold +11.1 ps, 34.6 mW, IR drop 0.16%)
   * - place-trial-1
     - goldeye_fgp
     - placement and tree stage, a trial outside make
     - -166.8 (placed); -307.0 (tree as built)
     - -3,559 (placed)
     - \-
     - \-
     - \-
     - place-top-15's netlist with the clock gates moved to their registers (342 gates); the tree stopped after its first report
   * - place-trial-2
     - goldeye_fgp
     - placement, a trial outside make
     - -148.5
     - -755
     - -11.8
     - \-
     - \-
     - as place-trial-1 with the decoded watermark counts held where the first placement put them; seen_count and check1_watermark off the worst list; worst the core reset into the parameter SRAM's address
   * - place-trial-3
     - goldeye_fgp
     - placement and tree stage, a trial outside make
     - -93.0 (placed); -331.6 (tree as built); -96.6 (after the tree stage's repairs)
     - -997; -1,341 after the repairs
     - -12.0 (placed)
     - \-
     - \-
     - as place-trial-2 with the upscaled stream's output registers at their pins (the flow of 68de82d); worst after the repairs the core reset into the parameter SRAM's address
   * - place-top-16
     - goldeye_fgp
     - placement
     - -45.0
     - -2,224
     - -21.0
     - \-
     - \-
     - ``make place-top`` from synthesis on the RTL of 7bce14d and the flow of 68de82d, 8 threads, route-slice-8's views; 68,853 cells, 10,041.3 um2; 456 cells at their pins, 128 decoded watermark registers held, 342 clock gates moved to their registers; worst u_merge/u_up/g_pack[0].u_pack/launch_select into u_merge/u_up/land_beat[235]; the floorplan and scan check passes on it (4 chains of 3,129 flops, utilization 66.8%)
   * - cts-top-24
     - goldeye_fgp
     - tree with leaf balance, repairs, hold sessions
     - -55.8
     - -774
     - -1.3 (FF, after the SS and FF sessions)
     - \-
     - \-
     - ``make cts-top``, 8 threads; built -280.4 ps (a register path in u_tplgen/u_block); 1 clock-gate climb and 555 delay stages kept by the leaf balance; 73,993 cells after its repairs
   * - grt-top-22
     - goldeye_fgp
     - global route of cts-top-24, repairs, hold sessions, second round
     - -81.4 (after the stage's repair); -76.2 (SS, second round)
     - -84 (after the stage's repair)
     - +5.5 (FF alone)
     - 0
     - \-
     - make's recipe run by hand past the stage's guard, 8 threads; the first route needed 77 extra iterations (51 min) to clear overflow at the west column's east edge (x 60 to 100 um, y 20 to 80 um: the decoded watermark counts' wires, the template read bus and u_regs); -265.4 ps before the repair; 87,458 cells, 12,817.1 um2, SLVT 3.1%; no cell off the clock-buffer list on a clock net; 9 register clock pins over 60 ps of slew (131.1 ps at u_bcast/clock_gate_1/CLK)
   * - route-top-12
     - goldeye_fgp
     - detailed route of grt-top-22, extracted, GDS without ECO
     - -106.5 (SS alone)
     - -586 (SS alone)
     - -12.5 (FF alone), +4.9 (SS alone)
     - \-
     - 0
     - 12 threads, detailed route 1 h 19 min, 26.9 GB; 28,156 markers to 0 in 7 passes, no antenna violation; 87,458 cells, 12,817.1 um2, SLVT 3.1%; worst setup u_tplgen/u_block/bit_count[0] into write_word[127]
   * - sign-off of route-top-12, whole run
     - goldeye_fgp
     - ``signoff run`` at 8 jobs, alone
     - -106.5
     - -586
     - -12.5 (FF)
     - \-
     - \-
     - FAIL, 47 min; slack fails (setup on 13 endpoints at SS; hold on 42 at FF in func, 10 in shift, scan_in[35] into u_slice3's scan input, and -6.8 ps at TT on one); clocks fail port skew (clk_core 76.6 ps at SS on 1 of 625, clk_ctrl 167.3 ps on 6 of 114) and one clock pin's slew (120.1 ps at TT at u_regs/aborted[6]/CLK); electrical fails (15 pins over the 0.32 ns slew limit at SS); size fails (60,791 cells against 54,000); record errs (no row for the top in signoff.csv); drc passes (0 violations, 258 rules, 2,812 s), ir passes (1.742% on VSS at u_slice0, 1.350% on VDD), power 200.6 mW at TT (173.3 mW in macros); lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs, corners, parasitics, sdc, constrained, exceptions, levels and goals pass; the watermark outputs take 163.4 ps at most from the flop (wm_up_gray[25], SS); the project's scan shift passes through all 36 chains
   * - bench-1
     - goldeye_fgp
     - bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - grain 3,605 and upscale 3,938 Msps
   * - bench-2
     - goldeye_fgp
     - bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - grain 3,964 and upscale 3,938 Msps
   * - bench-3
     - goldeye_fgp
     - bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - grain 3,964, upscale 3,938, row-serial upscale 1,045 Msps

route-slice-7 and signoff-slice-7 are the slice rebuilt from synthesis for the six interface
faults' mends, on a new machine that held none of the earlier builds. place-top-15 is the top
placed by ``make place-top`` on its views; cts-top-23 ran its tree stage by hand on the flow of
610c936, because make's dates, moved by touching the unchanged slice, would have rebuilt the
top from its scan netlist; grt-top-21 and route-top-11 ran by hand stage by stage as the make
rules run them, past the global route's guard (``top_backend.rst``, fifteenth pass). A trial
placement of the earlier RTL with the watermark bound, and one of place-top-15's netlist without
the pins' lock, are not runs of the flow.

place-slice-1 used the slice RTL of 63271fc, place-slice-2 the same database with setup repair
added to the placement script, and place-slice-3 the RTL of 8e18ebe and later. place-top-1 ran
without and place-top-2 with that repair, on the RTL of d1c5cd2. The flow of both final runs is
that of ffd3dbc, which differs from the scripts that ran only in comments. bench-1 is the
workload run of cc25ed1 before its broadcast change and bench-2 after it. The top's clock tree
and global route runs used the flow of 559f067 with ``flow/cts_top.tcl`` and are recorded in
``top_backend.rst``; the slice's back end is recorded in ``slice_backend.rst``.

route-slice-2 is the slice rebuilt from synthesis on the flow of 11ef8b0, and signoff-slice-2 its
whole ``signoff run --record`` (``slice_backend.rst``). cts-top-3 and grt-top-2 reused the
placement of place-top-2 with the routed slice's views; place-top-3 and cts-top-4 are the top
rebuilt on the frozen RTL of 5f84348, placed with the flow of bebba33 and given its tree with that
of 11ef8b0 (``top_backend.rst``). bench-3 is
the function run of CI on a87d923. place-top-4 and cts-top-5 repeat place-top-3 and cts-top-4 with
the target density of db85e72.

route-slice-3 is the slice with the pin strip (flow of bc027e2, estimates from the fitted RC table
of 4a9198f), rebuilt from synthesis on a new machine; its sign-off found 31 shorts where pins
touched the M5 VSS stripes' feet. route-slice-4 is the same scan netlist with the pins ended below
the stripes at frozen positions (b8e7c56), and signoff-slice-4 its whole ``signoff run --record``
(13 minutes, SIGNOFF PASS; its 12 figures are in ``signoff.csv``). Its detailed route took 37
minutes at 8 threads. place-top-5, cts-top-6 and grt-top-5 are the top on the flow of b8e7c56
with route-slice-3's views (``top_backend.rst``, fifth pass); the two slices' pins and
outlines are the same.

route-slice-5 and signoff-slice-5 are the slice rebuilt from a clean checkout of 44b9854 on a new
machine, and place-top-11, cts-top-14 and grt-top-13 and -14 the top on the flow of this ninth
pass (``top_backend.rst``), started by hand from the placed database so that make's dates did not
rebuild the routed slice; the probes there ran at 6 threads on the placed slice's views and are
not runs of the flow.

route-slice-6 and signoff-slice-6 are the slice rebuilt by make from a clean checkout of 33736b2
on another new machine, which held none of the earlier builds. place-top-13 is the top placed by
make from the same checkout beside the slice's route, so on the placed slice's views; cts-top-18
and grt-top-17 are its tree and global route on the flow of 33736b2 with route-slice-6's views,
run by hand stage by stage as the flow's make rules run them, grt-top-17's hold sessions past the
stage's guard; its second round is the flow of baedaf5 on grt-top-17's database. cts-top-19 is a
trial on place-top-13 that was not committed (``top_backend.rst``, twelfth pass). eco-top-7, the
route that was running when the eleventh pass was recorded, went with the earlier machine and
was not recorded.

place-top-14 is the top placed by ``make place-top`` after the routed slice's views, on the
machine of the twelfth and thirteenth passes (route-slice-6's builds kept). cts-top-21, grt-top-19
and route-top-9 ran from it by hand, stage by stage as the make rules run them, on the flow of
4fca23f in a worktree; cts-top-22 on 5c274b2, and its hold sessions and global route (grt-top-20)
on c6acfaa with the incremental route's fallback of the commit after it. The runs of a corner at
a time on route-top-8, route-top-9 and grt-top-20 read the SDC after the parasitics
(``top_backend.rst``, fourteenth pass).

eco-top-5 is the ECO of route-top-5 in four repair sessions of one corner each on the flow of
f896d4f, started by hand from route-top-5's routed database, and eco-top-6 the same again on
eco-top-5's on the flow of 7defbfc; place-top-12, cts-top-15 and
grt-top-15 are the tenth pass, placed again from the ninth pass's scan netlist on the flow of
bb7d39b with the top's own RC table, and cts-top-16 and grt-top-16 its tree and global route
again on the flow of b444fb4 (``top_backend.rst``).

place-top-7 to place-top-10 and their trees and global routes are the eighth pass
(``top_backend.rst``): placement fences for the stream routers, then the routers' ports and lanes
left out of clock gating; the probes there ran at 4 threads and are not runs of the flow.

place-top-6 is the top rebuilt from synthesis (state machines kept) on route-slice-4's abstract and
views, with the keep-out at 130 to 170 um, on the flow of cac0d50; cts-top-7 is its first tree and
cts-top-8 the tree with the leaf and repeater changes of the same commit; grt-top-7 the global
route of cts-top-8 and route-top-4 its detailed route, started by hand past the global route's
setup floor (``top_backend.rst``, seventh pass).

Mutants at the top: ``signoff run signoff/goldeye_fgp.toml --only mutants`` on the RTL of
5f84348 with the earlier cases left one survivor, bit 5 of the ninth Cb slope in
``u_slice2``'s parameter register held at 0 (29 of 30 and 20 of 20). With the workload case's last
Cb point scaled to 42 (8a99242), which sets that bit and moves four scaling-function entries, the
same check caught 30 of 30 and 20 of 20 (17.8 minutes at 4 jobs beside a detailed route).

The records of the runs that decided something are ``slice_placement.rst``,
``top_placement.rst`` and ``workload_broadcast.rst``. The placed layouts are
``fgp_slice_4_placed.png`` and ``goldeye_fgp_4_placed.png`` (place-top-4), and
``goldeye_fgp_place-top-10.png`` (eighth pass, made by ``flow/def.tcl`` and ``flow/picture.py``),
and ``goldeye_fgp_place-top-11.png`` (ninth pass: the cleared rows beside and above the keep-out;
KLayout did not take the slice's abstract from the LEF list for this picture and left the four
slices undrawn).

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - check
     - input
     - result
   * - four-state reset simulation (``scripts/reset_x.tcl``)
     - RTL of both levels, and the synthesized netlists of ffd3dbc
     - pass: no control output unknown after reset, then after each reset alone (460 cycles at
       the top, 296 at the slice)
   * - floorplan and scan check (``scripts/check_floorplan.tcl``)
     - place-slice-3 and place-top-2
     - pass at both levels; the damaged copy fails with two findings
   * - floorplan and scan check (``scripts/check_floorplan.tcl``)
     - a fresh ``make ci-flow``: the placed slice and the top's floorplan after its power grid, on
       the placed slice's abstract (10 min 19 s alone at 4 threads on a loaded machine, of which
       the abstract, the top's floorplan and its power grid took 3 min 5 s); CI's two halves
       (``make -j 2 ci-function ci-flow``) together on a fresh folder in 10 min 51 s at 4 threads
       beside other work; then the top placed on it (13 min 34 s)
     - pass. Slice: 28 items. Top's floorplan: 39 items pass and 6 are not judged (standard cells
       in the keep-out, utilization, SLVT share, the chains' paths, flops on chains, balance).
       Top placed: 47 items, chains of 3,023 and 3,024 flops, utilization 66.3%. The damaged
       copies fail: the slice on 3 items, the centred keep-out on 6, the mirrored slice on 6 at the
       floorplan and 7 placed. A missing database fails
   * - scan shift simulation (``scripts/scan_shift.tcl``)
     - routed top of route-top-3 (sign-off's netlist of top-pre) with route-slice-4's netlist;
       route-slice-4 alone
     - pass: 36 chains, the top's 4 of 3,030 and 3,031 flops and each slice's 8 of 551 and 552,
       64 bits through each (Icarus, about 25 minutes); the slice's 8 chains alone pass. The
       routed top after its ECO, whose chain 1 ends on its other synchronizer stage, has not run
   * - scan shift simulation (``scripts/scan_shift.tcl``)
     - route-top-5 without ECO (``flow/finish.tcl``'s netlist) with route-slice-5's netlist
     - pass: 36 chains, 64 bits through each
   * - stage margins (``scripts/stage_margins.tcl``)
     - route-slice-4
     - pass: cts 17.0 less 20.0 ps and grt 9.7 less 10.0 ps, both below the routed +22.2 ps; the
       top has no routed database
   * - stage margins (``scripts/stage_margins.tcl``)
     - route-top-5 (cts-top-14, grt-top-14)
     - fail: grt +2.2 less 45.0 ps overruns the routed -68.5 ps read at SS alone (``make
       route-corners``), cts -50.5 less 20.0 ps does not. Before the script read the one-corner
       log it took the flow's extraction with both corners loaded (-151.7 ps, the control clock
       mixing the corners) and failed both lines; ``tests/cases/margins_bad_corner`` fails 3 of 4
       lines only when the one-corner figure is taken
   * - RC correlation (``scripts/rc_check.tcl``)
     - route-slice-4, the first slice whose flow estimated with the table (fitted on route-slice-1)
     - fail: every layer meets 5%, but 12 of the 200 worst endpoints lie more than 20 ps from
       extraction (largest 30.4 ps, mean 8.9 ps, the estimate pessimistic; worst slack 9.7 ps
       estimated, 22.2 ps extracted); on route-slice-3, 17 of 200 (largest 39.4 ps); on
       route-slice-2, before the flow used the table, 10 of 200 (35.3 ps); the top has no routed
       database
   * - RC correlation (``scripts/rc_check.tcl``)
     - route-top-5, with the slice's table (the flow's until 05620be) and with the top's own table
       fitted on route-top-5
     - fail with the slice's table: M3 to M7 capacitance +9.4 to -23.6%, 149 of the 200 worst
       endpoints beyond 20 ps (largest 77.1 ps, mean 29.3 ps, the estimate optimistic; worst slack
       -65.6 ps estimated, -68.5 ps extracted). With the top's table every layer meets (same
       database) and 37 of 200 lie beyond 20 ps (largest 52.2 ps, mean 8.9 ps; worst slack -73.2
       ps estimated)
   * - flat timing (``scripts/flat_timing.tcl``)
     - top-pre (route-top-3 without ECO) with signoff-slice-4's netlist and extraction for each
       slice, func mode
     - fail: setup -34.0 ps at SS (a cloned clock gate's enable in ``u_tplgen``), hold +5.7 ps
       at SS; setup +213.5 ps and hold -31.9 ps at FF (``u_dist`` into ``u_slice3``, whose clock
       comes 41 ps after the top's mean). Slices' clocks against the top's registers' mean: +2.1,
       -44.1, +17.6, +40.6 ps at SS and +7.9, -32.6, +21.0, +41.3 ps at FF. 767 nets across a
       slice's edge carry one side's extraction only. Not run on the ECO's result or in shift
   * - flat timing (``scripts/flat_timing.tcl``)
     - top-5 (route-top-5 without ECO, sign-off's netlist and extraction) with signoff-slice-5's
       netlist and extraction for each slice, func and shift
     - fail: func setup -113.5 ps at SS (the core reset's synchronizer into ``u_slice3``'s
       ``u_fetch.u_plan``, against -26.3 ps at the slice's pin in the top's own timing), hold
       +13.0 ps at SS; setup +176.5 ps and hold -24.5 ps at FF (``u_bcast`` into ``u_slice0``).
       Shift: setup +419.3 ps and hold +13.0 ps at SS, hold -24.5 ps at FF. Slices' clocks
       against the top's registers' mean: +55.1, +8.1, -23.1, -1.7 ps at SS and +37.0, +1.7,
       -17.7, -2.2 ps at FF. 937 nets across a slice's edge carry one side's extraction only
   * - floorplan and scan check (``scripts/check_floorplan.tcl``, ``make check-floorplan``)
     - route-slice-7's placement and place-top-15
     - pass at both levels, every item judged: the slice's 8 chains of 551 to 552 flops,
       utilization 49.9%; the top's 4 chains of 3,052 flops, channels 11.610 um, outline 477.4 x
       297.3 um, keep-out 40.0 x 30.0 um with no row and no cell, utilization 66.5%. The damaged
       copies fail
   * - scan shift simulation (``scripts/scan_shift.tcl``)
     - route-slice-7's final netlist alone; route-top-11's with route-slice-7's
     - pass: the slice's 8 chains of 551 and 552 flops alone, and all 36 chains of the routed top,
       4 of 3,052 flops and each slice's 8, 64 bits through each (Icarus)
   * - sign-off early checks
     - place-slice-3 database, top synthesized netlist
     - SIGNOFF PARTIAL at both levels, the best an early run gives
   * - sign-off early checks
     - a fresh ``make ci-flow``: the placed slice, and the top's synthesized netlist with the
       placed slice's abstract and views, which CI now builds, so paths into and out of the
       slices are timed (27,482 endpoints)
     - SIGNOFF PARTIAL at both levels, the best an early run gives
