# shimoni-vpu

shimoni-vpu is the vector engine of a baseband's digital front end. It runs a
program of 32-bit instructions from its own memory, and each vector
instruction processes up to 4,096 8-bit or 16-bit real or complex samples at
eight elements per cycle: add, complex product, squared magnitude, square,
copy, shift, table lookup, sum and max/argmax, with pre-processing on the
inputs and downscaling and saturation on the outputs. Samples enter and
results leave on 128-bit AXI4-Stream ports, and a daisy-chained register ring
loads the program and the lookup table. It is built in ASAP7 at 1.1 GHz as the
top `vpu`, which holds four identical hardened slices `vpu_slice` and 18 SRAM
macros in all.

![vpu_slice routed and signed off (run S9)](runs/img/vpu_slice_signoff.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review findings with their tests in
`doc/design_review.rst`.

## Status

The slice `vpu_slice` is signed off. The top `vpu` has made its first full
pass, from its RTL to a routed database, GDS and a sign-off verdict, and is
**not signed off**: its remaining misses stand in `signoff/pending`. So the
design as a whole is **not signed off**.

- Slice: `make signoff_slice` in a clean clone (run S10, commit 2bef716)
  rebuilt the slice from its RTL to GDS and ended `SIGNOFF PASS vpu_slice:
  28 passed`, with the figures of S9.
- Top: in the same clone, `make handoff` carried the top from its RTL through
  scan stitching, the clock tree, routing, GDS (with the slice's layout
  merged in) and its views, and `signoff run signoff/vpu.toml --record` judged
  it (run T9, flow of commit f630566, `runs/top_second_pass.rst`). The router
  ended with no violations; LVS, DRC, the power grid, placement, the
  function checks (bench, coverage, mutants, gate-level simulation on the
  final netlist, equivalence) pass. Open: setup -44.2 ps at SS (107
  endpoints), hold -17.8 ps at SS and -20.6 ps at FF on the stream input's
  skid register from the `s_axis_tdata` ports, slew on the core reset
  synchroniser's fanout, 30 RTL registers that the RTL check finds no match
  for in the final netlist, 610 clock-domain crossings without an entry, and the power
  and IR checks, whose workload runs `ring_clk` faster than its 10 ns.
  That first run's verdict was `SIGNOFF FAIL vpu`, only because 17 pending
  rows, written before the top had a final database, held nothing any more.
  With `signoff/pending` listing the seven open checks alone, `make signoff`
  in the same clone ran the top's sign-off again and then the own checks:
  `SIGNOFF OPEN vpu (not signed off): 23 passed; open: rtl, crossings, power,
  ir, slack, clocks, electrical`, with the record matching T9's figures.
- Own checks on T9's final netlists: the scan shift simulation passes through
  all 14 chains (4,542 edges), and BIST passes over all 18 macros.
  `scripts/check_targets.tcl` passes every target of both levels (the top
  2.500:1, channels of 11.66 um, pins on their edges, macro orientations,
  layers, SLVT 9.2%, the bump array, and each slice's registers within 8.4
  ps of the top's). Flat timing across both levels reads setup -93.6 ps and
  hold -20.9 ps at SS in func, worse than the top's own run, because the
  read crossbar's select registers are clocked about 73 ps after the slices'
  registers that they feed, which the slice's timing view averages away; it
  also reads hold -7.1 ps in func at FF and -0.1 and -4.5 ps in shift, and
  finds 11,642 unconstrained endpoints in shift mode. The IR report at 1.25
  times peak waits on the top's IR result. So `make signoff` ends with an
  error, as it should while these two own checks fail: its summary reads the
  slice PASS, the top OPEN, and every other own check passing.
- Function: the bench, coverage, mutants, gate-level simulation and
  four-state reset simulation pass at both levels.

Open, in order, each in `signoff/pending`: an ECO stage for the top on its
routed database (hold at the stream input, the reset synchroniser's fanout,
the last setup paths), the top's tree at the stream input's skid registers
and at the read crossbar's select registers (flat timing), `[[crossing]]`
entries for the 610 crossings between `clk` and `ring_clk`, a `ring_clk`
period for the power workload and then the top's IR drop and the report at
1.25 times peak, and the cause of the 30 registers that the RTL check cannot
match.

RTL freeze: the RTL is frozen at commit 57b96e9, the RTL of the first full
pass (T9). From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit. The first such reasons are
in `runs/top_second_pass.rst`: `bist_active` on the program memory's write
data (a setup path in every run from T5 to T9).

The slice's figures come from runs S9 and S10 (S10 repeats S9's figures
from a clean clone at commit 2bef716). The top's come from run T9, the
top's part of the same clean clone, with the flow of commit f630566; the
commits after it change only sign-off files, the flat timing script, a
comment and documents. The
function checks ran on commit 57b96e9's RTL.

| Target (specification) | Measured | Run |
|---|---|---|
| clock 909 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slice signed off: setup +21.8 ps (SS), +64.9 (TT), +81.3 (FF); top open: -44.2 ps (SS, 107 endpoints), +117.1 (TT), +173.2 (FF) | S9, T9 |
| hold at SS and FF, 8 ps uncertainty | slice +10.1 ps (SS), +0.9 ps (FF); top open: -17.8 ps (SS), -20.6 ps (FF), stream input's skid register | S9, T9 |
| scan shift mode at 100 MHz | slice: setup +1.85 ns, hold +0.9 ps at FF, both chains shift in simulation; top: setup +4.36 ns at SS, hold open on the functional mode's paths, all 14 chains shift in simulation | S9, T9 |
| `cmul_cycles` at most 270 | 268 | F1, S9 |
| `add8_cycles` at most 526 | 524 | F1, S9 |
| `lookup_cycles` at most 526 | 524 | F1, S9 |
| `sum_cycles` at most 270 | 268 | F1, S9 |
| `max_cycles` at most 526 | 524 | F1, S9 |
| slice about 27,000 cells | 20,142 synthesized, 22,722 placed after the tree and repair | S9 |
| top about 18,000 cells | 27,250 synthesized; 35,045 placed at its own level after the tree, repair and routing | T9 |
| slice 1:2 at 54% utilization | 73.01 x 146.07 um, 54.8% | S9 |
| top 2.5:1 | 516.40 x 206.55 um, 50.0% utilised | T9 |
| channels at most 12 um | 11.66 um | T3 |
| SLVT at most 35% of cells | slice 7.8%; top 4.1% at placement | S9, T3 |
| slice M1 to M6, top M1 to M7, M8 and M9 power only | slice routed on M2 to M6, top on M2 to M7, each with no router violations | S9, T9 |
| static IR drop 0.4% (slice) and 2.0% (top) at peak | slice 0.386% (2.70 mV); top open: no power figure, since the workload runs `ring_clk` faster than its 10 ns | S9, T9 |
| IR drop 3% per rail at 1.25 times peak | open: waits on the top's IR result | T9 |
| bumps alternating VDD and VSS on a 50 um array | 40 bumps, 10 by 4 at 50 um, alternating, written by `make bump_map` | T5 |
| coverage 90% of lines and branches | slice 100% and 100%; top 99.3% and 98.2% | S9, T9 |
| mutants 85% of all, 70% of control | slice 86.7% and 80%; top 86.7% and 95% | S9, T9 |
| DRC and LVS | pass at both levels: no judged marker (slice 9,590 and top 100,769 in stock rules, not judged; fakeram taken as its LEF) | S9, T9 |

Figures that involve the SRAMs rest on their typical-only views and
behavioural models, so they are estimates.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs a level off. It also needs Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python
3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on
`signoff/vpu_slice.toml` and `signoff/vpu.toml`, the unit benches
(`make unit`), the slice flow through global placement with its own checks
(`make ci_flow`: unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies, and the floorplan and scan targets of
`scripts/check_floorplan.tcl`), `signoff run --early` on each level, and the
four-state reset simulation. `.ci/run` calls it.

## Building

    make signoff          # both levels from the RTL to GDS, sign-off on each, then the own checks
    make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, and the bump map
    make slice_final      # the slice to its final database and GDS
    make slice_views      # the slice's LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
    make top_final        # the top to its final database and GDS, with the slice's GDS merged in
    make bump_map         # bump map and sign-off's supply sources (signoff/vpu_power.toml)

The stages can also be run one at a time: `slice_place`, `slice_scan`,
`slice_cts`, `slice_route`, `slice_eco`, `top_place`, `top_scan`,
`top_cts`, `top_route`. Each writes a checkpoint database under
`build/vpu_slice/` or `build/vpu/`, with its log and a line in
`runtimes.txt`. `NUM_THREADS` (default 8) pins the thread count.

The own checks, which `make signoff` also runs, write their summary to
`build/signoff_summary/`:

| Target | Check |
|---|---|
| `reset_x` | four-state simulation of the top in Icarus: no control output unknown after reset |
| `scan_shift_slice`, `scan_shift_top` | shift through every chain of the final netlist, lengths and polarity from the chain reports |
| `bist_netlist`, `bist_netlist_slice` | BIST over all 18 macros (or the slice's four) on the final netlist |
| `flat_timing` | both levels' final netlists and parasitics together, func and shift, SS and FF |
| `check_targets` | utilization, outline, channels, pin sides, macro orientation, layers, SLVT share, bumps, clock latency between the levels |
| `ir_report` | drop at 1.25 times peak power per rail, slice and top together, against 3% |
| `slice_check`, `top_check`, `slice_scan_check`, `top_scan_check` | floorplan and scan targets of the placed databases |

Each was seen to fail on a bad input (`runs/own_checks.rst`).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the bit-exact reference model, its assembler and the case generator |
| `tests/cases/` | cases generated by `model/gen_cases.py`, and the bad inputs of the own checks |
| `tests/scan_shift/`, `tests/bist_netlist/`, `tests/reset_x/` | benches of the netlist and reset simulations |
| `tests/unit/` | unit benches of the slice, the execution units and the periphery |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their Makefile |
| `scripts/` | the own checks and simulations |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `runs/` | the table of runs, their records and layout pictures |
| `doc/` | specification, interface and design review |
