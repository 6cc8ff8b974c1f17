source [file join [file dirname [info script]] .. common.tcl]

set level $::env(LEVEL)
read_db [file join $::env(LEVEL_DIR) final.odb]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $build_dir $level.spef]
