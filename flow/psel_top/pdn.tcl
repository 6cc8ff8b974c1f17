source flow/common.tcl
source [file join $flow_dir psel_top settings.tcl]
open_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps up to the bump layer, which carries the pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 1.35
# M9 is thin (0.4 ohm a square), so M8 and M9 are wide and dense to spread each bump's current
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 5.2 -offset 1.3
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 5.2 -offset 1.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default V6 and V8 arrays break the cut spacing rules, so their pitch is given
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines are joined where the M7 straps cross their M6 supply pins
define_pdn_grid -name engines -macro -cells [list $engine_master] -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

pdngen

# ports, tracks and supply straps for the pin script
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set inputs [file join $build_dir pin_inputs.txt]
set stream [open $inputs w]
foreach port [$block getBTerms] {
    puts $stream "port [$port getName] [$port getIoType] [$port getSigType]"
}
foreach name {M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set axis [expr {[$layer getDirection] eq "VERTICAL" ? "X" : "Y"}]
    lassign [$grid getGridPattern$axis 0] origin count step
    puts $stream "track $name $axis [expr {$origin / $unit}] [expr {$step / $unit}] $count [expr {[$layer getWidth] / $unit}] [expr {[$layer getSpacing] / $unit}]"
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [lsearch {M4 M5 M6 M7} [[$box getTechLayer] getName]] < 0} continue
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $unit} }]
            puts $stream "strap [[$box getTechLayer] getName] $corners"
        }
    }
}
close $stream

# pins by interface
set places_tcl [file join $build_dir pin_places.tcl]
exec python3 [file join $flow_dir scripts top_pins.py] --plan [file join $build_dir floorplan.json] \
    --inputs $inputs --tcl $places_tcl >@ stdout
source $places_tcl

save_stage pdn
