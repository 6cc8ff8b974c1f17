set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so their arcs carry twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# test
# scan shift is timed in its own mode, so the enable is held off here
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# The spine registers of each engine sit in the half of the 92 um spine next to its pins, so the longest wire is about
# 46 um across and 49 um along the 98 um edge; clock to output, one repeater and that wire take about 160 ps at SS.
set outside_in 240
set outside_out 240
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# candidate intake
set_input_delay {*}$outside -max $outside_in [get_ports {cin_valid cin_first cin_last cin_data[*] cin_link[*] cin_npostfix[*] cin_ndirect[*] cin_mode[*] cin_wbits[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cin_valid cin_first cin_last cin_data[*] cin_link[*] cin_npostfix[*] cin_ndirect[*] cin_mode[*] cin_wbits[*]}]
set_output_delay {*}$outside -max $outside_out [get_ports cin_credit]
set_output_delay {*}$outside -min 0 [get_ports cin_credit]

# table writes
set_input_delay {*}$outside -max $outside_in [get_ports {tb_valid tb_addr[*] tb_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tb_valid tb_addr[*] tb_data[*]}]

# command and literal lanes
set_output_delay {*}$outside -max $outside_out [get_ports {cout_cmd_valid cout_cmd_data[*] cout_lit_valid cout_lit_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cout_cmd_valid cout_cmd_data[*] cout_lit_valid cout_lit_data[*]}]
set_input_delay {*}$outside -max $outside_in [get_ports {cout_cmd_credit cout_lit_credit}]
set_input_delay {*}$outside -min 0 [get_ports {cout_cmd_credit cout_lit_credit}]

# status
set_output_delay {*}$outside -max $outside_out [get_ports {stat_idle stat_stall}]
set_output_delay {*}$outside -min 0 [get_ports {stat_idle stat_stall}]

# gate enable, reset and scan
set_input_delay {*}$outside -max $outside_in [get_ports {clk_en rst_n scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {clk_en rst_n scan_in[*]}]
set_output_delay {*}$outside -max $outside_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
