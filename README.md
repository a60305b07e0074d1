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

![the final top of release run R1 with the four slices' own layout, M8 and M9 hidden](runs/img/vpu_layout.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review findings with their tests in `doc/design_review.rst`.

## Status

**Release 1.0** is commit b8873ed, tagged `v1.0`, built and judged by the
release run R1 (`runs/release_1_0.rst`): `make signoff` from a clean clone
with an empty build, the sign-off of each level with `--release`, and the own
checks. The slice `vpu_slice` is signed off. The top `vpu` is **not signed
off**, so the design as a whole is **not signed off**: release 1.0 goes out
from R1's routed top with the misses below. R1 took three invocations of
`make signoff` in one clone: the first stopped at the slice's sign-off, which
refuses `--release` with `--record`, and the second at the top's Liberty
views on a Tcl error that commit b8873ed mends; each later invocation took
the stages built before it, as the record says.

- Slice, R1: `SIGNOFF PASS vpu_slice: 29 passed` with `--release`, the record
  check included: setup +21.8 ps, hold +0.9 ps, drop 0.386%, the figures of
  S13 and the record.
- Top, R1: `SIGNOFF FAIL vpu (not signed off): 26 passed; failed: slack,
  clocks, electrical, record`. Every timing item passes for the first time:
  setup +0.04 ps at SS, hold +1.8 ps, every port check; `slack` failed only
  on T13's pending row, which had nothing left under it (removed since).
  Open: `electrical` (4 slice input pins over 320 ps, up to 429.5 ps at
  `u_slice3/ctl_index[1]`), `clocks` (one leaf's five registers at 85.5 ps
  of clock slew at TT against 60 ps) and `record` (R1's figures moved from
  T13's; a release run cannot write the record). A separate `signoff run
  signoff/vpu.toml -j 12 --record` on R1's database then wrote R1's figures
  to `runs/signoff.csv` and ended `SIGNOFF OPEN vpu (not signed off): 27
  passed; open: clocks, electrical`, with slack passing (36 of 36 items). The drop at peak (1.042%
  and 1.025% against 2.0%), power, DRC, LVS, routing, crossings, rtl, levels
  and the port skew (45.29 ps against 45.45 ps) pass.
- Own checks in R1, on the final netlists: `reset_x`, both scan shift
  simulations (the top's 14 chains, 4,512 edges; the slice's 2 chains, 4,332
  edges), BIST over all 18 macros and `ir_report` (1.707% worst at 1.25
  times peak, against 3%) pass. `flat_timing` fails at SS (setup -12.4 ps,
  the stream input's write data across the die; hold -8.0 ps); FF passes.
  `check_targets` fails on the clock spread only (119.1 ps over both levels
  at SS against 50 ps).
- Function: the bench, coverage, mutants and gate-level simulation pass at
  both levels in R1's sign-off (mutants 86.7% of all at both levels, 80% and
  100% of control).
- CI: `.ci/run` (`make ci`) from a clean clone with an empty HOME passed at
  commit 7f43de5 and again at 54dbd45, after the release commit; the
  commits after 54dbd45 change documents and run records only.

Closed since T13: the top's setup (-24.2 ps to +0.04 ps), its capacitance
and `scan_in[8]`'s port buffer, the slices' views (their checks now follow
the slew at each input pin, and each pin carries the 320 ps limit, where T13
had 373 pins over it unchecked), flat setup from -72.3 ps to -12.4 ps, one
`make signoff` from a clean checkout, and release 1.0.

Open, each in `signoff/pending` with its figure and cause:

- Slew on 4 slice input pins (long top nets into `u_slice3` and `u_slice2`
  that the ECO stage's repair left after its reroute).
- Clock slew on one leaf at TT: the leaf's route carries 20.5 fF of wire
  for pins within 22 by 7 um, a detour whose cause is not yet found.
- Flat timing at SS: setup -12.4 ps and hold -8.0 ps across the levels.
- The clock spread over both levels, 119.1 ps at SS against 50 ps, after
  three attempts.
- The view readback of the top's Liberty views (no OCV in the views, one
  path in each clock-to-output arc).

RTL freeze: the RTL was frozen at commit 57b96e9. Each later change names its
reason in its commit: the registered BIST select (726ead7), the valid outputs
closed with the reset (7b083ee), the registers that the rtl check could not
match (6fc1e1f), and the output FIFO's two output registers (48731cc).

The table's figures come from the release run R1 (commit b8873ed, RTL of
48731cc), except where a row names another run.

| Target (specification) | Measured | Run |
|---|---|---|
| clock 909 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slice signed off: setup +21.8 ps (SS); top: +0.04 ps at SS, TT and FF met; flat across both levels -12.4 ps at SS | R1 |
| hold at SS and FF, 8 ps uncertainty | slice +0.9 ps (FF); top met at SS, TT and FF (+1.8 ps); flat -8.0 ps (SS), +1.8 ps (FF) | R1 |
| scan shift mode at 100 MHz | both levels' shift mode met in sign-off; the top's 14 chains (4,512 edges) and the slice's 2 (4,332 edges) shift in simulation on the final netlists | R1 |
| `cmul_cycles` at most 270 | 268 | R1 |
| `add8_cycles` at most 526 | 524 | R1 |
| `lookup_cycles` at most 526 | 524 | R1 |
| `sum_cycles` at most 270 | 268 | R1 |
| `max_cycles` at most 526 | 524 | R1 |
| about 126,000 placed cells over all levels | 129,906: four slices of 22,722 and the top's 39,018 (the specification's planned sizes are about 20,000 and 27,000 synthesized: 20,142 and 27,571) | R1 |
| slice 1:2 at 54% utilization, die at most 10,700 um2 | 73.01 x 146.07 um, 54.8%, 10,664 um2 | R1 |
| top 2.5:1, die at most 107,000 um2 | 516.40 x 206.55 um, 106,663 um2 | R1 |
| channels at most 12 um | 11.66 um | R1 |
| register clock spread over both levels about 50 ps at SS | open: 119.1 ps (475.1 to 594.2 ps); the top's registers 119.1 ps, each slice's 40.3 ps | R1 |
| BIST over all 18 macros on the final netlists | passes, started by pin and by ring command | R1 |
| SLVT at most 35% of cells | slice 7.8%; top 9.7% | R1 |
| slice M1 to M6, top M1 to M7, M8 and M9 power only | slice routed on M2 to M6, top on M2 to M7, each with no router violations | R1 |
| static IR drop 0.4% (slice) and 2.0% (top) at peak | slice 0.386% (2.70 mV); top 1.042% (VDD, 7.3 mV) and 1.025% (VSS), at 121.8 mW on the workload at the signed-off periods | R1 |
| IR drop 3% per rail at 1.25 times peak | worst VDD 1.707% at `u_slice1` (the top's 0.980% there plus the slice's 0.386%, times 1.25), VSS 1.599% at `u_slice2`; the top alone 1.303% and 1.281% | R1 |
| bumps alternating VDD and VSS on a 50 um array | 40 bumps, 10 by 4 at 50 um, alternating, written by `make bump_map` | R1 |
| coverage 90% of lines and branches | slice 100% and 100%; top 99.4% and 98.2% | R1 |
| mutants 85% of all, 70% of control | slice 86.7% and 80%; top 86.7% and 100% | R1 |
| DRC and LVS | pass at both levels (fakeram taken as its LEF) | R1 |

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
`TOP_THREADS` (default 12) the top's. `TOP_ECO=0` leaves the top's ECO
stage out, so that the clock Vt trim and the final stage take the routing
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
