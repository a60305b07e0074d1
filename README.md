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

![the final top of run R6, with the four slices' own layout, M8 and M9 hidden](runs/img/vpu_layout_r6.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review findings with their tests in `doc/design_review.rst`.

## Status

**Not signed off.** The current layout is run R6 (commit 42059fa,
`runs/clock_spread_r6.rst`): R5's layout taken up again at the top's port
skew stage, whose setup mend and spread step 42059fa changes. R6 did not run
the whole flow from a clean checkout, and its register clock spread misses
the specification's 50 ps, so by the project's rule it is not signed off:

- `SIGNOFF PASS vpu_slice: 29 passed` under `--release` (R4; the slice's
  RTL, flow and databases are unchanged since R4).
- `SIGNOFF PASS vpu: 30 passed` under `--release` (R6): setup +4.60 ps,
  hold +2.83 ps (worst over SS, TT and FF), 121.94 mW.
- Own checks in R6: `reset_x`, both scan shifts, `bist_netlist`,
  `flat_timing` (func and shift, SS and FF: setup +4.3 ps at SS, hold
  +5.6 ps at SS and +3.8 ps at FF) and `ir_report` (1.707%) pass;
  `check_targets` fails the register clock spread alone.
- Register clock spread over both levels 76.5 ps at SS (521.2 to 597.7
  ps), against the specification's 50 ps: better than R3's 89.3 ps and
  R5's 104.3 ps, and still open.
- Not run: the whole flow from a clean checkout at 42059fa. R6's top
  stages before the port skew stage are R5's (its sign-off ECO, at
  1ef13f7) and R4's (up to the clock Vt trim, at 5647d52 and fe9b747); the
  slice is R4's. Commit 42059fa changes the port skew stage and, in the
  sign-off ECO's script, comments only.

Release history:

- 1.2: commit 26d2606, tag `v1.2`, run R5 (`runs/bist_start_r4.rst`);
  `SIGNOFF PASS` at both levels under `--release` with the mended BIST
  start decision (ed962b5); flat timing passes, the views read back within
  10 ps. Not signed off: `check_targets` failed the clock spread (104.3 ps),
  and R5 took up R4's clone at the sign-off ECO, not a clean checkout. Run
  R4 before it passed the slice and not the top (the clock slew at six pins
  of one detoured leaf), which 1ef13f7 mends.
- 1.1: commit 783e906, tag `v1.1`, run R3 (`runs/release_1_1.rst`); one
  `make signoff` from a clean checkout, `SIGNOFF PASS` at both levels
  under `--release`, flat timing passes, the views read back within 10 ps.
  Not signed off: `check_targets` failed the clock spread (89.3 ps). An
  earlier attempt, R2 at 56387c5, signed off the slice and not the top (one pin's slew, the
  recorded cell area) and failed flat setup at `m_axis_tvalid`; commits
  bb6f8d7, 67bec68 and a8c8fba mend those at their cause.
- 1.0: commit b8873ed, tag `v1.0`, run R1 (`runs/release_1_0.rst`); the
  slice signed off, the top not.

The clean runs C2 (4ee6f0e) and C3 (b7045f2) ended `SIGNOFF PASS` at both
levels under `--release` with the former views (`runs/top_signoff_eco.rst`);
their Liberty views read up to 146.6 ps optimistic and should not be used.
R3's figures differ from C2's where its top was built on the derated slice
views (tree, routing and every stage after them: 38,920 placed cells
against 39,070, setup +3.98 against +2.89 ps, hold +0.311 against +3.155
ps, 122.02 against 121.83 mW, clock spread 89.3 against 120.2 ps) and where
the sign-off ECO's hold guard at the input ports and the port skew stage's
output guard, input hold step, slew mend and slice-edge guard are new. The
slice's figures equal C2's.

Closed: the BIST start decision's two faults (ed962b5), with the race
sweeps of the testbench's ring run failing before the mend and passing
after it; the top's clock slew at a detoured leaf (1ef13f7, R5); the setup
paths from `u_slice0`'s `red_valid` into `u_reduce`'s tree registers, now
mended at their launch (slice 0's clock buffers, 42059fa) and no longer by
slower leaves at the capturing registers; the late clock gates of the write
crossbar that set the top's latest registers (42059fa, R6). In R6: the top's
sign-off under `--release`, flat timing in both modes and corners, `ir_report` at 1.25 times peak, BIST, scan shift and reset
simulations on the final netlists, and both levels' views read back within
10 ps at SS, FF and TT; the BIST run with a stuck program memory bit
(`mbist_fail` stuck at 0 is caught). The capture-leaf step of the port skew
stage (fe9b747 to 27f8e91) is no longer in the flow; it is readable at
27f8e91 and R4 and R5 ran it.

Open (in `signoff/pending` with its figures and cause):

- The register clock spread over both levels, 76.5 ps at SS in R6 against 50 ps
  (R4 and R5 104.3 ps, R3 89.3 ps).
- Not run: `make signoff` from a clean checkout of 42059fa.
- Weakness: the top's detailed routing needs about 25 GB and the sign-off
  ECO's routing 20 GB whatever the thread count, so a machine of 47 GB runs
  one top at a time.

CI: `.ci/run` (`make ci`) from a clean clone with an empty HOME passed at
26d2606 (R5's record) in 12 minutes and at 42059fa (the port skew stage's
mend) in 15 minutes, beside R6's sign-off; the later commits change
documents and, in the port skew stage, one procedure's form (see the run
record).

RTL freeze: the RTL was frozen at commit 57b96e9. Each later change names its
reason in its commit: the registered BIST select (726ead7), the valid outputs
closed with the reset (7b083ee), the registers that the rtl check could not
match (6fc1e1f), the output FIFO's two output registers (48731cc), and the
BIST start decision, which lost input beats and could run beside a started
program (ed962b5).

Every figure of the table comes from run R6 (commit 42059fa, `make signoff`
with `--release` from the top's port skew stage on, on R5's build, then
`make view_readback`), unless it names another run; the slice's figures are
R4's, which R5 and R6 kept.

| Target (specification) | Measured in R6 |
|---|---|
| clock 909 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slice +21.8 ps at SS, +64.9 ps at TT, +81.3 ps at FF; top +4.60 ps (worst, SS); flat across both levels +4.3 ps at SS, +170.0 ps at FF |
| hold at SS and FF, 8 ps uncertainty | slice +0.889 ps (FF); top +2.83 ps (worst over SS, TT and FF; the reports' first paths +2.9 SS, +2.8 TT, +3.1 FF); flat +5.6 ps (SS) and +3.8 ps (FF) in func and shift |
| scan shift mode at 100 MHz | both levels' shift mode met in sign-off; every chain shifts in simulation on the final netlists: the top's 14 chains (4,512 edges) and the slice's 2 (4,332 edges) |
| `cmul_cycles` at most 270 | 268 |
| `add8_cycles` at most 526 | 524 |
| `lookup_cycles` at most 526 | 524 |
| `sum_cycles` at most 270 | 268 |
| `max_cycles` at most 526 | 524 |
| about 126,000 placed cells over all levels | 129,717: four slices of 22,722 and the top's 38,829 (synthesized 20,142 and 27,573, against the planned 20,000 and 27,000) |
| slice 1:2 at 54% utilization, die at most 10,700 um2 | 73.01 x 146.07 um, 54.8%, 10,664 um2 |
| top 2.5:1, die at most 107,000 um2 | 516.40 x 206.55 um, 106,663 um2 |
| channels at most 12 um | 11.66 um |
| register clock spread over both levels about 50 ps at SS | open: 76.5 ps over 11,330 registers (521.2 to 597.7 ps); the top's registers 521.8 to 597.7 ps (75.9 ps), each slice's 40.3 ps (R5 104.3 ps, R3 89.3 ps) |
| clock slew at the registers at most 60 ps at TT (sign-off) | slice 17.0 ps (R4); top: sign-off's clocks check passes (R6; 29.5 ps in R5, not read in R6) |
| BIST over all 18 macros on the final netlists | passes, started by pin and by ring command |
| SLVT at most 35% of cells | slice 7.8%, top 9.2% |
| slice M1 to M6, top M1 to M7, M8 and M9 power only | no net above its layers at either level; no router violations |
| static IR drop 0.4% (slice) and 2.0% (top) at peak | slice 0.386% (VDD) and 0.344% (VSS); top 1.043% (VDD) and 1.023% (VSS), at 121.9 mW on the workload |
| IR drop 3% per rail at 1.25 times peak | worst VDD 1.707% at `u_slice1` (the top's 0.979% there plus the slice's 0.386%, times 1.25); the top alone 1.304% (VDD) and 1.278% (VSS) |
| bumps alternating VDD and VSS on a 50 um array | 40 bumps, 10 by 4 at 50 um, no neighbours on one net |
| coverage 90% of lines and branches | slice 100% and 100%; top 99.4% and 98.2% |
| mutants 85% of all, 70% of control | slice 86.7% and 80%; top 90% and 100% |
| DRC and LVS | pass at both levels (fakeram taken as its LEF) |
| hand-off views read back within 10 ps | slice -1.8 to +4.0 ps, top -8.9 to +6.8 ps at SS, FF and TT |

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
`top_port_skew` (Vt swaps only, on the routed wires: the output ports' and
the slices' edges' setup guards, leaf buffers for hold and for the port
registers' skew, the input ports' hold as flat timing reads it, slew, and
any setup miss left, by SLVT swaps along it and then, where a slice launches
it, faster clock buffers above that slice; last, faster clock cells above the
top's latest registers, and slower ones at its earliest, while the register
clock spread lies over its target). Each writes a checkpoint database under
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
