# Abstract and netlists of a routed level

read_db $::env(HANDOFF_DB)

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)

write_abstract_lef -bloat_occupied_layers $folder/$level.lef

source $::env(HANDOFF_PHYSICAL_CELLS)
write_verilog -remove_cells $physical $folder/$level.v
write_verilog $folder/${level}_physical.v
