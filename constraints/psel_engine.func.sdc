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
# One budget for each interface, from the top's part of its paths at the worst of the six placed engines in flat
# timing: the setup budget adds 80 ps to the top's part at SS, and the minimum delay lies 20 ps below the top's part
# at the earlier of SS and FF, and at most at 0 (PSEL specification, section Port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# candidate intake
set cin_ports [get_ports {cin_valid cin_first cin_last cin_data[*] cin_link[*] cin_npostfix[*] cin_ndirect[*] cin_mode[*] cin_wbits[*]}]
set_input_delay {*}$outside -max 410 $cin_ports
set_input_delay {*}$outside -min 0 $cin_ports
set_output_delay {*}$outside -max 265 [get_ports cin_credit]
set_output_delay {*}$outside -min -40 [get_ports cin_credit]

# table writes
set_input_delay {*}$outside -max 365 [get_ports {tb_valid tb_addr[*] tb_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tb_valid tb_addr[*] tb_data[*]}]

# command lane
set_output_delay {*}$outside -max 370 [get_ports {cout_cmd_valid cout_cmd_data[*]}]
set_output_delay {*}$outside -min -50 [get_ports {cout_cmd_valid cout_cmd_data[*]}]

# literal lane
set_output_delay {*}$outside -max 395 [get_ports {cout_lit_valid cout_lit_data[*]}]
set_output_delay {*}$outside -min -50 [get_ports {cout_lit_valid cout_lit_data[*]}]

# lane credits
set_input_delay {*}$outside -max 365 [get_ports {cout_cmd_credit cout_lit_credit}]
set_input_delay {*}$outside -min 0 [get_ports {cout_cmd_credit cout_lit_credit}]

# status
set_output_delay {*}$outside -max 275 [get_ports {stat_idle stat_stall}]
set_output_delay {*}$outside -min -50 [get_ports {stat_idle stat_stall}]

# gate enable, checked at the root clock gate
set_input_delay {*}$outside -max 310 [get_ports clk_en]
set_input_delay {*}$outside -min 0 [get_ports clk_en]

# reset
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains, timed in the shift mode
# The flow repairs hold on the shift paths in this mode too, so the scan inputs carry the shift mode's minimum.
set_input_delay {*}$outside -max 240 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 240 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
