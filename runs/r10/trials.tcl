# Layout record R10: flow lines of the trial builds that the flow does not keep. Each build is the engine's flow of
# the commit that the record names, with the lines that the record gives; a build that uses a procedure below sources
# this file in flow/psel_engine/cts.tcl after flow/psel_engine/clock_skew.tcl, so that it replaces the flow's own.

# E1: the capture registers move only where the parent's driver itself arrives no earlier than the mean less the lead
# (it moved one register); called as advance_capture_registers $mean 25.
proc advance_capture_registers {mean lead} {
    set moved 0
    set leaves [dict create]
    foreach inst [input_capture_registers] {
        set iterm [$inst findITerm CLK]
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    set block [ord::get_db_block]
    dict for {name iterms} $leaves {
        set leaf [$block findNet $name]
        set buffer [clock_buffer_of $leaf]
        if {$buffer eq "NULL"} continue
        set parent [[$buffer findITerm A] getNet]
        if {[clock_buffer_of $parent] eq "NULL" || [load_count $parent] != 1} continue
        set parent_arrival [get_property [sta::find_pin "[[clock_buffer_of $parent] getName]/Y"] arrival_max_rise]
        if {$parent_arrival < $mean - $lead} continue
        foreach iterm $iterms {
            move_clock_pin $iterm $parent
            incr moved
        }
        remove_unloaded_clock_buffer $buffer
    }
    puts "clock skew: $moved input capture registers one level up the tree"
    return $moved
}

# E5: the output registers behind a buffer of their own on each of their clock nets, kept where they then lag the
# mean by no more than the given lag; called as delay_output_registers $mean 25 BUFx4_ASAP7_75t_SL after
# advance_memory_clocks.
proc output_launch_registers {} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                lappend registers $inst
                break
            }
            if {![regexp {^(BUF|HB|INV)} $master]} break
            set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
        }
    }
    return [lsort -unique $registers]
}
proc delay_output_registers {mean lag cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set groups [dict create]
    foreach inst [output_launch_registers] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set moved 0
    set index 0
    set kept 0
    dict for {name insts} $groups {
        set net [$block findNet $name]
        set sx 0
        set sy 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr sx $x
            incr sy $y
        }
        set count [llength $insts]
        set buffer [odb::dbInst_create $block $master clkbuf_output_[incr index]]
        $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block clknet_output_$index]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        foreach inst $insts { move_clock_pin [$inst findITerm CLK] $out }
        estimate_parasitics -placement
        set last [tcl::mathfunc::max {*}[lmap inst $insts { clock_pin_arrival [$inst findITerm CLK] }]]
        if {$last > $mean + $lag} {
            foreach inst $insts { move_clock_pin [$inst findITerm CLK] $net }
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            odb::dbNet_destroy $out
            odb::dbInst_destroy $buffer
            continue
        }
        incr kept
        incr moved $count
    }
    estimate_parasitics -placement
    puts "clock skew: $moved output registers behind $kept buffers of their own"
    return $moved
}

# E10 and E11: each flop keeps the net that fed its successor's scan input in the placement's chain, and links to its
# new successor from there; E10 orders the leaves as the flow does (set scan_window 0), E11 takes the chain's own
# order eight flops at a time (set scan_window 8).
# The chain's own order, by location, taken a few flops at a time: inside each window the flops of the latest leaf
# net go first and those of one leaf follow each other, so that a link inside the window is launched no earlier
# than it is captured, while every link stays between neighbours.
set scan_window 8
proc scan_window_order {names} {
    set block [ord::get_db_block]
    set order {}
    for {set i 0} {$i < [llength $names]} {incr i $::scan_window} {
        set window {}
        set index 0
        foreach name [lrange $names $i [expr {$i + $::scan_window - 1}]] {
            set clock [[$block findInst $name] findITerm CLK]
            lappend window [list $name [clock_pin_arrival $clock] [[$clock getNet] getName] [incr index]]
        }
        # leaves by their latest arrival, then the chain's own order
        set latest [dict create]
        foreach flop $window {
            lassign $flop name arrival leaf
            if {![dict exists $latest $leaf] || [dict get $latest $leaf] < $arrival} { dict set latest $leaf $arrival }
        }
        set keyed [lmap flop $window { list {*}$flop [dict get $latest [lindex $flop 2]] }]
        foreach flop [lsort -real -decreasing -index 4 [lsort -integer -index 3 $keyed]] { lappend order [lindex $flop 0] }
    }
    return $order
}

proc restitch_scan_by_leaf {chains_file order_file} {
    set block [ord::get_db_block]
    set channel [open $chains_file]
    set chains [split [string trim [read $channel]] \n]
    close $channel
    set indices [lsort -integer [lmap port [get_ports scan_in*] { scan [get_name $port] {scan_in[%d]} }]]
    set lines {}
    set same 0
    set pairs 0
    foreach chain $chains index $indices {
        set first [$block findInst [lindex $chain 0]]
        set in_net [[$first findITerm SI] getNet]
        set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set out_iterm NULL
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set out_iterm [[$iterm getInst] findITerm A] }
        }
        if {$out_iterm eq "NULL"} { error "restitch: scan_out\[$index\] has no output buffer" }
        set order [expr {$::scan_window > 0 ? [scan_window_order $chain] : [scan_leaf_order $chain]}]
        # Each flop keeps the net that fed its successor's scan input: the placement's repair may have put the scan
        # load of a critical output behind a buffer of its own.
        set taps [dict create]
        foreach name [lrange $chain 0 end-1] next [lrange $chain 1 end] {
            dict set taps $name [[[$block findInst $next] findITerm SI] getNet]
        }
        dict set taps [lindex $chain end] [$out_iterm getNet]
        foreach name $chain {
            set si [[$block findInst $name] findITerm SI]
            $si disconnect
        }
        set net $in_net
        set last_leaf {}
        foreach name $order {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $net
            set net [dict get $taps $name]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$leaf eq $last_leaf} { incr same }
            set last_leaf $leaf
            incr pairs
        }
        $out_iterm disconnect
        $out_iterm connect $net
        lappend lines [join $order " "]
    }
    # buffers that drove only scan inputs are left without a load
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set buffers {}
        foreach inst [$block getInsts] {
            if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_* [$inst getName]]} {
                lappend buffers $inst
            }
        }
        foreach inst $buffers {
            set out [output_iterm $inst]
            set net [$out getNet]
            if {$net eq "NULL" || [load_count $net] > 0} continue
            $out disconnect
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
    set channel [open $order_file w]
    puts $channel [join $lines \n]
    close $channel
    puts "scan: stitched again by leaf, $same of $pairs links within one leaf net, $removed buffers removed"
}
