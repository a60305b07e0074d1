The top's sign-off ECO (runs T14a and T14)
==========================================

Release run R1 left the top ``vpu`` with every timing item passing at its
sign-off and two checks failing: ``electrical`` (four slice input pins over
their 320 ps slew limit) and ``clocks`` (one leaf's registers at 85.5 ps of
clock slew at TT, against 60 ps). Flat timing across both levels failed at SS
(setup -12.4 ps, hold -8.0 ps). This record reads the causes on R1's
databases, describes the stage that the flow gains for them, and gives its two
runs on R1's clock Vt database.

Causes, read on R1's final database
-----------------------------------

All figures in this section are R1's, read with OpenROAD on its final database
and extracted parasitics at SS, or with the flat timing script on sign-off's
netlists and parasitics (scratch scripts, not committed).

Slew at the slices' pins. Three of the four pins hang on one tie cell:

.. code-block:: text

   net _00_ (TIEHIx1_ASAP7_75t_L _03_ at (221.8, 56.0) um)
     u_slice1/ctl_index[1]  at (218.2, 58.4)    6.2 ps
     u_slice2/ctl_index[2]  at (303.0, 58.4)  349.7 ps
     u_slice3/ctl_index[1]  at (387.6, 58.4)  429.5 ps
     u_slice3/ctl_index[2]  at (387.7, 58.4)  429.5 ps
   net net18878 (wire18878, BUFx2_ASAP7_75t_L at (285.0, 15.5) um)
     u_slice3/strm_wdata[58] at (416.1, 58.4) 360.4 ps (265.3 ps at the buffer's output)

Synthesis maps the top's constants with ``hilomap -singleton``, one tie cell a
module, so the slices' index inputs, constants of the top, share one TIEHI
and one TIELO (the TIELO drives 8 slice pins) across 170 um. The fourth pin is
a repair buffer of the smallest size, left 130 um from its load when the ECO
stage routed every wire again.

The clock leaf. ``clknet_leaf_75_clk_regs`` is driven by a BUFx8 at (285.8,
44.8) um; its five registers and the tree builder's dummy load lie between
x = 273.4 and 294.5 um and y = 40.8 and 47.8 um, yet its wire runs on M3 at
x = 285.8 and 293.0 um and on M5 at x = 273.5 um down to y = 12.0 um and back:
the route reaches 28.9 um below its lowest pin. The ECO stage's global route
keeps clock nets on M5 and above (``set_routing_layers -clock M5-M7``), so a
leaf whose pins are on M1 climbs to M5 and back; why this leaf's route went
south was not read further.

Flat timing against the top's sign-off. The top times each slice by its
Liberty view, flat timing by both netlists:

.. list-table::
   :header-rows: 1

   * - Path (R1)
     - Top with the views
     - Flat
     - Difference
   * - ``issued_entry`` into ``u_slice3/strm_wdata[16]``, setup SS
     - +0.6 ps
     - -12.4 ps (to ``strm_wdata1[16]``)
     - 13.0 ps
   * - ``u_slice0/red_re[11]`` into ``u_reduce/tree_re[14]``, setup SS
     - +0.3 ps
     - -6.0 ps
     - 6.3 ps
   * - ``s_axis_tdata[39]`` into ``u_skid/skid_data[39]``, hold SS
     - +3.7 ps (port reference at 487.3 ps)
     - -8.0 ps (port reference at 475.7 ps)
     - 11.7 ps

The first two are the views' accuracy at the slices' edges (the write data
reach ``u_slice3`` at 151.9 ps of slew). The third is the port budgets'
reference: the constraints count the input and output delays from the register
nearest the clock's mean arrival; the top alone takes the mean of its own
registers (520.9 ps at SS), flat timing the mean of all 11,330 registers of
both levels (509.4 ps), and the register that it finds is 11.6 ps earlier.
All twelve flat hold misses at SS are paths from ``s_axis_tdata`` into the
stream input's skid registers.

The stage
---------

``flow/signoff_eco_top.tcl`` (``make top_signoff_eco``) runs after the clock
Vt trim on its database and the ECO stage's extracted wires, which the trim
does not change, and the final stage now takes its database:

- each slice pin on a tie net gets a tie cell of its own, placed 1 to 2 um
  outside the slice beside the pin and then legalized;
- a clock leaf (every load a register's clock pin or a dummy load) whose wire
  reaches more than 10 um beyond its pins and whose slowest register sees more
  than 60 ps of slew at SS loses its wire and is routed again, with clock
  nets allowed from M2;
- ``repair_design`` with a 5% slew and capacitance margin, and drivers of
  pins still over a limit sized up within their family;
- setup repair with a 15 ps guard: the clock uncertainty at the slices' clock
  pins and at the reduction tree's registers is raised by 15 ps for the
  repair only, so that the paths into and out of the slices close with room
  for the views' error;
- hold at the registers behind the input ports whose hold slack at SS is
  under 12 ps: their hold uncertainty is raised by 12 ps for the repair only,
  then the flow's two hold passes run at its own margins;
- legalization of the new and resized cells only, and routing of only the
  nets whose pins changed or whose cells moved, and of the leaves above.

Run T14a: the router's retry in one session
-------------------------------------------

Commit 9902fd8, on R1's clock Vt database in R1's clone (the flow scripts
that the change touched had their dates set back, so that ``make`` rebuilt
from the new stage on). The repairs gave 12 tie cells, one leaf, 11 slew
buffers, 57 resized cells for setup (the guarded paths from -14.7 ps to
+3.8 ps), 26 hold buffers on 16 guarded registers and 245 nets to route
again. The router, keeping every other wire, stopped in its first iteration::

   Completing 70% with 1467 violations.
   [ERROR DRT-1231] Pin u_stream/u_stream_out/u_out_fifo/entry_data\[34\]$_DFF_P_/SE does not have access point
   detailed route stopped: DRT-1231
   nets routed again after the stop: 1

The same session destroyed that net's wires and ran the router again. It
started from the stopped run's half-routed state, with the same 1,467
violations, and ended after 64 iterations with all 1,467 left (529 shorts,
471 spacing, 337 end-of-line keep-out, among them power rails and clock nets
that the stage had not touched). The summary recorded them and the session
wrote its database without failing; the run was stopped before the views.
Commit 5b20452 therefore runs each routing attempt in an OpenROAD session of
its own (``flow/signoff_eco_route.tcl``) on a checkpoint written before the
router; a stop's DRT-1231 pins name nets whose wires the next session
destroys before it routes, at most four sessions, and a session that leaves
a violation fails the stage.

Run T14: the stage on R1's database, and its sign-off
-----------------------------------------------------

Commit 5b20452 in R1's clone, ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` from the new stage on (the same repairs as T14a). The first
routing session stopped at the same pin after 8 minutes; the second, with that
net's wires destroyed before it started, routed in 26 minutes (violations
1,798, 574, 527, 5 and 0 over five iterations). Stage: 2,234 s on 12
threads.

.. list-table::
   :header-rows: 1

   * - T14, stage summary (OpenROAD, extracted)
     - Before the stage (R1's clock Vt database)
     - After
   * - setup SS, FF (ps)
     - 0.0, +157.7
     - +2.3, +158.3
   * - hold SS, FF (ps)
     - +2.5, +1.8
     - +8.5, +3.3
   * - slew, capacitance, fanout violations
     - 4, 0, 0
     - 0, 0, 0
   * - cells added; nets routed again
     -
     - 12 tie cells and 49 repair cells; 245 nets

Sign-off (``signoff run signoff/vpu.toml -j 12 --record``, 39 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed   (worst slew 314.9 ps at SS, u_rdxbar/g_lane[6].u_x/_112_/B2)
   PASS  slack        36 of 36 items passed   (setup +2.25 ps SS, hold +3.2 ps FF)
   FAIL  clocks       13 of 16 items passed
     slew/func/TT          94.316 ps (at most 60), u_trip/front[0][104]$_DFF_P_/CLK; 5 of 5073 pins over
     port_skew/func/SS/clk 0.04591 ns (at most 0.04545), u_skid/skid_data[18]$_DFFE_PP_/CLK at 0.4757, mean 0.5216
   SIGNOFF FAIL vpu (not signed off): 28 passed; failed: clocks

Electrical is closed: the tie cells and the slew repair took the four slice
pins under their limit. The clock leaf was not mended: read on the stage's
checkpoint, its global route was the old one (M5 at x = 273.5 um from 11.4 to
41.0 um, M4 at y = 11.4 um), since destroying a net's wire does not mark it
for the incremental global route, and the router followed it again. The port
skew, 45.29 ps in R1 with 0.16 ps to spare, moved to 45.91 ps; the skid
registers' leaf was not touched by the stage, and which of the new wires and
cells moved the arrivals by 0.6 ps was not read.

Fixes (commits e85e34b and fdbdb3e):

- The leaf's registers further than 8 um from its buffer move to the nearest
  leaf whose registers the clock reaches within 15 ps at SS; moving a pin
  marks both nets for the incremental global route. On R1's database the two
  west registers (``through7[33]``, ``through8[33]``) went to
  ``clknet_leaf_185_clk_regs`` (13.2 and 13.5 ps apart), and the leaf's new
  global route runs on M2 at y = 46.7 um straight to its other three
  registers.
- A new stage after the sign-off ECO, the port registers' clock trim
  (``flow/port_skew_top.tcl``), swaps the Vt of the leaf buffer of the port
  register furthest from the registers' mean, with the sign-off ECO's 15 ps
  guard kept at the slices' edges while a swap is judged, and SLVT swaps along
  the setup paths that the swap breaks; no footprint changes. On T14's
  database: 542 port registers of 4,470, ``clkbuf_leaf_23_clk_regs`` from
  LVT to RVT, port skew 45.91 to 38.46 ps, 93 cells on the guarded paths from
  ``issued_entry`` into the slices made SLVT, setup +2.3 ps and hold +8.5 and
  +3.3 ps unchanged.

Run T14b: the leaf's registers moved
------------------------------------

Commit e85e34b, in a clone of its own whose build held copies of R1's
databases up to the clock Vt trim (the scripts that T14b does not run had
their dates set back, as for T14). Its first invocation lost its routing
session to the kernel's out-of-memory killer (23.5 GB for the router while
T14's sign-off and the clean run below shared the machine); the clean run was
then held until T14b's router finished, and T14b's second invocation ran the
stage in 2,153 s, with the routing session stopping once at the same pin as
before and the second routing clean after five iterations (1,834 to 0
violations).

.. list-table::
   :header-rows: 1

   * - T14b, stage summary (OpenROAD, extracted)
     - After the stage
   * - setup SS, FF (ps)
     - +2.8, +158.3
   * - hold SS, FF (ps)
     - +8.5, -9.0
   * - slew, capacitance, fanout violations
     - 0, 0, 0
   * - changes
     - 12 tie cells, 52 repair cells, 2 registers moved to
       ``clknet_leaf_185_clk_regs``, 252 nets routed again

The hold miss at FF is one path, from ``u_trip/read_x_en[2]`` (one of the
three registers left on ``clknet_leaf_75_clk_regs``) into the scan input of
``u_wrxbar/bank_z_data[226]``: on its short new route the leaf clocks its
registers earlier (302.7 ps at FF). The stage's own hold repair ran before
the new wire existed. Commit 755b776 makes the clock trim after the sign-off
ECO mend hold first: the launching register's leaf buffer is made slower a
Vt step at a time, under the same conditions as the port skew's swaps. On
T14b's database, ``clkbuf_leaf_75_clk_regs`` went from SLVT to LVT (-9.0 to
-4.6 ps) and to RVT (+3.3 ps at FF); then ``clkbuf_leaf_23_clk_regs`` from
LVT to RVT took the port skew from 45.91 to 38.46 ps; 95 cells on the guarded
setup paths were made SLVT; setup +2.9 ps at SS.

Run T14c: the clock trim and the sign-off
-----------------------------------------

Commit 755b776, in a clone of its own whose build held copies of T14b's
databases up to and including its sign-off ECO; every tracked file had its
date set back except ``flow/port_skew_top.tcl``, so that ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` built the clock trim, the final
stage, the GDS, the views, the top's sign-off and the own checks. Between
e85e34b, which T14b ran, and 755b776, the sign-off ECO's script changed only
by taking its guard pins and the constraints' uncertainty from shared
procedures (``eco_procs.tcl``), with the same values. The slice's databases
and sign-off report are R1's.

The trim (73 s): ``clkbuf_leaf_75_clk_regs`` SLVT to LVT to RVT for hold
(-9.0 to +3.3 ps at FF), ``clkbuf_leaf_23_clk_regs`` LVT to RVT for the port
skew (45.91 to 38.46 ps), 95 cells made SLVT on the guarded setup paths.

Sign-off of the top (``signoff run signoff/vpu.toml -j 12 --record``, 38
minutes; the record written to ``runs/signoff.csv``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed   worst slew 314.9 ps (SS) at u_rdxbar/g_lane[6].u_x/_112_/B2
   PASS  slack        36 of 36 items passed   setup +2.89 ps (SS) u_trip/write_op[3] to u_wrxbar/bank_z_data[63]
                                               hold +3.16 ps (FF) scan_in[13] to u_ring_node/ring_out_data[16]/SI
   PASS  clocks       16 of 16 items passed   clock slew 33.0 ps at TT (at most 60)
                                               port skew 38.46 ps at SS (at most 45.45), 0 of 542 port registers over
   PASS  drc, lvs, routing, power, ir, macros, crossings, gatesim, levels, goals, ...
   SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Power 121.8 mW, drop 1.042% (VDD) at peak, 39,070 placed cells in the top,
SLVT 10.1% of them (``check_targets``).

Own checks (``make signoff``'s own checks on T14c's final netlists):

.. list-table::
   :header-rows: 1

   * - Check
     - T14c
     - R1
   * - ``reset_x``, both scan shift simulations, ``bist_netlist``
     - pass (14 chains, 4,512 edges; 2 chains, 4,332 edges; 18 macros)
     - pass
   * - ``ir_report``
     - pass, worst VDD 1.707% at ``u_slice1`` at 1.25 times peak
     - pass, 1.707%
   * - ``flat_timing``, setup SS (func)
     - -1.2 ps, one endpoint: ``m_axis_tvalid`` from ``core_hold``
     - -12.4 ps, stream write data into ``u_slice3``
   * - ``flat_timing``, hold SS and FF (func, shift)
     - +2.8 and +3.2 ps
     - -8.0 and +1.8 ps
   * - ``flat_timing``, worst path across a slice's edge
     - +3.6 ps (``issued_entry`` into ``u_slice2``)
     - -12.4 ps
   * - ``check_targets``
     - fails on the clock spread only, 120.2 ps at SS
     - fails on the clock spread only, 119.1 ps

Flat timing's one miss is an output port: it counts the output budget of
``m_axis_tvalid`` from the register nearest the mean of both levels'
registers, a ``u_slice0`` register whose late arrival at SS is 540.4 ps, and
reads -1.2 ps where the top's sign-off reads +13.2 ps. The guard of the
sign-off ECO covers the slices' edges and the input ports' hold, not the
output ports' setup.

Run T14d: a guard at the output ports
-------------------------------------

Flat timing's one miss in T14c came from its reading of the output budgets,
not from the slices' views, so commit 6049cfb gives the clock trim a first
step: while the worst output port's setup slack at the top is under 16 ps
(the 14.4 ps between the two readings, and room), the cells on that path,
the launching register included, become SLVT one at a time, under the same
conditions as the other swaps. T14d ran it at 6049cfb exactly as T14c ran
755b776, on copies of T14b's databases.

The trim (66 s): ``u_control/u_reset_ctrl/core_hold`` from LVT to SLVT took
the worst output setup from 14.7 to 28.4 ps; then the same hold and port skew
swaps as in T14c (hold +3.3 ps at FF, port skew 38.46 ps, 95 cells made
SLVT).

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup +2.89 ps (SS), hold +3.16 ps (FF)
                                               output setup m_axis_tvalid +27.0 ps at SS (T14c +13.2 ps)
   PASS  electrical   13 of 13;  PASS clocks 16 of 16 (clock slew 33.0 ps at TT, port skew 38.46 ps)
   SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on T14d's netlists: ``reset_x``, both scan shift simulations,
``bist_netlist`` (18 macros), ``ir_report`` (1.707%) and ``flat_timing``
pass. Flat timing, for the first time, passes in all four sessions: setup
+2.9 ps at SS in ``func`` (worst path across a slice's edge +3.6 ps), hold
+2.8 ps at SS and +3.2 ps at FF in ``func`` and ``shift``. ``check_targets``
fails on the clock spread only (120.2 ps). ``runs/signoff.csv`` holds T14d's
record, and the layout picture is T14d's.

Determinism of the flow (clean run C1)
--------------------------------------

C1's ECO stage, run by the shared-procedure version of ``eco_top.tcl``, and
its clock Vt trim wrote summaries identical to R1's line for line (runtimes
aside): the top's flow repeats R1 at 12 threads up to the clock Vt trim, so
the databases that T14 to T14d started from are the ones that a clean run
builds.

What this closes and what it does not
-------------------------------------

T14c is the first run that signs the top off, and T14d the first in which
every own check passes but the clock spread: the slice by R1 (``--release``),
the top by T14d (``--record``). Neither is a clean ``make signoff``: the top's
databases up to the clock Vt trim are R1's, from a clean clone at 7f43de5;
the sign-off ECO ran at e85e34b and the clock trim at 6049cfb on them, each in
a clone whose unchanged scripts' dates were set back as described. The clean
run C2 (below) is: one ``make signoff`` of the whole flow at 4ee6f0e from an
empty build, which repeats T14d's figures, and C3 repeated C2 on another
machine. The clock spread (120.2 ps against
50 ps) stays open in ``signoff/pending``, and the view readback with it.

Clean run C1
------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean clone
with an empty build, at low priority beside T14b and T14c, started at
5b20452; its working tree was brought to e85e34b, fdbdb3e and 755b776 before
its top reached the stages that those commits changed (the sign-off ECO, the
clock trim, the final stage's source), and it was held for 38 minutes in its
routing stage while T14b's router ran. Its slice ended ``SIGNOFF PASS
vpu_slice: 29 passed`` with ``--release``. At the time of writing its top was
in the ECO stage. Its top's sign-off was never read, and
the clean run C2 took its place.

Clean run C2
------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 TOP_THREADS=12
NUM_THREADS=8`` from a fresh clone at 4ee6f0e with an empty build, on a
15-core machine, 06:17 to 10:26 (249 minutes). No working tree change, no
date set back, no stage run by hand: ``make`` built every stage of both levels
from the RTL, ran the sign-off command on each level and then the own checks.

The top's stages, from ``build/vpu/runtimes.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 30
   * - global placement
     - 223
   * - clock tree
     - 303
   * - routing
     - 4,690
   * - ECO
     - 2,373
   * - clock Vt trim
     - 603
   * - sign-off ECO
     - 2,369
   * - clock trim (port skew)
     - 84
   * - final
     - 73

The sign-off command's last lines:

.. code-block:: text

   SIGNOFF PASS vpu_slice: 29 passed      (--release) setup +21.775 ps, hold +0.889 ps,
                                          power 21.292 mW, die 10,664 um2, cell area 2,731.6 um2
   SIGNOFF PASS vpu: 30 passed            (--release, the record check against T14d's
                                          figures included; not applicable: frozen,
                                          antenna, rebuilt, faults)
                                          setup +2.89 ps (SS), hold +3.155 ps (FF),
                                          power 121.83 mW, cell area 5,120.6 um2,
                                          die 106,660 um2, wire 765,430 um,
                                          timed endpoints 24,316, exceptions 9

The sign-off ECO's summary (ties 12, clock sinks moved 2, repair cells 52,
nets routed again 252 in two routing sessions, the second for the pin access
of ``scan_en_tree_net_222``; hold -9.0 ps at FF before the clock trim) and
the clock trim's (output setup 14.7 to 28.4 ps, hold -9.0 to +3.3 ps, port
skew 45.91 to 38.46 ps, 95 cells made SLVT) equal T14d's line for line, and
the slice's figures equal R1's: the flow repeats at its pinned thread counts.

Own checks, run by ``make signoff`` after the sign-off command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``reset_x``
     - pass
   * - ``scan_shift_slice``, ``scan_shift_top``
     - pass
   * - ``bist_netlist``
     - pass, 18 macros
   * - ``flat_timing``
     - pass (func and shift, SS and FF)
   * - ``ir_report``
     - pass: slice VDD 0.386%, the top 1.042% at peak
   * - ``check_targets``
     - fail on the clock spread only: 120.2 ps over 11,330 registers at SS
       (475.1 to 595.3 ps, mean 508.7 ps) against 50 ps

``make signoff`` therefore exits with status 2 after both levels' SIGNOFF
PASS: ``check_targets`` fails, and the clock spread stays in
``signoff/pending`` with its figure and cause. ``make view_readback`` was
started on C2's views after the run, and its result was not read before the
machine was replaced; C3 read it on the same views (below).

Clean run C3
------------

The same ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
TOP_THREADS=12 NUM_THREADS=8``, from a fresh clone at b7045f2 (the flow and
RTL of 4ee6f0e; only run records changed since) with an empty build, on a
newly set-up 15-core machine, 14:34 to 18:43 (249 minutes), followed by
``make view_readback NUM_THREADS=3`` (2.5 minutes).

Its figures equal C2's: ``SIGNOFF PASS vpu_slice: 29 passed`` (setup
+21.775 ps, hold +0.889 ps, 21.292 mW) and ``SIGNOFF PASS vpu: 30 passed``
(setup +2.89 ps, hold +3.155 ps, 121.83 mW, cell area 5,120.6 um2, 24,316
timed endpoints, 9 exceptions), both with ``--release``; the sign-off ECO's
and the clock trim's summaries equal C2's and T14d's line for line. Stage
times differ from C2's (routing 4,030 s, ECO 2,752 s, clock Vt trim 782 s,
sign-off ECO 2,707 s), the results do not. The layout picture that ``make
handoff`` drew is byte for byte T14d's (``runs/img/vpu_layout.png``).

Own checks, as read from ``build/signoff_summary/``:

.. code-block:: text

   reset_x            RESET_X PASS: rtl
   scan_shift_slice   SCAN_SHIFT PASS: 2 chains, 4332 edges
   scan_shift_top     SCAN_SHIFT PASS: 14 chains, 4512 edges
   bist_netlist       BIST_NETLIST PASS: 18 macros, started by pin and by ring command
   flat_timing        FLAT PASS func SS  setup WNS 2.9 ps, hold WNS 2.8 ps
                      FLAT PASS func FF  setup WNS 167.9 ps, hold WNS 3.2 ps
                      FLAT PASS shift SS hold WNS 2.8 ps; shift FF hold WNS 3.2 ps
   ir_report          IR PASS: worst VDD 1.707% at 1.25 times peak (u_slice1: top 0.980%
                      plus slice 0.386%), VSS 1.599% (u_slice2); the top alone 1.303%, 1.281%
   check_targets      FAIL  clock spread 120.2 ps over the 11330 registers of both levels
                      at SS, 475.1 to 595.3 ps, mean 508.7 ps, target at most 50.0 ps
                      (every other target of both levels passes)

``make signoff`` exits with status 2 on ``check_targets``, as in C2.

The view readback, read here for the first time on the views of a clean run,
fails as on T14c's views with the same counts over the bound (958 at SS, 942
at FF, 970 at TT) and the same worst differences: inputs 45.4 ps optimistic in
setup (``m_axis_tready``) and 50.8 ps in hold (``s_axis_tdata[112]``),
output hold 146.6 ps optimistic (``m_axis_tdata[32]``) and 53.1 ps
pessimistic (``ring_out_data[23]``), at SS. OpenSTA and OpenROAD read every
one of the 365 ports alike. It stays in ``signoff/pending``.
