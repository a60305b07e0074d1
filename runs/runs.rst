Runs
====

One row for each run that reached a stage. Slack is at SS with the full SDC
(derates, uncertainty), ideal clocks before the clock tree, in ps. Area is the
report's cell area: logic, taps, endcaps and decap, without macros. From T3 on
the top fills its channels with decap, which makes most of its area. Records of the runs that
decided something are linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - ``vpu_slice``
     - 20cddc0, flow draft
     - placement
     - -168.9
     - -2,850
     - +11.6
     - not run
     - not run
     - 2,576
     - :doc:`slice_synthesis`
   * - S2
     - ``vpu_slice``
     - 2108920, flow draft
     - placement
     - +4.4
     - 0
     - +11.5
     - not run
     - not run
     - 2,552
     - :doc:`slice_synthesis`
   * - S3
     - ``vpu_slice``
     - 81391ed
     - placement
     - +19.2
     - 0
     - +11.4
     - not run
     - not run
     - 2,557
     - :doc:`slice_synthesis`
   * - S4
     - ``vpu_slice``
     - 81391ed, trial stage
     - clock tree
     - -0.5
     - -0.7
     - +19.2 (SS), -22.9 (FF)
     - not run
     - not run
     - not read
     - :doc:`slice_clock_tree`
   * - S5
     - ``vpu_slice``
     - 73de989, trial stage
     - scan stitching
     - +11.9
     - 0
     - -3.7
     - not run
     - not run
     - not read
     - :doc:`slice_scan`
   * - S6
     - ``vpu_slice``
     - d8d851f, trial stage
     - clock tree on the stitched chains
     - +1.2
     - 0
     - +15.8 (SS)
     - not run
     - not run
     - not read
     - :doc:`slice_clock_tree`
   * - S7
     - ``vpu_slice``
     - d8d851f, trial stage
     - detailed route, extraction
     - -26.7
     - -340.6
     - +12.7 (SS)
     - 0
     - 0 (router)
     - not read
     - :doc:`slice_route`
   * - S8
     - ``vpu_slice``
     - 0bb5c5c, earlier form of its stages
     - GDS, sign-off timing, layout and decks
     - -20.5
     - -184.7
     - +0.8 (FF)
     - 0
     - 0 (router), drc pass
     - 2,801
     - :doc:`slice_signoff`
   * - S9
     - ``vpu_slice``
     - d002f99, clean clone
     - GDS, full sign-off
     - +21.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,732
     - :doc:`slice_full`
   * - T1
     - ``vpu``
     - 20cddc0, flow draft
     - placement
     - -106.3
     - -1,571
     - +14.5
     - not run
     - not run
     - 4,053
     - :doc:`top_stream_input`
   * - T2
     - ``vpu``
     - ed78e61, flow draft
     - placement
     - +0.6
     - 0
     - +21.3
     - not run
     - not run
     - 4,290
     - :doc:`top_stream_input`
   * - T3
     - ``vpu``
     - 81391ed
     - placement, trial global route
     - +3.9
     - 0
     - +18.1
     - 0
     - not run
     - 7,379
     - :doc:`top_global_route`
   * - T4
     - ``vpu``
     - d002f99, RTL of 6569438
     - clock tree, global route, trial detailed route
     - -191.7
     - -3,649
     - +13.3 (SS), +3.1 (FF) at the tree
     - 0
     - 19,052 after the router's first pass
     - not read
     - :doc:`top_first_pass`
   * - T5
     - ``vpu``
     - 319b877
     - global route inside the clock-tree stage
     - -134.6
     - -67,144
     - -197.7 (SS), -184.1 (FF)
     - 0
     - not run
     - not read
     - :doc:`top_first_pass`
   * - T6
     - ``vpu``
     - 319b877, clean clone
     - repair on global routes inside the clock-tree stage, stopped in hold repair
     - -185.8
     - -85,822
     - -169.5 (SS), -151.1 (FF)
     - 0
     - not run
     - not read
     - :doc:`top_first_pass`
   * - T7
     - ``vpu``
     - 27f6c57, trial stage
     - clock tree routed on M5 to M7, first global route
     - -555.6 (before repair)
     - not read
     - -116.0 (SS), -98.8 (FF)
     - 0
     - not run
     - not read
     - :doc:`top_first_pass`
   * - S10
     - ``vpu_slice``
     - 2bef716, clean clone
     - sign-off: PASS, 28 checks
     - +21.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,732
     - :doc:`top_second_pass`
   * - T8
     - ``vpu``
     - f630566
     - second router iteration, stopped
     - -90.6 (global routes, after repair)
     - -13,450
     - +5.1 (global routes)
     - 0
     - 12,906 after the first iteration
     - not read
     - :doc:`top_second_pass`
   * - T9
     - ``vpu``
     - f630566, clean clone
     - routed, GDS, sign-off: OPEN, 23 checks pass
     - -44.2
     - -1,520
     - -20.6 (FF)
     - 0
     - 0
     - not read
     - :doc:`top_second_pass`
   * - S11
     - ``vpu_slice``
     - 822a2d9, working build
     - sign-off: PASS, 29 checks
     - +21.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,732
     - :doc:`top_closure`
   * - T10
     - ``vpu``
     - RTL of 822a2d9, sign-off at eccfeda, working build
     - routed, GDS, sign-off (ECO stopped, see record)
     - -93.1
     - -6,417
     - -18.9 (FF)
     - 0
     - 0
     - not read
     - :doc:`top_closure`
   * - S12
     - ``vpu_slice``
     - 3ed3228, the database of S11
     - sign-off: PASS, 29 checks
     - +21.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,732
     - :doc:`top_t11`
   * - T11
     - ``vpu``
     - RTL of 6fc1e1f, flow of 3ed3228 and 0eaca95 (ECO), working build
     - routed (extracted figures); ECO stage repaired, its router did not finish in the pass
     - -43.4
     - -1,450.5
     - -31.6 (SS), -24.9 (FF)
     - 0
     - 0
     - not read
     - :doc:`top_t11`
   * - T12
     - ``vpu``
     - T11's routed database, flow of 7dc2138
     - ECO (all signal wires routed again), clock Vt trim, final, GDS; sign-off stopped with the machine
     - -35.6
     - -1,216.6
     - -1.9
     - 0
     - 0
     - not read
     - :doc:`top_t12`
   * - S13
     - ``vpu_slice``
     - 63bfbeb, empty build on a new machine
     - sign-off: PASS, 29 checks
     - +21.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,732
     - :doc:`top_t13`
   * - T13
     - ``vpu``
     - RTL of 48731cc, flow of e12a8c3, empty build
     - routed, ECO, clock Vt trim, final, sign-off (open: slack, electrical; record)
     - -24.2
     - -317.4
     - +1.3 (FF)
     - 0
     - 0
     - 4,961
     - :doc:`top_t13`
   * - R1
     - ``vpu_slice``
     - 7f43de5, clean clone, empty build (release 1.0)
     - sign-off with ``--release``: PASS, 29 checks
     - +21.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,732
     - :doc:`release_1_0`
   * - R1
     - ``vpu``
     - 7f43de5 to the final database, b8873ed from the Liberty views (release 1.0)
     - routed, ECO, clock Vt trim, final, sign-off with ``--release`` (failed: electrical, clocks, record; slack's stale row)
     - +0.04
     - 0
     - +1.8
     - 0
     - 0
     - 5,117
     - :doc:`release_1_0`
   * - T14a
     - ``vpu``
     - 9902fd8, on R1's clock Vt database
     - sign-off ECO: the router's retry in one session ended with 1,467 violations; stopped before the views
     - +2.3 (stage)
     - 0
     - +3.3 (FF, stage)
     - 0
     - 1,467
     - not read
     - :doc:`top_signoff_eco`
   * - T14
     - ``vpu``
     - 5b20452, on R1's clock Vt database
     - sign-off ECO, final, sign-off with ``--record``: FAIL on clocks only (leaf slew 94.3 ps at TT, port skew 45.91 ps)
     - +2.25
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 5,120
     - :doc:`top_signoff_eco`
   * - T14b
     - ``vpu``
     - e85e34b, on R1's clock Vt database
     - sign-off ECO with the leaf's registers moved; hold -9.0 ps at FF in the stage; stopped before the final stage
     - +2.8 (stage)
     - 0
     - -9.0 (FF, stage)
     - 0
     - 0
     - not read
     - :doc:`top_signoff_eco`
   * - T14c
     - ``vpu``
     - 755b776, on T14b's sign-off ECO database
     - clock trim, final, views, sign-off with ``--record``: PASS, 29 checks; own checks
     - +2.89
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 5,121
     - :doc:`top_signoff_eco`
   * - T14d
     - ``vpu``
     - 6049cfb, on T14b's sign-off ECO database
     - clock trim with the output guard, final, views, sign-off with ``--record``: PASS, 29 checks; own checks all pass but the clock spread
     - +2.89
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 5,121
     - :doc:`top_signoff_eco`
   * - C2
     - ``vpu_slice``
     - 4ee6f0e, clean clone, empty build
     - ``make signoff``: sign-off with ``--release``: PASS, 29 checks
     - +21.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,732
     - :doc:`top_signoff_eco`
   * - C2
     - ``vpu``
     - 4ee6f0e, clean clone, empty build
     - ``make signoff``: every stage from the RTL, sign-off with ``--release``: PASS, 30 checks; own checks all pass but the clock spread
     - +2.89
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 5,121
     - :doc:`top_signoff_eco`
   * - C3
     - ``vpu_slice``
     - b7045f2 (flow and RTL of 4ee6f0e), clean clone, empty build, new machine
     - ``make signoff``: sign-off with ``--release``: PASS, 29 checks
     - +21.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,732
     - :doc:`top_signoff_eco`
   * - C3
     - ``vpu``
     - b7045f2 (flow and RTL of 4ee6f0e), clean clone, empty build, new machine
     - ``make signoff`` and ``make view_readback``: sign-off with ``--release``: PASS, 30 checks; own checks all pass but the clock spread; view readback fails (pending)
     - +2.89
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 5,121
     - :doc:`top_signoff_eco`
   * - F1
     - both
     - 961cfb3
     - function checks
     -
     -
     -
     -
     -
     -
     - :doc:`function_checks`
   * - F2
     - ``vpu``
     - 1d07f28
     - mutants check alone, with the case for survivor 112
     -
     -
     -
     -
     -
     -
     - :doc:`function_checks`
   * - F3
     - ``vpu``
     - 48731cc
     - lock, design, bench, coverage and mutants, after the output FIFO change
     -
     -
     -
     -
     -
     -
     - :doc:`function_checks`
   * - F4
     - ``vpu``
     - 5b13cf5 (bench), against a clone of e34e655
     - lock, design, bench and mutants with a stuck bit in the BIST run: mutants 90% of all (27 of 30), 100% of control
     -
     -
     -
     -
     -
     -
     - :doc:`function_checks`
   * - V1
     - both
     - 1dbdb72 and 7573f1f, on C3's final databases
     - views of both levels written by the derated generator, ``make view_readback``: PASS at SS, FF and TT at both levels (top -8.2 to +6.3 ps, slice -1.8 to +4.0 ps)
     -
     -
     -
     -
     -
     -
     - :doc:`views`
   * - T15
     - ``vpu``
     - 06030ad with the port skew stage of bd1af9e, C3's slice and top synthesis
     - ``make signoff`` from the top's floorplan with the derated slice views and no guard at the slices' edges: sign-off fails ``record`` alone (cell area 4,944.3 against 5,120.6 recorded), every design check passes; flat timing's hold at SS -5.78 ps, clock spread 90.6 ps; the other own checks pass
     - +1.82
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 4,944
     - :doc:`views`
   * - T15r
     - ``vpu``
     - T15's final top database
     - sign-off with ``--record``: PASS, 29 checks; the moved figures written to ``runs/signoff.csv``
     - +1.82
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 4,944
     - :doc:`views`
   * - T16
     - ``vpu``
     - 56387c5, T15's sign-off ECO database
     - port skew stage with the flat input hold step, final, sign-off timing and flat timing: sign-off's timing checks pass; flat timing passes (hold at SS +4.0 ps, setup +0.1 ps)
     - +1.82
     - 0
     - +3.1 (FF)
     - 0
     - 0
     -
     - :doc:`release_1_1`
   * - R2
     - ``vpu_slice``
     - 56387c5, clean clone, empty build
     - ``make signoff`` with ``--release``: PASS, 29 checks
     - +21.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,732
     - :doc:`release_1_1`
   * - R2
     - ``vpu``
     - 56387c5, clean clone, empty build
     - ``make signoff`` with ``--release``: FAIL on electrical (one pin's slew 335.1 ps) and record (cell area); flat setup at SS -11.4 ps at ``m_axis_tvalid``; clock spread 89.3 ps; other own checks and the view readback pass; not a release
     - +3.94
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 5,127
     - :doc:`release_1_1`
   * - T17
     - ``vpu``
     - bb6f8d7 port skew stage on R2's sign-off ECO database
     - final, sign-off with ``--record``: PASS, 29 checks, figures written to ``runs/signoff.csv``; flat timing passes (setup +3.9 ps, hold +3.4 ps at SS, +0.3 ps at FF)
     - +3.98
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 5,127
     - :doc:`release_1_1`
   * - R3
     - ``vpu_slice``
     - 783e906, clean clone, empty build (release 1.1, tag ``v1.1``)
     - ``make signoff`` with ``--release``: PASS, 29 checks; view readback passes
     - +21.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,732
     - :doc:`release_1_1`
   * - R3
     - ``vpu``
     - 783e906, clean clone, empty build (release 1.1, tag ``v1.1``); the top's routing started twice after an out-of-memory kill
     - ``make signoff`` with ``--release``: PASS, 30 checks; flat timing passes (setup +3.9 ps, hold +3.4 ps at SS, +0.3 ps at FF); clock spread 89.3 ps fails ``check_targets``; other own checks and the view readback pass
     - +3.98
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 5,127
     - :doc:`release_1_1`
   * - R4
     - ``vpu_slice``
     - ed962b5's RTL, fresh clone, empty build; sign-off at f9a6db0
     - ``make signoff`` with ``--release``: PASS, 29 checks; figures equal to R3's
     - +21.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,732
     - :doc:`bist_start_r4`
   * - R4
     - ``vpu``
     - ed962b5's RTL, fresh clone, empty build; from the port skew stage on at fe9b747
     - ``make signoff`` with ``--release``: FAIL, 29 passed, ``clocks`` failed (clock slew 71.1 ps at TT at six pins); flat timing passes (setup +1.4 ps, hold +8.4 ps at SS, +3.8 ps at FF); clock spread 104.3 ps fails ``check_targets``
     - +1.53
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 5,072
     - :doc:`bist_start_r4`
   * - R5
     - ``vpu``
     - R4's databases up to the clock Vt trim; from the sign-off ECO on at 1ef13f7
     - ``make signoff`` with ``--release``: PASS, 30 checks (the slice's R4 sign-off PASS stands); flat timing passes (setup +1.4 ps, hold +9.0 ps at SS, +3.8 ps at FF); clock spread 104.3 ps fails ``check_targets``
     - +1.55
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 5,072
     - :doc:`bist_start_r4`
   * - R6
     - ``vpu``
     - R5's databases up to the sign-off ECO; from the port skew stage on at 42059fa
     - ``make signoff`` with ``--release``: PASS, 30 checks (the slice's R4 sign-off PASS stands); flat timing passes (setup +4.3 ps, hold +5.6 ps at SS, +3.8 ps at FF); clock spread 76.5 ps fails ``check_targets`` (R5 104.3 ps)
     - +4.60
     - 0
     - +2.8 (TT)
     - 0
     - 0
     - 5,072
     - :doc:`clock_spread_r6`

Cell counts
-----------

The first synthesis of each level, with the flow's script of the time, gave
these counts against the plan's estimates. ``LANES_PER_SLICE`` stays at 2,
because the slice is far below the 40,000 cells at which the plan would lower
it.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Synthesis of S3 and T3
     - Largest modules at S3 and T3
   * - ``vpu_slice``
     - 27,000
     - 20,146 (commit 2108920)
     - 20,142, with 1,715 flops and 4.0% SLVT
     - ``vpu_cmul`` 6,220 (x2), ``vpu_slice_reduce`` 616, ``vpu_march`` 478
   * - ``vpu``
     - 18,000
     - 25,887 (commit 20cddc0, slice as a black box)
     - 27,083, with 5,106 flops and 7.7% SLVT
     - ``vpu_out_fifo`` 2,555, ``vpu_reduce`` 1,915, ``vpu_wrxbar`` 1,900,
       ``vpu_seq`` 1,866

The top is about half again its estimate, mostly storage: the output FIFO, the
skid buffers, the staging rows of the ring and the trip pipeline's flops. The
locked size limit of the top (1.5 times 36,000 logic cells) is far away.
