source [file join [file dirname [info script]] .. common.tcl]

set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
set report_dir [file join $build_dir ${corner}_$mode]
file mkdir $report_dir
set rows [list [list corner $corner] [list mode $mode]]

# one corner a session, because a view of several mixes them
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
define_corners $corner
foreach file [concat $cell_libs($corner) $sram_libs] { read_liberty -corner $corner $file }

# both routed netlists as one hierarchy
read_verilog [file join $::env(ENGINE_DIR) final.v]
read_verilog [file join $::env(TOP_DIR) final.v]
link_design -hier psel_top

# timer settings of the tool layer, as in flat timing
if {[info exists ::env(FLAT_SETTINGS)] && $::env(FLAT_SETTINGS) ne ""} {
    source $::env(FLAT_SETTINGS)
}

# every engine but the first gets a module name of its own from the link (psel_engine_u_eng1 and so on)
set engines {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[string match psel_engine* [get_property $cell ref_name]]} { lappend engines [get_full_name $cell] }
}
set engines [lsort $engines]
lappend rows [list engines {*}$engines]

# parasitics of each level
read_spef $::env(TOP_SPEF)
foreach engine $engines { read_spef -path $engine $::env(ENGINE_SPEF) }

# constraints of the mode on the built trees
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints psel_top.$mode.sdc]
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# interfaces of the engine by mode and base name of the port
set all_interfaces {
    func {
        cin {cin_valid cin_first cin_last cin_data cin_link cin_npostfix cin_ndirect cin_mode cin_wbits}
        cin_credit {cin_credit}
        tb {tb_valid tb_addr tb_data}
        cout_cmd {cout_cmd_valid cout_cmd_data}
        cout_lit {cout_lit_valid cout_lit_data}
        cout_credit {cout_cmd_credit cout_lit_credit}
        stat {stat_idle stat_stall}
        clk_en {clk_en}
        rst_n {rst_n}
    }
    shift {
        scan_in {scan_in}
        scan_out {scan_out}
        scan_en {scan_en}
    }
}
set interfaces [dict get $all_interfaces $mode]
set timed_elsewhere {}
dict for {other groups} $all_interfaces {
    if {$other ne $mode} { lappend timed_elsewhere {*}[concat {*}[dict values $groups]] }
}

# a time, or none where the timer has none
proc figure {value} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} { return none }
    format %.3f $value
}

# The timer gives no property for the clock uncertainty, so it is read from a path report of each check.
proc uncertainty {side through} {
    with_output_to_variable text [list report_checks -path_delay $side -through $through -format full_clock -digits 4]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty\s*$} $text -> value]} {
        error "port budgets: no clock uncertainty on the $side path through [get_full_name $through]"
    }
    expr {abs($value)}
}

# registers of the clock, as the port budget helper counts them
set sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    lappend sinks [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# The mean over all sinks must equal the helper's own figure, or the selection above has drifted from it.
set total 0.0
foreach sink $sinks { set total [expr {$total + ([lindex $sink 1] + [lindex $sink 2]) / 2.0}] }
set own_mean [expr {$total / [llength $sinks]}]
set helper_mean [mean_clock_arrival clk]
if {abs($own_mean - $helper_mean) > 0.01} {
    error "port budgets: mean clock arrival $own_mean ps over [llength $sinks] registers, the helper's $helper_mean ps"
}
lappend rows [list period [figure [get_property [get_clocks clk] period]]] \
    [list mean all [llength $sinks] [figure $own_mean] [figure $helper_mean]]

# Hierarchical pins carry the driver's arrival and are no path points, so the leaf pins on the engine's side of
# each port stand for the pin: the loads of an input and the driver of an output.
proc leaves {engine port direction} {
    set net [get_nets -quiet $engine/$port]
    if {$net eq ""} { return {} }
    set found {}
    foreach pin [get_pins -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} { lappend found $pin }
    }
    return $found
}

proc extreme {pins property choose} {
    set values {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin ${property}_$edge]
            if {[figure $value] ne "none"} { lappend values $value }
        }
    }
    if {![llength $values]} { return none }
    figure [tcl::mathfunc::$choose {*}$values]
}

# reference and clock insertion of each engine
foreach engine $engines {
    set count 0
    set total 0.0
    set early {}
    set late {}
    foreach sink $sinks {
        if {![string match $engine/* [lindex $sink 0]]} continue
        incr count
        lassign $sink name min max
        set total [expr {$total + ($min + $max) / 2.0}]
        lappend early $min
        lappend late $max
    }
    if {!$count} { error "port budgets: no register of clk in $engine" }
    set reference($engine) [expr {$total / $count}]
    set root [leaves $engine clk input]
    if {[llength $root] != 1} { error "port budgets: $engine/clk has [llength $root] loads inside the engine" }
    lappend rows [list clock $engine [get_full_name $root] $count \
        [figure [get_property $root arrival_min_rise]] [figure [get_property $root arrival_max_rise]] \
        [figure [tcl::mathfunc::min {*}$early]] [figure $reference($engine)] [figure [tcl::mathfunc::max {*}$late]]]
}

# the engine's root gate, the first clock gate below its clock pin
proc root_gate {engine} {
    set gates {}
    set pins [leaves $engine clk input]
    while {[llength $pins]} {
        set next {}
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_clock_gate]} {
                lappend gates $cell
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    foreach load [get_pins -of_objects [get_nets -of_objects $output]] {
                        if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
                            lappend next $load
                        }
                    }
                }
            }
        }
        set pins $next
    }
    if {[llength $gates] != 1} { error "port budgets: $engine has [llength $gates] clock gates at its root" }
    lindex $gates 0
}

proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { return {none - -} }
    set end [lindex $ends 0]
    list [figure [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

# every port of each engine with its interface
set first_output ""
foreach engine $engines {
    foreach port [get_pins $engine/*] {
        set name [string range [get_full_name $port] [string length $engine/] end]
        set direction [get_property $port direction]
        if {$name eq "clk"} continue
        set base [regsub {\[\d+\]$} $name {}]
        set group ""
        dict for {interface bases} $interfaces {
            if {$base in $bases} { set group $interface }
        }
        if {$group eq ""} {
            if {$base in $timed_elsewhere} continue
            error "port budgets: $engine/$name belongs to no interface"
        }
        set pins [leaves $engine $name $direction]
        if {![llength $pins]} {
            lappend rows [list port $engine $group $name $direction open none none]
            continue
        }
        if {$direction eq "input"} {
            set late [extreme $pins arrival_max max]
            set early [extreme $pins arrival_min min]
        } else {
            set late [extreme $pins required_max min]
            set early [extreme $pins required_min max]
            if {$first_output eq ""} { set first_output [lindex $pins 0] }
        }
        lappend rows [list port $engine $group $name $direction [get_full_name [lindex $pins 0]] $late $early]
        lappend members($engine,$group) $pins
    }
}
if {$first_output eq ""} { error "port budgets: no engine output is measured in $mode mode" }
lappend rows [list uncertainty setup [figure [uncertainty max $first_output]]] \
    [list uncertainty hold [figure [uncertainty min $first_output]]]

# worst path through each interface, for the record
foreach engine $engines {
    dict for {group bases} $interfaces {
        if {![info exists members($engine,$group)]} continue
        set pins [concat {*}$members($engine,$group)]
        foreach side {max min} {
            lappend rows [list path $engine $group $side {*}[worst_path $side -through $pins]]
        }
    }
}

# gating checks at the root gate, from the dispatcher's enable
if {[dict exists $interfaces clk_en]} {
    foreach engine $engines {
        set gate [root_gate $engine]
        set inputs [get_pins -of_objects $gate -filter "direction == input"]
        set clock_pin [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
        if {[llength $clock_pin] != 1} {
            error "port budgets: [get_full_name $gate] has [llength $clock_pin] clock pins"
        }
        set enable [leaves $engine clk_en input]
        set setup [lindex [worst_path max -through $enable -to $inputs] 0]
        set hold [lindex [worst_path min -through $enable -to $inputs] 0]
        set early [figure [get_property $clock_pin arrival_min_rise]]
        set late [figure [get_property $clock_pin arrival_max_rise]]
        lappend rows [list gate $engine [get_full_name $gate] $early $late $setup $hold]
    }
}

# the table comes last, so that a session that stops early leaves none
set channel [open [file join $report_dir budgets.tsv.part] w]
foreach row $rows { puts $channel [join $row \t] }
close $channel
file rename -force [file join $report_dir budgets.tsv.part] [file join $report_dir budgets.tsv]
