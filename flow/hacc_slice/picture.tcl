# Picture of hacc_slice from its DEF

read_lef $::env(SLICE_TECH_LEF)
foreach lef $::env(SLICE_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_DEF)

# um per pixel, settable for the small copy in runs/
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.05}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Instances/Physical/Endcap false} \
  $::env(SLICE_PICTURE)
