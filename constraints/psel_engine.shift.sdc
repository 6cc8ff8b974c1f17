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
# scan_en is left free, so its 3 ns reaches every SE and TE pin, and the other ports keep the same share of the period
set outside_shift 3000
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $outside_shift [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $outside_shift [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
