Slice routing trial (S7)
========================

S7 routed the slice of S6 with ``make slice_route`` (``flow/route.tcl``) on
eight threads, signals and clocks on M2 to M6. ASAP7's technology LEF has no
antenna rules, so no antenna repair ran. Fillers of all three Vt flavours were
placed after detailed routing; decap with metal was left out because it can
break spacing to the wires. Parasitics were extracted with the platform's
``rcx_patterns.rules``.

::

    global_overflow 0
    global_wirelength_um 157839
    detailed_wirelength_um 126844
    detailed_violations 0
    setup_wns_ps -26.7
    setup_tns_ps -340.6
    hold_wns_ps 12.7
    runtime_detailed_route_s 1311

The router's violations fell from 4,828 after the first pass to 0 after the
sixth. An earlier run of the stage reached the same zero in 26.5 minutes and
then stopped at filler placement (``DPL-0050 No fillers found for LVTN``),
because only RVT fillers were named; the stage now names the fillers of every
flavour.

.. list-table::
   :header-rows: 1

   * - At SS, propagated clocks
     - S6 (after the tree, estimated wires)
     - S7 (routed, extracted)
   * - setup WNS / TNS
     - +1.2 / 0 ps
     - -26.7 / -340.6 ps
   * - hold WNS
     - +15.8 ps
     - +12.7 ps

The worst path after extraction is again the Booth encoding of stage 6, from
``pre_x5[0]`` to the multiplier's digit registers, now 26.7 ps short (2.9% of
the period). It is the first target for the next round, in the RTL (less
logic before the digit registers) or by upsizing on the routed database as an
ECO.

.. image:: img/vpu_slice_route.png

Not run on this database: the FF corner, the sign-off command's routing,
DRC and LVS checks, GDS, and the shift mode.
