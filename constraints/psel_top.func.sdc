# clocks
create_clock -name clk -period 800 -waveform {0 400} [get_ports clk]
create_clock -name aclk -period 1600 -waveform {0 800} [get_ports aclk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift is off in functional mode, so the scan enable is held low
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival aclk]

# north candidate links
set north_in [get_ports {cand*_valid cand*_last cand*_data[*]}]
set north_out [get_ports cand*_ready]
set_input_delay {*}$core -max 320 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 320 $north_out
set_output_delay {*}$core -min 0 $north_out

# south command link
set south_in [get_ports cmd_credit]
set south_out [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -max 400 $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max 400 $south_out
set_output_delay {*}$core -min 0 $south_out

# table load port
set table_in [get_ports {tbl_valid tbl_first tbl_last tbl_data[*]}]
set table_out [get_ports tbl_ready]
set_input_delay {*}$core -max 360 $table_in
set_input_delay {*}$core -min 0 $table_in
set_output_delay {*}$core -max 360 $table_out
set_output_delay {*}$core -min 0 $table_out

# control port on aclk
set axi_in [get_ports {s_axil_* aresetn} -filter "direction == input"]
set axi_out [get_ports {s_axil_*} -filter "direction == output"]
set_input_delay {*}$control -max 720 $axi_in
set_input_delay {*}$control -min 0 $axi_in
set_output_delay {*}$control -max 720 $axi_out
set_output_delay {*}$control -min 0 $axi_out

# core reset and scan data, at half the core period
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_in [get_ports rst_n]
set core_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
    lappend core_in [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 400 $core_out
set_output_delay {*}$core -min 0 $core_out

# the last scan chain holds the aclk registers
set control_scan_in [get_ports "scan_in\[$last_chain\]"]
set control_scan_out [get_ports "scan_out\[$last_chain\]"]
set_input_delay {*}$control -max 400 $control_scan_in
set_input_delay {*}$control -min 0 $control_scan_in
set_output_delay {*}$control -max 400 $control_scan_out
set_output_delay {*}$control -min 0 $control_scan_out

# The scan ports carry chain data only in shift mode, where the shift constraints give them 3 ns.
# Nothing reads the chains in functional mode, so only the hold checks of these ports stay.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
