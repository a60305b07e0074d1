set sdc_dir [file dirname [info script]]
set mode shift
set clk_period 10000

source $sdc_dir/clk.sdc
source $sdc_dir/ocv.sdc

# shift mode: every flop takes its scan input, and scan controls the resets
set_case_analysis 1 [get_ports {scan_en test_mode}]

source $sdc_dir/vpu_slice_ports.sdc
source $sdc_dir/vpu_slice_scan.sdc
