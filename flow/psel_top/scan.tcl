source flow/common.tcl
source [file join $flow_dir psel_top settings.tcl]
open_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops to their scan twins, keeping names and connections
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> size library] || ![dict exists $scan_flop_map $size]} continue
    set twin [$db findMaster [dict get $scan_flop_map $size]_$library]
    if {$twin eq "NULL"} { error "no scan twin for $master" }
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { dict set nets [[$term getMTerm] getName] [$term getNet] }
    }
    $inst rename ${name}_plain
    set flop [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# every clock gate opens in shift
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne "NULL"} { $enable disconnect }
    $enable connect $scan_enable
    incr gates
}
puts "scan: $gates clock gates enabled by scan_en"

foreach inst [$block getInsts] {
    if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

save_stage scan
