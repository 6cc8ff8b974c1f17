source [file join [file dirname [info script]] .. common.tcl]

read_lef $tech_lef
set extra_lefs [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]
foreach lef [concat $cell_lefs $sram_lefs $extra_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# the grid's straps hide the cells, so they are left out of the picture only
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
  }
}
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}] $::env(PICTURE_PNG)
