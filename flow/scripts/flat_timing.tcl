source [file join [file dirname [info script]] .. common.tcl]

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_dir [file join $build_dir ${corner}_$mode]
file mkdir $report_dir
set rows [list [list corner $corner] [list mode $mode]]

# one corner a session, because a view of several mixes them
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
define_corners $corner
foreach file [concat $cell_libs($corner) $sram_libs] { read_liberty -corner $corner $file }

# both routed netlists as one hierarchy, with the engine's own cells in place of its abstract
read_verilog [file join $::env(ENGINE_DIR) final.v]
read_verilog [file join $::env(TOP_DIR) final.v]
link_design -hier psel_top

# The timer's own settings come from the tool layer. Its model of gate inputs switching together depends on the
# instance names, so it must be off for the six copies of the engine to time alike.
if {[info exists ::env(FLAT_SETTINGS)] && $::env(FLAT_SETTINGS) ne ""} {
    source $::env(FLAT_SETTINGS)
}

# The link gives every engine but the first a module name of its own (psel_engine_u_eng1 and so on),
# so the engines are found by that prefix.
set engines {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[string match psel_engine* [get_property $cell ref_name]]} { lappend engines [get_full_name $cell] }
}
set engines [lsort $engines]
lappend rows [list engines {*}$engines]

# parasitics of each level
read_spef [file join $build_dir psel_top.spef]
foreach engine $engines { read_spef -path $engine [file join $build_dir psel_engine.spef] }

# Unused outputs of adder cells are listed as unannotated too, so only drivers with a load are counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_property [get_pins [string map {[ \\[ ] \\]} $name]] net]
    if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} { incr bare }
}
set channel [open [file join $report_dir annotation.rpt] w]
puts $channel "$annotation\ndrivers with a load and without parasitics: $bare"
close $channel
lappend rows [list count unannotated $bare]

# constraints of the mode on the built trees
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints psel_top.$mode.sdc]
set_propagated_clock [all_clocks]

# The SRAMs' derate of twice the cell derate is set in the engine's SDC only, so it is repeated here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# worst path of a group, for setup or hold
proc report_group {check name args} {
    set side [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1 \
        -format full_clock_expanded -digits 2 {*}$args]
    puts $::paths "== $check $name\n$text"
    if {![llength $ends]} {
        lappend ::rows [list path $check $name none]
        return
    }
    set end [lindex $ends 0]
    lappend ::rows [list path $check $name [format %.2f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

proc owner {object} {
    set first [lindex [split [get_full_name $object] /] 0]
    expr {$first in $::engines ? $first : "top"}
}

# registers of each level, with the clock gates' enables among the capturing pins
foreach level [concat $engines top] {
    set launch($level) {}
    set capture($level) {}
}
foreach pin [all_registers -clock_pins] { lappend launch([owner $pin]) $pin }
set gates [get_cells -hierarchical -filter "is_clock_gate == 1" *]
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects $gates -filter "direction == input"]] {
    lappend capture([owner $pin]) $pin
}
lappend launch(top) {*}[all_inputs -no_clocks]
lappend capture(top) {*}[all_outputs]

set paths [open [file join $report_dir paths.rpt] w]
foreach check {setup hold} {
    report_group $check worst

    # every path across each engine's edge, then those inside it
    foreach engine $engines {
        report_group $check ${engine}_in -through [get_pins $engine/* -filter "direction == input"]
        report_group $check ${engine}_out -through [get_pins $engine/* -filter "direction == output"]
        report_group $check ${engine}_inside -from $launch($engine) -to $capture($engine)
    }
    report_group $check top -from $launch(top) -to $capture(top)

    # between the clocks
    report_group $check clk_to_aclk -from [get_clocks clk] -to [get_clocks aclk]
    report_group $check aclk_to_clk -from [get_clocks aclk] -to [get_clocks clk]
}
close $paths

# loads of a net, followed into the engines through their pins
proc loads {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name $pin] eq [get_full_name $net]} continue
        if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
            set inside [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
            if {[llength $inside]} { lappend found {*}[loads $inside] }
        } else {
            lappend found $pin
        }
    }
    return $found
}

# Skew with pessimism removal is taken pair by pair at the pin where the two flops' trees part, walking the tree from
# the clock port through buffers, inverters and clock gates. Each driver keeps the latest late and earliest early
# arrival below it, with their flops. A flop that the walk misses shows in the count of flops reached.
proc walk {driver flops parity} {
    set edge [expr {$parity ? "fall" : "rise"}]
    set removed [expr {[get_property $driver arrival_max_$edge] - [get_property $driver arrival_min_$edge]}]
    set branches {}
    foreach load [loads [get_nets -of_objects $driver]] {
        set name [get_full_name $load]
        if {[dict exists $flops $name]} {
            incr ::reached
            lappend branches [list {*}[dict get $flops $name] $name $name]
            continue
        }
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $cell]
        set turn [get_property $master is_inverter]
        if {!$turn && ![get_property $master is_buffer] && ![get_property $cell is_clock_gate]} continue
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set below [walk $outputs $flops [expr {$parity ^ $turn}]]
        if {[llength $below]} { lappend branches $below }
    }
    if {![llength $branches]} { return {} }
    set by_late [lsort -real -decreasing -index 0 $branches]
    set by_early [lsort -real -index 1 $branches]
    set late [lindex $by_late 0]
    set early [lindex $by_early 0]
    if {[llength $branches] > 1} {
        if {$late ne $early} {
            set pair [list $late $early]
        } elseif {[lindex $by_late 1 0] - [lindex $early 1] > [lindex $late 0] - [lindex $by_early 1 1]} {
            set pair [list [lindex $by_late 1] $early]
        } else {
            set pair [list $late [lindex $by_early 1]]
        }
        lassign $pair one other
        set skew [expr {[lindex $one 0] - [lindex $other 1] - $removed}]
        if {$skew > [lindex $::parted 0]} {
            set ::parted [list $skew [lindex $one 2] [lindex $other 3] [get_full_name $driver] $removed]
        }
    }
    list [lindex $late 0] [lindex $early 1] [lindex $late 2] [lindex $early 3]
}

# insertion delay at the flops of both levels, early and late edges with their derates
set channel [open [file join $report_dir clocks.rpt] w]
foreach clock {clk aclk} {
    set early {}
    set late {}
    set flops [dict create]
    foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        lappend early [list $min $name]
        lappend late [list $max $name]
        dict set flops $name [list $max $min]
    }
    lassign [lindex [lsort -real -index 0 $early] 0] first first_pin
    lassign [lindex [lsort -real -index 0 $late] end] last last_pin
    set skew [expr {$last - $first}]
    set ::parted {0 - - - 0}
    set ::reached 0
    walk [get_ports $clock] $flops 0
    lassign $::parted parted_skew parted_late parted_early parted_at parted_removed
    lappend rows [list clock $clock [llength $early] [format %.2f $first] [format %.2f $last] [format %.2f $skew] \
        [format %.2f $parted_skew] $::reached]
    puts $channel "== $clock"
    puts $channel "flops [llength $early]"
    puts $channel [format "earliest %.2f %s" $first $first_pin]
    puts $channel [format "latest %.2f %s" $last $last_pin]
    puts $channel [format "skew %.2f" $skew]
    puts $channel [format "skew with pessimism removal %.2f" $parted_skew]
    puts $channel "  late $parted_late"
    puts $channel "  early $parted_early"
    puts $channel [format "  parting at %s, %.2f ps removed\n" $parted_at $parted_removed]
    with_output_to_variable text [list report_clock_latency -clocks $clock -digits 2]
    puts $channel $text
    with_output_to_variable text [list report_clock_skew -clocks $clock -digits 2]
    puts $channel $text
}
close $channel

# unconstrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set count 0
if {[string trim $text] ne "" && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
    error "flat timing: check_setup printed what this script can't read:\n$text"
}
set channel [open [file join $report_dir unconstrained.rpt] w]
puts $channel "${text}unconstrained endpoints: $count"
close $channel
lappend rows [list count unconstrained $count]

# the summary comes last, so that a session that stops early leaves none
set channel [open [file join $report_dir summary.tsv.part] w]
foreach row $rows { puts $channel [join $row \t] }
close $channel
file rename -force [file join $report_dir summary.tsv.part] [file join $report_dir summary.tsv]
