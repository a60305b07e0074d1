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

![vpu placed (run T3)](runs/img/vpu_place.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review findings with their tests in
`doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL, the reference model, the testbench
and both levels up to placement are complete: the function checks pass at
both levels, both levels are placed at 909 ps with positive setup and hold
slack at SS before the clock tree, and the four-state reset simulation
(`make reset_x`) passes. The slice's scan chains are stitched (run S5, two
chains of 857 and 858 flops), and a first clock-tree stage of the slice (run
S4) misses setup by 0.5 ps at SS and hold by 22.9 ps at FF at the SRAM
inputs. The slice routes with no router violations (run S7) and misses setup
by 26.7 ps after extraction at SS. Open are the top's chains, the clock trees
and routing that meet both corners at both levels, GDS, the
hand-off views after routing, the power and IR-drop analysis, the scan shift
simulation, flat timing across the levels, and the full sign-off run in both
modes at SS and FF. The RTL is not frozen yet.

The figures below come from the runs named in the last column, recorded in
`runs/runs.rst` with the commit of each. The RTL has not changed since commit
6569438: the placement runs S3 and T3 used the flow of commit 81391ed, the
function checks ran on commit 961cfb3, and the slice's trial stages S6 and S7
on commit d8d851f.

| Target (specification) | Measured | Run |
|---|---|---|
| clock 909 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | placed, ideal clocks: slice +19.2 ps, top +3.9 ps setup slack, TNS 0 | S3, T3 |
| hold at SS and FF, 8 ps uncertainty | SS: slice +11.4 ps, top +18.1 ps; FF not run | S3, T3 |
| `cmul_cycles` at most 270 | 268 | F1 |
| `add8_cycles` at most 526 | 524 | F1 |
| `lookup_cycles` at most 526 | 524 | F1 |
| `sum_cycles` at most 270 | 268 | F1 |
| `max_cycles` at most 526 | 524 | F1 |
| slice about 27,000 cells | 20,142 synthesized, 20,317 placed | S3 |
| top about 18,000 cells | 27,083 synthesized, 28,168 placed | T3 |
| slice 1:2 at 54% utilization | 73.01 x 146.07 um, 52.6% | S3 |
| top 2.5:1 | 516.40 x 206.55 um | T3 |
| channels at most 12 um | 11.66 um | T3 |
| SLVT at most 35% of cells | slice 0.9%, top 4.1% | S3, T3 |
| slice M1 to M6, top M1 to M7 | flow settings and placed pins held by the floorplan check; no wires yet | S3, T3 |
| top global route | overflow 0 (trial); the strip's centre near capacity | T3 |
| slice after its clock tree (trial) | SS setup -0.5 ps, SS hold +19.2 ps, FF hold -22.9 ps | S4 |
| slice routed on M2 to M6, extracted (trial) | SS setup -26.7 ps, hold +12.7 ps; 0 router violations; FF not run | S7 |
| static IR drop 0.4% (slice) and 2.0% (top) at peak | not run | |
| coverage 90% of lines and branches | slice 100% and 100%, top 99.3% and 98.2% | F1 |
| mutants 85% of all, 70% of control | slice 86.7% and 80%, top 86.7% and 95% | F1 |
| DRC and LVS | not run | |

Every timing figure rests on the slice's abstract and the SRAMs' typical-only
views before the clock tree, so it is an estimate.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs a level off. It also needs Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python
3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on
`signoff/vpu_slice.toml` and `signoff/vpu.toml`, the slice flow through
global placement with its own checks (`make ci_flow`: unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies, and the
floorplan and scan targets of `scripts/check_floorplan.tcl`),
`signoff run --early` on each level, and the four-state reset simulation.
`.ci/run` calls it; it took 12 minutes on 15 cores before the reset
simulation joined it.

## Building

    make slice_place slice_abstract   # the slice to placement and its views
    make top_place                    # the top with the slice's abstract
    make top_route_trial              # the top's trial global route and congestion map
    make slice_check top_check        # floorplan and scan targets
    make slice_scan slice_scan_check  # the slice's scan chains and their trace
    make slice_cts                    # the slice's clock tree (trial stage)
    make slice_route                  # the slice's routing (trial stage)
    make reset_x                      # four-state reset simulation of the top

Each stage writes a checkpoint database under `build/vpu_slice/` or
`build/vpu/`, with its log and a line in `runtimes.txt`. `NUM_THREADS`
(default 8) pins the thread count.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the bit-exact reference model, its assembler and the case generator |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the slice, the execution units and the periphery |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their Makefile |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `runs/` | the table of runs, their records and layout pictures |
| `doc/` | specification, interface and design review |
