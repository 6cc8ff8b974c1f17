source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir psel_top settings.tcl]

set corner $::env(VIEW_CORNER)
set level_dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : $build_dir}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : [file join $build_dir views]}]
if {[info exists ::env(ENGINE_VIEWS)]} { set engine_views $::env(ENGINE_VIEWS) }
file mkdir $view_dir
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# One corner a session, with the engine's own view of the same corner. The layout stages may time the engine
# from other views, so their read_timing is not used here.
define_corners $corner
foreach file $cell_libs($corner) { read_liberty -corner $corner $file }
read_liberty -corner $corner [file join $engine_views ${engine_master}_$corner.lib]
read_db [file join $level_dir final.odb]

# The timer settings of flat timing are taken where they are given. Views written without them read some port
# arcs up to 12 ps more pessimistic than flat timing of the same layout.
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
    source $::env(TIMER_SETTINGS)
}

# Port drivers would be counted into every arc, the clock port's too, so the view is written from a copy of the
# functional SDC without them. Each corner writes a copy of its own, because the sessions can run side by side.
set channel [open $constraints]
set lines [lsearch -all -inline -not [split [read $channel] \n] {set_driving_cell *}]
close $channel
set view_sdc [file join $view_dir ${design}_$corner.view.sdc]
set channel [open $view_sdc w]
puts $channel [join $lines \n]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_wire_values
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
    [file join $view_dir ${design}_$corner.lib]
