source [file dirname [info script]]/settings_800.tcl

# FLOORPLAN
# The 800 MHz grade's outline
set core_size {374.760 293.760}
