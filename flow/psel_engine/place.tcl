source [file join [file dirname [info script]] .. common.tcl]

read_db $build_dir/scan.odb
read_corners {SS FF}
read_sdc [file join $flow_dir .. constraints psel_engine.func.sdc]
# the flow times shift paths too, so that hold repair reaches every scan input
unset_case_analysis [get_ports scan_en]
# scan_en itself changes only in shift, at 10 ns, so repair does not chase the functional period on its tree
set_false_path -setup -from [get_ports scan_en]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# first placement, for the chains
global_placement -density 0.62 -pad_left 1 -pad_right 1

# scan chains by location
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [format {["%s", %.3f, %.3f]} [string map {\\ \\\\} [$inst getName]] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set chain_count [llength [get_ports scan_in*]]
set channel [open $build_dir/scan_flops.json w]
puts $channel "{\"chains\": $chain_count, \"flops\": \[[join $flops {, }]\]}"
close $channel
exec python3 $flow_dir/scripts/stitch_scan.py $build_dir/scan_flops.json --out $build_dir/scan_chains.txt >@ stdout 2>@ stderr

set channel [open $build_dir/scan_chains.txt]
set chains [split [string trim [read $channel]] \n]
close $channel
foreach chain $chains index [lsort -integer [lmap port [get_ports scan_in*] { scan [get_name $port] {scan_in[%d]} }]] {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$index]
        $in_port connect $net
    }
    set link 0
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_link_${index}_[incr link]]
            [$inst findITerm QN] connect $net
        }
    }

    # the RTL ties each scan output low through a buffer, which the chain's last flop replaces
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE" && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $out_port connect $net
}

# a buffer on every port, since logic that meets a port directly fails sign-off's electrical check
buffer_ports -inputs -outputs

# timing-driven placement with the chains
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def

# congestion, after the database is written so that no route guides stay in it
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt
