source [file join [file dirname [info script]] .. common.tcl]

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set check [dict get {SS max FF min} $corner]
set report_dir [file join $build_dir ${corner}_$mode]
file mkdir $report_dir
set rows [list [list corner $corner] [list mode $mode] [list check [dict get {max setup min hold} $check]]]

# one corner a session, because a view of several mixes them
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
define_corners $corner
foreach file [concat $cell_libs($corner) $sram_libs] { read_liberty -corner $corner $file }

# both routed netlists as one hierarchy, with the engine's own cells in place of its abstract
read_verilog [file join $::env(ENGINE_DIR) final.v]
read_verilog [file join $::env(TOP_DIR) final.v]
link_design -hier psel_top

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

# worst paths
proc report_path {name args} {
    set ends [find_timing_paths -path_delay $::check -group_path_count 1 -sort_by_slack {*}$args]
    with_output_to_variable text [list report_checks -path_delay $::check -group_path_count 1 \
        -format full_clock_expanded -digits 2 {*}$args]
    puts $::paths "== $name\n$text"
    if {![llength $ends]} {
        lappend ::rows [list path $name none]
        return
    }
    set end [lindex $ends 0]
    lappend ::rows [list path $name [format %.2f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set paths [open [file join $report_dir paths.rpt] w]
report_path worst

# register to register across each engine boundary, with the clock gates' enables among the registers
set launch [all_registers -clock_pins]
set gates [get_cells -hierarchical -filter "is_clock_gate == 1" *]
set capture [concat [all_registers -data_pins] [get_pins -of_objects $gates -filter "direction == input"]]
foreach engine $engines {
    report_path ${engine}_in -from $launch -through [get_pins $engine/* -filter "direction == input"] -to $capture
    report_path ${engine}_out -from $launch -through [get_pins $engine/* -filter "direction == output"] -to $capture
}

# between the clocks
report_path clk_to_aclk -from [all_registers -clock clk -clock_pins] -to [get_clocks aclk]
report_path aclk_to_clk -from [all_registers -clock aclk -clock_pins] -to [get_clocks clk]
close $paths

# insertion delay at the flops of both levels, early and late edges with their derates
set channel [open [file join $report_dir clocks.rpt] w]
foreach clock {clk aclk} {
    set early {}
    set late {}
    foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
        lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
        lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    lassign [lindex [lsort -real -index 0 $early] 0] first first_pin
    lassign [lindex [lsort -real -index 0 $late] end] last last_pin
    set skew [expr {$last - $first}]
    lappend rows [list clock $clock [llength $early] [format %.2f $first] [format %.2f $last] [format %.2f $skew]]
    puts $channel "== $clock"
    puts $channel "flops [llength $early]"
    puts $channel [format "earliest %.2f %s" $first $first_pin]
    puts $channel [format "latest %.2f %s" $last $last_pin]
    puts $channel [format "skew %.2f\n" $skew]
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
