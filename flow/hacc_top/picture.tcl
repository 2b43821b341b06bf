# Picture of the placed top, from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $::env(SLICE_VIEWS)/hacc_slice.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def placed.def

# The supply mesh would cover the cells, so the picture leaves it out.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

# um per pixel and the file, both settable for the small copy in runs/
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "placed.png"}]
save_image -resolution $resolution -display_option {{Shape Types/Pins} false} $picture
