source flow/common.tcl
source [file join $flow_dir psel_top settings.tcl]
read_db [file join $build_dir eco.odb]
check_placement

save_stage final
write_verilog [file join $build_dir final.v]

# GDS from the cells' layouts, with the engine's own GDS in each engine
set lefs [concat [list $tech_lef] $cell_lefs [list $engine_lef]]
exec python3 [file join $flow_dir scripts merge_gds.py] [file join $build_dir final.def] [file join $build_dir final.gds] \
    --lyt $platform_dir/KLayout/asap7.lyt {*}[concat {*}[lmap lef $lefs { list --lef $lef }]] \
    {*}[concat {*}[lmap gds $cell_gds { list --gds $gds }]] \
    --block-gds [file join $engine_views $engine_master.gds] >@ stdout 2>@ stderr
