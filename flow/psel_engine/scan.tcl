source [file join [file dirname [info script]] .. common.tcl]

read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# mux-D scan flops in place of the plain ones; both store D and drive QN, so no logic changes
# swapMaster refuses masters with more pins, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain vt]} continue
    set scan [$db findMaster [dict get $scan_flop_map $plain]_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    foreach pin {D CLK QN} net $pins { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    [$inst findITerm SE] connect $enable
    incr swapped
}

# every clock gate opens in shift
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] ne $enable} {
        $test disconnect
        $test connect $enable
    }
    incr gates
}

# no plain flop may remain
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
        error "[$inst getName] ($master) has no scan twin"
    }
}
puts "scan: $swapped flops swapped, $gates clock gates on scan_en"
global_connect

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
