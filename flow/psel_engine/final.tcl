source [file join [file dirname [info script]] .. common.tcl]

read_db $build_dir/eco.odb
check_placement

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# GDS from the cells' layouts, with the SRAMs left empty because the kit has no layout of them
set lefs [concat [list $tech_lef] $cell_lefs $sram_lefs]
exec python3 [file join $flow_dir scripts merge_gds.py] $build_dir/final.def $build_dir/final.gds \
    --lyt $platform_dir/KLayout/asap7.lyt {*}[concat {*}[lmap lef $lefs { list --lef $lef }]] \
    {*}[concat {*}[lmap gds $cell_gds { list --gds $gds }]] --allow-empty {^fakeram} --pins-to-drawing >@ stdout 2>@ stderr

# the top merges this GDS into each of its engines
file mkdir $build_dir/views
file copy -force $build_dir/final.gds $build_dir/views/psel_engine.gds
