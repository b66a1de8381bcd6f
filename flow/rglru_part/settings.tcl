set design rglru_part
set macro_masters {fakeram_256x128 fakeram7_256x32}
set block_lefs {}
set block_views {}

# FLOORPLAN
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set target_utilization 0.56
set aspect_ratio 2.0              ;# height over width
set placement_growth 0.04         ;# scan_en tree and repair buffers, share of cell area
set core_margin 1.08              ;# die edge to core, four rows
set core_size {}                  ;# {width height} once the outline is frozen

# MACROS
set state_macro fakeram_256x128
set decay_macro fakeram7_256x32
set macro_halo 2.0

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_layer(north) M5
set pin_size {0.024 0.288}          ;# width, depth into the die

# POWER GRID
set supply_pin_layer M6
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# SCAN
set scan_chains 24
set scan_exclude {}
set lockup_cell DLLx1_ASAP7_75t_L
set sync_first_stage {*meta*}

# SPARE CELLS
set spare_reach 25.0                 ;# um, from any row to the nearest cluster
set spare_cluster {SDFHx1 2 DLLx1 1 INVx1 4 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO32x1 1 XOR2x1 1}
set spare_rich_region {}
set spare_rich_totals {}

# PLACEMENT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set placement_density 0.62

# CLOCK TREE
set timing_corners {slow fast}      ;# setup at slow, hold at fast
set clock_port clk
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_leaf_fanout 40            ;# keeps the routed clock slew under 60 ps at typical
set clock_leaf_diameter 40          ;# um
set macro_clock_buffer BUFx12_ASAP7_75t_L   ;# a macro clock pin is 25 fF
set macro_clock_advance 40          ;# ps, macro clock pins ahead of their drivers
set macro_clock_delay 60            ;# ps, buffer, wire and pin load, slow corner, first guess
set macro_clock_reach 60            ;# um, from the macro clock pin to the tree net it hangs on

# REPAIR AFTER THE TREE
set setup_margin 0                  ;# ps
set hold_margin 5                   ;# ps
set hold_buffer_percent 10         ;# cap on hold buffers, share of instances
set hold_delay_cells {HB*xp67_ASAP7_75t_L} ;# hold repair only

# GLOBAL ROUTE
set clock_routing_layers M4-M6
set routing_adjustment 0.25
set setup_slack_to_route -30        ;# ps, least setup slack at which detailed routing starts

# DETAILED ROUTE
set route_effort_iterations 64

# FILL
# Each threshold voltage needs its own fillers, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
