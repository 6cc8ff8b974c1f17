source flow/common.tcl
source [file join $flow_dir psel_top settings.tcl]
open_stage place
set block [ord::get_db_block]

# both trees from the clock pins at the south edge of the spine
# The engines' clk pins count with their own tree's latency, which their views give as max_clock_tree_path.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -root_buf BUFx12_ASAP7_75t_SL -max_skew 30

# The skid registers that capture the north candidate links sit behind clock gates of eight, each with a buffer after
# it. Each such gate drives its eight registers itself, one size up, so that they take the clock ahead of the mean
# arrival from which the links' minimum delay counts, and need less hold repair.
set skid_gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set buffers {}
    set skid_only 1
    foreach term [$gated getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            set skid_only 0
            break
        }
        lappend buffers $inst
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {![$load isOutputSignal] && ![string match {*u_skid.entry*} [[$load getInst] getName]]} { set skid_only 0 }
        }
    }
    if {$skid_only && [llength $buffers] == 1} { lappend skid_gates $gate [lindex $buffers 0] }
}
foreach {gate buffer} $skid_gates {
    set gated [[$gate findITerm GCLK] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        $load disconnect
        $load connect $gated
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
}
puts "cts: [expr {[llength $skid_gates] / 2}] clock gates drive their skid registers without a buffer"
detailed_placement

# port budgets count from the trees' mean arrival once they are built, so the constraints are read again
set ::clock_tree_built 1
read_sdc $constraints
time_shift_paths
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean latency at the slow corner of a clock's registers, all of them or those inside a box
# The latencies are those that the SDC's port budgets count from.
proc mean_latency {clock {box {}}} {
    set latencies {}
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] SS] {
        lassign [[$::block findInst [get_full_name [$pin instance]]] getLocation] x y
        if {$box ne {} && ($x < [lindex $box 0] || $x > [lindex $box 2] || $y < [lindex $box 1] || $y > [lindex $box 3])} continue
        lappend latencies $latency
    }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# The aclk tree is far smaller than the clk tree, which waits for the engines' own trees, so it arrives some 200 ps
# early. Buffers between the aclk pin and its tree bring it to the clk registers around the register file, whose
# crossings then need no hold repair.
set control_x {}
set control_y {}
foreach pin [all_registers -clock aclk -clock_pins] {
    lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
    lappend control_x $x
    lappend control_y $y
}
set margin [ord::microns_to_dbu 10]
set control_box [list [expr {[tcl::mathfunc::min {*}$control_x] - $margin}] [expr {[tcl::mathfunc::min {*}$control_y] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$control_x] + $margin}] [expr {[tcl::mathfunc::max {*}$control_y] + $margin}]]
set target [mean_latency clk $control_box]
set aclk_port [$block findBTerm aclk]
set pin_box [[lindex [$aclk_port getBPins] 0] getBBox]
set pin_location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
set delay_cell BUFx4_ASAP7_75t_SL
set start [mean_latency aclk]
set latency $start
puts "cts: aclk arrives at [format %.1f $latency] ps, the clk registers around the register file at [format %.1f $target] ps"
set added 0
for {set round 0} {$round < 4} {incr round} {
    # four buffers measure the delay of one, and the rest approach the target from below
    set count [expr {$added ? int(($target - $latency) / $step) : 4}]
    if {$count < 1} break
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -net [[$aclk_port getNet] getName] -location $pin_location \
            -buffer_name aclk_delay -net_name aclk_delay
    }
    incr added $count
    detailed_placement
    estimate_parasitics -placement
    set latency [mean_latency aclk]
    set step [expr {max(4.0, ($latency - $start) / $added)}]
    puts "cts: $added delay buffers on aclk, which now arrives at [format %.1f $latency] ps"
}

# repair with the trees
repair_timing -setup
# hold is left 10 ps in hand, as in the engine
repair_hold
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
puts "cts: clk at [format %.1f [mean_latency clk]] ps, aclk at [format %.1f [mean_latency aclk]] ps, at the slow corner"
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -corner SS -group_path_count 10 > [file join $build_dir cts_setup.rpt]
report_checks -path_delay min -corner FF -group_path_count 10 > [file join $build_dir cts_hold.rpt]

save_stage cts
