source flow/common.tcl
source [file join $flow_dir psel_top settings.tcl]
open_stage scan

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set density 0.6
# room in the spine beside each engine's pins for the registers of its ports
set port_depth 6.0

proc is_register {inst} { regexp {^SDF} [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc is_clock_gate {inst} { regexp {^ICG} [[$inst getMaster] getName] }

# registers of an engine's ports: each sits on the pin's net, or behind a repeater or two. A clock gate whose
# enable is an engine's output belongs there too: it gates the registers that capture that output's data.
proc port_registers {engine} {
    set found {}
    foreach term [$engine getITerms] {
        set net [$term getNet]
        if {[$term getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        set nets [list $net]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $engine} continue
                    set facing [expr {[$term isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {!$facing} continue
                    if {[is_register $inst]} {
                        lappend found $inst
                    } elseif {[$term isOutputSignal] && [is_clock_gate $inst] && [$other getMTerm] ne "NULL"
                              && [[$other getMTerm] getName] eq "ENA"} {
                        lappend found $inst
                    } elseif {[is_repeater $inst]} {
                        lappend found $inst
                        foreach pin [$inst getITerms] {
                            set side [expr {[$term isInputSignal] ? [$pin isInputSignal] : [$pin isOutputSignal]}]
                            if {$side && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    lsort -unique $found
}

# a region beside each engine's pins holds its port registers, the same for all six
foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne $engine_master} continue
    set box [$engine getBBox]
    set pin_x 0
    set pins 0
    foreach term [$engine getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set pin_box [$term getBBox]
        incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pins
    }
    set depth [expr {round($port_depth * $unit)}]
    set margin [expr {round(1.08 * $unit)}]
    if {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2} {
        set x1 [expr {[$box xMax] + $margin}]
        set x2 [expr {$x1 + $depth}]
    } else {
        set x2 [expr {[$box xMin] - $margin}]
        set x1 [expr {$x2 - $depth}]
    }
    set members [port_registers $engine]
    set region [odb::dbRegion_create $block [$engine getName]_ports]
    odb::dbBox_create $region $x1 [$box yMin] $x2 [$box yMax]
    set group [odb::dbGroup_create $region [$engine getName]_ports]
    foreach inst $members { $group addInst $inst }
    puts "place: [llength $members] port registers and repeaters of [$engine getName] beside its pins"
}

# ports
buffer_ports -inputs -outputs

global_placement -timing_driven -density $density

# scan chains by location: eight on clk and one on aclk, in the ports that no engine uses
proc reaches_engine {net depth} {
    if {$net eq "NULL"} { return 0 }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq $::engine_master} { return 1 }
        if {$depth > 0 && [is_repeater $inst]} {
            foreach pin [$inst getITerms] {
                if {$pin ne $term && [$pin getSigType] eq "SIGNAL" && [reaches_engine [$pin getNet] [expr {$depth - 1}]]} { return 1 }
            }
        }
    }
    return 0
}

proc chain_ports {direction} {
    set free {}
    foreach port [$::block getBTerms] {
        if {[regexp "^scan_$direction\\\[(\\d+)\\\]$" [$port getName] -> bit] && ![reaches_engine [$port getNet] 8]} {
            lappend free [list $bit $port]
        }
    }
    lmap entry [lsort -integer -index 0 $free] { lindex $entry 1 }
}

proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

proc serpentine {insts} {
    set band [expr {round(2.16 * $::unit)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc stitch {flops scan_in scan_out label} {
    set previous [net_of $scan_in [$scan_in getName]]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
    }

    # the output port is tied low until now, directly or through its port buffer
    set port_net [$scan_out getNet]
    set driver NULL
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                $pin disconnect
                $pin connect $previous
            }
        }
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        $scan_out disconnect
        $scan_out connect $previous
    }
    puts "place: chain $label, [llength $flops] flops from [$scan_in getName] to [$scan_out getName]"
}

set clock_of {}
foreach clock {clk aclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[is_register $inst]} { dict lappend clock_of $clock $inst }
    }
}
set flop_count 0
foreach inst [$block getInsts] { if {[is_register $inst]} { incr flop_count } }
if {[llength [dict get $clock_of clk]] + [llength [dict get $clock_of aclk]] != $flop_count} {
    error "of $flop_count flops, [llength [dict get $clock_of clk]] are on clk and [llength [dict get $clock_of aclk]] on aclk"
}

set ins [chain_ports in]
set outs [chain_ports out]
if {[llength $ins] != 9 || [llength $outs] != 9} { error "the top's chains need nine scan ports each way, found [llength $ins] and [llength $outs]" }
set flops [serpentine [dict get $clock_of clk]]
set length [expr {([llength $flops] + 7) / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
    set part [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    stitch $part [lindex $ins $chain] [lindex $outs $chain] clk$chain
}
stitch [serpentine [dict get $clock_of aclk]] [lindex $ins 8] [lindex $outs 8] aclk

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr loads }
    }
    if {!$loads} { odb::dbInst_destroy $inst }
}

# repair and legal places
estimate_parasitics -placement
repair_design
detailed_placement
# Setup repair removes buffers that it does not need, and once took tbl_valid's, which left the port driving logic.
# From here on the nets between the ports and their buffers are not touched, so the buffers stay and can be sized.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set load [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$load getMaster] getName]]} { $net setDoNotTouch 1 }
}
repair_timing -setup
detailed_placement
check_placement

# reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded > [file join $build_dir place_setup.rpt]
report_checks -path_delay min -corner FF -group_path_count 10 > [file join $build_dir place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir place_electrical.rpt]
report_failing_paths -format tsv -scene SS -file [file join $build_dir place_failing.tsv]
report_worst_slack -max
report_tns
report_design_area
check_routability -report_file [file join $build_dir place_congestion.rpt]

save_stage place
