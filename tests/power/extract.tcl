source flow/common.tcl
read_db [file join $build_dir final.odb]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
