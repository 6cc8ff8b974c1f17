source [file join [file dirname [info script]] .. common.tcl]

# netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_corners SS
read_verilog $build_dir/synth.v
link_design psel_engine

# outline
# The routed R2 engine holds 13,155 um2 of cells, taps and SRAMs (5,469 um2 of them SRAMs). At 63% that needs a core
# of 20,880 um2, so the core is 3800 sites by 376 rows (205.20 x 101.52 um, 63.2% full). The die is then
# 207.36 x 103.68 um, 2:1 and a multiple of the 8.64 um grid on which the top places its engines.
set margin 1.08
set core_width [expr {3800 * 0.054}]
set core_height [expr {376 * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# what the packer and the pin script need
# synthesis names only the registers after their units, so registers stand for the units' size and place
proc unit_of {inst} {
    set name [$inst getName]
    expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : ""}
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
set macro_list {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set inputs 0
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        incr pins
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    lappend macro_list [format {{"name": "%s", "master": "%s", "width": %s, "height": %s, "inputs": %d, "pins": %d}} \
        [string map {\\ \\\\} [$inst getName]] [$master getName] [ord::dbu_to_microns [$master getWidth]] \
        [ord::dbu_to_microns [$master getHeight]] $inputs $pins]
}
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [unit_of $inst]
    if {[$master isBlock] || $unit eq ""} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
}
set port_units [dict create]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports "\"[$bterm getName]\""
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set reached {}
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {$forward != [$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set unit [unit_of $inst]
                if {$unit ne ""} {
                    if {$unit ni $reached} { lappend reached $unit }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getSigType] ne "SIGNAL" || $forward != [$other isOutputSignal]} continue
                    if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    foreach unit $reached { dict incr port_units $unit }
}
set tech [ord::get_db_tech]
set track_list {}
foreach layer $pin_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set offset [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
    set pitch [ord::dbu_to_microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
    lappend track_list "\"$layer\": \[$offset, $pitch\]"
}
set channel [open $build_dir/floorplan_design.json w]
puts $channel "{\"core\": \[[join $core_box {, }]\],"
puts $channel " \"macros\": \[[join $macro_list {, }]\],"
puts $channel " \"units\": {[join [lmap {unit area} $unit_area { string cat "\"$unit\": " $area }] {, }]},"
puts $channel " \"port_units\": {[join [lmap {unit count} $port_units { string cat "\"$unit\": " $count }] {, }]},"
puts $channel " \"ports\": \[[join $ports {, }]\],"
puts $channel " \"pin_layers\": \[\"[join $pin_layers {", "}]\"\],"
puts $channel " \"tracks\": {[join $track_list {, }]}}"
close $channel

# macros
exec python3 $flow_dir/scripts/pack_macros.py $build_dir/floorplan_design.json \
    --tcl $build_dir/macros.tcl --json $build_dir/macros.json --blockages $build_dir/blockages.tcl >@ stdout 2>@ stderr
source $build_dir/macros.tcl
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# pins
exec python3 $flow_dir/scripts/place_pins.py $build_dir/floorplan_design.json --tcl $build_dir/pins.tcl >@ stdout 2>@ stderr
source $build_dir/pins.tcl

# rows and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.08 -halo_width_y 1.08

# strips at the SRAM pins that placement keeps free of logic but open to buffers, for the hold buffers of the inputs
source $build_dir/blockages.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
