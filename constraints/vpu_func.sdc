set sdc_dir [file dirname [info script]]
set mode func
set clk_period 909
set ring_clk_period 10000

source $sdc_dir/clk.sdc
source $sdc_dir/ring_clk.sdc
source $sdc_dir/ocv.sdc

# functional mode: no shift, and the reset synchronizers in use
set_case_analysis 0 [get_ports {scan_en test_mode}]

source $sdc_dir/vpu_ports.sdc
source $sdc_dir/vpu_stream.sdc
source $sdc_dir/vpu_ring.sdc
source $sdc_dir/vpu_scan.sdc
source $sdc_dir/vpu_crossings.sdc
