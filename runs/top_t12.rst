Top closure: the ECO stage to its end and the clock Vt trim (T12)
=================================================================

T12 runs the ECO stage, a new clock Vt trim stage and the final stage on
T11's routed top (``build/vpu/6_route.odb`` of T11, RTL of commit 6fc1e1f),
at commit 7dc2138. Its sign-off was started and did not end: the machine that
held the run stopped while the sign-off's timing checks were going, and its
databases and logs were lost with it. The figures below were read from the
stages' summaries and logs before the stop; none comes from a sign-off
report.

- ECO (``flow/eco_top.tcl``, commit b655bd0): every signal wire is destroyed
  before the detailed router runs, so that it starts from the global routes.
  T11's ECO router, which kept the wires of the untouched nets, stopped twice
  in its third iteration with DRT-1231 on the scan input of a flop whose
  cell, net and neighbours the ECO had not changed. The cause given in the
  stage's comment, that the access points the router gives such a pin need
  not be those its neighbours' kept wires were routed to, is reasoning; it
  was not traced in the router.
- ECO: a setup sizing pass on the longest stages that keeps a change only
  where the worst slack gains (on T11's wires, sizing without that check had
  lost 8 ps).
- Clock Vt trim (``flow/clock_vt.tcl``, commit 7dc2138), a stage between the
  ECO stage and the final stage, on the extracted wires of the ECO stage:
  the shared clock buffers whose registers all arrive early turn RVT and
  those whose registers all arrive late turn SLVT, root first, then the
  leaves; a swap stays only if setup WNS and TNS, hold at SS and FF and the
  clock slew do not worsen. No wire changes, so the extracted parasitics stay
  valid.

The ECO stage
-------------

.. list-table::
   :header-rows: 1

   * - ECO stage of T12 (``6_eco_summary.txt``)
     - Figure
   * - port reference of ``clk`` on the extracted wires
     - ``u_stream/u_stream_in/u_skid/out_data[2]``
   * - registers moved to a nearer leaf
     - 6
   * - design repair
     - 22 buffers, 21 cells resized
   * - setup repair (own estimate)
     - -43.4 to -23.0 ps: 59 resized, 3 cloned, 45 pin swaps
   * - setup sizing of the longest stages
     - 53 drivers, 30 tried, none kept
   * - hold repair at SS and FF
     - 273 and 223 buffers
   * - drivers sized up for slew
     - 69
   * - cells added by the repairs, nets changed
     - 521, 1,350
   * - signal wires destroyed before routing
     - 36,407
   * - detailed routing (12 threads)
     - 124 minutes; 12,989, 1,922, 1,294, 31, 1, 1 and 0 violations
   * - on the new wires, extracted, at SS
     - setup -47.2 ps (TNS -1,813.1 ps); hold -2.8 ps (SS), -3.3 ps (FF)
   * - slew misses
     - 22 pins, the read crossbar's lanes into the slices, up to 357 ps
       against 320 ps

T11's routing stage, for comparison, needed 114 minutes with 13,139, 2,079,
1,378, 52, 5, 5 and 0 violations: the ECO router redoes the whole route, so
the ECO stage costs as much as the routing stage.

The clock Vt trim
-----------------

.. list-table::
   :header-rows: 1

   * - ``6_clock_vt_summary.txt``, at SS
     - before
     - after
   * - setup WNS and TNS
     - -55.5 ps, -2,258.0 ps
     - -37.4 ps, -1,303.7 ps
   * - hold at SS and FF
     - +5.1 ps, +1.7 ps
     - +0.8 ps, +1.0 ps
   * - clock arrival at the top's registers
     - 499.1 to 591.6 ps (92.5 ps)
     - 515.3 to 581.4 ps (66.1 ps)

The stage swapped 625 shared buffers and none in the leaf pass, in 911
seconds. Its own timing differs from the ECO stage's summary (-47.2 ps there,
-55.5 ps here before any swap) because it reads the constraints after the
extracted parasitics, so the port reference is chosen on the extracted
clock. A trial of the leaf pass alone on T11's extracted wires had moved the
top's registers from 503.4 to 621.4 ps to 518.9 to 606.6 ps.

This is the third attempt at the clock spread over both levels, after the
tree stage's leaf trim (T10) and a trim in the ECO stage on T10's extracted
wires (not kept, see T11). The top's registers now lie within 66.1 ps at SS;
the slices' registers spread about 52 ps among themselves, so the spread over
both levels stays above the specification's 50 ps. It stays open in
``signoff/pending`` with this figure and its cause.

Why the routed clock differs from the tree stage's estimate
-----------------------------------------------------------

An own comparison of T11's clock arrivals, register by register, between the
tree stage's placement estimate and the extracted wires, gave an error of
-72.3 ps on average with a standard deviation of 20.8 ps (105.9 ps from the
first to the last register); with the global router's parasitics the error
was +7.8 ps, standard deviation 15.6 ps. No single wire resistance and
capacitance per micron made the placement estimate fit (best 0.025 kOhm/um
and 0.26 fF/um, still 22.7 ps of deviation). Two causes stand out in the
routes: the trunk was routed 1.84 times its estimated length, around the
slices on M5 and M6 and along the south edge, which accounts for about 50 ps
of the average; and the leaves were routed on M2 and M3, because the global
router takes a leaf clock net as a signal net, so the clock's layer range
does not reach it. A tree built on calibrated placement parasitics from
T11's placed database was no better at global route and added 520 delay
buffers, and was not kept.

The final stage
---------------

``final_summary.txt`` of T12: setup -35.6 ps at SS (TNS -1,216.6 ps), hold
-1.9 ps. The worst path:

.. code-block:: text

   startpoint  m_axis_tready (input, 410 ps budget from the port reference register)
   endpoint    the 128 m_axis_tdata registers of u_stream/u_stream_out/u_out_fifo
   reference register clock 558.2 ps (late), capture clock 486.3 ps (early)
   data path 427 ps from the port

About 70 ps of the miss is the 5% derate on the two unshared clock paths of
about 520 ps each, the reference register's and the capture register's; the
rest is the data path, in which ``m_axis_tready`` selects the input of all
128 data registers of the output register and of its valid flag. The fix at
the cause is in the RTL: see below.

The own checks on T12's final netlists
--------------------------------------

- Scan shift, ``make scan_shift_top scan_shift_slice``: PASS, 14 chains and
  4,512 edges; the top's chains 894, 893, 894, 893, 894 and 603 flops, the
  slice's 857 and 858.
- BIST on the final netlist, ``make bist_netlist``: PASS over all 18 macros,
  started by pin and by ring command.
- ``flat_timing``, ``check_targets``, ``ir_report``, ``reset_x`` and the
  view readback were not run on T12 before the stop.

The sign-off that did not end
-----------------------------

``signoff run signoff/vpu.toml -j 8`` on T12's final database had passed
lock, size, design, structure, equiv, bench, coverage, gatesim, placement
and mutants when the machine stopped; timing, electrical, clocks, ir, drc,
lvs, crossings, power and levels had not reported. T12 therefore has no
verdict.

.. image:: img/vpu_final_t12.png
   :alt: the final top of run T12 with the slices' layout merged in, M8 and M9 hidden

What follows from T12
---------------------

- ``m_axis_tready``: the output FIFO now has two output registers that take
  turns at the port (RTL change of this pass, with this record's worst path
  as its reason). The port's ready reaches only the shown register's valid
  flag, the turn and the credit counter; which register loads from the
  entries depends on registered state alone. The FIFO keeps eight beats: six
  entries and the two registers. The stream unit bench's rate case still
  reads 99 beats per 100 cycles on both ports.
- The ECO stage's full reroute doubles the top's routing time. With the
  routing stage, the ECO stage and the top's sign-off (72 minutes in T10),
  a clean ``make signoff`` of both levels takes longer than a working
  session of this machine; see the run that follows.
