Top closure: leaf-trimmed tree, test_mode repair and the ECO stage (T10)
=======================================================================

T9 left the top open on seven checks. Its review traced four of them to the
top's clock tree: a register spread of 90 ps at SS, the read crossbar's select
registers clocked 73 ps after the slice registers that they feed, and the
stream input's skid registers up to 49 ps after the port registers' mean.
T10 changes the tree, the repair and the RTL, and adds an ECO stage on the
routed database.

- RTL (each change with its reason in its commit): a registered BIST select
  beside the program memory and the lookup table (the write-data path from
  ``bist_active`` was in the worst list of every run from T5 to T9), and
  ``m_axis_tvalid`` and ``ring_out_valid`` closed with their domain's reset
  (two new reset cases of the bench failed on them).
- Tree: a leaf trim after the tree builder, and a balance whose points learn
  their own stage delay (``flow/cts_top.tcl``).
- Repair: ``test_mode``, which func holds at 0 by case analysis, is freed with
  the scan enable for the top's repairs (``flow/top_repair.tcl``).
- ECO: ``flow/eco_top.tcl`` on the routed database, ahead of the final stage.
- The top's stages run on 12 threads (``TOP_THREADS``); the slice's on 8.

The slice was rebuilt from its unchanged RTL in the working build (S11), with
the figures of S9 and S10.

The tree
--------

The trial tree was built on a scratch abstract of the slice's tree stage
(insertion 255.3 ps at SS, against 225.6 ps for the routed slice), from the
RTL before the two changes above. The tree builder split ``clk`` into a tree
for 57 clock gates, which it treats as macros, and one for the 1,931 ungated
registers (``clk_regs``), and the registers spread from 445.7 to 577.8 ps at
SS. The latest leaves hang in a chain on one level-4 net west of the slice
row, their arrival rising with their distance from its driver:

.. code-block:: text

   clkbuf_leaf_40_clk_regs  n= 10 mean 577.6  bbox 56-69 x 84-87   up=clkbuf_4_5__f_clk_regs
   clkbuf_leaf_34_clk_regs  n= 10 mean 569.7  bbox 55-63 x 69-72   up=clkbuf_4_5__f_clk_regs
   clkbuf_leaf_30_clk_regs  n= 10 mean 564.6  bbox 54-62 x 62-64   up=clkbuf_4_5__f_clk_regs
   ...
   clkbuf_leaf_199_clk_regs n=  8 mean 474.6  bbox 222-237 x 26-27 up=clkbuf_4_2__f_clk_regs

The leaf trim measures each leaf driver's mean register arrival at SS and puts
delay buffers ahead of the drivers that lie early of a target, the arrival
below which 98% of the registers lie; a leaf driven by a clock gate is delayed
ahead of the gate. In T10's first tree the target was taken again each round
from the padded tree, so it crept from 428.0 to 454.9 ps and added 1,781
buffers, and the balance, with one stage delay for a buffer ahead of the
whole register tree (41 ps) and one ahead of the slices' trunk, stopped with
the slices 38 ps early at SS. The second tree, which T10 routes, keeps the
first round's target and learns a stage delay for each balance point.

.. list-table::
   :header-rows: 1

   * - Tree stage (placement parasitics)
     - trial, no trim
     - T10 first tree
     - T10 second tree
   * - trim buffers
     - none
     - 1,781
     - 942
   * - top registers at SS, spread (ps)
     - 106.1
     - 30.1
     - 28.8
   * - top registers at FF, spread (ps)
     - 69.5
     - 25.6
     - 22.2
   * - slices against the port registers, SS / FF (ps)
     - -18.5 / +17.6
     - -38.4 / -1.9
     - -10.4 / +13.6
   * - setup before repair, SS (ps)
     - -264.7
     - -171.6
     - -152.7
   * - after repair, SS setup WNS / TNS (ps)
     - -40.3 / -1,689.9
     - -26.3 / -1,382.2
     - -15.2 / -626.1
   * - hold buffers of the tree stage
     - 2,697
     - 3,386
     - 2,905
   * - clock buffers
     - 830
     - 2,621
     - 1,782

Most hold buffers of the tree stage serve the scan chains' shift paths: of
the trial tree's, 1,685 drive an SI pin directly and 901 another hold buffer,
against 34 at a D pin. A trim that cut the delay count down rather than
rounding it put neighbouring leaves a whole stage apart and raised the SI
buffers to 2,016 in a scratch run, so the count is rounded. Chains ordered by
clock leaf would remove most of the rest; that is not done yet.

The ports' reference register
-----------------------------

The port budgets count from the register nearest the clock's mean arrival,
which the constraints pick as they are read. Every stage reads them at load,
before any wire is estimated, so the routing stage took a register that its
global routes put about 93 ps after the registers' mean. A trial of the
global route on T10's tree (``report_checks`` after
``estimate_parasitics -global_routing``) showed input paths from
``m_axis_tready`` at -93.8 ps, with the reference 555.0 ps into the tree and
the capturing register at 461.8 ps:

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_stream/u_stream_out/u_out_fifo/m_axis_tdata[75]$_SDFFE_PP0P_
                         555.0  555.0   clock network delay (propagated)
                         410.0  965.0 v input external delay
                               1402.2   data arrival time
                         461.8 1370.8   clock network delay (propagated)
                               -93.8   slack (VIOLATED)

Sign-off picks its reference on the extracted wires, so these misses are the
flow's own, and the routing stage's repair chased them (setup -86.2 ps after
its repair, on the same endpoints) while it passed over input hold, which a
late reference makes easy. T9's hold misses from ``s_axis_tdata`` have the
same source. The ECO stage now loads with no constraints, reads the extracted
parasitics, and then the constraints; on the routed slice its slacks then
match the slice's sign-off (setup +21.4 ps, hold +10.0 and +0.6 ps, against
+21.8, +10.1 and +0.9). The routing stage of both levels still reads them at
load: changing ``flow/route.tcl`` rebuilds the signed-off slice, so that
change waits for the next run of both levels.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Routing stage
     - T9
     - T10
   * - global route: time, overflow, wire
     - 1,097 s, none, 832,599 um
     - 594 s, none, 838,623 um
   * - global routes before repair, SS setup / hold (ps)
     - -254.0 / not recorded
     - -257.7 / -32.2
   * - after repair, SS setup WNS / TNS (ps)
     - -36.3 / -2,246
     - -89.0 / -11,719 (against the late reference, see above)
   * - repair cells on global routes
     - 1,430 hold buffers and others
     - 1,857
   * - detailed route: time, violations after each iteration
     - 6,948 s on 8 threads; 12,835, 2,012, 1,133, 40, 3, 3, 0
     - 5,310 s on 12 threads; 13,431, 1,838, 1,228, 32, 5, 2, 1, 1, 0
   * - extracted, SS setup WNS / TNS (ps), as the stage reads it
     - -44.2 / -1,520
     - -93.1 / -7,519
   * - extracted, hold SS / FF (ps), as the stage reads it
     - -40.1 / -35.0
     - -8.6 / -15.3

The worst setup path of the routed top is the program memory's march data
(``u_control/u_bist_ctrl/u_program_march/data`` into ``u_seq/u_program/u_ram``
``wd_in``, -93.1 ps), whose launching register is clocked at 568.5 ps and the
memory at 517.6 ps, with 900 ps of buffered fanout between them. The
registered BIST select took the select's own path out of the worst list; the
march data register sits in the shared ``vpu_march`` of the signed-off slice
and is left as it is.

The ECO stage
-------------

The ECO stage read the routed top with its extracted parasitics and the
constraints after them, and its repair on the extracted wires ended at setup
+3.0 ps at SS in its own estimate: 195 gates resized and 19 pins swapped for
setup, 291 and 178 hold buffers in the two hold passes, 42 buffers and 111
resizes for 128 slew and 9 capacitance misses (``test_mode``'s fanout among
them). It marked 1,336 nets to be routed again. The router's first two
iterations left 4,869 and 656 violations, and 50 minutes in, the third
stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_control/u_ring_regs/table_stage\[143\]$_DFF_P_/SI does not have access point
   detailed route stopped: DRT-1231
   Error: eco_top.tcl, 130 detailed route failed and names no routed net: DRT-1231

The stage was meant to route such a net again, but looked for the net's name
in the error, which gives none; the pin is named only in the log. The handler
now reads the pins from the stage's log, destroys their nets' wires and runs
the router again, at most twice (commit eccfeda); only its parsing of that
line has been tried. A second ECO run did not fit in this pass. T10's final
database was therefore made from the routing stage's database, by linking
``build/vpu/6_eco.odb`` to ``6_route.odb`` in the working build, so the
sign-off figures below are those of the routed top without its ECO.

.. image:: img/vpu_route_t10.png
   :alt: the routed top of run T10, supply straps hidden; the four slices are drawn as their abstracts

Sign-off of T10
---------------

``signoff run signoff/vpu.toml --record`` on T10's final database (the
routing stage's, see above) and GDS, on eight jobs, with the slice's run S11
beside it, ended ``SIGNOFF FAIL vpu (not signed off): 21 passed; failed:
crossings, power, levels; open: rtl, ir, slack, clocks, electrical``
(72 minutes). ``crossings`` and ``power`` passed and failed only on their
old pending rows, which are removed. ``levels`` failed because the RTL
changed at commit 6fc1e1f while the run was going, after the slice's run
S11::

    fail vpu_slice: build/signoff/vpu_slice/report.json says PASS, but changed since: rtl/vpu.sv, rtl/vpu_agen.sv, rtl/vpu_cmd_cdc.sv, rtl/vpu_control.sv, rtl/vpu_core_regs.sv and 1 more



.. list-table::
   :header-rows: 1

   * - Check
     - T9
     - T10
   * - slack, setup at SS
     - -44.2 ps, 107 endpoints
     - -93.1 ps, 292 of 12,045 endpoints (the program memory's march
       data); -6.4 ps from ``core_hold`` to ``m_axis_tvalid``
   * - slack, hold at SS, TT, FF
     - -17.8, -19.2, -20.6 ps
     - -14.6, -17.2, -18.9 ps (12, 22 and 62 endpoints, all from
       ``s_axis_tdata`` to the stream input's skid register)
   * - clocks
     - port skew 48.8 ps against 45.45 ps
     - port skew 34.8 ps, passes; clock skew 116.9 ps; clock slew 84.2 ps at TT against 60 ps on one register clock pin (``u_trip/ctl_group[4]``)
   * - electrical
     - slew up to 647 ps on 128 pins (``test_mode``'s fanout); 50.1 fF
     - slew up to 560 ps on 181 pins at SS (worst
       ``u_stream/place10224/A``); 48.3 fF on four pins in ``u_rdxbar``
   * - rtl
     - 30 registers unmatched, cause not read
     - the same 30; cause read and removed in the RTL after T10 (below)
   * - crossings
     - 610 crossings without an entry
     - pass, with the six entries
   * - power
     - no figure (ring at 1.3 ns)
     - pass: 120.3 mW at peak on the workload with ``ring_clk`` at 10 ns
       (102.3 mW of it in the macros, the slices among them)
   * - ir
     - no figure
     - 2.885% (VDD) and 2.689% (VSS) at peak against 2.0%, worst at the
       slices' supply pins
   * - DRC, LVS and the rest
     - pass
     - DRC (no judged marker; 103,145 markers in stock rules, not judged),
       LVS, routing, lock, size, structure, equivalence, design, bench,
       coverage (99.4% and 98.3%), gate-level simulation, mutants, placement,
       grid, macros, parasitics, corners, SDC, constrained, exceptions and
       goals pass; record wrote 20 figures

The new port path from ``core_hold`` to ``m_axis_tvalid`` comes from the
valid output that now closes with the reset; the ECO's setup repair or a
register ahead of the port takes it. The hold misses from ``s_axis_tdata``
are those of T9: the routing stage timed the ports against a reference
register 93 ps late and left them, and the ECO stage, which reads them right,
stopped in its router.

Own checks on T10
-----------------

- ``scan_shift_top``: ``SCAN_SHIFT PASS: 14 chains, 4547 edges``;
  ``scan_shift_slice``: 2 chains, 4,332 edges; ``bist_netlist``:
  ``BIST_NETLIST PASS: 18 macros, started by pin and by ring command``;
  ``reset_x`` passes.
- ``check_targets`` passes every target of both levels, both die-area goals
  among them (10,664 um2 against 10,700, and 106,663 um2 against 107,000),
  and fails the clock spread: 116.9 ps over the 11,362 registers of both
  levels at SS, against 50 ps.
- Flat timing constrains every endpoint in all four sessions. It reads func
  setup -113.2 ps at SS, hold -25.0 ps (SS) and -11.7 ps (FF), the same
  hold in shift. On the extracted wires the top's registers arrive from
  478.2 to 595.1 ps at SS and the slices' from 479.5 to 544.9 ps:

.. code-block:: text

   clock arrival at top: 4502 registers, 478.2 to 595.1 ps, spread 116.9 ps, mean 520.9 ps
   clock arrival at u_slice0: 1715 registers, 504.6 to 544.9 ps, spread 40.3 ps, mean 521.4 ps
   clock arrival at u_slice2: 1715 registers, 479.5 to 519.8 ps, spread 40.3 ps, mean 496.3 ps
   u_slice2 into setup slack -75.4 ps, u_rdxbar/y_select[6]$_SDFF_PP0_/QN -> u_slice2/y5[34]$_DFF_P_/D, launch clock 581.7 ps, capture clock 511.9 ps
   u_slice3 into setup slack -113.2 ps, u_stream/u_stream_in/issued_entry$_SDFFE_PP0P_/QN -> u_slice3/strm_wdata1[15]$_DFF_P_/D, launch clock 547.6 ps, capture clock 515.2 ps

- The IR report at 1.25 times peak was not run on T10 in this pass. The
  top's own drop at peak is already over its 2.0%.

What T10 decided
----------------

- The leaf trim works on the tree stage's placement parasitics (106 ps to
  28.8 ps) but the routed clock spreads the top's registers over 116.9 ps
  again. The trim has to be done, or done again, on parasitics of the routed
  clock: in the ECO stage on the extracted wires, as useful skew on single
  leaves ahead of the repair, with the slices' per-register arrivals from
  their own parasitics.
- Most hold buffers serve scan shift paths; chains ordered by clock leaf
  would remove them.
- The constraints must be read after the parasitics in every stage that
  repairs, the routing stage of both levels included.
- The ECO stage works up to the router, whose stop on DRT-1231 it now
  handles; it needs a run of its own on the top.
- The top's grid misses its 2.0% at peak by 0.9 points at the slices' pins;
  the workload is the signed-off one and stays.
