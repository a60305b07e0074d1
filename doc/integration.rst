shimoni-vpu integration notes
=============================

shimoni-vpu is placed in the baseband as one hard block, ``vpu``, one for each
antenna pair. It holds four hardened slices, ``vpu_slice``, and 18 SRAM
macros, routes its signals on M1 to M7, and takes its supply from bumps
through its own M8 and M9 meshes. Samples enter from the digital front end on
the west edge, results leave towards the demodulator on the east edge, and
the register ring, clocks, resets, test and BIST pins lie on the south edge.
Its function is given in the specification and its ports and registers in
the interface specification.

The RTL from commit ed962b5 on decides a BIST start with the stream input
closed (Stream input in the interface specification). The current layout of
that RTL is run R6 (commit 42059fa, run record Register clock spread and the
reduction setup paths, run R6), and it is not signed off: its register clock
spread misses the specification's 50 ps (Open items), and R6 took up R5's
layout at the top's port skew stage rather than running the whole flow from
a clean checkout. R6 ends ``SIGNOFF PASS`` at ``vpu`` (30 checks) under
``--release``, with the slice's ``SIGNOFF PASS`` (29 checks) of run R4
standing; flat timing over both levels passes in func and shift at SS and FF
(setup +4.3 ps at SS, hold +5.6 ps at SS and +3.8 ps at FF), and the
register clock spread is 76.5 ps at SS. Both levels' Liberty views read back
within 10 ps at SS, FF and TT, and ``make handoff_manifest RUN=R6`` lists
R6's hand-off files with their checksums. Release 1.2 (commit 26d2606, tag
``v1.2``, run R5) is the same layout before the port skew stage of 42059fa;
it is not signed off either (clock spread 104.3 ps, and R5 did not start
from a clean checkout). Figures below that name R3 are release 1.1's, whose
RTL precedes ed962b5.

Release 1.1 (commit 783e906, tag ``v1.1``) comes from run R3: one ``make
signoff`` with ``--release`` from a clean checkout, which ended ``SIGNOFF
PASS`` at ``vpu_slice`` (29 checks) and at ``vpu`` (30 checks) and is not
signed off, since ``check_targets`` failed the clock spread, with flat
timing over both levels passing in func and shift at SS and FF (setup +3.9
ps, hold +3.4 ps at SS and +0.3 ps at FF), and both levels' Liberty views
reading back against their netlists within 10 ps at SS, FF and TT (run
record Release 1.1). The register clock spread over both levels stays open
at 89.3 ps against 50 ps (Open items). The hand-off files are those that
R3's ``make handoff`` wrote, listed with their checksums by ``make
handoff_manifest RUN=R3``.

Earlier runs: the slice was signed off in run S9, repeated from a clean
checkout by S10, on the current RTL by S12, which signed off the database of
S11, from an empty build by S13 with the same figures, and in the release
run R1 with ``--release``. The top passed the sign-off command in runs T14c
and T14d (commit 6049cfb) and in the clean runs C2 (4ee6f0e) and C3
(b7045f2) with the former views. Each figure below names the run that
measured it; a figure that names R1, T13, T14c or T14d was not read again
in R3 unless an R3 figure stands beside it or the run record Release 1.1
gives it. Figures that rest on the SRAMs' typical-only, abstract views are
estimates.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vpu``
     - ``vpu_slice``
   * - die
     - 516.40 x 206.55 um (T13)
     - 73.01 x 146.07 um (S11, S13)
   * - core margin
     - 2.16 um
     - 1.08 um
   * - signal routing
     - M2 to M7, clock on M5 to M7
     - M2 to M6
   * - supply
     - M8 and M9 meshes, pins on M9 at the bumps
     - M6 straps as supply pins
   * - layers blocked in the LEF abstract
     - every layer the block uses, over its whole area
     - every layer the slice uses, over its whole area

M8 and M9 carry power only. The top's die origin is its south-west corner,
and every coordinate below is taken from it. The slices stand in a row
against the north edge and the strip of the top's logic runs below them along
the south edge (see the specification, section Floorplan).

Pins
----

The top has 369 signal pins, each on its edge (T13). They are spread
evenly over their edge or part of it, one pin for a fixed number of tracks,
with a clear length of four pitches at each end. Each pin is the layer's
minimum width (0.024 um) and 0.192 um long. Within a group the pins follow in
dictionary order, so a bus runs from bit 0 upwards. The positions below are
those that the pin script computes from the die and the track grid, and those
of T10's LEF and T11's routed database. The LEF of the hand-off is the
reference.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins in order (south to north, or west to east)
     - Count
     - Span (um)
     - Pitch (um)
   * - west
     - M4
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[127]``, ``s_axis_tlast``,
       ``s_axis_tready``, ``s_axis_tvalid``
     - 131
     - y 3.42 to 203.10
     - 1.536
   * - east
     - M4
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[127]``, ``m_axis_tlast``,
       ``m_axis_tready``, ``m_axis_tvalid``
     - 131
     - y 3.42 to 203.10
     - 1.536
   * - south
     - M5
     - ``ring_in_data[0]`` to ``ring_in_data[31]``, ``ring_in_ready``,
       ``ring_in_sof``, ``ring_in_valid``, ``ring_rst_n``
     - 36
     - x 181.88 to 232.28
     - 1.44
   * - south
     - M5
     - ``ring_clk``
     - 1
     - x 233.72
     -
   * - south
     - M5
     - ``clk``, ``rst_n``
     - 2
     - x 235.16, 236.60
     - 1.44
   * - south
     - M5
     - ``mbist_done``, ``mbist_fail``, ``mbist_start``, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[13]``, ``scan_out[0]`` to
       ``scan_out[13]``, ``test_mode``
     - 33
     - x 238.04 to 284.12
     - 1.44
   * - south
     - M5
     - ``ring_out_data[0]`` to ``ring_out_data[31]``, ``ring_out_ready``,
       ``ring_out_sof``, ``ring_out_valid``
     - 35
     - x 285.56 to 334.52
     - 1.44
   * - area
     - M9
     - ``VDD``, ``VSS``, one pin at each bump
     - 40
     - see Supply and bumps
     -

The south pins lie in the middle 30% of the edge (x 180.74 to 335.66 um),
with the ring's input west of its output and the clocks between them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
   * - ``clk``
     - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 27 ps, 8 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - 27 ps, 8 ps

``clk`` and ``ring_clk`` are asynchronous. Every crossing between them goes
through a four-phase handshake with two-flop synchronizers, so the block needs
no phase relation between them. A ring reset can clear a command's fields one
``ring_clk`` period after its request rose, and the core takes them up to four
``clk`` periods after that rise, so the ``clk`` period must be less than a
quarter of the ``ring_clk`` period. Each crossing is held to one ``clk``
period of data path, well inside the two destination cycles of its
synchronized request. Both clocks must run for either reset to end (see
Resets).

The port budgets count from the clock arrival at a reference register, the
register nearest the mean arrival at the block's own registers, so the
neighbours' registers must be clocked at that instant. The chip's clock tree
therefore treats the ``clk`` pin as a sink with the block's insertion delay,
the mean arrival in the table below. The clock tree path arcs of the Liberty
views do not give that figure (see Hand-off views).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk``, mean arrival at the top's registers (insertion delay)
     - 520.9 ps
     - 308.1 ps
     - R1
   * - ``clk``, the top's registers, earliest to latest
     - 475.1 to 594.2 ps (119.1 ps)
     - 270.8 to 378.4 ps (107.6 ps)
     - R1
   * - ``clk``, the slices' registers, flat timing of both levels
     - means 512.7, 503.8, 493.5 and 497.6 ps, each slice within 40.3 ps
     - means 326.6, 318.7, 311.0 and 314.7 ps, each within 36.9 ps
     - R1
   * - ``clk``, every register of both levels, flat timing
     - 475.1 to 594.2 ps (119.1 ps)
     - 270.8 to 378.4 ps (107.6 ps)
     - R1
   * - ``clk``, the slices' insertion, and against the top's registers,
       limit 45.45 ps
     - 492.5 to 511.3 ps (the top's 266.9 to 285.7 ps and the slice's
       225.6 ps), -9.7 to -28.5 ps
     - not recorded
     - R1
   * - ``clk``, port registers against the mean, limit 45.45 ps
     - 45.29 ps, none of 542 over
     - 36.6 ps, none over
     - R1
   * - ``clk``, clock slew, limit 60 ps
     - 85.5 ps at TT on the five registers of one leaf, 5 of 5,073 clock
       pins over (T13: 42.3 ps, none over)
     -
     - R1
   * - ``clk``, the top's registers after the tree stage, placement estimate
     - 434.7 to 469.5 ps
     - not recorded
     - R1
   * - ``ring_clk``, mean arrival, earliest to latest
     - 279.7 ps, 264.0 to 301.8 ps
     - 150.1 ps, 139.2 to 165.9 ps
     - T10
   * - ``ring_clk``, registers after the tree stage, placement estimate
     - 294.0 to 309.5 ps
     - not recorded
     - R1
   * - ``ring_clk``, port registers against the mean, limit 500 ps
     - 22.1 ps
     - 15.8 ps
     - T10

R1's figures, other than the tree stage's and the port registers', are on
the extracted wires of its final database, from ``check_targets`` and the flat
timing of both levels; the port registers' are from R1's sign-off. T10's are from its
sign-off, with a ``BUFx2_ASAP7_75t_R`` driving each clock pin as the port
constraints assume. The tree stage's estimate does not hold on the routed
clock. T13's tree stage put the top's registers at 421.2 to 440.9 ps at SS on
placement parasitics, and after the ECO stage the routed clock spread them
from 483.6 to 632.0 ps. The clock Vt trim that follows the ECO stage swapped
880 shared clock buffers and brought them to 499.5 to 590.6 ps. The registers
of both levels together still spread over 99.0 ps at SS, against the
specification's 50 ps. In R1 the ECO stage left them at 461.1 to 623.4 ps, the
clock Vt trim (1,151 shared buffers swapped) brought them to 475.1 to 594.2
ps, and both levels spread over 119.1 ps. The insertion delay in the table is
the mean arrival at the top's registers on R1's final database.

Port timing budgets
-------------------

Each budget is the share of the period that lies outside the block, as an
input or output delay from the reference register's clock arrival (see
Clocks). Every minimum delay is zero. Every input is driven by a
``BUFx2_ASAP7_75t_R``, and every output drives 5 fF, the stream outputs 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - ``func``
     - ``shift``
     - What the neighbour must meet
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - ``clk``
     - 360 ps
     - 5 ns
     - the front end abuts the west edge, and its launch and wire arrive
       within 360 ps
   * - ``s_axis_tready``
     - out
     - ``clk``
     - 360 ps
     - 5 ns
     - the front end takes ready with 360 ps for its wire, logic and setup
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - ``clk``
     - 410 ps
     - 5 ns
     - the demodulator sits farther, and takes 410 ps for its wire and setup
   * - ``m_axis_tready``
     - in
     - ``clk``
     - 410 ps
     - 5 ns
     - ready from the demodulator arrives within 410 ps
   * - ``rst_n``, ``mbist_start``
     - in
     - ``clk``
     - 454.5 ps
     - 5 ns (``rst_n`` held at 1)
     - half the period
   * - ``mbist_done``, ``mbist_fail``
     - out
     - ``clk``
     - 454.5 ps
     - 5 ns
     - half the period
   * - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_sof``,
       ``ring_in_data``, ``ring_out_ready``
     - in
     - ``ring_clk``
     - 5 ns
     - 5 ns (``ring_rst_n`` held at 1)
     - the previous and next ring nodes take half the period
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_sof``,
       ``ring_out_data``
     - out
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - half the period
   * - ``scan_en``, ``test_mode``, ``scan_in[12:0]``
     - in
     - ``clk``
     - 454.5 ps (``scan_en`` and ``test_mode`` held at 0)
     - 5 ns (``scan_en`` and ``test_mode`` held at 1)
     - half the period
   * - ``scan_out[12:0]``
     - out
     - ``clk``
     - 454.5 ps
     - 5 ns
     - half the period
   * - ``scan_in[13]``, ``scan_out[13]``
     - in, out
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - half the period

So the block keeps 549 ps of the period for the stream input, 499 ps for the
stream output and 454.5 ps for the control ports, each less the 27 ps setup
uncertainty. A minimum delay of zero means that a neighbour clocked at the
reference register's arrival may change its output right after its clock
edge.

Port paths missed their budgets in three places in T10's sign-off. Hold from
``s_axis_tdata`` to the stream input's skid register was -14.6 ps at SS, -17.2
ps at TT and -18.9 ps at FF. Setup from ``m_axis_tready`` to the output FIFO's
registers was -43.9 ps at SS (116 endpoints), and setup from the core reset's
hold register to ``m_axis_tvalid`` -6.4 ps at SS. From the RTL of T13 the
output FIFO has two output registers that take turns at the port:
``m_axis_tready`` reaches only the turn, the shown register's valid flag and
the drain's credit counter, and the stream outputs leave the shown register
through a two-input select. This removed T12's worst path (-35.6 ps from
``m_axis_tready``) at its cause. T13's sign-off meets hold at SS, TT and FF,
the ``s_axis_tdata`` paths included, so the front end needs no delay beyond
the zero minimum. Its worst setup path lies inside the block (see Open
items), and every output check passes, ``m_axis_tvalid``'s among them.

Resets
------

Both resets are active low and synchronous to their own clock. Each passes
through a two-flop reset synchronizer and a hold register in its own domain,
so a reset input must be held low for at least four edges of its clock. The
logic is in reset from the third edge at which the input is sampled low, and
its ports are closed from the fourth. After the input rises, the ports stay
closed for at least two more edges (see the interface specification, section
Reset and port timing).

Each domain holds its internal reset until the other domain has seen it, by a
request and answer through two-flop synchronizers. A core reset is released
only after the ring domain has answered, and a ring reset only after the core
has answered. A core reset shorter than a ``ring_clk`` period is therefore
stretched, and the ring side always learns of it. A core reset that meets a
ring reset lasts until the ring reset ends. Both clocks must run for either
reset to end.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports closed
     - Kept
     - Cleared
   * - ``rst_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` low
     - the ring node forwards, the ring-domain registers keep their values,
       the stream input's block-open flag is kept
     - the sequencer is halted until started over the ring, the output FIFO
       is emptied and the drain ended, ``mbist_done`` and ``mbist_fail`` fall
   * - ``ring_rst_n`` alone
     - ``ring_in_ready`` and ``ring_out_valid`` low, ``ring_in_ready``
       through the synchronizer cycles
     - a running program keeps running
     - the ring-domain registers
   * - both together
     - all of the above
     -
     - all of the above and the block-open flag, and ``CYCLES``, the
       accumulators, ``ACC_INDEX``, ``FILL_LEN`` and ``BIST_FAIL`` read zero

A command that was pending when a core reset began, and any command that
reaches a core in reset, is answered at once with status 1. After a core
reset alone, the stream input discards beats up to and including the next
``s_axis_tlast`` if an input block was open, so that a block that starts
after the reset is processed whole. At power-up both resets are asserted
together, with both clocks running, for at least four edges of each clock.

``test_mode`` passes both reset inputs straight to the logic, past the
synchronizers and the handshake, and must be held at 0 in function. The
testbench applies a core reset alone in program and stream traffic, a ring
reset alone in a running program, a short core reset, and a core reset inside
a ring reset, and offers a stream beat in the first cycle after a core reset.
It passes on the RTL in the function checks (F1) and in T13's sign-off, where
the gate-level simulation of the final netlist passes too, and the four-state
reset simulation finds no control output unknown after reset (T13).

Supply and bumps
----------------

The supply is 0.7 V on ``VDD`` and ``VSS``. Bumps stand on a 50 um area
array centred on the die, 10 columns by 4 rows, with ``VDD`` and ``VSS``
alternating along rows and columns (T10, T11). A bump is named by its row
letter, from A in the south, and its column number, from 1 in the west.
Column ``c`` stands at x = 33.20 + 50 (c - 1) um and row A to D at y = 28.28,
78.28, 128.28 and 178.28 um.

.. list-table::
   :header-rows: 1

   * - Row
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - D
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - C
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - B
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - A
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Each bump's pin lies on the nearest M9 strap of its own net, 1.4 um east of
the bump's centre for ``VDD`` and 1.4 um west for ``VSS`` (T11). The M9
straps are 1.6 um wide and run north to south in pairs every 6.25 um, and the
M8 straps likewise east to west. Sign-off's drop analysis takes the supply at
points every 2 um along each bump's strap under a pad of 16 um. The bump map
of the hand-off lists every bump by name, net and centre.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - peak power, one slice
     -
     - 21.3 mW, of which SRAMs 12.5 mW
     - S12, S13
   * - peak power, the top's own logic and macros
     -
     - 35.2 mW, the block's figure less four slices
     - T10
   * - peak power of the block
     -
     - 121.8 mW at TT (R1), 120.3 mW and 172 mA on each rail (T10)
     - R1, T10
   * - static drop at peak, slice
     - 0.4% (2.8 mV)
     - 0.386% (2.70 mV)
     - S12, S13
   * - static drop at peak, top, T10's grid
     - 2.0% (14.0 mV)
     - 2.885% on VDD (20.2 mV), 2.689% on VSS (18.8 mV)
     - T10
   * - static drop at peak, top, the grid as built
     - 2.0% (14.0 mV)
     - 1.042% on VDD (7.3 mV), 1.025% on VSS (7.17 mV)
     - R1
   * - drop per rail at 1.25 times peak, both levels
     - 3% (21 mV)
     - 1.707% on VDD at ``u_slice1``, 1.599% on VSS at ``u_slice2``; the
       top alone 1.303% and 1.281%
     - R1

Peak power is that of the testbench's peak workload: back-to-back complex
products on full-scale random data with both stream ports busy. Sign-off
reads it at TT and counts each slice at the 21.3 mW of its own run, so the
four slices' 85.2 mW rest on one slice's activity and are an estimate. T10's
120.3 mW is 172 mA on each rail at 0.7 V, and 215 mA at 1.25 times peak,
which is 10.7 mA for each of a rail's 20 bumps on average. R1's sign-off
reads 121.8 mW. T10's drop was worst at the slices' supply pins, in a
mesh with pairs every 25 um. On the grid as built, R1's sign-off (as T13's) reads the
worst drop on ``VDD`` at the program memory (``u_seq/u_program/u_ram``) and
on ``VSS`` at the lookup table (``u_lookup/u_table/u_ram``). The estimate
made earlier with OpenROAD's PSM, with the sign-off's resistances and
instance powers on T10's cells (1.033% and 1.022%), agrees with it. The drop
at 1.25 times peak (``make ir_report``) adds, for each slice instance, the
top's worst drop at the instance to the slice's own worst drop, and scales
the sum by 1.25. It passes on every rail and instance. SRAM power rests on
estimates at one access per cycle (see the specification, section Power
grid).

Scan
----

Every flop is a scan flop, with a synchronous reset. There are 14 chains, and
no chain mixes clocks or ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - Chain
     - Clock
     - Flops
     - Run
   * - ``2s`` (s = 0 to 3)
     - slice ``s``, chain 0, west half
     - ``clk``
     - 857, ``scan_out`` inverted
     - S11, T13
   * - ``2s+1``
     - slice ``s``, chain 1, east half
     - ``clk``
     - 858, ``scan_out`` true
     - S11, T13
   * - 8 to 12
     - the top's core flops
     - ``clk``
     - 894 each, ``scan_out`` true
     - T13
   * - 13
     - the top's ``ring_clk`` flops
     - ``ring_clk``
     - 603, ``scan_out`` inverted
     - T13

Every scan flop shifts out inverted, so a chain of odd length presents the
inverse of its input at ``scan_out``. The longest chain has 894 flops, so a
load takes 894 shift cycles, 8.94 us at 100 MHz. ``scan_en`` reaches every
scan flop and clock gate, 1,715 flops and 13 gates in each slice (S11) and
5,071 flops and 69 gates in the top (T11), through buffer trees. The top's
chains are those of T13, built from the current RTL, whose final netlists the
shift simulation ran on. T11 and T12 had two of the five core chains at 893
flops.

Shift is timed in mode ``shift`` at 100 MHz on both clocks:

1. Hold ``test_mode`` at 1, which passes both reset inputs straight to the
   logic, and hold ``rst_n`` and ``ring_rst_n`` at 1.
2. Set ``scan_en`` to 1. It selects every flop's scan input and is the test
   enable of every clock gate, so the gated registers shift too.
3. Pulse ``clk`` and ``ring_clk`` at 10 ns. ``scan_in`` may arrive up to 5 ns
   after an edge, and ``scan_out`` settles within 5 ns of it, both counted
   from the reference register's clock arrival.
4. For capture, set ``scan_en`` to 0 with ``test_mode`` still at 1.

The constraints have no capture mode, and capture has not been simulated. In
function ``test_mode`` and ``scan_en`` must be 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Run
   * - shift simulation of the final netlists, every chain
     - passes, all 14 chains, 4,512 edges, ``clk`` and ``ring_clk`` in phase
     - T13
   * - shift setup at SS, the top's sign-off
     - +4.26 ns, not recorded in T13
     - T10
   * - shift hold, the top's sign-off
     - met at SS, TT and FF
     - T13
   * - shift hold, flat timing of both levels
     - -4.4 ps (SS), open, and -0.2 ps at FF
     - T13
   * - unconstrained endpoints in ``shift``, flat timing
     - none
     - T13
   * - slice, ``shift`` mode at sign-off
     - passes, setup +1.85 ns, hold +0.9 ps (FF)
     - S12, S13

Memory BIST
-----------

Every SRAM has a BIST collar. Five engines run March C-
(``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``) with a
solid background: one in each slice over its four banks in parallel and one
in the top over the program memory and the lookup table, also in parallel.

.. list-table::
   :header-rows: 1

   * - Pin or register
     - Dir
     - Function
   * - ``mbist_start``
     - in
     - starts all five engines on its rising edge, as does the BIST start
       command over the ring
   * - ``mbist_done``
     - out
     - rises when all five engines have finished, and holds until the next
       accepted BIST start or core reset
   * - ``mbist_fail``
     - out
     - with ``mbist_done``, high if any macro failed
   * - ``BIST_FAIL`` (0x0017)
     - ring
     - bit ``4s+b`` bank b of slice s, bit 16 the program memory, bit 17
       the lookup table

BIST starts only while the sequencer is halted and both stream ports are idle
(no input block open, the drain finished and the output FIFO empty). A start
at any other time is refused with error code 5 and leaves ``mbist_done`` and
``mbist_fail`` unchanged. During BIST ``s_axis_tready`` and
``m_axis_tvalid`` are held low. Afterwards the sequencer stays halted, and
the program and the lookup table must be loaded again over the ring, because
the march leaves test patterns in them.

Each engine makes one access a cycle over 256 words, ten accesses a word, and
turns once between elements, so a run takes about 2,570 ``clk`` cycles, 2.3 us
at 1.1 GHz, from the engines' start. That figure follows from the march, and
no run record measures it. March C- covers stuck-at, transition and
address-decoder faults and coupling faults between words. With a solid
background it does not aim at coupling between bits of one word.

BIST over all 18 macros passes on T13's final netlist with the SRAMs'
behavioural models, started by pin and by ring command. It fails as it should
with a stuck bit planted in a bank's model and in the table's (T10). The
fakeram macros have no layout in the kit, so BIST has not run on a memory as
built.

Hand-off views
--------------

``make handoff`` builds the views of both levels and the bump map. The slice's
come from S13, which rebuilt S11's database from an empty build with the same
figures. The top's come from T14d's final database, after its ECO stage, the
clock Vt trim, the sign-off ECO and the clock trim, which is the database
that passed the sign-off command. The top's views are written with the
slices as their own views.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
     - Corners and modes
     - Caveats
   * - GDS
     - ``final.gds``
     - ``final.gds``, the slice's layout merged in
     -
     - the fakeram cells are empty, since the kit has no layout for them,
       and LVS took them as their LEF pins
   * - LEF abstract
     - ``vpu_slice.lef``
     - ``vpu.lef``
     -
     - every layer that the block uses is blocked over its whole area
   * - Liberty
     - ``vpu_slice_ss.lib``, ``_tt``, ``_ff``
     - ``vpu_ss.lib``, ``_tt``, ``_ff``
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C, mode ``func``
     - derated early and late, with an early and a late arc on each clocked
       output (see below). The SRAMs' timing is typical only, derated by
       10%, so paths through them are estimates. The top's view rests on the
       slice's
   * - netlist
     - ``final.v``
     - ``final.v``
     -
     - scan stitched, without taps, endcaps, fill and decap
   * - SPEF
     - ``final.spef``
     - ``final.spef``
     - one file for every corner
     - the kit has one set of extraction rules
   * - SDC
     - ``final.sdc``
     - ``final.sdc``
     - ``func``, as read on the built tree
     - the ``shift`` mode is only in the constraint files
       (``vpu_slice_shift.sdc``, ``vpu_shift.sdc``)
   * - bump map
     -
     - ``vpu_bump_map.csv``
     -
     - bump, net and centre in um from the die's south-west corner
   * - IR report at 1.25 times peak
     -
     - ``ir_report.txt``
     -
     - drop per rail for each slice instance and the top, at peak and at 1.25
       times peak, with the worst place of each (T13)

The Liberty views are written by ``flow/abstract_lib.tcl`` on the extracted
routes with propagated clocks, one corner a session, and give every port's
timing as the netlist has it with the specification's 5% OCV derate. Read
each corner's view as the cell's library at that corner, and derate it as any
other cell, with ``set_timing_derate -early -cell_delay 0.95`` and ``-late
-cell_delay 1.05``. Their form:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Arc
     - Form
   * - setup, hold, recovery and removal
     - derated values, tables over the data pin's transition (0, 40, 80,
       160 and 320 ps) and the clock pin's (0, 30, 60 and 120 ps); a
       cell-delay derate does not touch them, and no check derate should be
       set. Every input has a ``max_transition`` of 320 ps
   * - clocked outputs
     - two ``rising_edge`` arcs: the late one, and the early one, which
       carries ``sdf_cond : "EARLY"`` so that OpenSTA keeps the two apart.
       Each is a table over the clock pin's transition and the load, and is
       written divided by the cell derate of its side (1.05 late, 0.95 early),
       which the reader's derate restores. A setup check takes the late arc
       and a hold check the early one, since a timer takes the latest and
       the earliest of parallel arcs
   * - clock tree paths
     - the earliest and latest register arrival behind the clock pin, not
       derated, for a tree builder

The clock uncertainty is the reader's. The checks are exact where the
constraints' driving cell (BUFx2_ASAP7_75t_R) drives the pin, and the
clocked outputs where the constraints' load (5 fF, 10 fF on ``m_axis_*``)
hangs on it; elsewhere the tables carry them. No hand correction is needed:
a chip-level analysis times its own paths through the views.

The views of both levels are read back by ``make view_readback``, in a
wrapper, by OpenSTA and OpenROAD, each port's worst setup and hold slack
against the level's final netlist and parasitics with the block's own
constraints. The block's port budgets count from an internal register, so the
readback moves them to the clock port by that register's late arrival on
the setup side and its early arrival on the hold side, as OpenSTA takes a
reference pin. A port may differ by 10 ps either way. On C3's databases,
with the views of commit 1dbdb72 (run record Derated hand-off views), both
levels pass at SS, FF and TT. The differences are the view's slack less the
netlist's, so a positive figure is optimistic.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - ``vpu``
     - SS
     - -4.5 to +6.1
     - -8.2 to +6.3
   * - ``vpu``
     - FF
     - -5.3 to +5.5
     - -6.9 to +5.6
   * - ``vpu``
     - TT
     - -4.7 to +5.3
     - -7.1 to +5.4
   * - ``vpu_slice``
     - SS
     - -1.7 to +3.6
     - -1.8 to +4.0
   * - ``vpu_slice``
     - FF
     - -1.7 to +2.3
     - -1.8 to +2.4
   * - ``vpu_slice``
     - TT
     - -1.5 to +2.5
     - -1.5 to +2.7

The worst of each of the top's port classes over SS, FF and TT, setup and
hold, in the same runs (the readback prints each bus's):

.. list-table::
   :header-rows: 1

   * - Class
     - Most pessimistic (ps)
     - Most optimistic (ps)
   * - stream input (``s_axis_*``)
     - -2.5, ``s_axis_tdata[112]`` hold, SS
     - +1.6, ``s_axis_tready`` hold, SS
   * - stream output (``m_axis_*``)
     - -4.3, ``m_axis_tready`` hold, SS
     - +1.7, ``m_axis_tdata[0]`` hold, SS
   * - ring (``ring_*``)
     - -8.2, ``ring_out_ready`` hold, SS
     - +6.3, ``ring_out_data[14]`` hold, SS
   * - scan (``scan_*``)
     - -5.4, ``scan_in[13]`` hold, FF
     - +6.1, ``scan_in[13]`` setup, SS
   * - control (``rst_n``, ``mbist_*``)
     - -0.1, ``mbist_start`` hold, TT
     - +1.7, ``mbist_done`` hold, SS

Every class of the slice lies within -1.8 and +4.0 ps: its inputs read up to
3.6 ps optimistic in setup and 1.8 ps pessimistic in hold, its outputs up to
4.0 ps optimistic in hold and 1.7 ps pessimistic in setup. A chip-level hold
check across the boundary should keep 10 ps beyond its own margin. The views of the clean run C3 and earlier (written by
``write_timing_model`` alone) carried no derate and kept only the longest
path in a clocked arc, and read up to 146.6 ps optimistic; they should not be
used.

The slice's clock tree path arcs give its earliest and latest register
arrival, 199.2 and 251.9 ps at SS and 118.2 and 163.6 ps at FF (S11's
views). The top's arcs of ``clk`` in T10's SS view run from 241.5 ps
(earliest, rising) to 602.4 ps (latest, falling), wider than its registers'
478.2 to 595.1 ps, so the chip's clock tree should be balanced on the mean
arrival given under Clocks. The top's sign-off times the slices by their
views, and flat timing of both netlists checks the paths across the
boundary. With the derated views the two agree within 2.2 ps at every
slice's edge on C3's database (setup at SS, hold at FF), where the former
views read those edges 7 to 14 ps better than flat timing.

Open items
----------

Both levels pass the sign-off command under ``--release`` in runs R3, R5
and R6, and flat timing across both levels passes there. This item stands
open, with its figures and runs, so the design is not signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Bearing on integration
   * - clock spread
     - 76.5 ps at SS over the registers of both levels in R6 (521.2 to
       597.7 ps), against 50 ps; 104.3 ps in R4 and R5 (521.8 to 626.1
       ps); 89.3 ps in R3 and R2 (474.3 to 563.6 ps, the top's registers 500.8 to 563.6 ps,
       each slice's within 40.3 ps; C2 and T14d 120.2 ps, R1 119.1 ps,
       T13 99.0 ps). Three attempts have been made: the tree stage's leaf
       trim (T10), a trim in the ECO stage on T10's wires, and the clock Vt
       trim (T12, T13, R1); the port skew stage's spread step (R6) made
       the late clock gates and the buffers above them faster
     - the insertion delay is the top registers' mean (see Clocks)

Flat timing's hold at SS, which the trial run T15 failed by 5.78 ps on the
stream input's skid registers, passes in R2 and R3 (+3.4 ps): the input
ports' hold guard follows the registers' mean arrival of both levels.

The slice's ECO stage swaps cells for faster ones of the same outline only,
and found nothing to swap in S11.
