source [file dirname [info script]]/settings_800.tcl

# FLOORPLAN
# The 800 MHz grade's outline
set core_size {374.760 293.760}

# PLACEMENT
# Timing repair sized data-path inverters into clock inverters (CKINVDC) in the first
# layout of the grade. Those are kept for clock nets.
lappend dont_use *CKINVDC*_ASAP7*
