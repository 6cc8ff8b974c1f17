# Layout record R10: the hold buffers of a routed engine (cells named hold<N>) by where their chain starts and by the
# endpoints that their fan-out cone reaches through logic: register D, SI or SE pins, memory pins or output ports.
#   DB=build/psel_engine/final.odb <layout tool> -threads 4 -no_init -exit runs/r10/hold_cones.tcl
# MINNUM=N counts only the buffers numbered N and over, those that a later stage added.
read_db $::env(DB)
set block [ord::get_db_block]
set minnum [expr {[info exists ::env(MINNUM)] ? $::env(MINNUM) : 0}]
proc is_register {master} { return [regexp {^(DFF|SDF|ICG|DLL|DHL)} $master] }
proc endpoints {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] && [dict size $seen] < 2000} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found port } }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match fakeram* $master]} {
                lappend found "memory:[regsub {_in$} [regsub {\[\d+\]} $pin {}] {}]"
            } elseif {[is_register $master]} {
                lappend found [expr {$pin in {SI SE} ? [string tolower $pin] : "register:$pin"}]
            } else {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
                }
            }
        }
    }
    return [lsort -unique $found]
}
proc source_of {inst} {
    while 1 {
        set input [lindex [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
        set net [$input getNet]
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match fakeram* $master]} { return memory }
        if {[is_register $master]} { return register }
        if {![regexp {^(BUF|HB|INV)} $master]} { return logic }
    }
}
array set count {}
foreach inst [$block getInsts] {
    if {![regexp {^hold(\d+)$} [$inst getName] -> number] || $number < $minnum} continue
    set output [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
    incr count([source_of $inst]\t[join [endpoints [$output getNet]] ,])
}
foreach key [lsort [array names count]] { puts "CONE\t$count($key)\t$key" }
