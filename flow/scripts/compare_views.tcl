source [file join [file dirname [info script]] .. common.tcl]

set corner $::env(COMPARE_CORNER)
set handoff $::env(HANDOFF)
set report_dir $::env(COMPARE_DIR)
file mkdir $report_dir

# one corner a session, with both routed netlists linked as one hierarchy
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
define_corners $corner
foreach file [concat $cell_libs($corner) $sram_libs] { read_liberty -corner $corner $file }
read_verilog [file join $handoff psel_engine psel_engine.v]
read_verilog [file join $handoff psel_top psel_top.v]
link_design -hier psel_top

# the timer settings of flat timing
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
    source $::env(TIMER_SETTINGS)
}

# parasitics of each level as handed on, the engine's for every copy
read_spef [file join $handoff psel_top psel_top_single_rc.spef]
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[string match psel_engine* [get_property $cell ref_name]]} {
        read_spef -path [get_full_name $cell] [file join $handoff psel_engine psel_engine_single_rc.spef]
    }
}

# The constraints are those that the view was written from, less what the view leaves to its user: port delays,
# loads and drivers, clock uncertainty, and the exceptions with -to or -through, which the view does not hold.
set channel [open $::env(COMPARE_SDC)]
set text [read $channel]
close $channel
set kept {}
foreach line [split $text \n] {
    if {[string match {*\\} [string trimright $line]]} {
        error "compare: $::env(COMPARE_SDC) continues a command over lines, which this session can't filter"
    }
    regexp {^\s*(\S*)} $line -> command
    if {$command in {set_driving_cell set_input_delay set_output_delay set_load set_clock_uncertainty}} continue
    if {$command in {set_false_path set_multicycle_path set_max_delay set_min_delay}
        && [regexp {\s-(rise_|fall_)?(to|through)\s} $line]} continue
    lappend kept $line
}
set sdc [file join $report_dir boundary.sdc]
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SRAMs' derate of twice the cell derate is set in the engine's SDC only, so it is repeated here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

proc escaped {name} { string map {[ \\[ ] \\]} $name }

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
set data_inputs [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set rows [list [list corner $corner]]
foreach port $inputs { lappend rows [list port $port input] }
foreach port $outputs { lappend rows [list port $port output] }

# Inputs: data leaves the port at the clock's edge with no slew, so the worst setup is the period less the slack
# and the worst hold is the slack negated, derated as the view is.
set ports [get_ports [lmap port $data_inputs { escaped $port }]]
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $ports
    foreach port $data_inputs {
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set ends [find_timing_paths -${edge}_from [get_ports [escaped $port]] -to [get_clocks $clock] \
                    -path_delay $side -group_path_count 1]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                set slack [get_property $end slack]
                set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
                lappend rows [list in $port $clock $check $edge [format %.3f $value] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
    }
    unset_input_delay -clock $clock $ports
}

# Outputs: the view's delays carry no derate, and its load axis counts the port's own capacitance, so each table
# point is read with the outside load that the loads file gives for it.
unset_timing_derate
set loads [dict create]
set channel [open $::env(COMPARE_LOADS)]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] port point axis load
    dict set loads $point $port [list $axis $load]
}
close $channel
set ports [get_ports [lmap port $outputs { escaped $port }]]
set sources [get_ports [lmap port $data_inputs { escaped $port }]]
foreach clock $clocks {
    set_output_delay 0 -clock $clock $ports

    # the view holds no combinational arc, so flat timing must find no path from an input to an output
    set_input_delay 0 -clock $clock $sources
    foreach end [find_timing_paths -from $sources -to $ports -path_delay max -group_path_count 1] {
        lappend rows [list through [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] $clock]
    }
    unset_input_delay -clock $clock $sources
    dict for {point listed} $loads {
        set_load 0 $ports
        dict for {port figures} $listed { set_load [lindex $figures 1] [get_ports [escaped $port]] }
        foreach port $outputs {
            set axis [expr {[dict exists $listed $port] ? [lindex [dict get $listed $port] 0] : "none"}]
            foreach edge {rise fall} {
                foreach side {max min} {
                    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports [escaped $port]] \
                        -path_delay $side -group_path_count 1]
                    if {![llength $ends]} continue
                    set end [lindex $ends 0]
                    lappend rows [list out $port $clock $side $edge $point $axis \
                        [format %.3f [get_property $end arrival]] [get_full_name [get_property $end startpoint]]]
                }
            }
        }
    }
    unset_output_delay -clock $clock $ports
}

# the table comes last, so that a session that stops early leaves none
set channel [open [file join $report_dir ports.tsv.part] w]
foreach row $rows { puts $channel [join $row \t] }
close $channel
file rename -force [file join $report_dir ports.tsv.part] [file join $report_dir ports.tsv]
