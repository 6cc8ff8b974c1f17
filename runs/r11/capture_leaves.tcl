# Layout record R11: the input capture registers of the engine by clock leaf, after the tree and before the useful-skew
# moves, with the leaf buffer, its parent net, the parent's fanout and loads, and the arrivals at SS. Run from the project's
# root with the layout tool on a placed engine:
#   BUILD_DIR=build/psel_engine <layout tool> -threads 8 -no_init -exit runs/r11/capture_leaves.tcl
source [file join [pwd] flow common.tcl]
source [file join $flow_dir psel_engine clock_skew.tcl]
read_db $build_dir/place.odb
read_corners {SS FF}
set sdc [file join [pwd] constraints psel_engine.func.sdc]
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -root_buf BUFx12_ASAP7_75t_SL -max_skew 30
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [register_mean_arrival]
puts [format "mean %.1f" $mean]
set leaves [dict create]
foreach inst [input_capture_registers] {
    set iterm [$inst findITerm CLK]
    dict lappend leaves [[$iterm getNet] getName] $iterm
}
set block [ord::get_db_block]
dict for {name iterms} $leaves {
    set leaf [$block findNet $name]
    set buffer [clock_buffer_of $leaf]
    set arr [lmap iterm $iterms { clock_pin_arrival $iterm }]
    set line [format "leaf %s regs %d of %d loads, arrival %.1f..%.1f" $name [llength $iterms] [load_count $leaf] [tcl::mathfunc::min {*}$arr] [tcl::mathfunc::max {*}$arr]]
    if {$buffer ne "NULL"} {
        set parent [[$buffer findITerm A] getNet]
        set pbuf [clock_buffer_of $parent]
        set kinds {}
        foreach it [$parent getITerms] {
            if {[$it isOutputSignal]} continue
            lappend kinds [[[$it getInst] getMaster] getName]
        }
        append line [format " | buffer %s %s, parent %s fanout %d driven by %s, parent loads %s, parent out arrival %.1f" [$buffer getName] [[$buffer getMaster] getName] [$parent getName] [load_count $parent] [expr {$pbuf eq "NULL" ? "-" : [[$pbuf getMaster] getName]}] [lsort -unique $kinds] [get_property [sta::find_pin "[$buffer getName]/A"] arrival_max_rise]]
    }
    puts $line
}
