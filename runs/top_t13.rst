Both levels rebuilt from an empty build on a new machine (S13, T13)
===================================================================

The machine that held T12's databases was replaced, so both levels were built
again from the committed files into an empty ``build/``. The slice's RTL is
that of S11 and S12; the top's is that of commit 48731cc, whose output FIFO
has two output registers that take turns at the port (the cause of T12's
worst setup path, see :doc:`top_t12`). The top's routing stage repairs on the
global routes 15% below the slew limit (commit e12a8c3).

S13: the slice from an empty build
----------------------------------

``make signoff_slice NUM_THREADS=8 SIGNOFF_JOBS=6`` at commit 63bfbeb, with
the sign-off started after commit 48731cc (the slice's bench runs in the
top's testbench, so it reads the new output FIFO).

.. list-table::
   :header-rows: 1

   * - Slice stage (``build/vpu_slice/runtimes.txt``)
     - Seconds
   * - synthesis, floorplan, taps, grid
     - 29, 10, 8, 9
   * - global and detailed placement, scan
     - 46, 17, 14
   * - clock tree
     - 85
   * - routing (detailed router on 8 threads)
     - 1,056
   * - ECO, final
     - 40, 36
   * - LEF and Liberty at SS, TT and FF
     - 12, 23, 23, 24
   * - whole flow
     - 1,432 (24 minutes)

The routing stage's summary: no global overflow; setup -18.3 ps at SS on the
global routes, +13.8 ps after its repair (117 cells); 0 router violations;
on the extracted wires setup +7.1 ps (SS), hold +20.9 ps (SS) and +7.7 ps
(FF). The sign-off took 11 minutes on six jobs:

.. code-block:: text

   SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=20142 die_area_um2=10664 core_area_um2=10196 cell_area_um2=2731.6
   wire_length_um=1.3266e+05 power_mw=21.292 period_ns=0.909 setup_slack_ns=0.021775
   hold_slack_ns=0.000889 timed_endpoints=8094

Every figure equals the slice's recorded figures in ``runs/signoff.csv``
(setup +21.8 ps, hold +0.9 ps, wire 132,663 um, 21.29 mW, 8,094 timed
endpoints), and the drop is again 0.386% (VDD) and 0.344% (VSS) against 0.4%:
the slice rebuilds from the committed files to the same figures on a new
machine at eight threads.

T13: the top from an empty build
--------------------------------

``make top_final top_views bump_map TOP_ECO=0`` at commit e12a8c3 (RTL of
48731cc) built the top to its final database without the ECO stage, as a
fallback that leaves time for a sign-off in the same session; the ECO stage
ran beside it on a copy of the routed database (``make TOP_DIR=build/vpu_eco
... build/vpu_eco/6_eco.odb``), and the final database that was signed off
is the one after it (below). The top's stages ran on 12 threads.

.. list-table::
   :header-rows: 1

   * - Top stage (``build/vpu/runtimes.txt``)
     - Seconds
   * - synthesis, floorplan, taps, grid
     - 29, 11, 12, 12
   * - global and detailed placement, scan
     - 171, 47, 61
   * - clock tree
     - 458
   * - routing: global route, repair on the global routes, detailed route,
       extraction
     - 5,512: 270, 1,559, 3,508, 90
   * - clock Vt trim on the routing stage's database, final
     - 1,096, 117
   * - LEF, Liberty at SS, TT and FF
     - 40, 58, 60, 64

The tree stage, built by the current ``flow/cts_top.tcl`` (T11 and T12 took
T10's tree), trimmed the top's registers to 421.2 to 440.9 ps at SS on
placement parasitics in three rounds, with 1,129 trim buffers and 2,952 hold
buffers; setup -26.8 ps and hold +9.5 ps (SS) and +4.0 ps (FF) after its
repair.

The global router needed 12 of its extra iterations and ended without
overflow. Read again on the global routes, the constraints put setup at
-270.0 ps before the repair; the repair inserted 564 buffers for 536 slew
misses (15% below the limit), 123 for setup and 1,913 for hold, and left
setup at -44.2 ps, hold +11.2 ps (SS) and +2.8 ps (FF). The detailed router
took 58 minutes on 12 threads (T11: 114 minutes) with 12,897 violations after
its first iteration and none at the end.

.. list-table::
   :header-rows: 1

   * - Routing stage, extracted, at SS unless named
     - T11
     - T13
   * - setup WNS, TNS
     - -43.4 ps, -1,450.5 ps
     - -27.7 ps, -448.5 ps
   * - hold at SS and FF
     - -31.6 ps, -24.9 ps
     - -12.6 ps, -10.4 ps
   * - worst setup path
     - ``m_axis_tready`` to the output FIFO's ``m_axis_tdata`` registers
     - ``u_trip/write_ztype[1]`` to ``u_wrxbar/bank_z_data[99]``
   * - cells added on the global routes
     - not recorded
     - 2,602

``m_axis_tready`` no longer appears among the worst paths: the change of
commit 48731cc removed T12's worst path. The five worst paths on the extracted
wires are internal and lie between -21.5 and -27.7 ps: the trip pipeline's Z
type into the write crossbar, the drain length into the stream's write
enable, the read crossbar's select into ``u_slice3/lane_x[2]`` (an OR4x2
driving 48.2 fF over the slice, slew 391 ps), a slice's reduction output into
``u_reduce``, and ``bist_active`` into the stream input's ready register.

Without the ECO stage, the clock Vt trim (910 shared buffers swapped) moved
the top's registers from 483.9 to 632.2 ps to 499.9 to 596.5 ps at SS, setup
-27.7 to -27.6 ps (TNS -438.5 to -304.6 ps) and hold to +0.1 ps (SS) and
+0.2 ps (FF) in its own timing; the final stage read setup -27.6 ps and hold
-4.6 ps.

The ECO stage
-------------

The ECO stage ran on a copy of the routing stage's database and parasitics,
on 12 threads beside the stages above, in 61 minutes: 2 minutes of repair and
the rest in the detailed router, which started again from the global routes
with all 38,454 signal wires destroyed (12,825 violations after its first
iteration, none at the end).

.. list-table::
   :header-rows: 1

   * - ``6_eco_summary.txt`` of T13, at SS unless named
     - Before (routing stage's wires)
     - After (new wires, extracted)
   * - setup WNS, TNS
     - -27.7 ps, -438.5 ps
     - -24.3 ps, -350.1 ps
   * - hold at SS and FF
     - +3.9 ps, -3.0 ps
     - +5.7 ps, +3.0 ps
   * - slew and capacitance misses
     - 13 and 1
     - 6 and 1

Its repair ended at setup +3.1 ps in its own estimate (52 cells resized, 4
pin swaps), with 255 hold buffers and 3 slew buffers, and moved 8 registers
to a nearer leaf. On the new wires setup fell back to -24.3 ps: the repair
timed the routing stage's wires, and the router, starting from the global
routes, laid every net again. The clock Vt trim then swapped 880 shared
buffers: the top's registers from 483.6 to 632.0 ps to 499.5 to 590.6 ps at
SS, setup -24.2 ps (TNS -317.4 ps), hold +0.2 ps (SS) and +1.3 ps (FF) in its
own timing. The final stage read setup -24.2 ps and hold -4.8 ps. The final
database, GDS and views of the ECO branch were copied into ``build/vpu`` for
the sign-off.

.. image:: img/vpu_final_t13.png
   :alt: the final top of run T13 with the slices' layout merged in, M8 and M9 hidden

Sign-off of T13
---------------

``signoff run signoff/vpu.toml -j 8`` on T13's final database, with S13's
report beside it, in about 72 minutes, ended ``SIGNOFF FAIL vpu (not signed
off): 27 passed; failed: record; open: slack, electrical``. The record check
failed on four figures that moved from those recorded at T10 (setup -24.2
against -93.1 ps, hold +1.3 against -18.9 ps, cell area 4,961.3 against
4,813.4 um2, excepted endpoints 1,304 against 1,416). A second whole run,
``signoff run signoff/vpu.toml -j 8 --record``, wrote the 20 figures to
``runs/signoff.csv`` and ended ``SIGNOFF OPEN vpu (not signed off): 27
passed; open: slack, electrical``, with the same items.

.. code-block:: text

   PASS  lock, size, structure, equiv, design, bench, coverage, gatesim, rtl, mutants,
         lvs, crossings, grid, placement, macros, drc, parasitics, corners, power,
         exceptions, clocks, constrained, sdc, ir, ...
   OPEN  electrical   4 of 13 items passed
         fail slew/func/SS: 6 pins over; worst u_reduce/_2066_/A 0.345 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst u_rdxbar/g_lane[6].u_x/_156_/Y 51.78 fF (at most 46.08)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.024205 ns (at least 0), u_slice0/red_re[2] to u_reduce/tree_re[11]; 26 of 11979 endpoints miss

The drop at peak passes for the first time at the top: 7.26 mV (1.037%) on
VDD at the program memory and 7.16 mV (1.023%) on VSS at the lookup table,
against 2.0%, where T10 read 2.885% and 2.689%. The own estimate of this grid
on T10's cells (1.033% and 1.022%, see :doc:`top_t11`) agrees with it. The
rtl check proves all 5,049 registers' next states equal to the RTL, the
clocks check passes every item, and the levels check reads S13's report, so
the rows ``vpu:rtl``, ``vpu:ir``, ``vpu:clocks`` and ``vpu:levels`` left
``signoff/pending``. A partial run on the database without the ECO stage had
shown the same for ir, rtl, levels and clocks beforehand.

``scan_in[8]`` reaches the first flop of the top's chain 8 without a port
buffer: the chains are stitched after ``buffer_ports``. The scan stage puts a
buffer at each scan input from commit 8cccccb; the chain check passes with it
on T13's placed database, but no routed top has it yet.

The own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check on T13's final netlists and parasitics
     - Result
   * - ``reset_x``
     - PASS
   * - ``scan_shift_slice``, ``scan_shift_top``
     - PASS: 2 chains (857 and 858 flops); 14 chains and 4,512 edges (the
       slices' eight, five of 894 flops and one of 603)
   * - ``bist_netlist``
     - PASS: 18 macros, started by pin and by ring command
   * - ``flat_timing``
     - FAIL: func setup -72.3 ps at SS (TNS -1,621.9 ps), hold -4.4 ps (SS)
       and -0.2 ps (FF), the same in shift; every endpoint constrained
   * - ``check_targets``
     - FAIL on the clock spread only: 99.0 ps over the 11,330 registers of
       both levels at SS (491.6 to 590.6 ps) against 50 ps
   * - ``ir_report``
     - PASS: at 1.25 times peak, worst VDD 1.704% at ``u_slice1`` (the top's
       0.977% there plus the slice's 0.386%, times 1.25), worst VSS 1.595%
       at ``u_slice2``, the top alone 1.296% and 1.279%, against 3%

``make view_readback`` on T13's views (SS, FF, TT; 3 threads) timed all 365
ports in OpenSTA and OpenROAD and failed at each corner as on T10's views (SS:
470 ports optimistic beyond the bound, 8 pessimistic): setup up to +42.5 ps
at ``m_axis_tready`` and -59.6 ps at ``scan_out[8]``, hold up to +168.5 ps at
``m_axis_tdata[56]``, whose two output registers reach the port through a
select whose shorter path the view drops. ``make view_readback_bad`` rejected
a view without the setup arc of ``rst_n``, so the check still fails on a bad
input after its output capture moved to ``scripts/capture.tcl``.

The flat run's worst path is the stream input's write data across the die,
``u_stream/u_stream_in/issued_entry`` into ``u_slice3/strm_wdata1[18]``
(-72.3 ps; -41.3 ps into ``u_slice2``). The top's sign-off times it against
the slice's Liberty view, where it is not among the worst paths. The slices' registers spread 40.3 ps
among themselves and the top's 91.1 ps; the slices' means lie 508.4 to 528.5
ps, within the top's range.

After the checks, a ``make layout_picture`` in the working build found the
scan stage newer than its database and began to rebuild the top from the scan
stage. It was stopped in the routing stage; it had rewritten ``4_scan.odb``,
``4_scan_chains.txt`` and ``5_cts.odb`` of the working build, not the final
database, GDS or views that the sign-off and the own checks had read. The
picture was then drawn by ``scripts/gds_picture.py`` directly.
