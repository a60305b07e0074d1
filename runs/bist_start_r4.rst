BIST start decision, runs R4 and R5
===================================

Two faults of the BIST start decision lost data on the RTL of release 1.1.
The decision (``vpu_core_regs``) read ``stream_idle``, a register that
showed the stream input's state one edge late, and the port closed only
when ``bist_active`` rose, a cycle after ``bist_start``. Up to three beats
taken around a pin rise or a BIST command were not counted: the first of
them was written into its bank and overwritten by the march, the others
waited in the port buffers while BIST ran, and ``STATUS`` showed BIST
running with an input block open. A beat that entered the skid buffer
behind a complete fill was missed the same way. The decision also read
``seq_idle``, which stays high in the cycle in which a start command's
``seq_start`` is out, so a pin start taken in that cycle ran BIST beside
the program (error 1 at pc 2, and the program memory's select assertions
fired).

Commit ed962b5 mends both at their cause:

- ``bist_pending``, a register of ``vpu_core_regs``, is high from a pin
  rise or the cycle in which a BIST command is taken until the start is
  refused or ``bist_active`` follows ``bist_start``. It gates
  ``s_axis_tready`` and the skid buffer's valid, so the port is closed
  while the start is decided, and ``s_axis_tready`` falls from the second
  edge at which ``mbist_start`` is sampled high (was the fourth).
- ``stream_idle`` is the port's state of the current edge (no register),
  so the decision sees every beat taken up to the closing.
- A start command that has been issued counts as running
  (``seq_halted = seq_idle && !seq_start``) for BIST starts and for row
  loads, the other decision that read ``seq_idle``.

The interface's Stream input section gives the new timing of
``s_axis_tready``, and the specification's Memory BIST section names a beat
waiting in the port buffer among the conditions of an idle input.

Tests
-----

The ring run of the testbench (ring at 10 ns) ends with four sweeps of a
BIST start against other work (``run_bist_races``). Each offset must end
with exactly one request taken: BIST run with no beat taken before it
ended and no open block in ``STATUS``, or the start refused with error
code 5 and ``mbist_done`` and ``mbist_fail`` unchanged. The data are then
drained and compared, and each sweep must reach both outcomes.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Before ed962b5 (RTL of 9776741)
     - ed962b5
   * - ``mbist_start`` from 4 edges before to 4 edges after the edge that
       can take beat 0 of a 32-beat block
     - offsets -2 to 0: ``STATUS reads 00001102``, 1 to 3 beats taken
       before BIST ended; at 0 beat 0 comes out as zeros
     - BIST ran at -4 to -1, refused at 0 to 4; data whole
   * - BIST command, block offered 30 to 44 clk cycles after the command's
       header is on ``ring_in``
     - delays 35 to 37: the same, command answered 0; at 35 beat 0 comes
       out as zeros
     - refused at 30 to 35 (answer 2), BIST ran at 36 to 44 (answer 0)
   * - ``mbist_start`` against a one-beat block behind a complete fill
     - offsets -2 to 0: 1 beat taken before BIST ended
     - BIST ran at -4 to -1, refused at 0 to 4
   * - ``mbist_start`` 28 to 46 cycles after a start command
     - delays 34 to 36: start answered 0 and BIST ran; ``STATUS`` 0x00020212
       after BIST; the program memory's select assertion fires
     - BIST ran at 28 to 33 (start answered 2), refused at 34 to 46

Before the mend the ring run ends ``BENCH FAIL: 23 errors`` (run with
``+verilator+error+limit+1000``, since the RTL's own assertion otherwise
stops it at 154.4 us); after it ``BENCH PASS``. The sweeps' delays are
counted from the header on ``ring_in`` and were set by measurement with
about five cycles either side of the racing cycle; the documents give no
exact command latency, so a change of that latency by more than that makes
a sweep reach only one outcome, which fails it. The unit bench of the
stream (``stream_tb``, case ``bist``) also raises ``bist_pending`` in the
middle of a block and before BIST. Not checked: ``FILL_LEN`` after a BIST
that overwrote a waiting fill.

Run R4 (fe9b747)
----------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 TOP_THREADS=12
NUM_THREADS=8`` from a fresh clone at 5647d52 (ed962b5's RTL with the
document changes) and an empty build, on 15 cores, from 00:12 UTC. The
clone was moved forward twice before any sign-off read it: to 0bc2d5f
(00:27, the testbench's race sweeps) and to f9a6db0 (00:41, the same sweeps
sharing their tally), which change only ``tb/vpu_tb.sv``, an input of no
flow stage. The slice's sign-off ran at f9a6db0.

The top's port skew stage (``6_port_skew_summary.txt``) ended with setup
at -6.5 ps at SS, on paths from ``u_slice0/red_valid`` into
``u_reduce/tree_index[10]`` and seven more tree registers of ``u_reduce``,
whose cells were all SLVT after its SLVT mend (-10.5 to -6.5 ps, 24
cells)::

    u_slice0/red_valid (vpu_slice)              724.4 ps  (clock at the slice pin 355.8 ps)
    ... 25 cells, every one SLVT
    u_reduce/tree_index[10]$_SDFF_PP0_/D       1411.8 ps
    capture clock 541.5 ps, uncertainty 27.0 ps, setup 18.2 ps       slack -6.5 ps

The capturing registers' clock comes about 60 ps before the slice's launch,
and the paths that those registers launch had 90 ps or more to spare, so
commit fe9b747 adds a step to the port skew stage: the leaf buffers of the
endpoints still failing become slower, a Vt step at a time, under the
stage's rule for leaf swaps, until the worst setup clears 3 ps or no leaf
is left. The top's sign-off, then running (lock, design, bench, coverage,
mutants, equivalence, gate simulation, placement, grid, LVS and DRC had
passed), was stopped at 04:15, and ``make signoff`` with the same
arguments was started again in the same clone and build at fe9b747. Make
took up from the port skew stage, since no input of an earlier stage had
changed::

    setup mend: worst setup -10.5 ps to -6.5 ps, 24 cells made SLVT
    capture leaf: clkbuf_2_1__f_u_reduce\/tree_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, 6.53 to 5.51 ps, ..., kept
    capture leaf: clkbuf_2_0__f_u_reduce\/tree_clk ..., 5.51 to 5.47 ps, kept
    capture leaf: clkbuf_2_2__f_u_reduce\/tree_clk ..., 5.47 to 4.11 ps, kept
    capture leaf: clkbuf_2_3__f_u_reduce\/tree_clk ..., 4.11 to -1.53 ps, kept
    capture leaves: worst setup -6.5 ps to 1.5 ps, 4 leaf buffers made slower

The new step leaves +1.5 ps, under its 3 ps guard: no other leaf of a
failing endpoint was left to slow down.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Result
   * - slice flow
     - synthesis 18 s, floorplan to tree 126 s, route 692 s, ECO 31 s,
       final 26 s, views 377 s
   * - slice sign-off, ``--release``
     - ``SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``, 00:40; figures equal to R3's
   * - top flow
     - synthesis to tree 651 s; route 3,929 s; ECO 2,581 s; clock Vt 548 s;
       sign-off ECO 3,727 s (two routing sessions: the first stopped with
       DRT-1231 at ``u_rdxbar/g_word[3].y_word[52]``, the second routed
       clean); port skew 114 s, then again at fe9b747; final 86 s; GDS;
       views
   * - top sign-off, ``--release``
     - first start stopped at 04:15 (see above); second start
       ``SIGNOFF FAIL vpu (not signed off): 29 passed; failed: clocks;
       not applicable: frozen, antenna, rebuilt, faults``, 04:27 to 05:15
   * - own checks, 05:15 to 05:28
     - ``reset_x``, ``scan_shift_slice``, ``scan_shift_top``,
       ``bist_netlist``, ``flat_timing`` and ``ir_report`` pass;
       ``check_targets`` fails the clock spread alone (104.3 ps)
   * - view readback
     - ``VIEW_READBACK PASS`` at SS, FF and TT at both levels (slice -1.8
       to +4.0 ps, top -8.9 to +6.8 ps, 365 ports, none over the bound)
   * - manifest
     - ``build/vpu/handoff_manifest.csv: 20 files, 7 estimates, run R4,
       commit fe9b747564ba, tree clean``

After routing the top read -16.1 ps at SS (R2 and R3 -17.5 ps), after the ECO
stage -5.1 ps, and after the sign-off ECO -10.5 ps; every stage's router
ended with no violation.

Figures of sign-off (``build/signoff/*/report.json``)::

    vpu_slice  setup SS +21.775 ps, TT +64.9, FF +81.3; hold FF +0.889 ps, SS +10.1, TT +7.3
               21.292 mW, cell area 2,731.6 um2, 22,722 placed cells, 20,142 synthesized,
               mutants 86.7% of all, 80% of control (equal to R3)
    vpu        setup SS +1.534 ps, TT +98.7, FF +147.6; hold FF +3.183 ps, SS +3.5, TT +2.4
               121.928 mW, cell area 5,072.5 um2, 38,829 placed cells, 27,573 synthesized,
               5,073 registers, wire 759,134 um, coverage 99.4% lines and 98.2% branches,
               mutants 90% of all, 100% of control (survivors 10, 18 and 24, the equivalent
               mutants of the function checks' record)
    both       bench cycles cmul 268, add8 524, lookup 524, sum 268, max 524

The top's failing item::

    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 71.149 ps (at most 60), u_control/u_bist_ctrl/fail_map[3]$_SDFFE_PP0P_/CLK; 6 of 5073 pins over
          fail slew/shift/TT: 71.149 ps (at most 60), u_control/u_bist_ctrl/fail_map[3]$_SDFFE_PP0P_/CLK; 6 of 5073 pins over

The six pins hang on ``clknet_leaf_185_clk_regs``, driven by an SLVT
``BUFx8``, whose wire reaches 22.1 um beyond its pins (78.2 ps at the pins
at SS, 42.6 ps at its dummy load). The sign-off ECO's detour step found
the leaf and routed it again, but moved no register, since the nearest
other leaf within reach was 22.9 ps away in arrival against the step's 15
ps window::

    clock leaf clknet_leaf_185_clk_regs: its wire reaches 22.1 um beyond its pins, 75.0 ps of slew
    clock leaf clknet_leaf_185_clk_regs: no leaf within reach of u_control/u_bist_ctrl/fail_map\[3\]$_SDFFE_PP0P_/CLK
      at its arrival (589.0 ps); within reach: clknet_leaf_186_clk_regs 35.3 ps, ..., clknet_leaf_191_clk_regs 23.1 ps

The miss stood in ``signoff/pending`` (``clocks``) until run R5 (below)
mended it.

The record check passed (22 of 22) against T17's figures in
``runs/signoff.csv``: every figure moved by less than 2% (cell area 5,072.5
against 5,127.2 um2, power 121.93 against 122.02 mW, setup +1.5 against
+4.0 ps). A run with ``--release`` records nothing, so the file is
unchanged.

Flat timing (``build/checks/flat_timing``)::

    func SS:  setup WNS 1.4 ps, hold WNS 8.4 ps     FLAT PASS func SS
    func FF:  setup WNS 172.1 ps, hold WNS 3.8 ps   FLAT PASS func FF
    shift SS: hold WNS 8.4 ps                       FLAT PASS shift SS
    shift FF: hold WNS 3.8 ps                       FLAT PASS shift FF

Own checks (``build/signoff_summary``)::

    SCAN_SHIFT PASS: 2 chains, 4332 edges            (slice)
    SCAN_SHIFT PASS: 14 chains, 4512 edges           (top)
    BIST_NETLIST PASS: 18 macros, started by pin and by ring command
    IR PASS   worst VDD 1.707% at u_slice1 at 1.25 times peak (limit 3%)
    FAIL  clock spread 104.3 ps over the 11330 registers of both levels at SS,
          521.8 to 626.1 ps, mean 553.0 ps, target at most 50.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (release 1.1)
     - R4
   * - top setup at SS, flat setup at SS
     - +3.98 ps, +3.9 ps
     - +1.53 ps, +1.4 ps
   * - top hold at FF, flat hold at SS and FF
     - +0.311 ps, +3.4 and +0.3 ps
     - +3.18 ps, +8.4 and +3.8 ps
   * - top clock slew at TT
     - passes
     - 71.1 ps at six pins, fails
   * - register clock spread
     - 89.3 ps
     - 104.3 ps
   * - top power, cell area, placed cells
     - 122.02 mW, 5,127.2 um2, 38,920
     - 121.93 mW, 5,072.5 um2, 38,829

Not run: a run of the whole flow from a clean checkout at fe9b747 (R4's
earlier stages ran at 5647d52's flow, which fe9b747 changes in the port
skew stage only). The hand-off files of R4 are not a release.

.. image:: img/vpu_layout_r4.png
   :alt: the final top of run R4, with the four slices' own layout, M8 and M9 hidden

Run R5 (1ef13f7)
----------------

R4's step compared the other leaves with the far registers' arrival at
their pins, which the detour itself had put 22.6 ps after their leaf
buffer's output at SS (604.5 ps at ``clkbuf_leaf_185_clk_regs/Y``, 627.1
ps at ``fail_map[3]``'s clock pin in R4's final database). The time that a
moved register is to keep is the one it would see without the detour, so
commit 1ef13f7 compares the other leaves with the arrival at the leaf
buffer's output. Run on R4's clock Vt database up to its global route, in
a scratch build folder, the stage moved all six registers, and the three
leaves that took them had guides within 1 um of the box around their
pins and an estimated slew of at most 22.5 ps on global-route parasitics.

R5 went on in R4's clone and build: the clone was moved forward from
fe9b747 to 1ef13f7 (263037e and f3e6897 change documents and
``signoff/pending`` only, inputs of no flow stage) and ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 TOP_THREADS=12 NUM_THREADS=8``
started at 06:16 UTC on 15 cores. Make took up from the top's sign-off ECO,
whose script had changed; the slice's databases, views and sign-off report
are R4's, since none of their inputs changed, and the top's stages before
the sign-off ECO are R4's, which ran at 5647d52's flow (unchanged there by
fe9b747 and 1ef13f7). From ``build/vpu/logs/6_signoff_eco.log``::

    clock leaf clknet_leaf_185_clk_regs: its wire reaches 22.1 um beyond its pins, 75.0 ps of slew
    clock leaf clknet_leaf_185_clk_regs: u_control/u_bist_ctrl/fail_map\[3\]$_SDFFE_PP0P_/CLK moved to
      clknet_leaf_191_clk_regs, whose registers the clock reaches 3.3 ps from its buffer's output (23.1 ps from the pin)
    ... fail_map[7], [6] and [4] to the same leaf, 3.4, 3.5 and 3.2 ps
    ... u_trip/through8\[16\]$_DFF_P_/CLK moved to clknet_leaf_184_clk_regs, 8.9 ps (28.9 ps from the pin)
    ... u_trip/write_zaddr\[0\]$_DFF_P_/CLK moved to clknet_leaf_64_clk_regs, 8.6 ps (28.5 ps from the pin)
    routing session 1 stopped: child process exited abnormally; nets named by DRT-1231: 1 new
    routing session 2: routed

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Result
   * - top sign-off ECO
     - 3,892 s: 12 tie cells, 6 registers moved to other leaves, 26
       repair cells, 122 nets routed again, 4 of them clock leaves; the
       first routing session stopped with DRT-1231 at
       ``u_rdxbar/g_word[3].y_word[52]`` as in R4, the second routed with
       no violation (detailed routing 1,929 s); setup after it -10.5 ps at
       SS, hold +3.2 ps
   * - port skew, final, GDS, views
     - port skew 82 s (24 cells made SLVT, 4 capture leaves made slower:
       setup -6.5 to +1.5 ps at SS, as in R4); final 64 s; views of SS, TT
       and FF in a session each, 185 to 191 s
   * - top sign-off, ``--release``, 07:30 to 08:10
     - ``SIGNOFF PASS vpu: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
   * - slice sign-off
     - R4's report stands: ``SIGNOFF PASS vpu_slice: 29 passed``
   * - own checks, 08:10 to 08:18
     - ``reset_x``, ``scan_shift_slice``, ``scan_shift_top``,
       ``bist_netlist``, ``flat_timing`` and ``ir_report`` pass;
       ``check_targets`` fails the clock spread alone (104.3 ps, as in R4)
   * - view readback
     - ``VIEW_READBACK PASS`` at SS, FF and TT at both levels (slice -1.8
       to +4.0 ps, top -8.9 to +6.8 ps, none over the bound)
   * - manifest
     - ``build/vpu/handoff_manifest.csv: 20 files, 7 estimates, run R5,
       commit 1ef13f7ff292, tree clean``

The clock check of the top's sign-off (``build/signoff/vpu/report.json``)::

    PASS  clocks       16 of 16 items passed
          pass 29.541 ps (at most 60), u_rdxbar/g_word[0].x_word[59]$_DFF_P_/CLK; 0 of 5073 pins over   (slew, func, TT)

At SS, on the final database, the four ``fail_map`` registers see 22.7 to
23.0 ps of slew on ``clknet_leaf_191_clk_regs`` and arrive at 605.8 to
606.2 ps, ``through8[16]`` 20.6 ps and 595.8 ps on
``clknet_leaf_184_clk_regs``; ``clknet_leaf_185_clk_regs`` keeps only its
dummy load (13.9 ps).

Figures of sign-off::

    vpu_slice  as in R4
    vpu        setup SS +1.548 ps, TT +97.8, FF +147.1; hold FF +3.187 ps, SS +3.7, TT +3.3
               121.919 mW, cell area 5,072.5 um2, 38,829 placed cells, 27,573 synthesized,
               5,073 registers, wire 759,048 um, coverage 99.4% lines and 98.2% branches,
               mutants 90% of all, 100% of control (survivors 10, 18 and 24, as in R4)

The record check passed (22 of 22) against T17's figures in
``runs/signoff.csv``; a run with ``--release`` records nothing.

Flat timing (``build/checks/flat_timing``)::

    func SS:  setup WNS 1.4 ps, hold WNS 9.0 ps     FLAT PASS func SS
    func FF:  setup WNS 172.1 ps, hold WNS 3.8 ps   FLAT PASS func FF
    shift SS: hold WNS 9.0 ps                       FLAT PASS shift SS
    shift FF: hold WNS 3.8 ps                       FLAT PASS shift FF

Own checks::

    SCAN_SHIFT PASS: 2 chains, 4332 edges            (slice)
    SCAN_SHIFT PASS: 14 chains, 4512 edges           (top)
    BIST_NETLIST PASS: 18 macros, started by pin and by ring command
    IR PASS   worst VDD 1.707% at u_slice1 at 1.25 times peak (limit 3%)
    FAIL  clock spread 104.3 ps over the 11330 registers of both levels at SS,
          521.8 to 626.1 ps, mean 553.0 ps, target at most 50.0 ps

Not run: the whole flow from a clean checkout at 1ef13f7. R5's stages
before the sign-off ECO are R4's, which ran at 5647d52's flow; fe9b747 and
1ef13f7 change only the port skew stage and the sign-off ECO, which R5 ran
again.

.. image:: img/vpu_layout_r5.png
   :alt: the final top of run R5, with the four slices' own layout, M8 and M9 hidden
