source flow/common.tcl
source [file join $flow_dir psel_top settings.tcl]
open_stage route
set ::clock_tree_built 1
read_sdc $constraints
time_shift_paths
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    read_spef $::build_dir/$name.spef
}

proc violations {} {
    dict create setup [worst_slack -max] hold [worst_slack -min] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

# what the routed database misses
read_extraction eco_before
set before [violations]
puts "eco: before $before"
set needed [expr {[dict get $before setup] < 0 || [dict get $before hold] < 0 || [dict get $before slew] > 0 \
    || [dict get $before capacitance] > 0 || [dict get $before fanout] > 0}]

if {$needed} {
    # cells as routed, to find the nets whose pins change
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    # repair on extracted wires
    remove_fillers
    global_route -start_incremental
    # Setup is repaired 10 ps past zero, since the nets it touches are routed again. Hold is repaired only where it
    # fails: padding endpoints that already meet it put a thousand buffers on setup paths that had just closed.
    repair_design
    repair_timing -setup -setup_margin 10
    if {[dict get $before hold] < 0} {
        repair_hold
    }
    detailed_placement
    check_placement -verbose

    # nets of new, resized or moved cells are routed again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
        }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [llength $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

    read_extraction eco_after
    puts "eco: after [violations]"
}

# a layout with router violations goes no further
set drc_report [file join $build_dir [expr {$needed ? "eco_drc.rpt" : "route_drc.rpt"}]]
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers} { error "eco: [file tail $drc_report] holds $markers router violations" }

# a VDD strap over each engine's middle, where the drop analysis draws the engine's current
source [file join $flow_dir psel_top centre_straps.tcl]
centre_straps $engine_master

save_stage eco

# reports
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_wire_length -summary
report_checks -path_delay max -corner SS -group_path_count 10 > $build_dir/eco_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 > $build_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_electrical.rpt
