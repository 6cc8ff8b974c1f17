set design psel_top
set engine_master psel_engine
set engine_views [file join [file dirname $build_dir] $engine_master views]
set engine_lef [file join $engine_views $engine_master.lef]
set constraints [file join [file dirname $flow_dir] constraints psel_top.func.sdc]

# layers
set signal_layers M2-M7
set clock_layers M4-M7

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::engine_lef
}

# The flow times the engines from their budget views at SS and FF, so that placement, repair and the ECO close
# the top on what the port budgets leave it. The SS view carries the setup budgets and the FF view the minimum
# delays. Sign-off and flat timing read the real views.
proc read_timing {{corner_list {SS FF}}} {
    define_corners {*}$corner_list
    foreach corner $corner_list {
        foreach file $::cell_libs($corner) { read_liberty -corner $corner $file }
        set view ${::engine_master}_$corner.lib
        if {$corner in {SS FF}} { set view ${::engine_master}_budget_$corner.lib }
        read_liberty -corner $corner [file join $::engine_views $view]
    }
}

# The flow times shift paths too, so that hold repair reaches every scan input. scan_en changes only in shift, at
# 10 ns, so its hold into every SE and TE pin is repaired against the shift mode's minimum delay, and its setup is
# left out.
proc time_shift_paths {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

proc open_stage {previous {corner_list {SS FF}}} {
    if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
    read_timing $corner_list
    read_db [file join $::build_dir $previous.odb]
    read_sdc $::constraints
    time_shift_paths
    set_wire_values
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
    write_db [file join $::build_dir $stage.odb]
    write_def [file join $::build_dir $stage.def]
}
