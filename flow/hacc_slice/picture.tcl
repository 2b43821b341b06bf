# Picture of the placed hacc_slice

read_lef $::env(SLICE_TECH_LEF)
foreach lef $::env(SLICE_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_DEF)

save_image -resolution 0.05 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Instances/Physical/Endcap false} \
  $::env(SLICE_PICTURE)
