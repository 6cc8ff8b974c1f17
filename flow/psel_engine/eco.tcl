source [file join [file dirname [info script]] .. common.tcl]

read_db $build_dir/route.odb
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
    repair_design
    repair_timing -setup
    repair_hold [port_buffers]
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

# Leakage recovery (layout record R10). Setup repair sizes every cell together and leaves SLVT cells on paths with
# slack to spare. Each SLVT cell outside the clock network whose output keeps over 60 ps of setup slack at SS takes
# its LVT twin, which has the same footprint and pins, so no wire changes; where the slack through it then falls
# under 40 ps, it goes back. Cells only slow down, so hold slack only grows.
proc recover_leakage {} {
    set swaps {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [regexp {^(ICG|SDF|DFF|DHL|DLL)} $master]
            || [string match clkbuf* [$inst getName]]} continue
        set twin [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
        if {$twin eq "NULL"} continue
        set out [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        if {$out eq "" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] eq "CLOCK"} continue
        set pin [sta::find_pin "[$inst getName]/[[$out getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack < 60} continue
        lappend swaps [list $inst $pin $twin [$inst getMaster] $slack]
    }
    # a twin also loads the cell's drivers differently, so a swap is taken back as well where the design's worst
    # setup slack falls below what it was before the recovery
    set floor [worst_slack -max]
    set kept 0
    foreach swap [lsort -real -decreasing -index 4 $swaps] {
        lassign $swap inst pin twin master
        $inst swapMaster $twin
        if {[get_property $pin slack_max] < 40 || [worst_slack -max] < $floor} {
            $inst swapMaster $master
        } else {
            incr kept
        }
    }
    puts "eco: $kept of [llength $swaps] SLVT cells with over 60 ps of setup slack now LVT"
}
set wns [worst_slack -max]
recover_leakage
puts "eco: setup slack [format %.2f $wns] before the leakage recovery, [format %.2f [worst_slack -max]] after"

# a layout with router violations goes no further
set drc_report [file join $build_dir [expr {$needed ? "eco_drc.rpt" : "route_drc.rpt"}]]
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers} { error "eco: [file tail $drc_report] holds $markers router violations" }

write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# reports
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_wire_length -summary
report_checks -path_delay max -corner SS -group_path_count 10 > $build_dir/eco_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 > $build_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_electrical.rpt
