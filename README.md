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

![the final top of runs T14d and C3 (the same picture) with the four slices' own layout, M8 and M9 hidden](runs/img/vpu_layout.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review findings with their tests in `doc/design_review.rst`.

## Status

**Both levels pass the sign-off command in one clean `make signoff`**: run
C2, from a fresh clone at commit 4ee6f0e with an empty build, built every
stage of both levels from the RTL and ended `SIGNOFF PASS vpu_slice: 29
passed` and `SIGNOFF PASS vpu: 30 passed`, both with `--release`
(`runs/top_signoff_eco.rst`, section Clean run C2). Run C3 repeated it at
commit b7045f2 (the same flow and RTL) on a newly set-up machine with equal
figures. The design is **not signed off** as a whole: the own check
`check_targets` fails on the register clock spread over both levels (120.2
ps at SS against 50 ps in C2 and C3), so `make signoff` ends with status 2.
It stands in `signoff/pending` with its figure and cause.

Since C3 (`runs/views.rst`):

- The Liberty views of both levels are derated early and late. The checks
  are tables over the data and clock pins' transitions, anchored at the
  constraints' driving cell, and each clocked output has a late and an
  early arc anchored at the constraints' load. `make view_readback` now
  reads both levels and passes at SS, FF and TT within 10 ps either way: on
  C3's databases (run V1; top -8.2 to +6.3 ps, slice -1.8 to +4.0 ps) and on
  T15's top (-8.4 to +6.9 ps). C3's own views, written by
  `write_timing_model` alone, read up to 146.6 ps optimistic and should not
  be used. `doc/integration.rst` gives the views' form and how to read them.
- With the derated views the top reads every slice's edge within 2.2 ps of
  flat timing on C3's database, where the former views read 7 to 14 ps
  better, so the 15 ps setup guard at the slices' edges is gone from the
  sign-off ECO and the port skew trim. The port skew stage now mends any
  setup miss left at its end by SLVT swaps.
- The top's BIST run sticks one bit of the program memory after its
  fault-free checks and expects `mbist_fail`, which catches the former
  survivor `mbist_fail` stuck at 0 (run F4: mutants 90% of all, 27 of 30,
  and 100% of control at the top; `runs/function_checks.rst`).
- Trial run T15 (commit 06030ad with the port skew stage of bd1af9e, the
  top from its floorplan on C3's slice) took the top's flow through with the
  derated slice views. Its sign-off passed every design check of the top
  (setup +1.82 ps at SS, hold +3.066 ps at FF, 121.20 mW, cell area
  4,944.3 um2, port skew 33.85 ps) and failed `record` alone, since the
  cell area fell 176 um2 below C2's recorded figure; a second sign-off of
  the same database with `--record` (T15r) ended `SIGNOFF PASS vpu: 29
  passed` and wrote the moved figures to `runs/signoff.csv`. Its own
  checks pass but for two: the clock spread fell to 90.6 ps (still over 50
  ps), and flat timing reads hold at SS -5.78 ps on the stream input's skid
  registers, because the 12 ps of hold that the sign-off ECO adds at the
  input ports' registers no longer covers the 15.9 ps between the top's
  registers' mean arrival and both levels' (the next work).

Release 1.0 is commit b8873ed, tagged `v1.0`, from run R1
(`runs/release_1_0.rst`). Release 1.1, one clean `make signoff` with
`--release` at one commit with every figure of the table below from it, is
not made yet. The sign-off figures below are C2's, and C3's are
equal; T14d (commit 6049cfb, on R1's databases) gave them first and is named
where neither clean run's reports were read for a figure.

- Top, C2: setup +2.89 ps at SS, hold +3.155 ps at FF, every port check met;
  power 121.83 mW, cell area 5,120.6 um2, die 106,660 um2, 24,316 timed
  endpoints and 9 exceptions. In C3, with the same figures: `electrical`
  passes (worst slew 314.9 ps against 320 ps), `clocks` passes (clock slew
  33.0 ps at TT against 60 ps, port skew 38.46 ps against 45.45 ps); DRC,
  LVS, routing, drop (1.042% against 2.0% at peak), crossings, gate-level
  simulation and levels pass. The R1 misses were mended by two stages after
  the clock Vt trim: a sign-off ECO (a tie cell beside each slice pin on a
  tie net, the detoured clock leaf's far registers moved to a nearby leaf,
  slew repair with a margin, setup with a 15 ps guard at the slices' edges
  (since removed), 12 ps more hold at the input ports' registers, and routing of only the
  changed nets) and a clock trim (SLVT on the worst output port paths under a
  16 ps guard, then leaf buffer Vt swaps for hold and port skew). C2's
  and C3's summaries of both stages equal T14d's line for line.
- Slice, C2: `SIGNOFF PASS vpu_slice: 29 passed` under `--release` (setup
  +21.8 ps, hold +0.9 ps, 21.29 mW, die 10,664 um2), the same figures as R1.
- Own checks in C2, on its final netlists: `reset_x`, both scan shift
  simulations, `bist_netlist` (18 macros), `flat_timing` (func and shift, SS
  and FF) and `ir_report` pass; `check_targets` fails on the clock spread
  only (120.2 ps over 11,330 registers, 475.1 to 595.3 ps). In C3, with the
  same results: flat timing setup +2.9 ps at SS, hold +2.8 ps at SS and
  +3.2 ps at FF; the top's 14 chains (4,512 edges) and the slice's 2
  (4,332 edges); `ir_report` 1.707% worst at 1.25 times peak, against 3%.
- Function: the bench, coverage, mutants and gate-level simulation pass at
  both levels (C2's sign-off; mutants 86.7% of all at both levels, 80% and
  100% of control, read in T14d and R1).
- CI: `.ci/run` (`make ci`) from a clean clone with an empty HOME passed at
  b0d433d; the commits after it change records and `runs/signoff.csv` only.

Closed: one clean `make signoff` with both levels' sign-off passing (C2);
the top's sign-off (electrical, clocks, slack, power and drop); flat timing
across both levels (setup and hold, both modes, both corners); `ir_report`
at 1.25 times peak; BIST, scan shift and reset simulations on the final
netlists.

Open (in `signoff/pending` with their figures and causes):

- The register clock spread over both levels, 120.2 ps at SS against 50 ps,
  after three attempts (C2, C3, T14d; T15: 90.6 ps).
- Flat timing's hold at SS in the trial run T15, -5.78 ps at the stream
  input's skid registers (C2 and C3 passed); the input ports' hold guard of
  the sign-off ECO must follow the two register means.

Not yet done: the release run at one commit (`make signoff` with `--release`
from a clean checkout, then `make handoff`, `make view_readback`, the
mutants at both levels and `make handoff_manifest`), the `v1.1` tag, and a
table whose every figure comes from that run.

RTL freeze: the RTL was frozen at commit 57b96e9. Each later change names its
reason in its commit: the registered BIST select (726ead7), the valid outputs
closed with the reset (7b083ee), the registers that the rtl check could not
match (6fc1e1f), and the output FIFO's two output registers (48731cc).

The table's figures come from the clean runs C2 (commit 4ee6f0e, RTL of
48731cc) and C3 (commit b7045f2, the same flow and RTL), from run T14d
(commit 6049cfb), which gave the same sign-off figures on R1's databases,
and from the release run R1 (commit b8873ed) for the slice, as each row
names.

| Target (specification) | Measured | Run |
|---|---|---|
| clock 909 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slice signed off: setup +21.8 ps (SS, C2 and R1); top signed off: +2.89 ps at SS, TT and FF met (C2, T14d); flat across both levels +2.9 ps at SS (C2 passes, C3 read) | C2, C3, T14d, R1 |
| hold at SS and FF, 8 ps uncertainty | slice +0.9 ps (FF, C2 and R1); top met at SS, TT and FF (+3.155 ps at FF, C2 and T14d); flat +2.8 ps (SS), +3.2 ps (FF) in func and shift (C2 passes, C3 read) | C2, C3, T14d, R1 |
| scan shift mode at 100 MHz | both levels' shift mode met in sign-off; every chain shifts in simulation on the final netlists: the top's 14 chains (4,512 edges) and the slice's 2 (4,332 edges) | C2, C3 |
| `cmul_cycles` at most 270 | 268 | R1 |
| `add8_cycles` at most 526 | 524 | R1 |
| `lookup_cycles` at most 526 | 524 | R1 |
| `sum_cycles` at most 270 | 268 | R1 |
| `max_cycles` at most 526 | 524 | R1 |
| about 126,000 placed cells over all levels | 129,958: four slices of 22,722 (R1) and the top's 39,070 (T14d) (the specification's planned sizes are about 20,000 and 27,000 synthesized: 20,142 and 27,571) | T14d, R1 |
| slice 1:2 at 54% utilization, die at most 10,700 um2 | 73.01 x 146.07 um, 54.8%, 10,664 um2 | R1 |
| top 2.5:1, die at most 107,000 um2 | 516.40 x 206.55 um, 106,663 um2 | R1 |
| channels at most 12 um | 11.66 um | R1 |
| register clock spread over both levels about 50 ps at SS | open: 120.2 ps over 11,330 registers (475.1 to 595.3 ps, C2 and T14d); the top's registers 112.6 ps, each slice's 40.4 ps (T14d) | C2, T14d |
| BIST over all 18 macros on the final netlists | passes, started by pin and by ring command | C2, C3 |
| SLVT at most 35% of cells | slice 7.8% (R1); top 10.1% (T14d) | T14d, R1 |
| slice M1 to M6, top M1 to M7, M8 and M9 power only | slice routed on M2 to M6 (R1), top on M2 to M7 (T14d), each with no router violations | T14d, R1 |
| static IR drop 0.4% (slice) and 2.0% (top) at peak | slice 0.386% (C2; 2.70 mV, R1); top 1.042% (VDD, C2; 7.3 mV) and 1.025% (VSS, C3), at 121.8 mW on the workload at the signed-off periods | C2, T14d, R1 |
| IR drop 3% per rail at 1.25 times peak | worst VDD 1.707% at `u_slice1` (the top's 0.980% there plus the slice's 0.386%, times 1.25), VSS 1.599% at `u_slice2`; the top alone 1.303% and 1.281% | C3, T14d |
| bumps alternating VDD and VSS on a 50 um array | 40 bumps, 10 by 4 at 50 um, alternating, written by `make bump_map` | R1 |
| coverage 90% of lines and branches | slice 100% and 100% (R1); top 99.4% and 98.2% (T14d) | T14d, R1 |
| mutants 85% of all, 70% of control | slice 86.7% and 80% (R1); top 90% and 100% with the stuck bit in the BIST run (F4; T14d: 86.7% and 100%) | F4, R1 |
| DRC and LVS | pass at both levels (fakeram taken as its LEF) | T14d, R1 |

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
    make view_readback    # both levels' Liberty views against their netlists
    make slice_final      # the slice to its final database and GDS
    make slice_views      # the slice's LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
    make top_final        # the top to its final database and GDS, with the slice's GDS merged in
    make bump_map         # bump map and sign-off's supply sources (signoff/vpu_power.toml)

The stages can also be run one at a time: `slice_place`, `slice_scan`,
`slice_cts`, `slice_route`, `slice_eco`, `top_place`, `top_scan`,
`top_cts`, `top_route`, `top_eco`, `top_signoff_eco` (after the clock Vt
trim: tie cells at the slices' pins, detoured clock leaves, slew, setup,
hold at the input ports, and routing of only the changed nets, each routing
attempt in an OpenROAD session of its own) and
`top_port_skew` (the clock trim: leaf buffer Vt swaps for hold and for the
port registers' skew). Each writes a checkpoint database under
`build/vpu_slice/` or `build/vpu/`, with its log and a line in
`runtimes.txt`. `NUM_THREADS` (default 8) pins the slice's thread count and
`TOP_THREADS` (default 12) the top's. `TOP_ECO=0` leaves the top's ECO
stage out, so that the clock Vt trim and the stages after it take the routing
stage's database (a fallback when the ECO stage's second routing does not
fit beside the sign-off). `make handoff_manifest RUN=R1` lists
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
| `view_readback` | each level's Liberty views, read by OpenSTA and OpenROAD in a wrapper, against its final netlist port by port at SS, FF and TT, within 10 ps either way (`make view_readback_bad` shows it failing on two bad views); run after `make handoff`, not by `make signoff` |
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
