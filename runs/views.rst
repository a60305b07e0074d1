Derated hand-off views (V1, T15)
================================

The Liberty views of both levels are written by ``flow/abstract_lib.tcl``
from each level's final database and extracted parasitics, one corner a
session. Until commit 5b13cf5 they were OpenSTA's ``write_timing_model`` as
written, with the slice's checks merged into tables over input slew. On the
views of the clean run C3, ``make view_readback`` (then the top's views only)
found 958, 942 and 970 ports over its bound at SS, FF and TT: inputs up to
45.4 ps optimistic in setup (``m_axis_tready``) and 50.8 ps in hold
(``s_axis_tdata[112]``), and output hold up to 146.6 ps optimistic
(``m_axis_tdata[32]``). The slice's views, which the top's flow and sign-off
read, had never been read back.

Causes
------

Each was found by reading one port's path in the netlist and in the wrapper
side by side, on C3's databases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cause
     - Found on
   * - ``write_timing_model`` sets the derates, the port delays and the
       port loads aside while it times the model (``MakeTimingModel::saveSdc``)
     - every check and clocked arc was timed without the 5% OCV derate
   * - a clocked output keeps only its latest arrival
     - ``m_axis_tdata``, which leaves two output registers through a
       select: the view's hold used the longer path
   * - the model times the clock port as an ideal edge
     - slice: ``delaybuf_8_clk`` takes 23.7 ps behind an ideal edge and
       37.9 ps behind a BUFx2, so hold into the slice read 15 ps optimistic
   * - the model's load axis scales the output's driver alone
     - ``mbist_fail[2]``: 22.6 ps of wire between ``output345`` and the pin
       at 5 fF, missing from the view's arc
   * - the model drives an input by an ideal ramp at the pin
     - ``s_axis_tdata[112]``: behind an ideal 133 ps ramp the first buffer
       (30 um inside) sees 249 ps and 34.8 ps of wire delay; behind a BUFx2,
       which OpenSTA times into the wire, it sees no wire delay, so hold read
       22.5 ps optimistic
   * - the readback counted an output's budget from its reference register's
       early arrival for setup and late for hold
     - OpenSTA takes a reference pin's arrival in the path's own sense, late
       for setup and early for hold, and gives it no reconvergence credit;
       every output read up to the reference register's spread (42 ps on the
       slice, 68 ps on the top) pessimistic, which the old bound allowed

Two tool traps met on the way are handled in the script. After the first
``write_timing_model`` in a session, the outputs' nets keep their reduced
parasitics without the port loads, whatever ``set_load`` or
``sta::delays_invalid`` is given, so the parasitics are read again and every
derated arrival is taken before the next model. OpenSTA links two timing
groups that differ only in their tables to the first one's tables, so both
arcs of a clocked output read the late values until the early arc was given
an ``sdf_cond`` of its own.

The views now
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Arc
     - Values
   * - setup, hold, recovery and removal checks
     - the model's check moved, at each input and clock slew, by the change
       that the derates make in the input's worst slack with the input counted
       from its clock's edge; then each clock-slew column is moved so that at
       the slew which the constraints' driving cell (BUFx2_ASAP7_75t_R) gives
       into the pin's capacitance and port load, it equals the netlist's
       check behind that cell, less (setup) or plus (hold) the cell's delay as
       a reader computes it. Tables over the input pin's transition (0, 40,
       80, 160 and 320 ps) and the clock pin's (0, 30, 60 and 120 ps)
   * - clocked outputs, late
     - the model's table over load, moved so that at the constraint's load
       (5 fF, 10 fF on ``m_axis_*``) it gives the latest derated arrival;
       one row for each clock slew
   * - clocked outputs, early (``sdf_cond : "EARLY"``)
     - the same table moved to the earliest derated arrival
   * - clock tree paths
     - as the model writes them, nominal, for the tree builder

The clocked arcs are written divided by the constraints' cell derates (0.95
early and 1.05 late), since a reader derates a view's delay arcs as any
cell's; the checks carry their derates as written, since a cell-delay derate
does not touch them. The clock uncertainty is left to the reader. Each view's
library comment says so. The generator prints the largest moves (C3's top at
SS: setup 42.1, hold 35.9, late 47.6, early 295.4 and driver anchor 38.2 ps;
the slice at SS: 21.9, 22.2, 11.1, 54.2 and 1.4 ps). A corner takes about 4
minutes at the top and 1.5 at the slice on three threads.

``make view_readback`` now reads both levels, and its bound is 10 ps either
way: a port's worst setup or hold slack from the view may differ from the
netlist's by no more. The bound is the hand-off's promise. It is 1.1% of the
clock period and under the 27 ps setup uncertainty, and it covers what a
table view cannot carry exactly: linear interpolation between its slew and
load points, a reader's driver into the pin's capacitance instead of the
wire behind it, and the clock pin's driver, which the netlist times into the
clock port's wire. A chip-level hold check across the boundary should keep
10 ps beyond its own margin. The readback lists each port class's worst
difference either way. ``make view_readback_bad`` rejects a top view without
one arc and a slice view whose hold check on ``lane_y[0]`` is 15 ps short.

Readback on C3's databases
--------------------------

The generator of commit 1dbdb72, run on C3's final databases (the slice's
views first, then the top's on them), and ``make view_readback`` on the
result. Differences are the view's slack less the netlist's, so a positive
figure is optimistic.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - C3's views: setup, hold (ps)
     - Over the bound
     - New views: setup, hold (ps)
     - Over the bound
   * - ``vpu``
     - SS
     - -57.8 to +45.4, -74.9 to +146.6
     - 958
     - -4.5 to +6.1, -8.2 to +6.3
     - 0
   * - ``vpu``
     - FF
     - -35.0 to +25.8, -40.9 to +111.6
     - 942
     - -5.3 to +5.5, -6.9 to +5.6
     - 0
   * - ``vpu``
     - TT
     - -43.6 to +33.1, -52.9 to +119.5
     - 970
     - -4.7 to +5.3, -7.1 to +5.4
     - 0
   * - ``vpu_slice``
     - SS
     - not read
     -
     - -1.7 to +3.6, -1.8 to +4.0
     - 0
   * - ``vpu_slice``
     - FF
     - not read
     -
     - -1.7 to +2.3, -1.8 to +2.4
     - 0
   * - ``vpu_slice``
     - TT
     - not read
     -
     - -1.5 to +2.5, -1.5 to +2.7
     - 0

The guard at the slices' edges
------------------------------

The top's sign-off ECO and the port skew trim held a 15 ps setup guard on the
slices' clock pins and the reduction tree's registers, because R1's flat
timing read the slices' edges up to 13 ps worse than their views. In C3 it
resized 57 cells (42 of them Vt swaps) and swapped pins on 7 to clear 37
endpoints that only the guard failed. On C3's top database, with its signed-off
parasitics and constraints, the worst slack across each slice's edge read
through the former and the derated views, against C3's flat timing of both
netlists:

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS, into and out of (ps): flat, former views, derated views
     - Hold at FF, into and out of (ps): flat, former views, derated views
   * - ``u_slice0``
     - 24.0 and 25.6; 35.4 and 32.4; 25.6 and 24.8
     - 14.4 and 26.1; 27.1 and 31.5; 14.0 and 26.8
   * - ``u_slice1``
     - 27.2 and 25.5; 38.6 and 34.8; 28.8 and 26.6
     - 6.6 and 10.5; 18.7 and 17.6; 6.1 and 12.7
   * - ``u_slice2``
     - 3.6 and 61.2; 16.2 and 69.0; 5.3 and 62.2
     - 37.6 and 9.6; 50.0 and 15.0; 37.1 and 10.3
   * - ``u_slice3``
     - 3.8 and 17.4; 18.1 and 26.7; 5.5 and 18.6
     - 14.7 and 23.1; 28.3 and 28.6; 14.5 and 23.9

The former views read the edges 7 to 14 ps better than flat timing; the
derated views read them within 2.2 ps. The guard no longer earns its cells,
and commit 06030ad removed it from both stages. The hold guard of 12 ps on
the registers behind the top's input ports stays, since it answers flat
timing's reference register and not the views.

Trial run T15
-------------

T15 tried the derated views in the top's flow. It is ``make signoff
SIGNOFF_JOBS=12 TOP_THREADS=12 NUM_THREADS=8`` in a clone at 06030ad, whose
build held C3's slice (final database, GDS and sign-off report, unchanged in
content) and C3's top synthesis, so that the slice's views were written anew
and the top ran again from its floorplan. The slice's views there come from
the generator of 06030ad, which has no driver anchor; on the slice the anchor
moves a check by at most 1.4 ps (SS).

.. list-table::
   :header-rows: 1

   * - Top stage
     - T15 (s)
     - T15: SS setup, hold after the stage (ps)
     - C3: SS setup, hold (ps)
   * - tree (``5_cts``)
     - 315
     - -29.6, +6.9
     - -46.2, +4.6
   * - routing
     - 3,751
     - -38.3, -9.9 (FF hold -6.3)
     - -27.1, +9.8 (FF hold -4.1)
   * - ECO
     - 2,643
     - -20.7, +7.6
     - -3.1, +10.9
   * - clock Vt trim
     - 366
     - -3.0, +0.4
     - 0.0, +0.4
   * - sign-off ECO
     - 2,117
     - -1.7, +9.8 (FF hold +3.1)
     - +2.8
   * - port skew trim, with the setup mend
     - 73
     - +1.8, +9.8 (FF hold +3.1)
     - +2.9 (final)

The routing stage added 1,799 repair cells (C3: 3,309). Without the guard,
the sign-off ECO's setup repair met 7 endpoints at -3.0 ps with 6 resized
cells (C3, with the guard: 37 endpoints at -14.7 ps, 57 resized cells and 7
pin swaps). Its second routing of 216 nets then left -1.7 ps at SS on the
ring command's crossing into ``u_cmd_cdc``::

    Startpoint: u_control/u_ring_node/cmd_table$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
    Endpoint: u_control/u_cmd_cdc/core_row_data[103]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
        32   35.3  231.0  113.2  299.4 ^ u_control/u_cmd_cdc/fanout12827/Y (BUFx2_ASAP7_75t_L)

which the port skew trim, the last stage, left as it was. The first T15 was
stopped while it wrote the top's views, and commit bd1af9e gave the port
skew stage a last step that mends any setup miss left by SLVT swaps along
the failing paths, which changes no footprint or wire. With that file alone
changed in the clone, ``make signoff`` went on from the port skew stage::

    output guard: worst output setup 3.3 ps to 18.0 ps, 1 cells made SLVT
    setup mend: worst setup -1.7 ps to 1.8 ps, 5 cells made SLVT

The views of the generator of commit 7573f1f (the same as bd1af9e's) were
written on T15's final top database, with the slice's of V1 (T15's slice is
C3's), and ``make view_readback`` read both levels. Both pass at SS, FF and
TT:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - ``vpu``
     - SS
     - -5.2 to +6.8
     - -8.4 to +6.9
   * - ``vpu``
     - FF
     - -6.0 to +6.1
     - -7.3 to +6.2
   * - ``vpu``
     - TT
     - -5.3 to +5.9
     - -7.3 to +6.0
   * - ``vpu_slice``
     - SS, FF, TT
     - as in V1
     - as in V1

The top's views that T15's own ``make handoff`` wrote came from the generator
of 06030ad, without the driver anchor, and were not read back.

.. image:: img/vpu_layout_t15.png
   :alt: T15's final top with the slices' own layout, M8 and M9 hidden

The top's sign-off (``signoff run signoff/vpu.toml -j 12``, 49 minutes)
passed every design check and failed ``record`` alone::

    FAIL  record       21 of 22 items passed, 0 s
            fail cell_area_um2: 4944.3, recorded as 5120.6 (within 102)
    SIGNOFF FAIL vpu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top lost 176 um2 of cells, 3.4% of C2's area, since the routing stage
added 1,799 repair cells instead of 3,309 and the sign-off ECO 6 resizes
instead of 64 changes. The other figures against C2's:

.. list-table::
   :header-rows: 1

   * - Figure
     - C2
     - T15
   * - setup at SS (ps)
     - +2.89
     - +1.82
   * - hold at FF (ps)
     - +3.155
     - +3.066
   * - power (mW)
     - 121.83
     - 121.20
   * - cell area (um2)
     - 5,120.6
     - 4,944.3
   * - placed cells of the top
     - 39,070
     - 37,464
   * - port skew (ps)
     - 38.46
     - 33.85
   * - clock slew at TT (ps)
     - 33.0
     - 34.9
   * - drop at peak (VDD)
     - 1.042%
     - 1.041%

The slice was not signed off again in T15: its database is C3's, whose
sign-off report the run kept. A second sign-off of the same top database with
``--record`` (run T15r, ``signoff run signoff/vpu.toml -j 10 --record``, 45
minutes) passed every check and wrote the moved figures to
``runs/signoff.csv`` (cell area 4,944.34 um2, setup +1.82 ps, hold +3.066 ps,
121.198 mW, wire length 756,499 um), so that a release run, which may not
record, is judged against them::

    SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks of T15 (``make signoff``'s, on T15's final netlists)::

    reset_x 0
    scan_shift_slice 0      SCAN_SHIFT PASS: 2 chains, 4332 edges
    scan_shift_top 0        SCAN_SHIFT PASS: 14 chains, 4512 edges
    bist_netlist 0          BIST_NETLIST PASS: 18 macros, started by pin and by ring command
    flat_timing 2           func SS: setup WNS 0.1 ps, hold WNS -5.8 ps, TNS -53.3 ps
    check_targets 2         FAIL  clock spread 90.6 ps over the 11330 registers of both levels at SS, 470.9 to 561.5 ps
    ir_report 0             worst VDD 1.705% at u_slice1 at 1.25 times peak

Flat timing passes setup in both modes and corners (+0.1 ps at SS, worst into
``u_slice3``), and hold at FF (+3.1 ps), and reads every slice's edge as the
top's sign-off did. Hold at SS fails in func and shift on the stream input's
skid registers (``u_stream/u_stream_in/u_skid/skid_data[96]`` -5.78 ps,
``[85]``, ``[95]``, ``[71]``, ...). Flat timing counts the input budgets from
the register at the mean of both levels' registers (501.9 ps), and the top's
sign-off from the top's own (517.8 ps), 15.9 ps later; the sign-off ECO adds
a fixed 12 ps of hold at the input ports' registers, which covered R1's 11.6
ps. The clock Vt trim gave the top's registers 483.9 to 561.5 ps (C2: 482.7
to 595.3 ps), which moved the two means apart. The guard must follow the two
means rather than stay at 12 ps; that, and a run to show it, is the next
step. The register clock spread fell from 120.2 ps (C2) to 90.6 ps, still
over 50 ps.

Not done in T15: the slice's sign-off and its mutants (C3's slice stands),
``make handoff_manifest``, and any run with ``--release``.
