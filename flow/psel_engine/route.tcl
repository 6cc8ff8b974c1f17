source [file join [file dirname [info script]] .. common.tcl]

read_db $build_dir/cts.odb
read_corners {SS FF}
set sdc [file join $flow_dir .. constraints psel_engine.func.sdc]
set ::clock_tree_built 1
read_sdc $sdc
# the flow times shift paths and leaves the setup of scan_en out, as at placement
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route, which stops on overflow
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
# the port buffers keep their drive (common.tcl, port_buffers)
repair_hold [port_buffers]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

# fill before the router, so that it sees the decap cells' metal
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
report_wire_length -summary

write_db $build_dir/route.odb
write_def $build_dir/route.def

# reports on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_checks -path_delay max -corner SS -group_path_count 10 > $build_dir/route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 > $build_dir/route_hold.rpt
report_checks -path_delay min -corner SS -group_path_count 5 >> $build_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_electrical.rpt
