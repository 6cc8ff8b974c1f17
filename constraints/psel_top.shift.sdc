# clocks
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival aclk]

# every port gets 3 ns in shift, on the clock of its registers
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set control_in [get_ports [list s_axil_* aresetn "scan_in\[$last_chain\]"] -filter "direction == input"]
set control_out [get_ports [list s_axil_* "scan_out\[$last_chain\]"] -filter "direction == output"]
set control_names [lmap port [concat $control_in $control_out] { get_full_name $port }]
set core_in {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $control_names} { lappend core_in $port }
}
set core_out {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $control_names} { lappend core_out $port }
}

# scan enable and core ports
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# control port and the aclk chain
set_input_delay {*}$control -max 3000 $control_in
set_input_delay {*}$control -min 0 $control_in
set_output_delay {*}$control -max 3000 $control_out
set_output_delay {*}$control -min 0 $control_out
