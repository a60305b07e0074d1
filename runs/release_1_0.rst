Release 1.0: the slice's views over input slew, and the release run R1
=====================================================================

Two findings on T13's databases came before the release run: the slice's
Liberty views timed their checks at no input slew and left the slices' input
pins without a slew limit, and the ECO stage's router can keep the untouched
nets' wires only at the cost of stops. The first changed the flow (commit
7f43de5); the release run R1 then built both levels from a clean checkout at
that commit.

The slice's views and the slew at the slices' pins (T13)
--------------------------------------------------------

Flat timing of T13 read its worst setup path, the stream input's write data
into ``u_slice3/strm_wdata1[18]``, at -72.3 ps at SS. The same path timed at
the top against the slice's SS view read +26.2 ps. Both sessions read the
same top netlist and the sign-off's SS parasitics (``sta`` scripts in a
scratch folder, with the flat run's libraries and the top's SDC):

.. code-block:: text

   flat (both netlists)
     wire14740/Y (BUFx16f_ASAP7_75t_SL)   74.9 fF   21.7 ps slew
     u_slice3/hold3368/A                 808.3 ps slew, wire 268.2 ps
     u_slice3/hold3368/Y                 103.6 ps (a hold buffer at 808 ps of input slew)
     ... five more buffers to u_slice3/strm_wdata1[18]$_DFF_P_/D
     slack -72.3 ps
   top with the slice's view
     u_slice3/strm_wdata[18] (vpu_slice)   808.3 ps slew
     library setup time   +115.2 ps (the view's scalar check, -115.2 ps)
     slack +26.2 ps

``write_timing_model`` writes each check as one number, timed at the slew
that its session gives the input; the views were written without a driving
cell, so at no slew. The views' pins had no ``max_transition``, so neither the
top's repair nor its sign-off limited the slew there. Over the 1,392 input
pins of the four slices in T13's final top at SS: 1,065 were over 50 ps, 811
over 100 ps, 641 over 200 ps and 373 over the kit's 320 ps, up to 1,095 ps at
``u_slice0/bank_x_addr[3]``.

The same SS model written with every data input at 0, 100 and 200 ps of
slew gave these checks at ``strm_wdata[18]`` (rise, fall, in ps):

.. list-table::
   :header-rows: 1

   * - Input slew
     - Setup
     - Hold
   * - 0 ps
     - -115.2, -111.9
     - 141.6, 147.1
   * - 100 ps
     - -102.2, -92.5
     - 128.5, 127.7
   * - 200 ps
     - -97.5, -80.3
     - 123.8, 115.5

Commit 7f43de5 writes the slice's view five times a corner, at 0, 40, 80, 160
and 320 ps on every data input, and gives each setup, hold, recovery and
removal check as a table over the constrained pin's transition; each input
pin gets the kit's 320 ps as its ``max_transition``, the table's last point.
The three corners' views have 1,372 check values and 369 limited input pins
each. Read at the top with T13's netlist and parasitics, the table view gives
the path above -56.1 ps (flat: -72.3 ps; the pin's 808 ps lies beyond the
table and is now a slew violation of the top). ``repair_design`` on T13's
routed database and extracted wires, given the new views (in their first
form, with the setup checks at 320 ps only), found 395 slew and capacitance
violations, 381 of them at slice pins, and left 43 (22 at slice pins) with
296 buffers: the routing stage's repair on the global routes, and the ECO
stage's on the extracted wires, now see these pins. The top's own views are
written as before.

The ECO stage with the untouched nets' wires kept (trial on T13)
----------------------------------------------------------------

T13's ECO stage destroyed every signal wire before its router (55 minutes), and
its setup, +3.1 ps after the repairs on the extracted wires, fell back to
-24.3 ps on the new wires. The stage was run again on T13's routing database
with the wires of the untouched nets kept (now ``ECO_KEEP_WIRES=1``): the
same repairs (setup +3.1 ps in the estimate, 675 nets to route again), then
the router's iteration 0 took 15.0 minutes (1,636 violations) and iteration 1
14.4 minutes; in iteration 2 it stopped on DRT-1231::

   [ERROR DRT-1231] Pin u_rdxbar/g_word\[1\].y_word\[58\]$_DFF_P_/D does not have access point
   detailed route stopped: DRT-1231
   nets routed again after the stop: 1

The stage destroyed that net's wires and started the router again, from
iteration 0. The trial was stopped by hand in that iteration, to free the
cores for the release run. With the wires kept, each iteration covers the
whole die and takes as long as the full reroute's, and a stop costs the
iterations before it, so the full reroute stays the default.
