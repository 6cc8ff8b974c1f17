source flow/common.tcl
source [file join $flow_dir psel_top settings.tcl]
open_stage cts
set ::clock_tree_built 1
read_sdc $constraints
time_shift_paths
set_propagated_clock [all_clocks]

# global route, which stops on overflow
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file [file join $build_dir route_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
# Hold is repaired on the placement estimate: the global routes put the top's clock up to 130 ps late at the fast
# corner, against the placement estimate and the extracted wires, and hold repair on them padded thousands of
# paths that meet hold once routed.
global_route -start_incremental
repair_design
repair_timing -setup
estimate_parasitics -placement
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $build_dir route_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

# fill before the router, so that it sees the decap cells' metal
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc [file join $build_dir route_drc.rpt] -verbose 1
report_wire_length -summary
save_stage route

# reports on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $build_dir route.spef]
read_spef [file join $build_dir route.spef]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_checks -path_delay max -corner SS -group_path_count 10 > [file join $build_dir route_setup.rpt]
report_checks -path_delay min -corner FF -group_path_count 10 > [file join $build_dir route_hold.rpt]
report_checks -path_delay min -corner SS -group_path_count 5 >> [file join $build_dir route_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir route_electrical.rpt]
