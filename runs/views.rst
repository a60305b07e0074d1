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

To be written from the run.
