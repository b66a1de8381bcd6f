source [file dirname [info script]]/settings_800.tcl

# FLOORPLAN
# The 800 MHz grade's outline
set core_size {83.160 167.400}
