source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir psel_engine clock_skew.tcl]

read_db $build_dir/place.odb
read_corners {SS FF}
set sdc [file join $flow_dir .. constraints psel_engine.func.sdc]
read_sdc $sdc
# the flow times shift paths and leaves the setup of scan_en out, as at placement
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree is built of SLVT buffers, which keep its insertion delay near the engine's 300 ps share (LVT gave 350 ps).
# Port registers must arrive within 30 ps of the mean.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -root_buf BUFx12_ASAP7_75t_SL -max_skew 30

# port budgets count from the tree's mean arrival once it is built, so the constraints are read again
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
read_constraints

# Useful skew for hold (layout record R10). The input capture registers lag the mean arrival by about 10 ps at SS,
# one buffer of fanout one below the level at which the tree balances them against the gated registers: they move
# up to that buffer's net, where none of them leads the mean by more than 25 ps.
set mean [register_mean_arrival]
puts [format "clock skew: mean arrival of the registers %.1f ps at SS" $mean]
advance_capture_registers $mean 25
# The chains are stitched again leaf by leaf, so that most shift paths see no skew, and the latest leaf of three
# neighbours goes first.
restitch_scan_by_leaf $build_dir/scan_chains.txt $build_dir/scan_order.txt
detailed_placement
read_constraints
report_clock_latency

# repair with the tree
repair_timing -setup
# Hold is repaired once, on the global routes (route stage): cells added here on the placement estimate were followed
# there by a second cell on about half of their endpoints.
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 > $build_dir/cts_hold.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
