# test_mode is held at 0 in func, and repair_design passes over nets held by case analysis: its
# buffers into the reset synchronisers' bypass muxes were left at 635 ps of slew at SS (run T10's
# first tree). The top's repairs free it along with the scan enable.
proc repair_design_with_scan_enable {args} {
  free_scan_enable
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
