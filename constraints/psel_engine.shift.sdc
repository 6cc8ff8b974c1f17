set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so their arcs carry twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# The scan ports take their budgets from the top's part of the shift paths at the worst of the six placed engines in
# flat timing, as in the functional mode, with 1 ns, a tenth of the shift period, over it for setup. The functional
# ports keep 3 ns.
set outside_shift 3000
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set functional_inputs [get_ports -filter "direction == input" {cin_* tb_* cout_cmd_credit cout_lit_credit clk_en rst_n}]
set functional_outputs [get_ports {cin_credit cout_cmd_valid cout_cmd_data[*] cout_lit_valid cout_lit_data[*] stat_*}]
set_input_delay {*}$outside -max $outside_shift $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $outside_shift $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# scan chains
set_input_delay {*}$outside -max 4515 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4550 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable reaches every SE and TE pin, so its budget is the top's part of its tree at the worst instance.
set_input_delay {*}$outside -max 5085 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
