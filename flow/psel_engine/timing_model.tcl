source [file join [file dirname [info script]] .. common.tcl]

# one corner a session, so that no view takes another corner's clock to output
set corner $::env(VIEW_CORNER)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "place"}]
read_db $build_dir/$source.odb
read_corners [list $corner]

# the top sees the engine's own arcs, so the port drivers of the engine's SDC stay out
set channel [open [file join $flow_dir .. constraints psel_engine.func.sdc]]
set lines [lsearch -all -inline -not [split [read $channel] \n] {set_driving_cell *}]
close $channel
set channel [open $build_dir/views/psel_engine.view.sdc w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built [expr {$source ne "place"}]
read_sdc $build_dir/views/psel_engine.view.sdc
set_wire_values
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {$source in {place cts}} {
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

write_timing_model -corner $corner -library_name psel_engine_$corner -cell_name psel_engine \
    $build_dir/views/psel_engine_$corner.lib
