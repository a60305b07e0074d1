set input_db $::env(LEVEL_DIR)/4_place.odb
source [file join [file dirname [info script]] load.tcl]

# signals on the level's own layers, as the final route will use them
if {$level eq "vpu"} {
  set_routing_layers -signal M2-M7 -clock M2-M7
} else {
  set_routing_layers -signal M2-M6 -clock M2-M6
}
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $out/5_route_trial_congestion.rpt -allow_congestion -verbose

# the congestion map over the placement, for the strip's height
save_image -width 900 \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $out/5_route_trial.png
