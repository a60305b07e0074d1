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

![the final top of run R3, release 1.1, with the four slices' own layout, M8 and M9 hidden](runs/img/vpu_layout_r3.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review findings with their tests in `doc/design_review.rst`.

## Status

**Release 1.1 is commit 783e906, tag `v1.1`, run R3** (`runs/release_1_1.rst`):
one clean `make signoff` with `--release` from a fresh clone at 783e906 with
an empty build (11:48 to 16:34 UTC on 15 cores; the top's routing was
started twice, after the kernel's out-of-memory killer stopped the first
attempt, and the record says how), then `make handoff`, `make
view_readback` and `make handoff_manifest RUN=R3`:

- `SIGNOFF PASS vpu_slice: 29 passed` under `--release`.
- `SIGNOFF PASS vpu: 30 passed` under `--release`.
- Own checks: `reset_x`, both scan shifts, `bist_netlist`, `flat_timing`
  (func and shift, SS and FF) and `ir_report` pass; `check_targets` fails
  the register clock spread alone (89.3 ps against 50 ps), so `make signoff`
  ended with status 2.
- `make view_readback` passes at SS, FF and TT at both levels (slice -1.8
  to +4.0 ps, top -8.8 to +6.8 ps, bound 10 ps either way).
- The mutants ran in each level's sign-off: slice 86.7% of all and 80% of
  control, top 90% and 100%.
- The manifest lists 20 hand-off files with their checksums, run R3 and
  commit 783e906 with a clean tree.

Release history:

- 1.0: commit b8873ed, tag `v1.0`, run R1 (`runs/release_1_0.rst`); the
  slice signed off, the top not.
- 1.1: commit 783e906, tag `v1.1`, run R3 (`runs/release_1_1.rst`); both
  levels signed off under `--release`, flat timing passes, the views read
  back within 10 ps; the clock spread is open. An earlier attempt, R2 at
  56387c5, signed off the slice and not the top (one pin's slew, the
  recorded cell area) and failed flat setup at `m_axis_tvalid`; commits
  bb6f8d7, 67bec68 and a8c8fba mend those at their cause.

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

Closed: both levels' sign-off under `--release` and flat timing in both
modes and corners (R3); both levels' views pass their readback at SS, FF
and TT (R3); `ir_report` at 1.25 times peak; BIST, scan shift and reset
simulations on the final netlists; the BIST run with a stuck program memory
bit (`mbist_fail` stuck at 0 is caught).

Open (in `signoff/pending` with its figures and cause):

- The register clock spread over both levels, 89.3 ps at SS in R3 against
  50 ps (C2 and C3 120.2 ps).
- Weakness: flat setup into the slices is thin (R3 +3.9 ps into
  `u_slice2`); the slice views read those edges up to 2.2 ps better than
  flat timing. The 3 ps guard of 67bec68 did not act in R3 (worst edge
  +4.64 ps at the top).
- Weakness: the top's detailed routing needs about 25 GB and the sign-off
  ECO's routing 20 GB whatever the thread count, so a machine of 47 GB runs
  one top at a time.

CI: `.ci/run` (`make ci`) from a clean clone with an empty HOME passed at
a8c8fba and at 8aeca76, the commit that records R3; the commits between
them change records and the README only, and the commit after 8aeca76 adds
the manifest excerpt to the record and this line.

RTL freeze: the RTL was frozen at commit 57b96e9. Each later change names its
reason in its commit: the registered BIST select (726ead7), the valid outputs
closed with the reset (7b083ee), the registers that the rtl check could not
match (6fc1e1f), and the output FIFO's two output registers (48731cc).

Every figure of the table comes from run R3 (commit 783e906, clean clone,
`make signoff` with `--release`, then `make view_readback`), the run of
release 1.1.

| Target (specification) | Measured in R3 |
|---|---|
| clock 909 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slice +21.8 ps at SS, +64.9 ps at TT, +81.3 ps at FF; top +3.98 ps at SS, +96.2 ps at TT, +137.0 ps at FF; flat across both levels +3.9 ps at SS, +141.5 ps at FF |
| hold at SS and FF, 8 ps uncertainty | slice +0.889 ps (FF); top +0.311 ps (FF), +8.7 ps (SS); flat +3.4 ps (SS) and +0.3 ps (FF) in func and shift |
| scan shift mode at 100 MHz | both levels' shift mode met in sign-off; every chain shifts in simulation on the final netlists: the top's 14 chains (4,512 edges) and the slice's 2 (4,332 edges) |
| `cmul_cycles` at most 270 | 268 |
| `add8_cycles` at most 526 | 524 |
| `lookup_cycles` at most 526 | 524 |
| `sum_cycles` at most 270 | 268 |
| `max_cycles` at most 526 | 524 |
| about 126,000 placed cells over all levels | 129,808: four slices of 22,722 and the top's 38,920 (synthesized 20,142 and 27,571, against the planned 20,000 and 27,000) |
| slice 1:2 at 54% utilization, die at most 10,700 um2 | 73.01 x 146.07 um, 54.8%, 10,664 um2 |
| top 2.5:1, die at most 107,000 um2 | 516.40 x 206.55 um, 106,663 um2 |
| channels at most 12 um | 11.66 um |
| register clock spread over both levels about 50 ps at SS | open: 89.3 ps over 11,330 registers (474.3 to 563.6 ps); the top's registers 62.8 ps, each slice's 40.3 ps |
| BIST over all 18 macros on the final netlists | passes, started by pin and by ring command |
| SLVT at most 35% of cells | slice 7.8%, top 8.6% |
| slice M1 to M6, top M1 to M7, M8 and M9 power only | no net above its layers at either level; no router violations |
| static IR drop 0.4% (slice) and 2.0% (top) at peak | slice 0.386% (VDD) and 0.344% (VSS); top 1.041% (VDD) and 1.026% (VSS), at 122.0 mW on the workload |
| IR drop 3% per rail at 1.25 times peak | worst VDD 1.706% at `u_slice1` (the top's 0.978% there plus the slice's 0.386%, times 1.25); the top alone 1.301% (VDD) and 1.282% (VSS) |
| bumps alternating VDD and VSS on a 50 um array | 40 bumps, 10 by 4 at 50 um, no neighbours on one net |
| coverage 90% of lines and branches | slice 100% and 100%; top 99.4% and 98.2% |
| mutants 85% of all, 70% of control | slice 86.7% and 80%; top 90% and 100% |
| DRC and LVS | pass at both levels (fakeram taken as its LEF) |
| hand-off views read back within 10 ps | slice -1.8 to +4.0 ps, top -8.8 to +6.8 ps at SS, FF and TT |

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
any setup miss left). Each writes a checkpoint database under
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
