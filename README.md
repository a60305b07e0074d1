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

![the routed top of run T10 with the four slices' own layout](runs/img/vpu_layout.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review findings with their tests in `doc/design_review.rst`.

## Status

The slice `vpu_slice` is signed off. The top `vpu` is **not signed off**:
its remaining misses stand in `signoff/pending`. So the design as a whole is
**not signed off**, and release 1.0 has not been made.

- Slice: rebuilt from its unchanged RTL in the working build and judged by
  `signoff run signoff/vpu_slice.toml` with the new bench (run
  S11, RTL of commit 822a2d9): `SIGNOFF PASS vpu_slice: 29 passed`, with
  the figures of S9 and S10.
- Top: run T10 (`runs/top_closure.rst`), RTL of commit 822a2d9, rebuilt in
  the working build with a leaf-trimmed clock tree, `test_mode` freed for
  repair, and the new ECO stage. The router ended with no violations. The
  ECO stage repaired the routed top on its extracted wires but its router
  stopped with DRT-1231 after 50 minutes, so T10's final database is the
  routing stage's. `signoff run signoff/vpu.toml --record` on it:
  `SIGNOFF FAIL vpu (not signed off): 21 passed; failed: crossings, power,
  levels; open: rtl, ir, slack, clocks, electrical`. DRC and LVS pass.
  `crossings` and `power` (120.3 mW at peak) pass and failed only on their
  old pending rows, now removed. `levels` failed because the RTL changed at
  commit 6fc1e1f while the run was going, after the slice's run S11; it
  stands in `signoff/pending` until the slice runs again on that RTL.
- Own checks on T10: both scan shift simulations (14 chains of the top, 4,547
  edges; the slice's two, 4,332 edges) and BIST over all 18 macros pass on
  the final netlists, and `reset_x` passes. `check_targets` passes every
  target of both levels, both die areas among them (10,664 and 106,663 um2),
  except the new clock spread over the registers of both levels: 116.9 ps at
  SS against 50 ps. Flat timing now constrains every endpoint in shift too,
  and reads setup -113.2 ps and hold -25.0 ps at SS, hold -11.7 ps at FF.
  The IR report at 1.25 times peak was not run on T10 in this pass; the
  top's own drop at peak (2.885% on VDD) is already over its 2.0%.
- Function: the bench (with the new reset cases), coverage, mutants and
  gate-level simulation pass at both levels.

Closed in this pass: the crossing entries (610 crossings between `clk` and
`ring_clk`, now `crossings` passes), the power workload at the signed-off
periods (`power` passes), `test_mode`'s slew, the unconstrained
endpoints of flat timing in shift, the reset cases and the first-cycle
accesses (two failed on the RTL and were fixed there), the die-area goals,
and the cell count of the specification (125,933 placed over all levels in
S9 and T9, against about 126,000).

Open, each in `signoff/pending` with its figure and cause:

- The ECO stage (`flow/eco_top.tcl`) repaired T10 on its extracted wires
  (setup to +3.0 ps in its estimate, 469 hold buffers, 128 slew and 9
  capacitance misses) but its router stopped on DRT-1231 after 50 minutes;
  the stop is now handled (commit eccfeda), untried on the top.
- Setup -93.1 ps at SS (the program memory's march data) and hold down to
  -18.9 ps at FF from `s_axis_tdata`, on the routing stage's database, whose
  repair timed the ports against a reference register 93 ps late.
- The top's registers spread over 116.9 ps at SS on the extracted wires,
  against 28.8 ps in the tree stage's estimate; flat timing reads setup
  -113.2 ps and hold -25.0 ps (SS) and -11.7 ps (FF).
- Slew up to 560 ps on 181 pins and 48.3 fF on four pins, and one clock pin
  at 84.2 ps of slew at TT.
- The top's static drop at peak, 2.885% (VDD) and 2.689% (VSS) against 2.0%,
  at the slices' supply pins: the top's grid needs rework there.
- The rtl check on T10's netlist; its causes are removed in the RTL of
  commit 6fc1e1f, which no layout has been built from yet.
- A clean `make signoff`, `signoff run --release` and release 1.0.

RTL freeze: the RTL was frozen at commit 57b96e9. Each later change names its
reason in its commit: the registered BIST select (726ead7), the valid outputs
closed with the reset (7b083ee), and the registers that the rtl check could
not match (6fc1e1f). T10 was built before the last of these.

The slice's figures come from S9, S10 and S11. The top's come from T10 (RTL
of commit 822a2d9, flow of commit bc4b7a7 up to routing, sign-off at commit
eccfeda), except where a row names T9. The function checks ran on the RTL
of commit 822a2d9.

| Target (specification) | Measured | Run |
|---|---|---|
| clock 909 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slice signed off: setup +21.8 ps (SS), +64.9 (TT), +81.3 (FF); top open: -93.1 ps at SS (292 endpoints, the program memory's march data), TT and FF met; flat across both levels -113.2 ps at SS | S11, T10 |
| hold at SS and FF, 8 ps uncertainty | slice +10.1 ps (SS), +0.9 ps (FF); top open: -14.6 ps (SS), -18.9 ps (FF), stream input's skid register from `s_axis_tdata`; flat -25.0 ps (SS), -11.7 ps (FF) | S11, T10 |
| scan shift mode at 100 MHz | slice: setup +1.85 ns, hold +0.9 ps at FF, both chains (857 and 858 flops) shift in simulation; top: hold open on the functional mode's paths, all 14 chains (4,547 edges) shift in simulation | S11, T10 |
| `cmul_cycles` at most 270 | 268 | F1, S9 |
| `add8_cycles` at most 526 | 524 | F1, S9 |
| `lookup_cycles` at most 526 | 524 | F1, S9 |
| `sum_cycles` at most 270 | 268 | F1, S9 |
| `max_cycles` at most 526 | 524 | F1, S9 |
| about 126,000 placed cells over all levels | 127,353: four slices of 22,722 and the top's 36,465 (the specification's planned sizes are about 20,000 and 27,000 synthesized: 20,142 and 27,432) | S11, T10 |
| slice 1:2 at 54% utilization, die at most 10,700 um2 | 73.01 x 146.07 um, 54.8%, 10,664 um2 | S11 |
| top 2.5:1, die at most 107,000 um2 | 516.40 x 206.55 um, 106,663 um2 | T10 |
| channels at most 12 um | 11.66 um | T10 |
| register clock spread over both levels about 50 ps at SS | open: 116.9 ps on the extracted wires (28.8 ps for the top's registers in the tree stage's estimate) | T10 |
| BIST over all 18 macros on the final netlists | passes, started by pin and by ring command | T10 |
| SLVT at most 35% of cells | slice 7.8%; top 7.6% | S11, T10 |
| slice M1 to M6, top M1 to M7, M8 and M9 power only | slice routed on M2 to M6, top on M2 to M7, each with no router violations | S11, T10 |
| static IR drop 0.4% (slice) and 2.0% (top) at peak | slice 0.386% (2.70 mV); top open: 2.885% (VDD, 20.2 mV) and 2.689% (VSS), at the slices' supply pins, at 120.3 mW on the workload at the signed-off periods | S11, T10 |
| IR drop 3% per rail at 1.25 times peak | open: the report was not run on T10; the top alone is over its share at peak | T10 |
| bumps alternating VDD and VSS on a 50 um array | 40 bumps, 10 by 4 at 50 um, alternating, written by `make bump_map` | T5 |
| coverage 90% of lines and branches | slice 100% and 100%; top 99.4% and 98.3% | S11, T10 |
| mutants 85% of all, 70% of control | slice 86.7% and 80%; top 86.7% and 95% | S11, T10's RTL |
| DRC and LVS | pass at both levels: no judged marker (slice 9,590 and top 103,145 in stock rules, not judged; fakeram taken as its LEF) | S11, T10 |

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
`top_cts`, `top_route`, `top_eco`. Each writes a checkpoint database under
`build/vpu_slice/` or `build/vpu/`, with its log and a line in
`runtimes.txt`. `NUM_THREADS` (default 8) pins the slice's thread count and
`TOP_THREADS` (default 12) the top's. `make handoff_manifest RUN=T10` lists
every hand-off file with its commit and run, and `make layout_picture`
draws the whole block from its GDS.

The own checks, which `make signoff` also runs, write their summary to
`build/signoff_summary/`:

| Target | Check |
|---|---|
| `reset_x` | four-state simulation of the top in Icarus: no control output unknown after reset |
| `scan_shift_slice`, `scan_shift_top` | shift through every chain of the final netlist, lengths and polarity from the chain reports |
| `bist_netlist`, `bist_netlist_slice` | BIST over all 18 macros (or the slice's four) on the final netlist |
| `flat_timing` | both levels' final netlists and parasitics together, func and shift, SS and FF |
| `check_targets` | utilization, outline, die-area goals, channels, pin sides, macro orientation, layers, SLVT share, bumps, clock latency between the levels, register clock spread over both levels |
| `ir_report` | drop at 1.25 times peak power per rail, for each slice instance and the top together, against 3% (`make ir_report_cases` shows it failing on bad inputs) |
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
