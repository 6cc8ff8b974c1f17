source flow/common.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set out_dir $::env(POWER_DIR)

# typical corner, cells and SRAMs from Liberty
define_corners TT
foreach file [concat $cell_libs(TT) $sram_libs] { read_liberty -corner TT $file }

# both levels linked as one design; the engine instances keep their hierarchy for the parasitics
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier psel_top
read_sdc [file join [file dirname $flow_dir] constraints psel_top.func.sdc]
set_propagated_clock [all_clocks]

# routed parasitics of each level
report_parasitic_annotation > [file join $out_dir parasitics_none.rpt]
read_spef $::env(TOP_SPEF)
set engines [get_cells -filter "ref_name == psel_engine" *]
if {[llength $engines] != 6} { error "[llength $engines] engine instances found, 6 expected" }
foreach engine $engines { read_spef -path [get_full_name $engine] $::env(ENGINE_SPEF) }
report_parasitic_annotation > [file join $out_dir parasitics.rpt]

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts "power: [llength $srams] SRAMs"
set top_cells [get_cells -filter "is_hierarchical == false" *]
puts "power: [llength $top_cells] cells of the top's own"

# one report a window, each from its own dump
foreach {name vcd} $::env(POWER_WINDOWS) {
    read_vcd -scope $::env(VCD_SCOPE) $vcd
    report_activity_annotation > [file join $out_dir annotation_$name.rpt]
    report_power -corner TT -format json -digits 5 > [file join $out_dir power_$name.json]
    report_power -corner TT -instances $srams -digits 5 > [file join $out_dir srams_$name.rpt]
    report_power -corner TT -instances $top_cells -digits 5 > [file join $out_dir top_$name.rpt]
    puts "power: window $name done"
}
