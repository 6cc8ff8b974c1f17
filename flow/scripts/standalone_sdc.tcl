source [file join [file dirname [info script]] .. common.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set repository [file dirname $flow_dir]
set committed [file normalize [file join $repository constraints $level.$mode.sdc]]

# one corner a session, because the reference register is picked at each corner on its own
define_corners $corner
foreach file [concat $cell_libs($corner) $sram_libs] { read_liberty -corner $corner $file }
if {[info exists ::env(ENGINE_VIEWS)] && $::env(ENGINE_VIEWS) ne ""} {
    read_liberty -corner $corner [file join $::env(ENGINE_VIEWS) psel_engine_$corner.lib]
}
# the routed layout, or its DEF for a timer that can't read the layout tool's database
if {[file extension $::env(LAYOUT)] eq ".def"} {
    foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs] { read_lef $lef }
    if {[info exists ::env(ENGINE_VIEWS)] && $::env(ENGINE_VIEWS) ne ""} {
        read_lef [file join $::env(ENGINE_VIEWS) psel_engine.lef]
    }
    read_def $::env(LAYOUT)
} else {
    read_db $::env(LAYOUT)
}

# parasitics of the level, extracted by the first session where no file is given
if {![file exists $::env(SPEF)]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(SPEF).part
    file rename -force $::env(SPEF).part $::env(SPEF)
}
read_spef $::env(SPEF)

# Parasitics of another layout would leave loaded nets bare, and the latency wrong, so every driver with a load
# must be annotated. Unused outputs of adder cells are listed too and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        set loaded [expr {[llength $net] && [llength [get_pins -of_objects $net]] > 1}]
    } else {
        set net [get_nets -quiet $pattern]
        set loaded [expr {[llength $net] && [llength [get_pins -of_objects $net]] > 0}]
    }
    if {$loaded} { lappend bare $name }
}
if {[llength $bare]} {
    error "standalone_sdc: $::env(SPEF) leaves [llength $bare] loaded drivers bare, such as [lindex $bare 0]"
}
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
    source $::env(TIMER_SETTINGS)
}

namespace eval ::standalone {
    variable calls {}
    variable commands {
        set_units create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
        set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check
        set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition
        set_input_delay set_output_delay set_max_delay set_min_delay set_multicycle_path set_max_time_borrow
        set_min_pulse_width set_propagated_clock set_case_analysis set_drive set_driving_cell set_fanout_load
        set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
        set_min_capacitance set_max_fanout set_max_transition set_port_fanout_number set_resistance
        set_timing_derate set_operating_conditions set_wire_load_model set_wire_load_mode
        set_disable_inferred_clock_gating unset_case_analysis unset_clock_latency unset_clock_uncertainty
        unset_disable_timing unset_input_delay unset_output_delay unset_path_exceptions unset_propagated_clock
        unset_timing_derate
    }
    # Tcl words that set no constraint
    variable plain {set lappend lassign append incr unset source for foreach if while}
}

# object lists become {objects TYPE NAMES}, other words {word TEXT}
proc ::standalone::resolve {word} {
    if {[catch {llength $word} count] || $count == 0} { return [list word $word] }
    set types {}
    set names {}
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} { return [list word $word] }
        lappend types $type
        if {$type eq "Clock"} { lappend names [get_name $item] } else { lappend names [get_full_name $item] }
    }
    if {[llength [lsort -unique $types]] > 1} {
        error "standalone_sdc: a list mixes [join [lsort -unique $types] {, }], which this script can't write"
    }
    list objects [lindex $types 0] $names $word
}

proc ::standalone::record {command frame arguments} {
    variable calls
    set file [expr {[dict exists $frame file] ? [file normalize [dict get $frame file]] : ""}]
    if {[dict get $frame type] ne "source" || $file ne $::committed} {
        # at_mean_arrival propagates the clocks of a built tree; every other constraint must come from the file
        if {$command ne "set_propagated_clock"} {
            error "standalone_sdc: $command was called from outside $::committed"
        }
        return
    }
    lappend calls [list [dict get $frame line] $command [lmap word $arguments { resolve $word }]]
}

foreach command $::standalone::commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::standalone::real_$command
    # The timer reads the frames of an SDC command as lists, so the real command is called as one.
    proc ::$command {args} [format {
        ::standalone::record %1$s [info frame -1] $args
        uplevel 1 [linsert $args 0 ::standalone::real_%1$s]
    } $command]
}

# the committed constraints, read from the project's root on the built tree
set ::clock_tree_built 1
set here [pwd]
cd $repository
uplevel #0 [list source $committed]
cd $here
foreach command $::standalone::commands {
    if {[info commands ::standalone::real_$command] eq ""} continue
    rename ::$command {}
    rename ::standalone::real_$command ::$command
}

# as timed at sign-off: every clock propagated, on-chip variation, and the parasitics read again after the loads
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# clock latency at each reference register, early and late, from the clock's rising edge
proc clock_name {argument} {
    lassign $argument kind value names
    if {$kind eq "word"} { return [get_name [get_clocks $value]] }
    if {$value ne "Clock" || [llength $names] != 1} { error "standalone_sdc: -clock names one clock" }
    lindex $names 0
}
set unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
set latency {}
foreach call $::standalone::calls {
    lassign $call line command arguments
    if {$command ni {set_input_delay set_output_delay}} continue
    set at [lsearch -exact $arguments {word -reference_pin}]
    if {$at < 0} continue
    set pin [lindex $arguments $at+1 3]
    set clock_at [lsearch -exact $arguments {word -clock}]
    if {$clock_at < 0} { error "standalone_sdc: line $line has a reference pin without a clock" }
    set clock [get_clocks [clock_name [lindex $arguments $clock_at+1]]]
    set key [list [get_name $clock] [get_full_name $pin]]
    if {[dict exists $latency $key]} continue
    set reaching [lsort -unique [lmap other [get_property $pin clocks] { get_name $other }]]
    if {$reaching ne [list [get_name $clock]]} {
        error "standalone_sdc: [get_full_name $pin] is reached by [join $reaching {, }], not [get_name $clock] alone"
    }
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    dict set latency $key [list $early $late]
    puts [format "standalone_sdc: latency %s %s early %.4f late %.4f" {*}$key $early $late]
}

# object lists as SDC, with whole buses as NAME[*] and full sets by their own commands
set buses {}
foreach port [get_ports *] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} { dict lappend buses $base [get_full_name $port] }
}

proc same_set {names objects} {
    expr {[lsort $names] eq [lsort [lmap object $objects { get_full_name $object }]]}
}

proc format_objects {type names} {
    foreach name $names {
        if {[regexp {[\s{}\\"]} $name]} { error "standalone_sdc: the name '$name' needs quoting that this script does not write" }
    }
    switch $type {
        Port {
            if {[same_set $names [all_inputs]]} { return {[all_inputs]} }
            if {[same_set $names [all_outputs]]} { return {[all_outputs]} }
            set left $names
            set listed {}
            dict for {base bits} $::buses {
                if {[llength [lmap bit $bits { if {$bit in $left} { set bit } else continue }]] != [llength $bits]} continue
                set left [lmap name $left { if {$name in $bits} continue; set name }]
                lappend listed "$base\[*\]"
            }
            return "\[get_ports {[join [concat $listed $left]]}\]"
        }
        Clock {
            if {[lsort $names] eq [lsort [lmap clock [all_clocks] { get_name $clock }]]} { return {[all_clocks]} }
            return "\[get_clocks {[join $names]}\]"
        }
        Pin { return "\[get_pins {[join $names]}\]" }
        Instance { return "\[get_cells {[join $names]}\]" }
        Net { return "\[get_nets {[join $names]}\]" }
        LibertyCell { return "\[get_lib_cells {[join $names]}\]" }
        LibertyPort { return "\[get_lib_pins {[join $names]}\]" }
    }
    error "standalone_sdc: objects of type $type can't be written"
}

proc format_words {arguments} {
    join [lmap argument $arguments {
        lassign $argument kind value names
        if {$kind eq "word"} { list $value } else { format_objects $value $names }
    }]
}

# A port delay against a reference pin counts from that register's clock arrival, the late one for -max and the
# early one for -min, outputs too. It is written against the clock's edge instead.
proc resolve_delay {command arguments line} {
    set keys {}
    set flags {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        lassign [lindex $arguments $index] kind value
        if {$kind eq "word" && $value in {-clock -reference_pin}} {
            dict set keys $value [lindex $arguments [incr index]]
        } elseif {$kind eq "word" && [string match -* $value] && ![string is double $value]} {
            lappend flags $value
        } else {
            lappend positional [lindex $arguments $index]
        }
    }
    if {![dict exists $keys -reference_pin]} { return [list "$command [format_words $arguments]"] }
    foreach flag {-clock_fall -network_latency_included -source_latency_included -level_sensitive} {
        if {$flag in $flags} { error "standalone_sdc: line $line: $flag with a reference pin is not resolved by this script" }
    }
    if {[llength $positional] != 2} { error "standalone_sdc: line $line: $command wants a delay and its ports" }
    lassign $positional delay ports
    set clock [clock_name [dict get $keys -clock]]
    set pin [lindex [dict get $keys -reference_pin] 2 0]
    lassign [dict get $::latency [list $clock $pin]] early late
    set sides [lmap side {-max -min} { if {$side in $flags} { set side } else continue }]
    if {![llength $sides]} { set sides {-max -min} }
    set others [lmap flag $flags { if {$flag in {-max -min}} continue; set flag }]
    set input [expr {$command eq "set_input_delay"}]
    set written {}
    foreach side $sides {
        set shift [expr {$side eq "-max" ? $late : $early}]
        set value [expr {[lindex $delay 1] + ($input ? $shift : -$shift)}]
        set words [list $command -clock $clock $side {*}$others [format %.4f $value]]
        lappend written "$words [format_objects [lindex $ports 1] [lindex $ports 2]]"
    }
    return $written
}

# the committed file, line by line, with each command replaced by the constraints that it set
set last_clock 0
foreach call $::standalone::calls {
    if {[lindex $call 1] eq "create_clock"} { set last_clock [expr {max($last_clock, [lindex $call 0])}] }
}
if {!$last_clock} { error "standalone_sdc: $committed creates no clock" }

set channel [open $committed]
set source_lines [split [read $channel] \n]
close $channel

set body {}
set chunk ""
set start 0
set number 0
foreach text $source_lines {
    incr number
    if {$chunk eq ""} {
        set start $number
        if {[string trim $text] eq "" || [string index [string trim $text] 0] eq "#"} {
            lappend body [string trim $text]
            continue
        }
    }
    append chunk $text \n
    if {![info complete $chunk]} continue
    set trimmed [string trim $chunk]
    set chunk ""
    set word [lindex [regexp -inline {^[^\s;]+} $trimmed] 0]
    if {$word ni $::standalone::commands && $word ni $::standalone::plain} {
        error "standalone_sdc: line $start: '$word' is neither a constraint nor a Tcl command that this script knows"
    }
    foreach call $::standalone::calls {
        lassign $call line command arguments
        if {$line < $start || $line > $number} continue
        if {$command in {set_input_delay set_output_delay}} {
            lappend body {*}[resolve_delay $command $arguments $line]
        } else {
            lappend body "$command [format_words $arguments]"
        }
    }
    if {$start <= $last_clock && $last_clock <= $number} {
        lappend body "set_propagated_clock [format_objects Clock [lmap clock [all_clocks] { get_name $clock }]]"
    }
}
if {$chunk ne ""} { error "standalone_sdc: $committed ends inside a command" }

# header, then the body with runs of blank lines closed up
set header [list \
    "# Generated by flow/scripts/standalone_sdc.tcl from $::env(SDC_NAME)" \
    "# for $level in the $mode mode at the $corner corner, timed on the routed layout $::env(LAYOUT_NAME)" \
    "# with the parasitics $::env(SPEF_NAME) and propagated clocks." \
    "# The port delays count from the clock's edge at its port and include the clock latency measured there at" \
    "# the reference register of the committed file, the late latency for -max and the early one for -min." \
    "# Times are in $unit."]
dict for {key times} $latency {
    lassign $key clock pin
    lappend header [format "#   %s at %s: early %.4f, late %.4f" $clock $pin {*}$times]
}
set lines [concat $header [list ""]]
set blank 1
foreach text $body {
    if {$text eq ""} {
        if {!$blank} { lappend lines "" }
        set blank 1
    } else {
        lappend lines $text
        set blank 0
    }
}
if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

set part $::env(SDC_OUT).part
set channel [open $part w]
puts $channel [join $lines \n]
close $channel
file rename -force $part $::env(SDC_OUT)
puts "standalone_sdc: wrote $::env(SDC_OUT) with [llength $::standalone::calls] constraints and [dict size $latency] reference registers"
