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

![the final top of run T13 with the four slices' own layout, M8 and M9 hidden](runs/img/vpu_layout.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review findings with their tests in `doc/design_review.rst`.

## Status

The slice `vpu_slice` is signed off. The top `vpu` is **not signed off**, so
the design as a whole is **not signed off**, and release 1.0 has not been
made. Both levels were built again from an empty build on a new machine in
runs S13 and T13 (`runs/top_t13.rst`), at the RTL of commit 48731cc.

- Slice, run S13: `make signoff_slice` from an empty build (flow 24 minutes,
  sign-off 11 minutes): `SIGNOFF PASS vpu_slice: 29 passed`, setup +21.8 ps,
  hold +0.9 ps, drop 0.386%, the same figures as S11 and S12.
- Top, run T13: routing stage, ECO stage, clock Vt trim and final stage, then
  `signoff run signoff/vpu.toml -j 8 --record`: `SIGNOFF OPEN vpu (not
  signed off): 27 passed; open: slack, electrical`, with T13's figures
  written to `runs/signoff.csv` (the run before it, without `--record`,
  failed only the record check, on figures moved since T10). Every check
  passes but `slack` (setup -24.2 ps at SS on 26 of 11,979 endpoints, `u_slice0`'s
  reduction outputs into `u_reduce`; hold met at every corner) and
  `electrical` (6 pins over the slew limit, up to 345 ps against 320 ps; one
  pin at 51.8 fF against 46.08 fF; `scan_in[8]` without a port buffer). The
  drop at peak passes for the first time: 1.037% (VDD) and 1.023% (VSS)
  against 2.0%. The rtl, clocks, crossings, power, DRC, LVS and levels checks
  pass.
- Own checks on T13's final netlists: `reset_x`, both scan shift simulations
  (14 chains, 4,512 edges) and BIST over all 18 macros pass. `flat_timing`
  fails (setup -72.3 ps at SS, the stream input's write data across the die
  into `u_slice3`; hold -4.4 ps at SS, -0.2 ps at FF). `check_targets` fails on
  the clock spread only (99.0 ps over both levels at SS against 50 ps).
  `ir_report` passes: at 1.25 times peak the worst rail is VDD at
  `u_slice1`, 1.704% against 3%, and 1.595% on VSS at `u_slice2`.
- T12 (`runs/top_t12.rst`) ran the ECO stage and the new clock Vt trim on
  T11's routes; its worst path, `m_axis_tready` into the 128 output data
  registers (-35.6 ps), led to the output FIFO's two output registers (commit
  48731cc). Its sign-off was cut off with the machine that held it.
- Function: the bench, coverage, mutants (86.7% of all, 100% of control at
  the top, run F3) and gate-level simulation pass at both levels.
- CI: `.ci/run` (`make ci`) from a clean clone at commit 52cd8e0, with an
  empty HOME, ended with exit 0; later commits change documents only.

Closed since the last record: the top's drop at peak (the grid of T11, now
signed off), the rtl check on a built top, the levels check, the clock check
(clock slew and port skew), T12's `m_axis_tready` path (RTL), the ECO stage
routed to its end, the slice rebuilt to the same figures on a new machine.

Open, each in `signoff/pending` with its figure and cause:

- Setup -24.2 ps at SS in the top's sign-off, and -72.3 ps in the flat run
  (the stream input's write data to the east slice crosses 400 um of die).
- Slew and capacitance on long nets over the slices, where no buffer can be
  placed, and `scan_in[8]`'s port buffer (the scan stage adds it from commit
  8cccccb; no routed top has it yet).
- The clock spread over both levels, 99.0 ps at SS against 50 ps, after three
  attempts (the tree stage's leaf trim, a trim on extracted wires in the ECO
  stage, and the clock Vt trim): the routed trunk differs from the tree
  stage's placement estimate.
- The view readback of the top's Liberty views (no OCV in the views).
- A clean `make signoff` in one run, `signoff run --release` and release 1.0.
  On 12 threads the top's flow took about three hours in T13 (routing stage
  92 minutes, ECO stage 61 minutes, clock Vt trim 15 minutes, tree 8
  minutes) and its sign-off 72 minutes on eight jobs.

RTL freeze: the RTL was frozen at commit 57b96e9. Each later change names its
reason in its commit: the registered BIST select (726ead7), the valid outputs
closed with the reset (7b083ee), the registers that the rtl check could not
match (6fc1e1f), and the output FIFO's two output registers (48731cc).

The table's figures come from S13 for the slice and from T13 for the top, at
the RTL of commit 48731cc and the flow of commit e12a8c3, except where a row
names another run.

| Target (specification) | Measured | Run |
|---|---|---|
| clock 909 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slice signed off: setup +21.8 ps (SS); top open: -24.2 ps at SS (26 endpoints, `u_slice0` into `u_reduce`), TT and FF met; flat across both levels -72.3 ps at SS | S13, T13 |
| hold at SS and FF, 8 ps uncertainty | slice +0.9 ps (FF); top met at SS, TT and FF in its sign-off; flat -4.4 ps (SS), -0.2 ps (FF) | S13, T13 |
| scan shift mode at 100 MHz | both levels' shift mode met in sign-off but the top's slack item above; all 14 chains (4,512 edges) shift in simulation on the final netlists | S13, T13 |
| `cmul_cycles` at most 270 | 268 | S13, T13 |
| `add8_cycles` at most 526 | 524 | S13, T13 |
| `lookup_cycles` at most 526 | 524 | S13, T13 |
| `sum_cycles` at most 270 | 268 | S13, T13 |
| `max_cycles` at most 526 | 524 | S13, T13 |
| about 126,000 placed cells over all levels | 128,660: four slices of 22,722 and the top's 37,772 (the specification's planned sizes are about 20,000 and 27,000 synthesized: 20,142 and 27,571) | S13, T13 |
| slice 1:2 at 54% utilization, die at most 10,700 um2 | 73.01 x 146.07 um, 54.8%, 10,664 um2 | S13 |
| top 2.5:1, die at most 107,000 um2 | 516.40 x 206.55 um, 106,663 um2 | T13 |
| channels at most 12 um | 11.66 um | T13 |
| register clock spread over both levels about 50 ps at SS | open: 99.0 ps (491.6 to 590.6 ps); the top's registers 91.1 ps, each slice's 40.3 ps | T13 |
| BIST over all 18 macros on the final netlists | passes, started by pin and by ring command | T13 |
| SLVT at most 35% of cells | slice 7.8%; top 8.6% | S13, T13 |
| slice M1 to M6, top M1 to M7, M8 and M9 power only | slice routed on M2 to M6, top on M2 to M7, each with no router violations | S13, T13 |
| static IR drop 0.4% (slice) and 2.0% (top) at peak | slice 0.386% (2.70 mV); top 1.037% (VDD, 7.26 mV) and 1.023% (VSS), at 121 mW on the workload at the signed-off periods | S13, T13 |
| IR drop 3% per rail at 1.25 times peak | worst VDD 1.704% at `u_slice1` (the top's 0.977% there plus the slice's 0.386%, times 1.25), VSS 1.595% at `u_slice2`; the top alone 1.296% and 1.279% | T13 |
| bumps alternating VDD and VSS on a 50 um array | 40 bumps, 10 by 4 at 50 um, alternating, written by `make bump_map` | T13 |
| coverage 90% of lines and branches | slice 100% and 100%; top 99.4% and 98.2% | S13, T13 |
| mutants 85% of all, 70% of control | slice 86.7% and 80%; top 86.7% and 100% | S13, T13 |
| DRC and LVS | pass at both levels (fakeram taken as its LEF) | S13, T13 |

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
fit beside the sign-off). `make handoff_manifest RUN=T10` lists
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
