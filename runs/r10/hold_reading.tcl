# Layout record R10: the engine's clock-tree stage as REL13 ran it, up to the end of setup repair, read at FF before
# hold repair. Run from the project's root with the layout tool:
#   BUILD_DIR=build/psel_engine OUT=<folder> <layout tool> -threads 8 -no_init -exit runs/r10/hold_reading.tcl
# It writes OUT/pre_hold.odb and OUT/hold_endpoints.tsv: start, its cell, end, its cell and the hold slack (ps) at FF
# of every endpoint under the repair's margin of 10 ps. The flow's scripts of REL13 (c889672) give REL13's reading.
source [file join [pwd] flow common.tcl]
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
repair_timing -setup
write_db $::env(OUT)/pre_hold.odb
set channel [open $::env(OUT)/hold_endpoints.tsv w]
set paths [find_timing_paths -path_delay min -corner FF -slack_max 10 -group_path_count 200000 -endpoint_path_count 1]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_cell ""
    set end_cell ""
    catch { set start_cell [get_property [get_cells -of_objects $start] ref_name] }
    catch { set end_cell [get_property [get_cells -of_objects $end] ref_name] }
    puts $channel "[get_full_name $start]\t$start_cell\t[get_full_name $end]\t$end_cell\t[get_property $path slack]"
}
close $channel
puts "hold reading: [llength $paths] endpoints under the margin of 10 ps at FF"
