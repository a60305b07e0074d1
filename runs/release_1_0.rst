Release 1.0: the slice's views over input slew, and the release run R1
=====================================================================

Two findings on T13's databases came before the release run: the slice's
Liberty views timed their checks at no input slew and left the slices' input
pins without a slew limit, and the ECO stage's router can keep the untouched
nets' wires only at the cost of stops. The first changed the flow (commit
7f43de5); the release run R1 then built both levels from a clean checkout at
that commit, with the top's views written at b8873ed, the release commit.

The slice's views and the slew at the slices' pins (T13)
--------------------------------------------------------

Flat timing of T13 read its worst setup path, the stream input's write data
into ``u_slice3/strm_wdata1[18]``, at -72.3 ps at SS. The same path timed at
the top against the slice's SS view read +26.2 ps. Both sessions read the
same top netlist and the sign-off's SS parasitics (``sta`` scripts in a
scratch folder, with the flat run's libraries and the top's SDC):

.. code-block:: text

   flat (both netlists)
     wire14740/Y (BUFx16f_ASAP7_75t_SL)   74.9 fF   21.7 ps slew
     u_slice3/hold3368/A                 808.3 ps slew, wire 268.2 ps
     u_slice3/hold3368/Y                 103.6 ps (a hold buffer at 808 ps of input slew)
     ... five more buffers to u_slice3/strm_wdata1[18]$_DFF_P_/D
     slack -72.3 ps
   top with the slice's view
     u_slice3/strm_wdata[18] (vpu_slice)   808.3 ps slew
     library setup time   +115.2 ps (the view's scalar check, -115.2 ps)
     slack +26.2 ps

``write_timing_model`` writes each check as one number, timed at the slew
that its session gives the input; the views were written without a driving
cell, so at no slew. The views' pins had no ``max_transition``, so neither the
top's repair nor its sign-off limited the slew there. Over the 1,392 input
pins of the four slices in T13's final top at SS: 1,065 were over 50 ps, 811
over 100 ps, 641 over 200 ps and 373 over the kit's 320 ps, up to 1,095 ps at
``u_slice0/bank_x_addr[3]``.

The same SS model written with every data input at 0, 100 and 200 ps of
slew gave these checks at ``strm_wdata[18]`` (rise, fall, in ps):

.. list-table::
   :header-rows: 1

   * - Input slew
     - Setup
     - Hold
   * - 0 ps
     - -115.2, -111.9
     - 141.6, 147.1
   * - 100 ps
     - -102.2, -92.5
     - 128.5, 127.7
   * - 200 ps
     - -97.5, -80.3
     - 123.8, 115.5

Commit 7f43de5 writes the slice's view five times a corner, at 0, 40, 80, 160
and 320 ps on every data input, and gives each setup, hold, recovery and
removal check as a table over the constrained pin's transition; each input
pin gets the kit's 320 ps as its ``max_transition``, the table's last point.
The three corners' views have 1,372 check values and 369 limited input pins
each. Read at the top with T13's netlist and parasitics, the table view gives
the path above -56.1 ps (flat: -72.3 ps; the pin's 808 ps lies beyond the
table and is now a slew violation of the top). ``repair_design`` on T13's
routed database and extracted wires, given the new views (in their first
form, with the setup checks at 320 ps only), found 395 slew and capacitance
violations, 381 of them at slice pins, and left 43 (22 at slice pins) with
296 buffers: the routing stage's repair on the global routes, and the ECO
stage's on the extracted wires, now see these pins. The top's own views are
written as before.

The ECO stage with the untouched nets' wires kept (trial on T13)
----------------------------------------------------------------

T13's ECO stage destroyed every signal wire before its router (55 minutes), and
its setup, +3.1 ps after the repairs on the extracted wires, fell back to
-24.3 ps on the new wires. The stage was run again on T13's routing database
with the wires of the untouched nets kept (now ``ECO_KEEP_WIRES=1``): the
same repairs (setup +3.1 ps in the estimate, 675 nets to route again), then
the router's iteration 0 took 15.0 minutes (1,636 violations) and iteration 1
14.4 minutes; in iteration 2 it stopped on DRT-1231::

   [ERROR DRT-1231] Pin u_rdxbar/g_word\[1\].y_word\[58\]$_DFF_P_/D does not have access point
   detailed route stopped: DRT-1231
   nets routed again after the stop: 1

The stage destroyed that net's wires and started the router again, from
iteration 0. The trial was stopped in that iteration, to free the
cores for the release run. With the wires kept, each iteration covers the
whole die and takes as long as the full reroute's, and a stop costs the
iterations before it, so the full reroute stays the default.

The release run R1
------------------

A clean clone of commit 7f43de5 with an empty ``build/`` (a link to a folder of
its own), on 15 cores, ran ``make signoff`` in three invocations; the two stops
and what each later invocation took from the ones before:

.. list-table::
   :header-rows: 1

   * - Invocation (UTC)
     - Commit
     - What it built
     - How it ended
   * - 20:25 to 20:44, ``make signoff SIGNOFF_FLAGS="--release --record"``
     - 7f43de5
     - the slice from its RTL to its views, and the top's synthesis and
       floorplan
     - the slice's sign-off refused the two flags together: ``SIGNOFF ERROR:
       CI and releases compare figures with the record; write it in a run of
       your own``
   * - 21:08 to 23:07, ``make signoff SIGNOFF_FLAGS=--release``
     - 7f43de5
     - the slice's sign-off with ``--release``, and the top from its taps to
       its final database, LEF and the first Liberty view
     - the top's views stopped: ``abstract_lib.tcl, 17 invoked "return"
       outside of a proc`` (the branch for the top's views had not been run
       before the release)
   * - 23:10 to 23:58, ``make signoff SIGNOFF_FLAGS=--release
       SIGNOFF_JOBS=12``
     - b8873ed
     - the top's Liberty views, its shift-mode SDC and layout picture, the
       top's sign-off with ``--release``, and the own checks
     - ``make signoff`` failed, as it must while a level is not signed off
       or an own check fails

Commit b8873ed puts the top's views in an ``if`` branch; its slice branch is
unchanged, and the slice's SS view written by it from R1's database is
byte-identical to R1's. For the third invocation the script's date in the
clone was set back to before the slice's views, so that ``make`` did not take
the new script as a reason to rebuild the slice's views and, behind them, the
whole top. The release is tagged ``v1.0`` at b8873ed: every file that R1 read
is that commit's, and every stage before the top's Liberty views ran the
same content at 7f43de5.

Stage runtimes (``runtimes.txt`` of each level; the slice on 8 threads, the
top on 12):

.. list-table::
   :header-rows: 1

   * - Level
     - Stages (seconds)
   * - ``vpu_slice``
     - synthesis 25, floorplan 7, taps 8, grid 8, global placement 49,
       detailed placement 16, scan 16, tree 90, routing 816, ECO 31, final
       22, LEF 9, Liberty 21, 19 and 20 (SS, TT, FF): 18 minutes
   * - ``vpu``
     - synthesis 30, floorplan 7, taps 7, grid 8, global placement 194,
       detailed placement 26, scan 29, tree 276, routing 3,448 (global
       route 186, repair on the global routes 1,103, detailed route about
       36 minutes), ECO 2,341 (detailed route 2,128), clock Vt trim 650,
       final 67, LEF 26, Liberty 38, 39 and 37: 2 hours 5 minutes
   * - sign-off
     - ``vpu_slice`` 6 minutes on 8 jobs; ``vpu`` 39 minutes on 12 jobs
       (``routing`` the longest check, 2,300 s); own checks 8 minutes

The top's flow, stage by stage (SS and FF at each stage's own parasitics):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS, FF (ps)
     - Notes
   * - tree (placement parasitics)
     - -46.2 (T13: -26.8)
     - +4.6, +3.6
     - worst ``u_control/u_reset_ctrl/core_hold`` into ``m_axis_tvalid``;
       2,875 hold buffers
   * - routing, global routes after repair
     - -41.4
     - +10.0, +5.5
     - no overflow; 932 buffers for 602 slew misses, 2,299 hold buffers
   * - routing, extracted
     - -27.1
     - +9.8, -4.1
     - 0 router violations
   * - ECO, extracted after its full reroute
     - -3.1 (T13: -24.3)
     - +10.9, -7.0
     - 345 cells (338 hold buffers), 771 nets changed, 39,648 wires
       routed again; 4 slew misses left
   * - clock Vt trim
     - 0.0
     - +0.4, +1.8
     - top registers 461.1 to 623.4 ps before, 475.1 to 594.2 ps after
   * - sign-off (``--release``)
     - +0.04
     - met at SS, TT and FF (worst +1.8 ps)
     - setup worst ``u_control/program_bist_select`` into the program
       memory's ``wd_in[99]``

Sign-off of the slice (``signoff run signoff/vpu_slice.toml -j 8
--release``)::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal S13's and the record's: setup +21.8 ps, hold +0.9 ps, drop
0.386% (VDD) and 0.344% (VSS), 22,722 placed cells, 21.29 mW.

Sign-off of the top (``signoff run signoff/vpu.toml -j 12 --release``)::

   FAIL  electrical   7 of 13 items passed, 1241 s
           fail slew/func/SS: 4 pins over; worst u_slice3/ctl_index[1] 0.4295 ns (at most 0.32), u_slice3/ctl_index[2] 0.4295 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 1242 s
           fail pending/*: nothing fails under the pending row vpu:slack: remove the row
   FAIL  clocks       14 of 16 items passed, 1563 s
           fail slew/func/TT: 85.472 ps (at most 60), u_trip/front[0][104]$_DFF_P_/CLK; 5 of 5073 pins over
   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 5116.6, recorded as 4961.3 (within 99.2)
           fail setup_slack_ns: 4.1e-05, recorded as -0.024205 (within 0.0182)
   SIGNOFF FAIL vpu (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every timing item of the slack check passes: setup +0.04 ps at SS, hold
+1.8 ps, and every port check; the check fails only on the pending row
``vpu:slack`` that T13 left, which the release run found with nothing under
it. The electrical misses are slice input pins, which the top checks from R1
on (T13 had 373 of them over 320 ps, unseen); capacitance and port buffers
pass, ``scan_in[8]`` included. The clock slew miss is one leaf at TT. The
record fails on figures that R1 moved. Everything else passes: the drop at
peak (1.042% VDD, 1.025% VSS against 2.0%), power (121.8 mW), DRC, LVS,
routing, crossings, rtl, levels, port skew (45.29 ps at SS against 45.45 ps)
and the die-area goal.

Own checks in the same ``make signoff``::

   reset_x 0
   scan_shift_slice 0
   scan_shift_top 0
   bist_netlist 0
   flat_timing 2
   check_targets 2
   ir_report 0

- ``reset_x``, ``scan_shift_top`` (14 chains, 4,512 edges),
  ``scan_shift_slice`` (2 chains, 4,332 edges) and ``bist_netlist`` (18
  macros, started by pin and by ring command) pass on R1's final netlists.
- ``flat_timing`` fails at SS: func setup -12.4 ps (T13: -72.3 ps), the
  stream input's write data into ``u_slice3/strm_wdata1[16]``, -10.8 ps into
  ``u_slice2``, -6.0 ps from ``u_slice0``'s reduction output into
  ``u_reduce``; hold -8.0 ps in func and shift (T13: -4.4 ps). FF passes in
  both modes (hold +1.8 ps). The slices' input checks, now read over slew at
  the top, moved flat and view-based timing closer together.
- ``check_targets`` fails on the clock spread only: 119.1 ps over the 11,330
  registers of both levels at SS (475.1 to 594.2 ps), against 50 ps; each
  slice's insertion lies within 45.5 ps of the top's registers, and both
  die-area goals pass (10,664 and 106,663 um2).
- ``ir_report`` passes: at 1.25 times peak the worst rail is VDD at
  ``u_slice1``, 1.707% against 3% (the top's 0.980% there plus the slice's
  0.386%), VSS 1.599% at ``u_slice2``; the top alone 1.303% and 1.281%.

``make view_readback`` (3 threads) on R1's views fails at SS, TT and FF as on
T13's, for the same reasons (no OCV derate in the views, one path in each
clock-to-output arc, the reference register's credit lost at the boundary):
at SS, setup +45.3 ps (``m_axis_tready``) and -57.6 ps (``scan_out[9]``),
hold +147.5 ps (``m_axis_tdata[32]``); 471 ports optimistic and 5
pessimistic beyond the bound. ``make handoff_manifest RUN=R1`` listed 20
files, 7 of them marked as estimates; it ran in the clone after commit 54dbd45,
which changes only ``signoff/pending`` after b8873ed.

The record of R1's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~

A release run may not write the record, so after R1 and with the pending rows
of commit 54dbd45 (slack's row removed, rows for electrical and clocks),
``signoff run signoff/vpu.toml -j 12 --record --out
build/signoff_record/vpu`` judged R1's final top again (23:59 to 00:37 UTC)::

   OPEN  electrical   7 of 13 items passed, 1105 s
   PASS  slack        36 of 36 items passed, 1106 s
   OPEN  clocks       14 of 16 items passed, 1620 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vpu (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the release run's (setup +0.04 ps, hold +1.8 ps, 5,116.6
um2 of cells, 121.8 mW), and ``runs/signoff.csv`` now holds them.

The clock slew miss
~~~~~~~~~~~~~~~~~~~

Read from R1's final database and its extraction at TT: the leaf net
``clknet_leaf_75_clk_regs`` is driven by a ``BUFx8_ASAP7_75t_SL`` whose output
slew is 32.0 ps, and its five registers, 8 to 13 um from it, see 79.2 to
85.5 ps; the leaf buffer's input has 178.6 ps from
``clkbuf_4_3__f_clk_regs`` (``BUFx12``, fanout 11). ``report_net`` gives the
net 20.5 fF of wire for pins that lie within 22 by 7 um (about 6 fF of wire
would be usual there), so its route takes a long detour; why the router took
it is not yet found.

The top's layout
~~~~~~~~~~~~~~~~

.. image:: img/vpu_layout.png

R1's final top, drawn from its GDS with the slices' own layout merged in and
M8 and M9 hidden (``make layout_picture``).
