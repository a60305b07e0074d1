set sdc_dir [file dirname [info script]]
set mode shift
set clk_period 10000
set ring_clk_period 10000

source $sdc_dir/clk.sdc
source $sdc_dir/ring_clk.sdc
source $sdc_dir/ocv.sdc

# shift mode: every flop takes its scan input, and scan controls the resets
set_case_analysis 1 [get_ports {scan_en test_mode}]

# shift mode: the resets are held inactive, since with test_mode they would reach the outputs
# through the bypassed synchronizers
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

source $sdc_dir/vpu_ports.sdc
source $sdc_dir/vpu_stream.sdc
source $sdc_dir/vpu_ring.sdc
source $sdc_dir/vpu_scan.sdc
source $sdc_dir/vpu_crossings.sdc
