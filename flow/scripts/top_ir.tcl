source flow/common.tcl
source [file join $flow_dir psel_top settings.tcl]
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
open_stage $stage {TT}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set folder [file join $build_dir ir]
file mkdir $folder

# bump lattice of the chip: each rail on a 50 um square pitch, the two offset by half a pitch
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {VDD {12.5 12.5} VSS {37.5 37.5}}

# the kit gives the two top metals no resistance, so they take that of M7 as in sign-off
foreach name {M8 M9} {
    set layer [$tech findLayer $name]
    if {[$layer getResistance] == 0} { $layer setResistance [[$tech findLayer M7] getResistance] }
}

proc straps {net layer} {
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::unit} }]
        }
    }
    return $found
}

# source points: where the net's M9 straps cross its M8 straps under one of its bumps
proc source_points {net origin} {
    set verticals [straps $net M9]
    set horizontals [straps $net M8]
    set die [$::block getDieArea]
    set die_x [expr {[$die xMax] / $::unit}]
    set die_y [expr {[$die yMax] / $::unit}]
    set half [expr {$::bump_pad / 2}]
    set points {}
    lassign $origin origin_x origin_y
    for {set bump_x $origin_x} {$bump_x - $half < $die_x} {set bump_x [expr {$bump_x + $::bump_pitch}]} {
        for {set bump_y $origin_y} {$bump_y - $half < $die_y} {set bump_y [expr {$bump_y + $::bump_pitch}]} {
            foreach vertical $verticals {
                lassign $vertical x1 y1 x2 y2
                set x [expr {($x1 + $x2) / 2}]
                if {abs($x - $bump_x) > $half} continue
                foreach horizontal $horizontals {
                    lassign $horizontal hx1 hy1 hx2 hy2
                    set y [expr {($hy1 + $hy2) / 2}]
                    if {abs($y - $bump_y) > $half || $x < $hx1 || $x > $hx2 || $y < $y1 || $y > $y2} continue
                    lappend points [list $x $y [expr {$x2 - $x1}]]
                }
            }
        }
    }
    return $points
}

# SRAM powers of one engine, by the macros in its netlist
set sram_mw {fakeram_256x128 5.0 fakeram7_64x256 3.0 fakeram7_128x64 3.0 fakeram_256x64 3.0}
set engine_netlist [file join [file dirname $build_dir] $engine_master synth.v]
if {![file exists $engine_netlist]} { error "the engine's netlist $engine_netlist is needed to count its SRAMs" }
set channel [open $engine_netlist]
set engine_mw 0.0
set srams 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> master] && [dict exists $sram_mw $master]} {
        set engine_mw [expr {$engine_mw + [dict get $sram_mw $master]}]
        incr srams
    }
}
close $channel
if {!$srams} { error "no SRAM found in $engine_netlist" }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$engine_mw / 1000}] -corner TT
    }
}
puts "ir: each engine draws $engine_mw mW for its $srams SRAMs"

# static drop of each rail at the typical corner, fed at the bumps
set supply 0.7
set results {}
set toml [open [file join $folder power_sources.toml] w]
puts $toml "\[power.sources\]"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set points [source_points $net [dict get $bump_origin $net_name]]
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set vsrc [file join $folder $net_name.vsrc]
    set stream [open $vsrc w]
    foreach point $points {
        lassign $point x y size
        puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
    }
    close $stream
    puts $toml "$net_name = \[[join [lmap point $points { format {["M9", %.3f, %.3f]} {*}[lrange $point 0 1] }] {, }]\]"

    set_pdnsim_net_voltage -net $net_name -voltage $volts -corner TT
    set voltages [file join $folder $net_name.voltage.csv]
    analyze_power_grid -net $net_name -corner TT -vsrc $vsrc -voltage_file $voltages
    set worst 0.0
    set where ""
    set stream [open $voltages]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where [lindex $fields 0]
        }
    }
    close $stream
    puts [format "ir: %s fed at %d points, worst drop %.2f mV (%.2f%% of %.2f V) at %s" $net_name [llength $points] [expr {$worst * 1000}] [expr {100 * $worst / $supply}] $supply $where]
}
close $toml
