source [file dirname [info script]]/settings_800.tcl

# FLOORPLAN
# The 800 MHz grade's outline
set core_size {374.760 293.760}

# POWER GRID
# The grade's top keeps the grid with which it was signed off.
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

# PLACEMENT
# Timing repair sized data-path inverters into clock inverters (CKINVDC) in the first
# layout of the grade. Those are kept for clock nets.
lappend dont_use *CKINVDC*_ASAP7*
