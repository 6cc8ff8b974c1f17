# The clearance check of the centre straps, seen to fail on two bad inputs and to pass on the routed database:
# straps 0.3 um from the grid's VSS strap, which they would overlap, and straps drawn a second time over the
# eco stage's own. Nothing is saved.
source flow/common.tcl
source [file join $flow_dir psel_top settings.tcl]
source [file join $flow_dir psel_top centre_straps.tcl]

proc expect_refusal {what script} {
    if {![catch {uplevel 1 $script} message]} { error "centre straps selftest: $what was drawn" }
    if {![string match "centre straps: * shapes lie where the straps go*" $message]} {
        error "centre straps selftest: $what stopped for another reason: $message"
    }
    puts "centre straps selftest: $what refused: [string range $message 0 160]"
}

read_db [file join $build_dir route.odb]
expect_refusal "straps 0.3 um from the VSS strap" { centre_straps $engine_master 0.3 }
set drawn [centre_straps $engine_master]
if {$drawn != 6} { error "centre straps selftest: $drawn straps on the routed database, not 6" }
puts "centre straps selftest: the routed database takes $drawn straps"
expect_refusal "straps over the straps just drawn" { centre_straps $engine_master }
puts "centre straps selftest: PASS"
