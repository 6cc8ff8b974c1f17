set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "."}]
set flow_dir [file dirname [file normalize [info script]]]

# layers
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M4 M6}

# standard cells
set vt_tags {R L SL}
set cell_lefs [lmap vt $vt_tags { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set cell_gds [lmap vt $vt_tags { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells [concat {*}[lmap vt $vt_tags {
    lmap size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $size _ASAP7_75t_ $vt }
}]]
set hold_buffer BUFx2_ASAP7_75t_R
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# the kit's congestion bars, flops without a scan twin, latches and unswapped scan flops stay out of every step
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Hold repair may also take the kit's delay cells HB2xp67 to HB4xp67 in RVT, which the kit's list of fractional-drive
# cells bars from every other step. One of them gives the delay of a chain of two or three buffers in the area of one.
# HB1xp67 is left out because the count of hold cells binds and their area does not (runs/layout.rst, R11).
# The margin of 10 ps is left in hand at every stage, since hold reads a few ps worse in the flat timing of the top.
# Cells named in keep are not resized by the repair.
set hold_delay_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {{keep {}}} {
    set cells [lmap name $keep { sta::find_instance $name }]
    if {[llength $cells]} { set_dont_touch $cells }
    unset_dont_use [get_lib_cells $::hold_delay_cells]
    repair_timing -hold -hold_margin 10
    set_dont_use [get_lib_cells $::hold_delay_cells]
    if {[llength $cells]} { unset_dont_touch $cells }
}

# The buffers on a block's data ports. A delay cell in their place would drive the port with a delay that the load
# outside sets, while the block's timing views move the port's arcs by its slack at the constraints' load.
proc port_buffers {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match clkbuf* [$inst getName]]} {
                lappend names [$inst getName]
            }
        }
    }
    return [lsort -unique $names]
}

# corners
set corners {SS TT FF}
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
    set files {}
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $liberty_dates {
            set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
            lappend files [lindex [glob $platform_dir/lib/NLDM/$name $platform_dir/lib/NLDM/$name.gz] 0]
        }
    }
    set cell_libs($corner) $files
}

# memories
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeram_256x64}
set sram_lefs [lmap name $sram_masters { file join $platform_dir lef $name.lef }]
set sram_libs [lmap name $sram_masters { file join $platform_dir lib NLDM $name.lib }]

# reads every corner's Liberty, the SRAMs' typical view included, into one session
proc read_corners {{corner_list {}}} {
    if {$corner_list eq {}} { set corner_list $::corners }
    define_corners {*}$corner_list
    foreach corner $corner_list {
        foreach file [concat $::cell_libs($corner) $::sram_libs $::extra_libs] { read_liberty -corner $corner $file }
    }
}
set extra_libs {}

# wire values
proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    # the platform prices clock wires at 51 ohm/um; the tree is routed on M4 to M6, so take M5
    set_wire_rc -clock -layer M5
}
