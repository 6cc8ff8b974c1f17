source [file join [file dirname [info script]] .. common.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set variant $::env(VARIANT)
set repository [file dirname $flow_dir]

define_corners $corner
foreach file [concat $cell_libs($corner) $sram_libs] { read_liberty -corner $corner $file }
if {[info exists ::env(ENGINE_VIEWS)] && $::env(ENGINE_VIEWS) ne ""} {
    read_liberty -corner $corner [file join $::env(ENGINE_VIEWS) psel_engine_$corner.lib]
}
# the routed layout, or its DEF for a timer that can't read the layout tool's database
if {[file extension $::env(LAYOUT)] eq ".def"} {
    foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs] { read_lef $lef }
    if {[info exists ::env(ENGINE_VIEWS)] && $::env(ENGINE_VIEWS) ne ""} {
        read_lef [file join $::env(ENGINE_VIEWS) psel_engine.lef]
    }
    read_def $::env(LAYOUT)
} else {
    read_db $::env(LAYOUT)
}
read_spef $::env(SPEF)
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
    source $::env(TIMER_SETTINGS)
}

set report [open $::env(REPORT).part w]
puts $report "variant\t$variant"

proc arrival_absent {when} {
    if {[llength [info procs at_mean_arrival]] || [llength [info procs mean_clock_arrival]] || [namespace exists ::clock_arrival]} {
        error "compare_sdc: the clock arrival procedures are loaded $when"
    }
}

if {$variant eq "committed"} {
    # as at sign-off: read from the project's root on the built tree, then every clock propagated
    set ::clock_tree_built 1
    set here [pwd]
    cd $repository
    uplevel #0 [list source $::env(SDC)]
    cd $here
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
    }
} else {
    # The standalone file must time alike with no help: at_mean_arrival is not loaded, the folders named in HIDDEN
    # are empty for this session, and no clock is propagated here.
    arrival_absent "before the constraints"
    foreach folder [split [expr {[info exists ::env(HIDDEN)] ? $::env(HIDDEN) : ""}] :] {
        if {$folder eq ""} continue
        if {[llength [glob -nocomplain -directory $folder *]]} { error "compare_sdc: $folder is readable in this session" }
        puts $report "hidden\t$folder"
    }
    read_sdc $::env(SDC)
    arrival_absent "after the constraints"
    puts $report "arrival\tabsent"
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# times in ps whatever the file's units
proc ps {value} {
    if {[string is double -strict $value]} { return [format %.6f [expr {[sta::time_ui_sta $value] * 1e12}]] }
    return $value
}

foreach clock [all_clocks] {
    puts $report [join [list clock [get_name $clock] [ps [get_property $clock period]] [get_property $clock is_propagated]] \t]
}

# the worst path to every endpoint, as the sign-off lists them
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        if {$clock in {"" NULL}} { set clock - } else { set clock [get_name $clock] }
        puts $report [join [list end $side [$end check_role] $clock [get_full_name [get_property $end endpoint]] \
            [ps [get_property $end slack]] [get_full_name [get_property $end startpoint]]] \t]
    }
}

# every port, with the worst slack of the paths through it
foreach port [concat [all_inputs] [all_outputs]] {
    puts $report [join [list port [get_property $port direction] [get_full_name $port] \
        [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]] \t]
}

puts $report "end_of_report"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
