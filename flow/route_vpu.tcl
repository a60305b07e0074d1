# the top's own routing settings, read by route.tcl
# the clock routes on M5 and above, whose resistance is about half that of M2 and M3, and for
# which its tree is built (M2 and M3 carried 85% of it at the first global route, run T5)
set clock_bottom_layer M5

# M2 carries the strip's pin access and most of its first-pass router violations (run T4):
# it gets half its tracks, M3 a little more than the rest
set layer_adjustments [list M2-$top_layer 0.25 M2 0.5 M3 0.35]
