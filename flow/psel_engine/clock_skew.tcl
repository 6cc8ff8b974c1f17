# Useful skew after the clock tree, for hold at the engine's input ports and on its scan chains (layout record R10).
# Each procedure moves clock sinks from a leaf net to a net higher on their own branch of the tree, so that they
# keep their common path with the registers around them, and removes a clock buffer that is left without a load.
# Arrivals are read at SS on the placement estimate, after set_propagated_clock.

proc clock_pin_arrival {iterm} {
    return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# the clock buffer that drives a net, or NULL where the driver is a clock gate, a port or anything else
proc clock_buffer_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [string match clkbuf_* [$inst getName]]} { return $inst }
        return NULL
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

proc remove_unloaded_clock_buffer {inst} {
    set out [output_iterm $inst]
    set net [$out getNet]
    if {[load_count $net] > 0} { return 0 }
    $out disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    return 1
}

proc move_clock_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# The registers that capture an input port: the D pins that a port reaches through buffers alone. The clock, the
# scan ports and the clock gate's enable are left out.
proc input_capture_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set name [$bterm getName]
        if {$name in {clk scan_en clk_en} || [string match scan_in* $name]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend registers $inst
                } elseif {[string match BUF* $master]} {
                    lappend nets [[output_iterm $inst] getNet]
                }
            }
        }
    }
    return [lsort -unique $registers]
}

# a parent net whose loads are all leaf buffers of input capture registers, or registers already moved onto it
proc capture_parent {parent leaves registers} {
    foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $registers [$inst getName]]} continue
        set out [output_iterm $inst]
        if {$out eq "NULL" || ![dict exists $leaves [[$out getNet] getName]]} { return 0 }
    }
    return [expr {[llength [$parent getBTerms]] == 0}]
}

# Input capture registers hang on leaf buffers that the tree builder put behind a buffer of fanout one, or behind
# one that drives only such leaves, to balance them with the registers behind clock gates. They move onto that
# buffer's net, one level up, and stay there where none of them then leads the tree's mean arrival by more than the
# given lead. Returns the number moved.
proc advance_capture_registers {mean lead} {
    set moved 0
    set removed 0
    set leaves [dict create]
    set registers [dict create]
    foreach inst [input_capture_registers] {
        set iterm [$inst findITerm CLK]
        dict lappend leaves [[$iterm getNet] getName] $iterm
        dict set registers [$inst getName] 1
    }
    set block [ord::get_db_block]
    set skipped [dict create]
    set earliest {}
    dict for {name iterms} $leaves {
        set leaf [$block findNet $name]
        set buffer [clock_buffer_of $leaf]
        if {$buffer eq "NULL"} {
            dict incr skipped "no leaf buffer"
            continue
        }
        set parent [[$buffer findITerm A] getNet]
        if {[clock_buffer_of $parent] eq "NULL" || ![capture_parent $parent $leaves $registers]} {
            dict incr skipped "parent with other loads"
            continue
        }
        foreach iterm $iterms { move_clock_pin $iterm $parent }
        estimate_parasitics -placement
        set first [tcl::mathfunc::min {*}[lmap iterm $iterms { clock_pin_arrival $iterm }]]
        if {$first < $mean - $lead} {
            foreach iterm $iterms { move_clock_pin $iterm $leaf }
            dict incr skipped "too early one level up"
            continue
        }
        lappend earliest $first
        incr moved [llength $iterms]
        incr removed [remove_unloaded_clock_buffer $buffer]
    }
    estimate_parasitics -placement
    set lead_text ""
    if {[llength $earliest]} {
        set lead_text [format ", leading the mean by %.1f ps at most" [expr {$mean - [tcl::mathfunc::min {*}$earliest]}]]
    }
    puts "clock skew: $moved input capture registers one level up the tree$lead_text, $removed leaf buffers removed;\
        leaves left: $skipped"
    return $moved
}

# Not called by the flow: build E6 of layout record R10 called it after advance_capture_registers, as
# advance_memory_clocks $sram_masters 10 10, and it made the engine's latest clock path 17 ps later.
# A memory's clock moves up its branch, one buffer at a time, while the move gains no more than its inputs' hold needs
# at FF and its inputs' setup slack at SS leaves above the given guard. Returns the memories moved.
proc advance_memory_clocks {masters margin guard} {
    set moved 0
    set memories {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} { lappend memories $inst }
    }
    foreach inst $memories {
        set name [$inst getName]
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
        set hold_path [lindex [find_timing_paths -path_delay min -corner FF -to $inputs] 0]
        set setup_path [lindex [find_timing_paths -path_delay max -corner SS -to $inputs] 0]
        set need [expr {$margin - [get_property $hold_path slack]}]
        set room [expr {[get_property $setup_path slack] - $guard}]
        set clock [$inst findITerm clk]
        set arrival [get_property [sta::find_pin "$name/clk"] arrival_max_rise]
        set early [get_property [sta::find_pin "$name/clk"] arrival_min_rise]
        set target [$clock getNet]
        set steps 0
        while {$need > 0} {
            set buffer [clock_buffer_of $target]
            if {$buffer eq "NULL"} break
            set up [[$buffer findITerm A] getNet]
            set driver [clock_buffer_of $up]
            if {$driver eq "NULL"} break
            set gain [expr {$arrival - [get_property [sta::find_pin "[$driver getName]/Y"] arrival_max_rise]}]
            set gain_ff [expr {$early - [get_property [sta::find_pin "[$driver getName]/Y"] arrival_min_rise]}]
            if {$gain > $room || $gain_ff > $need + 10} break
            set target $up
            incr steps
        }
        if {$steps == 0} continue
        set old [$clock getNet]
        move_clock_pin $clock $target
        set buffer [clock_buffer_of $old]
        while {$buffer ne "NULL" && [remove_unloaded_clock_buffer $buffer]} {
            set buffer NULL
        }
        puts [format "clock skew: %s clock %d levels up (hold needed %.1f ps at FF, setup room %.1f ps at SS)" \
            $name $steps $need $room]
        incr moved
    }
    return $moved
}

# mean arrival at SS over the registers' clock pins
proc register_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Scan chains stitched again after the tree. Each chain keeps its flops, its band and its ends, and takes them
# leaf by leaf: the flops of one leaf net follow each other, nearest first, so that a shift path between them sees
# no skew, and the leaves follow the band's course east along its lower half and back west along its upper half.
set scan_leaf_run 3
proc scan_leaf_order {names} {
    set block [ord::get_db_block]
    set groups [dict create]
    set ys {}
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $name $x $y]
        lappend ys $y
    }
    set ys [lsort -integer $ys]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set outward {}
    set back {}
    dict for {leaf flops} $groups {
        set sx 0.0
        set sy 0.0
        foreach flop $flops {
            set sx [expr {$sx + [lindex $flop 1]}]
            set sy [expr {$sy + [lindex $flop 2]}]
        }
        set n [llength $flops]
        set centre [list $leaf [expr {$sx / $n}] [expr {$sy / $n}]]
        if {[lindex $centre 2] < $middle} { lappend outward $centre } else { lappend back $centre }
    }
    set course [concat [lsort -real -index 1 $outward] [lsort -real -decreasing -index 1 $back]]
    # within each run of a few neighbouring leaves, the latest leaf goes first, so that a link from one leaf to the
    # next is launched no earlier than it is captured
    set runs {}
    for {set i 0} {$i < [llength $course]} {incr i $::scan_leaf_run} {
        set run {}
        foreach centre [lrange $course $i [expr {$i + $::scan_leaf_run - 1}]] {
            set first [lindex [dict get $groups [lindex $centre 0]] 0 0]
            lappend run [list {*}$centre [clock_pin_arrival [[$block findInst $first] findITerm CLK]]]
        }
        lappend runs {*}[lsort -real -decreasing -index 3 $run]
    }
    set course $runs
    set order {}
    set px 0
    set py [lindex $ys 0]
    foreach centre $course {
        set left [dict get $groups [lindex $centre 0]]
        while {[llength $left]} {
            set best 0
            set best_distance {}
            set index 0
            foreach flop $left {
                set distance [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
                if {$best_distance eq {} || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order [lindex $flop 0]
            set px [lindex $flop 1]
            set py [lindex $flop 2]
        }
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
        set order [scan_leaf_order $chain]
        foreach name $chain {
            set si [[$block findInst $name] findITerm SI]
            $si disconnect
        }
        set net $in_net
        set last_leaf {}
        foreach name $order {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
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

