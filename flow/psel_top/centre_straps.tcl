# A VDD strap on M7 over the middle of each engine, drawn on the routed database.
#
# The sign-off drop analysis draws each engine's current at one point of each of its M6 supply pins, at the
# engine's middle (PSEL chip integration, Supplies). The grid's M7 VDD straps, 5.4 um apart, pass 2.0 um (east
# column) and 2.4 um (west column) from that point, and the 0.288 um pin between them gave 2.4 of the top's 2.9% of
# drop (runs/layout.rst, R11). Built with the grid, one more strap a column moved the placement, the clock tree and
# the hold repair of the top; drawn here it leaves every cell and signal wire as routed. No signal wire of R11's
# routed top lies within 0.1 um of these straps or their vias, and the stage stops if one of a later layout does.
#
# Each strap runs over its engine as far as the vias of the grid's nearest VDD strap reach, with the same vias at the
# same heights: V6 onto each of the engine's M6 VDD pins and V7 up to each M8 VDD strap. Its centre keeps 0.7 um
# from the grid's M7 VSS strap nearest the engine's middle (0.156 um between edges, against the 0.032 um of the
# kit's rules), and lies on the middle where that leaves room: on the east column it does, and on the west column
# it lies 0.43 um from it.

proc centre_straps {engine_master {apart_um 0.7}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set m7 [[ord::get_db_tech] findLayer M7]
    set half [expr {round(0.272 * $unit)}]
    set apart [expr {round($apart_um * $unit)}]
    set clearance [expr {round(0.1 * $unit)}]
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]

    # the grid's M7 straps and the vias of each VDD strap
    set straps [dict create VDD {} VSS {}]
    set vias {}
    foreach net [list $vdd $vss] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    if {$net eq $vdd && [$box getBlockVia] ne "NULL"} { lappend vias $box }
                    continue
                }
                if {[$box getTechLayer] ne $m7} continue
                dict lappend straps [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }

    set added 0
    set drawn {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $engine_master} continue
        set bbox [$inst getBBox]
        set ylo [$bbox yMin]
        set yhi [$bbox yMax]
        set middle [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        # the grid's straps that cross the engine
        set crossing {}
        foreach name {VDD VSS} {
            set xs {}
            foreach strap [dict get $straps $name] {
                lassign $strap x y0 y1
                if {$x > [$bbox xMin] && $x < [$bbox xMax] && $y0 < $yhi && $y1 > $ylo} { lappend xs $x }
            }
            if {![llength $xs]} { error "centre straps: no M7 $name strap crosses [$inst getName]" }
            dict set crossing $name [lsort -integer -unique $xs]
        }
        set nearest_vss [lindex [lsort -real -command {apply {{a b} {
            upvar 1 middle m
            expr {abs($a - $m) < abs($b - $m) ? -1 : abs($a - $m) > abs($b - $m) ? 1 : 0}
        }}} [dict get $crossing VSS]] 0]
        if {abs($middle - $nearest_vss) >= $apart} {
            set x $middle
        } elseif {$middle < $nearest_vss} {
            set x [expr {$nearest_vss - $apart}]
        } else {
            set x [expr {$nearest_vss + $apart}]
        }
        # the vias of the grid's VDD strap nearest the new one, over the engine
        set reference [lindex [dict get $crossing VDD] 0]
        foreach candidate [dict get $crossing VDD] {
            if {abs($candidate - $x) < abs($reference - $x)} { set reference $candidate }
        }
        set copies {}
        foreach box $vias {
            if {([$box xMin] + [$box xMax]) / 2 != $reference} continue
            if {[$box yMax] <= $ylo || [$box yMin] >= $yhi} continue
            set via [$box getBlockVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            if {$layers ni {{M6 M7} {M7 M8}}} continue
            lappend copies [list $via [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax] $layers]
        }
        set v6 [llength [lsearch -all -index 4 $copies {M6 M7}]]
        set v7 [llength [lsearch -all -index 4 $copies {M7 M8}]]
        if {!$v6 || !$v7} { error "centre straps: the VDD strap at [expr {$reference / double($unit)}] over [$inst getName] has $v6 V6 and $v7 V7 vias" }
        set y0 [tcl::mathfunc::min {*}[lmap copy $copies { lindex $copy 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap copy $copies { lindex $copy 3 }]]
        lappend drawn [list [$inst getName] $x $y0 $y1 $copies]
    }

    # nothing but the new straps may lie within the clearance of their M7, nor of their vias' other layers
    set keepouts {}
    foreach strap $drawn {
        lassign $strap name x y0 y1 copies
        set x0 [expr {$x - $half - $clearance}]
        set x1 [expr {$x + $half + $clearance}]
        set boxes [list [list M7 $x0 [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]]]
        foreach copy $copies {
            lassign $copy via y b0 b1 layers
            set other [expr {[lindex $layers 0] eq "M6" ? "M6" : "M8"}]
            lappend boxes [list $other $x0 [expr {$b0 - $clearance}] $x1 [expr {$b1 + $clearance}]]
        }
        lappend keepouts [list $x0 [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}] $boxes]
    }
    set conflicts [centre_strap_conflicts $block $keepouts]
    if {[llength $conflicts]} {
        error "centre straps: [llength $conflicts] shapes lie where the straps go, first [lrange $conflicts 0 4]"
    }

    # draw them
    set wire [odb::dbSWire_create $vdd ROUTED]
    foreach strap $drawn {
        lassign $strap name x y0 y1 copies
        odb::dbSBox_create $wire $m7 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 STRIPE
        foreach copy $copies {
            lassign $copy via y
            odb::dbSBox_create $wire $via $x $y STRIPE
        }
        puts "centre straps: VDD on M7 at x [format %.3f [expr {$x / double($unit)}]] over $name,\
            [format %.3f [expr {$y0 / double($unit)}]] to [format %.3f [expr {$y1 / double($unit)}]],\
            [llength $copies] vias"
        incr added
    }
    return $added
}

# shapes of signal nets and of the supply nets that touch a keepout {x0 y0 x1 y1 {{layer x0 y0 x1 y1} ...}}
proc centre_strap_conflicts {block keepouts} {
    set found {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set boxes {}
        if {[$net getSigType] in {POWER GROUND}} {
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia]} {
                        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    } else {
                        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        } else {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set iterator [odb::dbWireShapeItr]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                } else {
                    lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            foreach keepout $keepouts {
                lassign $keepout k0 l0 k1 l1 parts
                if {$x1 <= $k0 || $x0 >= $k1 || $y1 <= $l0 || $y0 >= $l1} continue
                foreach part $parts {
                    lassign $part klayer p0 q0 p1 q1
                    if {$layer ne $klayer} continue
                    if {$x1 <= $p0 || $x0 >= $p1 || $y1 <= $q0 || $y0 >= $q1} continue
                    # the grid's own VDD straps on M8 and vias onto the engines' pins stay under the new ones
                    if {[$net getName] eq "VDD" && $layer in {M6 M8}} continue
                    lappend found "[$net getName] $layer [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]"
                }
            }
        }
    }
    return $found
}
