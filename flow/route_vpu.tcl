# the top's own routing settings, read by route.tcl
# the clock routes on M5 and above, whose resistance is about half that of M2 and M3, and for
# which its tree is built (M2 and M3 carried 85% of it at the first global route, run T5)
set clock_bottom_layer M5

# M2 carries the strip's pin access and most of the first router pass's violations (run T4),
# so it keeps more of its tracks free than the other layers; at 0.5 a trial global route of
# the earlier, denser placement still overflowed after 14 of the router's extra iterations,
# while on the placement of run T8 0.35 routed without overflow after seven
set layer_adjustments [list M2-$top_layer 0.25 M2 0.35]

# constraints read again once the global routes give the clock its wires
set ::constraints_on_wires 1

# the top frees test_mode as well as the scan enable for its repairs
source [file join [file dirname [info script]] top_repair.tcl]

# the slew on the extracted wires of T12 exceeded the limit by up to 12% on 22 pins (the read
# crossbar's lanes into the slices), where the ECO stage finds no place for a buffer over the
# slices; the repair on the global routes therefore keeps 15% below the limit
set route_repair_design_args [list -slew_margin 15]
