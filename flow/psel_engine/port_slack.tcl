source [file join [file dirname [info script]] .. common.tcl]

# one corner a session, timed as the views are written: the view SDC, with no port drivers
set corner $::env(VIEW_CORNER)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
read_db $build_dir/$source.odb
read_corners [list $corner]
set ::clock_tree_built [expr {$source ne "place"}]
read_sdc $build_dir/views/psel_engine.view.sdc
set_wire_values
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {$source in {place cts}} {
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# worst slack through each data port, none where no check reaches it
proc figure {value} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value] || abs($value) > 1e9} {
        return none
    }
    format %.3f $value
}

set channel [open $::env(SLACK_TABLE) w]
puts $channel "corner\t$corner"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    puts $channel "port\t$name\t[get_property $port direction]\t[figure [get_property $port slack_max]]\t[figure [get_property $port slack_min]]"
}
close $channel
