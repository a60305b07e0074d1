Own checks seen failing
=======================

Each check that the project writes was run once on a bad input, as follows.
The bad inputs were scratch copies in the build folder and are not committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - the placed slice with one bank turned to R180
     - ``FAIL orientation R180, expected MY``, exit 1
   * - ``flow/ci_checks.tcl``
     - an SDC naming a port that does not exist
     - ``FAIL sdc: [WARNING STA-0366] port 'no_such_port' not found``, exit 1
   * - ``scripts/reset_x.sh``
     - the RTL with the output FIFO's reset of ``m_axis_tvalid`` and
       ``m_axis_tlast`` removed
     - ``RESET_X FAIL 3882 errors``, exit 1; also a missing tool, a missing
       file and a compile error, each ``RESET_X FAIL``, exit 1
   * - ``tb/vpu_tb.sv``
     - copies of the design with a flipped data bit, a dropped ``tlast``,
       ready high during reset, a changed write answer on the ring, and
       ``mbist_fail`` raised
     - each run failed with ``BENCH FAIL``
   * - ``tests/unit/periph/stream_tb.sv``
     - ten mutated copies of the stream RTL (among them ``fill_started``
       ignoring the skid buffer, no discard after a core reset, the fill
       ending at 511 beats)
     - each failed at least one of seeds 1 to 3
   * - ``tests/unit/slice/``
     - eight planted faults in the slice RTL
     - eight caught
   * - ``model/test_model.py``
     - eight faults planted in a copy of the model (rounding, tie rule, zero
       bit, map, lookup index, skip, beat order)
     - each caught
   * - ``scripts/flat_timing.tcl``
     - a missing slice SPEF; a top SPEF of names from another design
       (``tests/cases/checks/foreign.spef``); the top's netlist linked in
       place of the slice's
     - ``FAIL slice parasitics ... is missing``; ``FAIL parasitics of top
       annotate nothing``; ``FAIL 4 cells without a library cell``, each
       exit 1
   * - ``scripts/check_targets.tcl``
     - placed tops changed by ``tests/cases/checks/bad_inputs.tcl``: one
       stream-in pin moved off the west edge, a wire on M8, a bump file with
       equal neighbours; a missing SPEF
     - ``FAIL 362 of 363 signal pins on their edge``; ``FAIL 1 nets above
       their layers``; ``FAIL 3 pairs of neighbouring bumps on the same
       net``; ``FAIL parasitics ... is missing``, each exit 1
   * - ``scripts/ir_report.py``
     - a missing sign-off report; a database changed after the report
     - ``IR FAIL no sign-off report``; ``IR FAIL ... has changed since ...
       report.json was made``, each exit 1
   * - ``scripts/flat_timing.tcl``, shift mode and spread
     - a kit library copy with one clock gate's arc condition already
       removed; an FF session given the SS parasitics; a func SDC copy that
       holds one clock gate shut
     - ``19 conditional arcs in 10 clock gates``; the SPEF corner refused;
       ``64 of 11966 registers without a clock arrival, so no clock
       spread``, no spread file written, each exit 1
   * - ``scripts/check_targets.tcl``, die area and spread
     - limits copies with a goal of 10,000 um2 (slice) and 100,000 um2 (top),
       with no goal, or missing; a missing spread file, and spread files
       with a slice row removed, a garbled number, the FF corner or an older
       date
     - each ``FAIL``, exit 1
   * - ``scripts/ir_report.py`` (``make ir_report_cases``)
     - hand-made reports in ``tests/cases/ir_report``: a top whose ir check
       has no result, no drop for VSS, an unread VSS item, a database changed
       after its report, a slice whose own drop takes its instances over 3%
     - each ``IR FAIL`` with its reason, exit 1; the well-formed pair passes
   * - ``scripts/manifest.py``
     - a hand-off folder with one Liberty view removed, the bump map moved
       away, an empty IR report, an IR report with no verdict line
     - each exit 1, with the missing file named
   * - ``scripts/scan_shift.sh`` (``make scan_shift_bad``)
     - a chain report with chain 1 one flop longer; a netlist whose chains 0
       and 1 trade their first scan input; a missing chain report
     - ``ERROR chain 1: the output matches a chain of 858 flops with scan_out
       true, expected 859 and true``; ``the output matches no chain length
       up to 3402``; ``SCAN_SHIFT FAIL: missing``, each exit 1
   * - ``scripts/bist_netlist.sh`` (``make bist_netlist_bad``)
     - bank models with bit 37 of row 100 stuck at 1; a table model with
       bit 200 of row 17 stuck at 0 (``tests/cases/bist_stuck_bit``)
     - ``mbist_fail 1111``; ``ERROR BIST_FAIL bit 17: table failed``, each
       ``BIST_NETLIST FAIL``, exit 1

In T9 its shift sessions left 11,642 endpoints unconstrained: OpenSTA drops
the ASAP7 clock gate's rising CLK-to-GCLK arc while a falling arc's
condition holds, and shift holds the gates' SE at 1, so every register
behind a gate had no clock. The sessions now read copies of the corner's
sequential libraries with those conditions removed; on the slice alone the
shift sessions then match its sign-off, with no endpoint unconstrained.

Its first run on real inputs, T9's sign-off outputs, failed on 1,191 drivers
without parasitics: the output pins of the clock tree's dummy loads
(``clkload*``), which have no net and so nothing to annotate. The check now
leaves out output pins with no net and says how many; a driver whose net has
no parasitics still fails it.

A weakness found this way: ``scripts/reset_x.sh`` passed a copy in which the
ring node's ready register lost its reset, because the register's next value
is already known during the reset. The reset simulation finds only resets
whose loss leaves an unknown value at an output.

Weaknesses of the netlist simulations: they run without delays and in two
states, with the SRAMs' behavioural models. The scan simulation tests shift
and hold only, with no capture, and shifts ``clk`` and ``ring_clk`` in
phase. Refused BIST starts and a reset during BIST are left to the RTL
testbench.
