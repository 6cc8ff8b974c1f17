source flow/common.tcl
source [file join $flow_dir psel_top settings.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

read_libraries
read_timing
read_verilog [file join $build_dir synth.v]
link_design $design
read_sdc $constraints
set_wire_values

# outline
set places_tcl [file join $build_dir floorplan_places.tcl]
exec python3 [file join $flow_dir scripts top_floorplan.py] --lef $engine_lef \
    --json [file join $build_dir floorplan.json] --tcl $places_tcl >@ stdout
source $places_tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source [file join $platform_dir openRoad make_tracks.tcl]

# engines by their index, west column mirrored
set engines [get_cells -filter "ref_name == $engine_master"]
if {[llength $engines] != [dict size $engine_places]} {
    error "found [llength $engines] instances of $engine_master, the floorplan has [dict size $engine_places]"
}
foreach engine $engines {
    set name [get_full_name $engine]
    if {![regexp {(\d+)$} $name -> index] || ![dict exists $engine_places $index]} {
        error "$name has no engine index that the floorplan knows"
    }
    lassign [dict get $engine_places $index] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# rows and taps, with a margin at the engine pins for their registers' wires
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.08 -halo_width_y 0.54

save_stage floorplan
