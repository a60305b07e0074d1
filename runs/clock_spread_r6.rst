Register clock spread and the reduction setup paths, run R6
===========================================================

Runs R4 and R5 (BIST start decision, runs R4 and R5) left the register
clock spread over both levels at 104.3 ps at SS (521.8 to 626.1 ps), worse
than release 1.1's 89.3 ps, and met setup at the top by +1.55 ps only after
the port skew stage's capture-leaf step (fe9b747) had made the leaf buffers
of ``u_reduce``'s tree registers slower. This record gives the cause of
both, read on R5's databases, the mend (42059fa), and run R6, which takes
R5's layout up again at the port skew stage with that mend.

Cause
-----

Read on R5's final database with its own parasitics at SS (OpenROAD, the
flow's ``load_extracted.tcl`` and ``clock_procs.tcl``; probe scripts outside
the tree):

- The top's 4,470 registers spread from 521.8 to 626.1 ps; the 1st and
  99th percentiles are 528.1 and 596.4 ps. The latest 32 registers are
  the eight leaves of four byte clock gates of the write crossbar
  (``u_wrxbar/g_word[0].g_byte[0]``, ``g_word[1].g_byte[0]``,
  ``g_word[2].g_byte[4]``, ``g_word[3].g_byte[4]``) at 624.1 to
  626.1 ps; the crossbar's other byte gates follow at 594.0 to 602.4 ps,
  and ``u_reduce``'s gated tree leaves at 583.1 to 588.3 ps.
- The late gates hang on ``clkbuf_leaf_13_clk``: 526.8 ps at that buffer's
  output, 584.0 ps at the output of the gate
  ``u_wrxbar/g_word[2].g_byte[4].u_gate/u_icg`` (an RVT ``ICGx2``, 17 um
  east of the buffer), 57.2 ps, where ``g_word[1].g_byte[7]``'s gate on
  ``clkbuf_leaf_3_clk`` takes 27.9 ps (524.7 to 552.6 ps). Below each gate
  two buffers, already SLVT, feed its two leaves.
- The spread grows after the tree: the tree stage's placement estimate put
  the top's registers at 464.7 to 498.2 ps (33.6 ps), the ECO stage's
  routed wires at 495.8 to 648.5 ps, and the clock Vt stage brought them to
  522.1 to 627.3 ps. That stage trims only the buffers that feed one leaf
  alone, so it cannot reach a clock gate, the buffer that a gate's two
  leaves share, or the delay buffers above the gates.
- The setup miss: ``u_slice0/red_valid`` into
  ``u_reduce/tree_index[11]`` read -10.5 ps at SS after the sign-off ECO.
  In the path's report (late, with the derate) slice 0's clock pin is
  reached at 355.8 ps (slice 0 is the latest of the four; the pair buffer
  ``clkbuf_slices_west`` alone takes 154.5 ps over its wire),
  ``red_valid`` follows 368.6 ps later through the slice's view, its wire
  and four buffers across the slice row take 173.4 ps, and 20 cells of the
  reduction tree, all SLVT but one, take 518.9 ps more. The
  capture clock reaches the register at 542.2 ps through the tree's clock
  gate and four delay buffers. After the port skew stage's SLVT swaps the
  path read -6.5 ps; the capture-leaf step then moved the capture clock
  later, to 626.1 ps at ``u_reduce/tree_index[10]``, which set the top's
  latest register in R4 and R5.

Mend (42059fa)
--------------

Both in the port skew stage (``flow/port_skew_top.tcl``), which changes Vt
flavours only, so no footprint, pin or wire:

- The capture-leaf step is gone. A setup miss that a slice launches is
  mended at its launch: the slice's clock buffer below its clock pin and
  then its pair's buffer become faster, a Vt step at a time, under the
  stage's swap rule (the measure improves, the clock slew holds, no
  corner's worst setup or hold slack falls below the lesser of its old
  value and zero). The slices' registers lie after the top's mean, so this
  draws them toward the rest.
- A spread step: while the spread over both levels (the slices' registers
  taken from their view) lies over the specification's 50 ps, the clock
  cells above the top's latest register whose registers all lie within
  15 ps of it become faster, nearest first, and where none can, the own
  clock buffers of the top's earliest register become slower. Its floor is
  3 ps: no corner's worst setup or hold slack may fall below the lesser of
  its old value and 3 ps, so that the spread is not bought with setup.

On R5's sign-off ECO database, in a scratch folder, the stage made
``clkbuf_slice_0`` and ``clkbuf_slices_west`` SLVT (worst setup at SS
-6.5 to +4.4 ps), then the four late gates RVT to LVT to SLVT and
``delaybuf_19_clk`` SLVT (nine swaps: the top's latest register 626.1 to
597.7 ps). The next three tries (``delaybuf_21_clk``, ``delaybuf_20_clk``,
``delaybuf_22_clk``, each to 587.7 to 592.8 ps) were undone under the
floor, since each took setup to +0.4 or +0.5 ps. The top's earliest
register (521.8 ps) lies after the slices' earliest as the view gives it,
so no early swap was tried.

Run R6
------

A fresh clone of 42059fa (``/work/release6``) on R5's build folder. Every
tracked file of the clone was dated back to 2026-12-23 and
``flow/port_skew_top.tcl`` dated now, so that make took up at the port
skew stage and kept the stages before it: the slice's and the top's
stages up to the clock Vt trim are R4's, the top's sign-off ECO is R5's
(1ef13f7). Between 1ef13f7 and 42059fa the flow changes only in
``flow/port_skew_top.tcl``; ``flow/signoff_eco_top.tcl`` changes in
comments only. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
TOP_THREADS=12 NUM_THREADS=8``, 14:39 to 16:00 UTC, and ``make
view_readback NUM_THREADS=3`` beside it once the views were written.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Result
   * - port skew stage
     - the same swaps as in the scratch run above: worst setup at SS -10.5
       to -6.5 ps (24 cells SLVT) to +4.4 ps (two slice clock buffers
       SLVT), then nine clock cells faster, the top's registers 521.8 to
       626.1 ps before and 521.8 to 597.7 ps after; three swaps undone
       under the 3 ps floor
   * - final, views
     - final 97 s; Liberty views one corner a session (SS 259 s, TT 265 s,
       FF 260 s)
   * - slice sign-off
     - make found nothing to do: R4's ``SIGNOFF PASS vpu_slice: 29
       passed`` stands, as no input of the slice changed
   * - top sign-off, ``--release``
     - ``SIGNOFF PASS vpu: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``, 14:57 to 15:49; setup +4.602 ps (R5 +1.548),
       hold +2.83 ps (R5 +3.187), 121.94 mW, 5,072.5 um2 of cells, record
       check passes
   * - own checks
     - ``reset_x``, both scan shifts, ``bist_netlist``, ``flat_timing``
       and ``ir_report`` (1.707%) pass; ``check_targets`` fails the clock
       spread alone (76.5 ps against 50 ps); make ends with status 2 for
       that failure
   * - view readback
     - ``VIEW_READBACK PASS`` at SS, FF and TT for both levels: slice
       -1.8 to +4.0 ps, top -8.9 to +6.8 ps (as in R5)

The figures line of the report gives setup +4.602 ps and hold +2.83 ps
over all corners; the first path of each hold report (``timing/func`` and
``timing/shift``) reads +2.9 ps at SS, +2.8 ps at TT and +3.1 ps at FF in
both modes. The per-corner setup figures were not read.

Flat timing and ``check_targets`` (``build/signoff_summary``)::

    func SS:  setup WNS 4.3 ps, hold WNS 5.6 ps      FLAT PASS func SS
    func FF:  setup WNS 170.0 ps, hold WNS 3.8 ps    FLAT PASS func FF
    shift SS: hold WNS 5.6 ps                        FLAT PASS shift SS
    shift FF: hold WNS 3.8 ps                        FLAT PASS shift FF
    note  clock arrival at top: 4470 registers, 521.8 to 597.7 ps, mean 542.4 ps
    note  clock arrival at u_slice0: 1715 registers, 521.2 to 561.4 ps, mean 537.9 ps
    note  clock arrival at u_slice1: 1715 registers, 524.6 to 564.9 ps, mean 541.3 ps
    note  clock arrival at u_slice2: 1715 registers, 539.2 to 579.5 ps, mean 556.0 ps
    note  clock arrival at u_slice3: 1715 registers, 543.9 to 584.2 ps, mean 560.7 ps
    FAIL  clock spread 76.5 ps over the 11330 registers of both levels at SS,
          521.2 to 597.7 ps, mean 546.4 ps, target at most 50.0 ps
    PASS  SLVT 3563 of 38829 cells (9.2%), target at most 35%

The launch step moved slices 0 and 1 earlier (their clock pins 335.7 and
331.7 ps in R5, 311.4 and 314.6 ps in R6); each slice stays within 45.5 ps
of the top's registers (-5.5 to +16.5 ps). The spread over both levels is
now set by the top's earliest registers and slice 0 at one end (521.2 to
521.8 ps) and by the crossbar's byte gates on ``clkbuf_leaf_13_clk`` at
the other (597.7 ps). The next late cells above them cost setup into
``u_reduce``'s tree registers under the floor, so 50 ps needs another
mend: the leaf buffer ``clkbuf_leaf_13_clk`` and its gates placed nearer
together, or the tree built on the routed wires' delay.

``make handoff_manifest RUN=R6``: 20 files, 7 estimates, run R6, commit
42059fab9032, tree clean. Layout picture: ``runs/img/vpu_layout_r6.png``.

Not run: ``make signoff`` from a clean checkout of 42059fa, which would run
every stage again (about five hours on this machine). So R6 is not signed
off by the project's rule, besides the clock spread.

After R6, commit c27fdc8 makes the port skew stage's
``clock_cell_input`` call ``clock_input`` of ``flow/clock_procs.tcl`` in
place of a copy of its loop (found by the repository's duplicate search).
The stage at that commit, run on R5's sign-off ECO database in a scratch
folder (4 threads), gave a summary equal to R6's in every line but the run
times, and the same swaps in its log; R6's layout was not made again.
``clock_cell_output`` keeps the same shape as ``clock_input`` for the
output pins (Y, GCLK); it is left, since a shared procedure in
``flow/clock_procs.tcl`` would make every stage that reads that file run
again.
