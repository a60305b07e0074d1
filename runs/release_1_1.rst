Release 1.1 (T16, R2, R3)
=========================

Flat timing's input hold (T16)
------------------------------

Trial run T15 (``runs/views.rst``) passed the top's sign-off, and flat timing
read hold at SS -5.78 ps (TNS -53.3 ps) in func and shift at the stream
input's skid registers. Two causes were read on T15's databases, by timing
the input paths of the clock Vt stage's database (``6_clock_vt.odb`` with the
ECO stage's parasitics) and of the sign-off ECO's (``6_signoff_eco.odb`` with
its own) in the flow's constraints at SS:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Cause
     - Read on
   * - the sign-off ECO guarded the input ports' registers by a fixed 12 ps,
       the gap that R1 had between the top's registers' mean arrival and
       both levels'; T15's clock Vt trim moved the top's registers to 483.9
       to 561.5 ps, and the gap to 15.9 ps (517.8 against 501.9 ps)
     - flat timing's clock arrivals (``func_SS.spread``) and its reference
       register ``u_skid/skid_data[10]``
   * - the sign-off ECO routes again the nets that it changes, and its
       routing shortened the port nets of ``s_axis_tdata[96]``, ``[95]`` and
       ``[85]`` after its hold repair had read them (``[96]``: 11.63 to
       9.93 fF in the extracted parasitics), so the input's own delay fell
       from 41.9 to 36.1 ps behind the constraints' driving cell
     - ``skid_data[96]``: hold at SS +18.39 ps at the top before the ECO,
       +9.76 ps after it, with the capture clock at 547.6 and 548.2 ps; the
       register was not among the 30 that the 12 ps guard took, since its
       slack was then over 12 ps

Fixes (commit 56387c5):

- ``flow/clock_procs.tcl`` gains ``register_means``: the mean clock arrival
  at SS of the top's registers on ``clk`` (the macros' clock pins left out)
  and of both levels', with each slice's registers at its clock pin's
  arrival plus the slice's own insertion (midway between its view's
  shortest and longest clock tree path), weighted by the slice's register
  count in its netlist.
- The sign-off ECO's hold guard at the input ports' registers is that gap
  (the top's mean less both levels'), and it takes every such register whose
  hold at SS lies within the gap and the port margin of 3 ps.
- The port skew stage, the last that changes the database and the first on
  the sign-off ECO's routed and extracted wires, reads the gap again. Each
  top register behind an input port whose hold slack at SS is under the gap
  and 3 ps gets the cells of its hold path slower, a Vt step at a time
  (SLVT to LVT to RVT, no footprint or wire change); a swap stays where the
  endpoint's hold improves, its setup slack stays at 5 ps or what it was,
  and no corner's worst setup or hold slack ends below the lesser of its
  old value and zero.

Run T16 took the port skew stage of 56387c5 and the stages after it on
T15's sign-off ECO database (a clone at 56387c5, T15's build copied, four
threads): ``flow/port_skew_top.tcl``, ``flow/final.tcl``, ``flow/gds.py``,
``signoff run signoff/vpu.toml --only timing -j 4`` and ``make flat_timing``,
05:42 to 06:08 UTC. The sign-off ECO's own change was not run in T16; the
release run R2 runs it.

Port skew stage (``6_port_skew_summary.txt``)::

    register_mean_ss_ps 517.78
    register_mean_both_levels_ss_ps 501.24
    flat_hold_shift_ps 16.54
    flat_hold_target_ps 19.54
    flat_hold_before_ps 9.76
    flat_hold_after_ps 19.57
    flat_hold_cells_made_slower 45
    flat_hold_registers_short 0
    ss_setup_wns_ps 1.8
    ff_hold_wns_ps 3.1

The register count from the slice's netlist is 1,715 a slice, as flat
timing counts, and both levels' mean 501.2 ps against flat timing's 501.9 ps.
The top's timing checks in sign-off passed with T15's figures::

    figures: period_ns=0.909 setup_slack_ns=0.00182 hold_slack_ns=0.003066 ...
    SIGNOFF PARTIAL vpu (not signed off): 8 passed; not run: ...

Flat timing on T16's netlists and sign-off's parasitics (T15's slice)::

    func SS:  setup WNS 0.1 ps, hold WNS 4.0 ps    FLAT PASS func SS
    func FF:  setup WNS 158.5 ps, hold WNS 3.1 ps  FLAT PASS func FF
    shift SS: hold WNS 4.0 ps                      FLAT PASS shift SS
    shift FF: hold WNS 3.1 ps                      FLAT PASS shift FF

Setup at SS is +0.1 ps in flat timing, on
``u_stream/u_stream_in/issued_entry`` into ``u_slice3/strm_wdata1[32]``, the
same path and figure as in T15. The top reads that edge through the slice's
view at +1.82 ps (its worst setup path; ``u_slice2/strm_wdata[37]`` +6.96 ps
against flat +5.1 ps), timed in the flow's constraints on T16's port skew
database, so the view reads it 1.7 ps better than flat timing, inside the
readback's bound, and nothing in the flow keeps a margin for it. This is a
weakness: a change elsewhere can move it below zero.

Release run R2 (56387c5): not a release
---------------------------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 TOP_THREADS=12
NUM_THREADS=8`` from a fresh clone at 56387c5 with an empty build, on 15
cores, 05:42 to 10:19 UTC (277 minutes), with a four-thread trial (T16) and
the CI run beside it for the first 30 minutes. It ended with status 2:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Result
   * - slice flow
     - 05:42 to 05:57 (route 701 s); views 06:01
   * - slice sign-off, ``--release``
     - ``SIGNOFF PASS vpu_slice: 29 passed``, 06:04; figures equal to C2's
       (setup +21.8 ps, hold +0.889 ps, 21.29 mW, 22,722 placed cells)
   * - top flow
     - floorplan to tree 645 s, route 4,839 s, ECO 2,820 s, clock Vt 375 s,
       sign-off ECO 3,103 s (two routing sessions: the first stopped with
       DRT-1231 at ``u_control/u_bist_ctrl/mbist_done``'s scan enable and
       the second routed clean), port skew 77 s, final 65 s; views 09:26
   * - top sign-off, ``--release``
     - ``SIGNOFF FAIL vpu (not signed off): 28 passed; failed: electrical,
       record``, 10:09
   * - own checks
     - ``reset_x``, both scan shifts, ``bist_netlist`` and ``ir_report`` pass;
       ``flat_timing`` fails setup in func at SS; ``check_targets`` fails the
       clock spread

The top's flow differs from T15's from the tree on, since its slice views
come from the generator of 1dbdb72 and 7573f1f, where T15's came from
06030ad's: after the tree setup read -41.3 ps at SS (T15 -29.6 ps), after
routing -17.5 ps (T15 -38.3 ps), and the final database has 38,920 placed
cells (T15 37,464) and 5,127.2 um2 of cells (T15 4,944.3 um2).

Sign-off's failing items::

    electrical  slew/func/SS   1 pins over; worst u_seq/u_program/place9015/A 0.3351 ns (at most 0.32)
    electrical  slew/shift/SS  1 pins over; worst u_seq/u_program/place9015/A 0.3351 ns (at most 0.32)
    record      cell_area_um2  5127.2, recorded as 4944.3 (within 98.9)

Flat timing::

    func SS:  setup WNS -11.4 ps, hold WNS 3.4 ps   FLAT FAIL func SS: 1 failures
    func FF:  setup WNS 136.2 ps, hold WNS 0.3 ps   FLAT PASS func FF
    shift SS: hold WNS 3.4 ps                       FLAT PASS shift SS
    shift FF: hold WNS 0.3 ps                       FLAT PASS shift FF

The input hold that T15 failed passes: the sign-off ECO guarded 78 input
port registers by a gap of 16.6 ps, and the port skew stage made 8 cells
slower (worst input hold at SS 11.13 to 20.01 ps at the top against a
target of 19.91 ps).

Causes of the three misses, each read on R2's databases:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Miss
     - Cause
   * - flat setup at SS -11.4 ps
     - ``m_axis_tvalid`` from ``u_control/u_reset_ctrl/core_hold``, +4.2 ps
       at the top. Flat timing counts the output budgets from the register at
       both levels' mean (514.1 ps), 16.9 ps before the top's (530.2 ps); the
       port skew stage's output guard was a fixed 16 ps and stopped at
       +4.2 ps, since every cell on the path was SLVT once the launching
       register was. Its leaf ``clkbuf_leaf_207_clk_regs`` hangs behind three
       delay buffers of its own (``clkbuf_delay_250``, ``251``, ``1226``) and
       clocks the register at 558.4 ps.
   * - slew 335.1 ps at ``u_seq/u_program/place9015/A``
     - net ``pm_ext_wdata[6]``: the AO21x2 ``u_control/_1349_`` drives 33.9 fF
       across the die to the program memory's write data buffer; the flow
       reads the same 335.1 ps on its own extraction. The sign-off ECO's
       step that sizes up the drivers of pins over their limit did not take
       this driver: the pattern that reads the violators (``slew_drivers``
       in ``flow/eco_procs.tcl``) let ``\s`` match the line end after the
       rule line, so it took the rule for the first violator's name and lost
       the violator. T15's sign-off ECO logged ``drivers sized up for slew
       and capacitance: 0``, R2's logged 1 (which driver was not read).
       Correction: this row first said that R2 logged 0 as well; R3's log
       (below) led to reading R2's again.
   * - record: cell area 5,127.2 against 4,944.3 um2
     - T15r recorded the figures of T15's top, built on the older slice
       views; R2's top carries 1,456 more placed cells (hold and repair
       buffers after routing). A run with ``--release`` cannot record, so the
       recorded figure must come from a database of the flow that the
       release run will repeat.

Not done in R2: ``make handoff_manifest`` and the tag, since neither level
pair is signed off; ``make view_readback`` ran afterwards on R2's views
(below). The slice's mutants (86.7% of all, 80% of control) and the top's
(90%, 100%) passed inside each level's sign-off.

``make view_readback NUM_THREADS=3`` on R2's views, 10:27 to 10:35::

    vpu_slice  VIEW_READBACK PASS SS, FF, TT: 0 failures; differences -1.8 to +4.0 ps
    vpu        VIEW_READBACK PASS SS, FF, TT: 0 failures; differences -8.8 to +6.8 ps

(a positive difference is the view's slack over the netlist's, optimistic.)
The views of both levels pass from a clean build, as they did on C3's and
T15's databases.

.. image:: img/vpu_layout_r2.png
   :alt: R2's final top with the four slices' own layout, M8 and M9 hidden

Fixes after R2 (commits bb6f8d7 and 67bec68)
---------------------------------------------

- The port skew stage's output guard is the measured gap between the
  top's register mean and both levels', and 3 ps (R2: 19.9 ps). Where no
  cell of the worst output path can become SLVT, the launching register's
  own clock buffers (the leaf buffer, and the buffers above it that feed
  nothing else) become faster a Vt step at a time, each swap kept only
  where the output slack improves, the leaf's clock slew holds and no
  corner's worst setup or hold slack ends below the lesser of its old
  value and zero.
- ``slew_drivers`` reads the violators with blanks only between the pin
  and its figures, so the sign-off ECO's size-up step sees them.
- The port skew stage ends with a slew mend: each driver of a pin over its
  limit becomes faster a Vt step at a time while its net's worst load slew
  falls, under the same rule.
- The port skew stage keeps setup into the slices at 3 ps or more (67bec68)
  by SLVT swaps along the worst path into a slice pin: flat timing reads a
  slice's input edge up to 2.2 ps worse than the top does through the
  slice's view (C3; T15 +1.82 ps at the top, +0.1 ps flat). On R2's
  database the worst edge is +4.6 ps and the step changes nothing; with
  the guard raised to 8 ps in a scratch copy of the stage, one swap of
  ``u_stream/u_stream_in/issued_entry`` gave +17.9 ps.

The port skew stage of bb6f8d7 on R2's sign-off ECO database (four
threads, 10:25 to 10:27)::

    output guard: 19.91 ps
    output guard: kept clkbuf_leaf_207_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, -4.18 to -8.66 ps
    output guard: kept clkbuf_delay_1226 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, -8.66 to -11.95 ps
    output guard: kept clkbuf_delay_251 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, -11.95 to -15.14 ps
    output guard: kept clkbuf_delay_250 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, -15.14 to -20.62 ps
    output guard: worst output setup -9.4 ps to 20.6 ps, 5 cells made SLVT
    slew: u_control/_1349_ AO21x2_ASAP7_75t_L to AO21x2_ASAP7_75t_SL, worst load slew 335.1 to 314.2 ps, kept
    ss_setup_wns_ps 4.0, ss_hold_wns_ps 8.7, ff_hold_wns_ps 0.3

(the measure in the guard's lines is the worst output slack with its sign
turned.) The sign-off ECO's size-up step, whose pattern is now mended, was
not run again on R2's database: the next release run runs it.

Trial run T17 (bb6f8d7 on R2's databases)
-----------------------------------------

A clone at bb6f8d7 with R2's slice and R2's top through the sign-off ECO:
the port skew stage above, ``flow/final.tcl`` and ``flow/gds.py`` at 12
threads, then ``signoff run signoff/vpu.toml -j 12 --record`` and ``make
flat_timing``, 10:27 to 11:09 UTC. It is no release run: its database
mixes R2's stages with a later port skew stage, and the sign-off ECO's
mended size-up step did not run.

::

    SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.003982 hold_slack_ns=0.000311 power_mw=122.021 cell_area_um2=5127.23

    func SS:  setup WNS 3.9 ps, hold WNS 3.4 ps    FLAT PASS func SS
    func FF:  setup WNS 141.5 ps, hold WNS 0.3 ps  FLAT PASS func FF
    shift SS: hold WNS 3.4 ps                      FLAT PASS shift SS
    shift FF: hold WNS 0.3 ps                      FLAT PASS shift FF

``electrical`` passes (13 of 13), and flat timing passes in both modes and
corners. The run wrote its figures to ``runs/signoff.csv`` (cell area
5,127.23 um2, setup +3.98 ps, hold +0.311 ps, 122.021 mW, wire length
766,099 um), so that the next release run, built by the same flow up to the
sign-off ECO, is judged against a top of its own kind. The slice's record
is unchanged. The slice-edge guard of 67bec68 came after T17 and does not
act on this database (worst edge +4.6 ps).

Still to do for release 1.1: one clean ``make signoff`` with ``--release``
at the release commit (about 280 minutes on 15 cores), then ``make
handoff``, ``make view_readback``, ``make handoff_manifest``, the record
and the tag.

Commit a8c8fba gives the output guard's and the slice-edge guard's SLVT
swaps one pair of procedures (``path_slvt_twins``, ``swap_kept``) in place
of two copies of one loop. The stage run again on R2's sign-off ECO
database (four threads) logged the same swaps and wrote a summary equal to
T17's line for line, with the slice-edge lines added (+4.64 ps, no swap);
with the guard raised to 8 ps in a scratch copy it made the same single
swap (+4.6 to +17.9 ps).

Release run R3 (783e906): release 1.1
-------------------------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 TOP_THREADS=12
NUM_THREADS=8`` from a fresh clone at 783e906 with an empty build, on 15
cores, 11:48 to 16:34 UTC. Commit 783e906 holds the flow of a8c8fba (the
commits after it change records and the README only). Then ``make handoff``
(nothing left to do), ``make view_readback NUM_THREADS=8`` (16:35 to 16:39)
and ``make handoff_manifest RUN=R3``. The mutants ran inside each level's
sign-off.

The run was interrupted once. At 12:42 the kernel's out-of-memory killer
stopped the top's first detailed routing (24.8 GB resident) while a trial
of the sign-off ECO on R2's databases ran beside it on three threads (its
routing session held 20 GB; the trial was stopped and is not recorded).
The top's routing had started from the tree stage's database at 12:11;
``make signoff`` with the same arguments was started again in the same
clone and build at 12:46, and make took up from the routing stage, with
every earlier stage's files, the slice's sign-off report among them, left
as the first start had written them. The tree stage's database is
byte-equal to R2's, and every stage's summary from routing to the port
skew stage equals R2's or T17's apart from its runtimes, so the
interruption changed no figure. Memory, not cores, limits what can run
beside a top: its detailed routing needs about 25 GB and the sign-off
ECO's routing session 20 GB, at any thread count, on 47 GB.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Result
   * - slice flow
     - 11:48 to 12:03: synthesis 17 s, floorplan to tree 126 s, route 584 s,
       ECO 25 s, final 19 s, views 238 s
   * - slice sign-off, ``--release``
     - ``SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``, 12:07 (about 270 s); figures
       equal to R2's
   * - top flow
     - synthesis to tree 511 s (11:48 to 12:11); route 3,741 s (the second
       start, 12:46 to 13:49); ECO 2,444 s; clock Vt 388 s; sign-off ECO
       3,223 s (two routing sessions: the first stopped with DRT-1231, as
       in R2, and the second routed clean); port skew 103 s; final 79 s;
       GDS; views 690 s (LEF 26 s, TT 219 s, SS 223 s, FF 202 s)
   * - top sign-off, ``--release``
     - ``SIGNOFF PASS vpu: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``, 15:40 to 16:24 (2,651 s, of which DRC 1,010 s)
   * - own checks, 16:24 to 16:34
     - ``reset_x``, ``scan_shift_slice``, ``scan_shift_top``,
       ``bist_netlist``, ``flat_timing`` and ``ir_report`` pass;
       ``check_targets`` fails the clock spread alone (89.3 ps), so ``make
       signoff`` ended with status 2
   * - view readback
     - ``VIEW_READBACK PASS`` at SS, FF and TT at both levels
   * - manifest
     - ``build/vpu/handoff_manifest.csv: 20 files, 7 estimates, run R3,
       commit 783e906900f5, tree clean``

Figures of sign-off (``build/signoff/*/report.json``)::

    vpu_slice  setup SS +21.775 ps, TT +64.9, FF +81.3; hold FF +0.889 ps, SS +10.1, TT +7.3
               21.292 mW, cell area 2,731.6 um2, 22,722 placed cells, 20,142 synthesized,
               1,715 registers, wire 132,663 um, coverage 100% lines and branches,
               mutants 86.7% of all, 80% of control
    vpu        setup SS +3.982 ps, TT +96.2, FF +137.0; hold FF +0.311 ps, SS +8.7, TT +5.3
               122.021 mW, cell area 5,127.2 um2, 38,920 placed cells, 27,571 synthesized,
               5,073 registers, wire 766,099 um, coverage 99.4% lines and 98.2% branches,
               mutants 90% of all, 100% of control
    both       bench cycles cmul 268, add8 524, lookup 524, sum 268, max 524

The top's ``record`` check passed (22 of 22) against the figures that T17
wrote to ``runs/signoff.csv``; R3's figures equal T17's, since R3's top
equals R2's up to the sign-off ECO and the port skew stage of 783e906 made
on it the same changes as T17's. A run with ``--release`` records nothing,
so ``runs/signoff.csv`` is unchanged.

Flat timing (``build/checks/flat_timing``)::

    func SS:  setup WNS 3.9 ps, hold WNS 3.4 ps    FLAT PASS func SS
    func FF:  setup WNS 141.5 ps, hold WNS 0.3 ps  FLAT PASS func FF
    shift SS: hold WNS 3.4 ps                      FLAT PASS shift SS
    shift FF: hold WNS 0.3 ps                      FLAT PASS shift FF

Port skew stage (``6_port_skew_summary.txt``, excerpt)::

    output_setup_guard_ps 19.91
    output_setup_before_ps -9.4
    output_setup_after_ps 20.6
    output_guard_cells_made_slvt 5
    flat_hold_shift_ps 16.89
    flat_hold_before_ps 11.13
    flat_hold_after_ps 20.01
    slew_violations_before 1
    slew_violations_after 0
    slice_edge_setup_before_ps 4.64
    slice_edge_cells_made_slvt 0
    ss_setup_wns_ps 4.0
    ff_hold_wns_ps 0.3

The sign-off ECO's log equals R2's up to its routing, the size-up step
included (``drivers sized up for slew and capacitance: 1`` in both), so
the mended ``slew_drivers`` pattern found nothing more at that point: the
pin over its slew limit (``u_seq/u_program/place9015/A``) appears only on
the ECO's routed wires, and the port skew stage's slew mend made its
driver ``u_control/_1349_`` SLVT (335.1 to 314.2 ps against 320 ps), as in
T17. The slice-edge guard of 67bec68 did not act (worst edge +4.64 ps at
the top, above its 3 ps), so flat setup into the slices stays thin (+3.9
ps, the same path as R2's).

Own checks (``build/signoff_summary``)::

    SCAN_SHIFT PASS: 2 chains, 4332 edges            (slice)
    SCAN_SHIFT PASS: 14 chains, 4512 edges           (top)
    BIST_NETLIST PASS: 18 macros, started by pin and by ring command
    IR PASS   worst VDD 1.706% at u_slice1 at 1.25 times peak (limit 3%)
    FAIL  clock spread 89.3 ps over the 11330 registers of both levels at SS,
          474.3 to 563.6 ps, mean 514.1 ps, target at most 50.0 ps

The clock spread is the only miss, open in ``signoff/pending`` as before;
the top's registers span 500.8 to 563.6 ps, each slice's 40.3 ps.

View readback (a positive difference is the view's slack over the
netlist's, optimistic)::

    vpu_slice  SS setup +3.6/-1.7, hold +4.0/-1.8 ps; FF setup +2.3/-1.7, hold +2.4/-1.8 ps;
               TT setup +2.5/-1.5, hold +2.7/-1.5 ps; 655 ports, 0 over the bound
    vpu        SS setup +6.7/-4.9, hold +6.8/-8.8 ps; FF setup +6.0/-5.9, hold +6.1/-7.5 ps;
               TT setup +5.9/-5.3, hold +6.0/-7.7 ps; 365 ports, 0 over the bound

the same ranges as R2's (slice -1.8 to +4.0 ps, top -8.8 to +6.8 ps).

Differences from C2, the last clean run with the former views: R3's top is
built on the derated slice views from the tree on, so the tree, routing and
the stages after them differ: 38,920 placed cells against 39,070, setup at
SS +3.98 against +2.89 ps, hold at FF +0.311 against +3.155 ps, 122.02
against 121.83 mW; the sign-off ECO's hold guard at the input ports and the
port skew stage's output guard, input hold step, slew mend and slice-edge
guard are new since C2; the clock spread is 89.3 ps against 120.2 ps,
with the top's registers at 500.8 to 563.6 ps against C2's 482.7 to
595.3 ps after the top's tree and clock trims on the new views. The
slice's figures equal C2's.

``make handoff_manifest RUN=R3`` (``build/vpu/handoff_manifest.csv``;
the checksums cut to 12 digits here; "est." marks a file that the manifest
marks as an estimate, since it rests on the SRAMs' typical-only views)::

    level      view       condition    path                              bytes        sha256
    vpu_slice  gds                     build/vpu_slice/final.gds          38,304,238  5e030e14e974
    vpu_slice  lef                     build/vpu_slice/vpu_slice.lef         101,477  cb51908fab59
    vpu_slice  liberty    SS           build/vpu_slice/vpu_slice_ss.lib    1,991,475  2a96f77c0d90  est.
    vpu_slice  liberty    TT           build/vpu_slice/vpu_slice_tt.lib    1,983,191  7c9048f5d0ad  est.
    vpu_slice  liberty    FF           build/vpu_slice/vpu_slice_ff.lib    1,973,532  5bd01f076891  est.
    vpu_slice  netlist                 build/vpu_slice/final.v             4,246,883  126d4a059e84
    vpu_slice  spef       SS TT FF     build/vpu_slice/final.spef         35,272,074  f5a305981a2d
    vpu_slice  sdc        func         build/vpu_slice/final.sdc             294,081  cfce27d8e21b
    vpu_slice  sdc        shift        build/vpu_slice/final_shift.sdc       257,948  967aac9af97b
    vpu        gds                     build/vpu/final.gds               224,601,672  61f3041662d0
    vpu        lef                     build/vpu/vpu.lef                      63,211  9c1c6a03bf0a
    vpu        liberty    SS           build/vpu/vpu_ss.lib                1,132,733  e1588d0f7c1b  est.
    vpu        liberty    TT           build/vpu/vpu_tt.lib                1,128,097  365fe982eab5  est.
    vpu        liberty    FF           build/vpu/vpu_ff.lib                1,124,392  5b88a4559bb3  est.
    vpu        netlist                 build/vpu/final.v                   7,179,269  c6b2b5e2c96d
    vpu        spef       SS TT FF     build/vpu/final.spef              118,268,773  011d896be852
    vpu        sdc        func         build/vpu/final.sdc                   200,223  1a61991015c2
    vpu        sdc        shift        build/vpu/final_shift.sdc             192,376  6f3ee1e13f9a
    vpu        bump_map                build/vpu/vpu_bump_map.csv              1,034  f68061073edb
    vpu        ir_report  1.25 x peak  build/vpu/ir_report.txt                 2,586  7c208d0394e1  est.

R3's final top, with the four slices' own layout, M8 and M9 hidden (drawn
by ``make layout_picture``; the file is byte-equal to R2's):

.. image:: img/vpu_layout_r3.png
   :alt: R3's final top with the four slices' own layout, M8 and M9 hidden

Release 1.1 is commit 783e906, tag ``v1.1``, run R3.
