source [file join [file dirname [info script]] .. common.tcl]

set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "place"}]
read_db $build_dir/$source.odb
file mkdir $build_dir/views

# every layer that the engine uses is closed to the top, but for the pins
write_abstract_lef -bloat_occupied_layers $build_dir/views/psel_engine.lef
