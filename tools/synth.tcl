lassign $argv top file_list sdc out_dir
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out_dir

# libraries, standard cells first for the units
foreach file $cell_libs(SS) { read_liberty $file }
foreach file $sram_libs { read_liberty $file }
set engine_view [file join [file dirname $out_dir] psel_engine views psel_engine_SS.lib]
set engine_box [expr {$top ne "psel_engine"}]
if {$engine_box && [file exists $engine_view]} { read_liberty $engine_view }
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$sram_lefs

# cells, with one clock gate left free for the gates that synthesis inserts
set clock_gate ICGx1_ASAP7_75t_R
set_dont_use [lsearch -all -inline -not $dont_use ICG*]
set_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# design
set files {}
set channel [open $file_list]
foreach line [split [read $channel] \n] { if {[string trim $line] ne ""} { lappend files [string trim $line] } }
close $channel
if {$engine_box} {
    read_rtl -top $top -blackbox psel_engine {*}$files
} else {
    read_rtl -top $top {*}$files
}

# registers as written, so the RTL checks and equivalence pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $clock_gate -min_bits 8

# constraints
read_sdc -read_dir /opt/signoff $sdc

# SLVT cells may be at most 32% of the level, and repair in the layout adds more of them. Leakage is priced at a
# fifth of a cell's area so that synthesis leaves about 13% to SLVT (a third at the default price of 0.04).
set_layout_estimate -figures {leak_price 0.2}

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
