Top's second pass: spread strip, clock on M5 to M7, routed (T8, T9)
===================================================================

The first pass (T4 to T7, :doc:`top_first_pass`) stopped in the clock-tree
stage: its repair on global routes stalled on 3,475 hold misses, and a trial
router pass left 19,052 violations, mostly on M2 in the strip. This pass
changed four things, each from a finding of that record:

- Placement density 0.35 in place of 0.60 (commit 2bef716). The top's middle
  region holds 3,000 um2 of logic in 17,700 um2 of free area; at 0.60 the
  placer packed it into a blob at the strip's centre.
- The clock tree is built for M5 wires (``set_wire_rc -clock -layer M5``),
  with ``-balance_levels``, and the clock nets route on M5 to M7
  (``flow/route_vpu.tcl``), as the T7 trial did.
- The tree stage repairs on placement parasitics, as the slice's does; the
  repair on global routes is left to the routing stage.
- M2's global-route adjustment is 0.35, against 0.25 on M3 to M7 (commit
  f630566). In scratch trials of the global router alone, 0.5 on a tree of
  the earlier, denser placement still overflowed after 14 of the router's
  extra iterations, when it was stopped; on T8's placement, before its tree,
  0.35 ended without overflow after seven extra iterations and 0.25 after
  six.

The RTL is that of commit 57b96e9, as in T5 to T7, and the slice that of run
S10, which repeats S9 (``SIGNOFF PASS vpu_slice: 28 passed``, setup +21.8 ps
and hold +0.9 ps as in S9).

T8 ran the top's stages in the working build, on six threads, with the slice
views of that build (from an earlier slice run than S9, insertion 229.5 ps at
SS and 144.2 ps at FF). T9 is the top of ``make signoff`` from a clean clone
at commit f630566 (the commits after it change only sign-off files, the flat
timing script, a comment and documents), on eight threads, after the clone's slice S10.

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - T8
     - T9
   * - tree, before repair, SS setup / hold
     - -192.9 / -90.7
     - -240.7 / -88.7
   * - tree, after repair, SS setup / hold
     - -42.7 / +7.6
     - -6.8 / +4.8
   * - tree, after repair, FF setup / hold
     - +137.4 / +3.3
     - +160.0 / +3.0
   * - register clock spread SS / FF
     - 105.5 / 71.8
     - 90.1 / 64.2
   * - slices against the port registers, SS / FF
     - -16.5 to -17.0 / +10.4 to +10.9
     - -14.0 to -14.6 / +11.2 to +11.7
   * - hold buffers of the tree stage
     - 2,678
     - 2,689
   * - global route: extra iterations, overflow, wire
     - 14, none, 859,946 um
     - 34, none, 832,599 um
   * - global routes, before repair, SS setup
     - -259.1 (``u_slice3/strm_wdata[25]``)
     - -254.0 (``u_seq/u_program/u_ram/wd_in[77]``)
   * - after setup repair, SS setup (TNS, endpoints)
     - -90.6 (-13,450, 463)
     - -36.3 (-2,246, 195)
   * - hold repair on global routes
     - 816 endpoints from -101.3, 1,274 buffers
     - 637 endpoints, then 193 at the ports, 1,430 buffers
   * - repair on global routes, runtime
     - 1,231 s
     - 1,370 s

The tree stage took 669 s in T9 (T5 had not finished its hold repair after
25 minutes). The slices' branch needed three delay buffers ahead of the
register tree in both runs: the register tree built for M5 is about 67 ps
faster than the one built for M2 and M3.

T8's first router iteration (six threads, beside T9) took 39 minutes and left
12,906 violations against T4's 19,052, still mostly on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     85      0    109      0    107      0      7      0
   EOL                  0    742      0    102      0     92      0      9      0     17      0      0
   Metal Spacing       24    305      0    636      0    236      0     81      0    151      0      3
   Recheck              2   1501      0    998      0    573      0    229      0     99      0     20
   Short                0   1042     32    229      7    284     26    100     26    267      5      1
   eolKeepOut           0   3819      0    390      0    448      0     48      0     54      0      0

T8 was stopped in its second router iteration (9,622 violations at 30%), when
both runs' routers together used 37 of the machine's 47 GB, so that T9 had the
machine to itself.

T9's router, on eight threads, took 116 minutes (6,948 s) and ended with no
violations. The violations after each iteration were 12,835, 2,012, 1,133,
40, 3, 3 and 0: the first two iterations took 38 minutes each and the last
four a few minutes together. Detailed routing put 748,461 um of wire down. The
global route took 1,097 s, of which most went to 34 of the router's 50 extra
iterations before its overflow reached zero; the spread placement leaves that
margin thin.

.. image:: img/vpu_route.png
   :alt: the routed top of run T9, supply straps hidden; the four slices are drawn as their abstracts

On the extracted routes (one set of extraction rules for both corners, the
flow's own report), T9 reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - SS
     - -44.2 / -1,520.1
     - -40.1 / -658.4
   * - FF
     - +175.6 / 0
     - -35.0 / -1,191.4

The worst setup paths are the command crossing from ``ring_clk`` into
``clk`` (``u_control/u_cmd_cdc/core_row_data[109]``, a ``set_max_delay``
path, -44.2 ps), and ``bist_active`` and the program memory's march data into
the program memory's write data (-41.4 and -41.3 ps). The hold misses are the
stream input's skid register (``u_stream/u_stream_in/u_skid/skid_data``, -40.1
ps at SS and -35.0 ps at FF), whose data comes from the ``s_axis_tdata``
ports: the port pass of the hold repair had left them at +3.0 ps on the
global routes. The top has no ECO stage yet; the slice's (``flow/eco.tcl``)
swaps Vt only, which cannot mend hold.

Sign-off of T9
--------------

``signoff run signoff/vpu.toml --record`` on T9's final database and GDS
(``make`` in the clean clone, 52 minutes on eight jobs) ended ``SIGNOFF FAIL
vpu``: 7 checks passed, 7 were open on their pending rows, and 17 failed
only because their pending rows, written before the top had a final
database, no longer had anything to hold. ``signoff/pending`` now lists the
seven open checks alone (commit 973f445). ``make signoff`` in the same clone
then ran the top's sign-off again on the same build (53 minutes) and the own
checks: ``SIGNOFF OPEN vpu (not signed off): 23 passed; open: rtl, crossings,
power, ir, slack, clocks, electrical``, with ``record`` passing against the
figures that the first run wrote.

.. list-table::
   :header-rows: 1

   * - Check
     - T9
   * - lock, design, bench, coverage, mutants, size, goals
     - pass (coverage 99.3% of lines and 98.2% of branches; mutants 86.7% of
       all and 95% of control)
   * - gatesim, equiv, structure, placement, macros, grid, routing, drc,
       lvs, corners, parasitics, sdc, constrained, exceptions, levels
     - nothing failed but the stale pending row (DRC: no judged marker,
       100,769 markers in 15 stock rules not judged, on 219 of 1,092
       windows; the router left no violation)
   * - antenna
     - the kit has no antenna rules
   * - record
     - 19 figures written to ``runs/signoff.csv``
   * - slack
     - setup -44.2 ps at SS (107 of 12,041 endpoints), +117.1 at TT, +173.2
       at FF; hold -17.8, -19.2 and -20.6 ps at SS, TT and FF (12, 16 and 28
       endpoints, all from ``s_axis_tdata`` to the stream input's skid
       register); shift setup +4.36 ns at SS
   * - clocks
     - port skew 48.8 ps against 45.45 ps at SS (50 of 418 port registers);
       mean latency 498 ps at SS, skew 141 ps, clock slew 58 ps
   * - electrical
     - slew up to 647 ps at SS against 320 ps on 128 pins behind the core
       reset synchroniser; 50.1 fF against 46.08 fF on one pin in
       ``u_rdxbar``
   * - rtl
     - 30 RTL registers without a register of their name in the final
       netlist (the address generators' ``addr[6:0]``, two generators'
       ``slice_en``, the ring node's ``ready_register``); cause not yet read
   * - crossings
     - 610 crossings between ``clk`` and ``ring_clk`` without a
       ``[[crossing]]`` entry
   * - power, ir
     - the workload runs ``ring_clk`` at 1.3 ns, faster than the 10 ns at
       which the mode signs it off, so no power figure and no drop

The top is 516.40 x 206.55 um (2.5:1), 50.0% utilised, with 35,045 placed
cells at its own level (101,202 over all levels) and 748,462 um of wire.

The own checks on T9's final netlists and sign-off outputs:

- the scan shift simulation passes through all 14 chains (4,542 edges), and
  BIST passes over all 18 macros;
- ``scripts/check_targets.tcl`` passes every target of both levels: the top
  2.500:1, channels 11.66 um, 369 of 369 pins on their edges, macro
  orientations, no net above its layers, SLVT 3,224 of 35,045 cells (9.2%),
  the bump array (10 by 4 at 50 um, alternating, a pin beside each bump),
  and each slice's insertion (top 264.2 to 276.5 ps, slice 225.6 ps) within
  -8.4 to +3.9 ps of the top's register mean of 498.2 ps;
- flat timing of both levels' netlists with each level's parasitics, func at
  SS: setup -93.6 ps, TNS -3,978.6 ps, hold -20.9 ps. The worst paths enter
  the slices from the read crossbar's select registers
  (``u_rdxbar/x_select[0]`` to ``u_slice3/x5[2]``), launched at 564.6 ps
  and captured at 491.9 ps: the top's tree clocks those registers 73 ps after
  the slices' registers that they feed, which the slice's view, with one
  insertion delay for all its registers, hides from the top's own run
  (setup -44.2 ps there);
- the other sessions of flat timing read hold -7.1 ps in func at FF, and
  -0.1 ps (SS) and -4.5 ps (FF) in shift, where 11,642 endpoints are
  unconstrained and fail the session too;
- the IR report at 1.25 times peak stops with ``IR FAIL``, since the top's
  IR check has no result.

The summary of ``make signoff`` (``build/signoff_summary/status.txt``) reads
``reset_x``, both scan shift simulations, ``bist_netlist`` and
``check_targets`` at 0, ``flat_timing`` and ``ir_report`` at 2, the slice
``PASS`` and the top ``OPEN``, and the target ends with an error.

Open, each in ``signoff/pending``: an ECO stage for the top (hold at the
stream input, the reset synchroniser's fanout, the last setup paths), the
clock tree's late branch at the stream input's skid registers, the
``[[crossing]]`` entries, a ``ring_clk`` period for the workload, and the
cause of the 30 unmatched registers. ``bist_active`` gives a setup path into
the program memory's write data in every run from T5 to T9; a registered copy
beside each memory is the first RTL change that this record asks for.
