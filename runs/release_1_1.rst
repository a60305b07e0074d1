Release 1.1 (T16, R2)
=====================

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
       step that sizes up the drivers of pins over their limit found none:
       the pattern that reads the violators (``slew_drivers`` in
       ``flow/eco_procs.tcl``) let ``\s`` match the line end after the rule
       line, so it took the rule for the first violator's name and lost the
       violator. The T15 and R2 sign-off ECOs both logged ``drivers sized up
       for slew and capacitance: 0``.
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
