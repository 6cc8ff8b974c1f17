source [file join [file dirname [info script]] .. common.tcl]

read_db [file join $::env(LEVEL_DIR) final.odb]

# extraction rules of the platform, one model for each RC corner
set rules $platform_dir/rcx_patterns.rules
set channel [open $rules]
set models [lmap {line index} [regexp -all -inline -line {^DensityModel\s+(\d+)\s*$} [read $channel]] { set index }]
close $channel
puts "handoff: rules $rules models [join $models ,]"

# The router extracts one model a session, so a platform with several RC corners needs a session for each, and
# this script stops rather than hand on one corner under several names.
if {[llength $models] != 1} {
    error "handoff: $rules holds [llength $models] RC models, and only one is extracted"
}
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)

# the level's own abstract, where the flow writes none
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
