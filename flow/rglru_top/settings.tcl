set design rglru_top
set macro_masters {fakeram7_256x256}
set block_lefs [list $::env(PART_ABSTRACT)/rglru_part.lef]
set block_views [list $::env(PART_ABSTRACT)/rglru_part_%s.lib]

# FLOORPLAN
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set target_utilization 0.56         ;# over the band
set placement_growth 0.04           ;# scan_en tree and repair buffers, share of cell area
set core_margin 1.08
set core_size {}                    ;# {width height} once the outline is frozen

# PARTITIONS
set partition_master rglru_part
set partition_channel 10.0          ;# at most 10
set partition_halo 1.08             ;# no rows beside or above a partition

# RING MACROS
set ring_macro fakeram7_256x256
set ring_pair_gap 4.0               ;# between the backs of two pairs
set ring_channel_utilization 0.6    ;# pair registers between the facing macros
set ring_channel_min 10.0
set west_logic_width 40.0           ;# under the AHB and TAP pins, west of the ring
set macro_halo 2.0

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_layer(north) M5
set pin_layer(west) M4
set pin_layer(east) M4
set pin_size {0.024 0.288}          ;# width, depth into the die

# POWER GRID
set rail_width 0.018
# A rail reaches M5 through one cut at each level, so the band's straps take the
# partition's 2.7 um pitch. At 5.4 um a row of a ring channel could meet a single VSS strap.
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.2 pitch 10.8 offset 2.0}
set supply_volts 0.70               ;# typical corner, where the analysis prices power
set bump_pitch 50.0
set bump_pad 16.0                   ;# landing pad on M9
set mesh_width 1.6                  ;# M8 and M9 straps
set mesh_spacing 3.4                ;# VDD and VSS alternate every 5 um
set mesh_pitch 10.0                 ;# five pairs a bump pitch
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# SCAN
set scan_chains 24
set scan_exclude {u_tap_ctrl.*}
set lockup_cell DLLx1_ASAP7_75t_L
set sync_first_stage {*meta* *stage[0]* *stage\[0\]*}
set chain_end_clock clk

# SPARE CELLS
set spare_reach 25.0                 ;# um, from any row to the nearest cluster
set spare_cluster {SDFHx1 2 DLLx1 1 INVx1 4 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO32x1 1 XOR2x1 1}
# The west end holds the AHB registers, the TAP, the BIST controller and the head of the
# scheduler, where functional changes have landed. Its clusters together carry a change of
# release 1.2's size (15 flops, 68 AO32 selects, two lockup latches).
set spare_rich_region {0 0 55 1000}    ;# um, x0 y0 x1 y1
set spare_rich_totals {SDFHx1 16 AO32x1 70 DLLx1 2 INVx1 4}

# PLACEMENT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set placement_density 0.62

# CLOCK TREE
set timing_corners {slow fast}      ;# setup at slow, hold at fast
set clock_port clk
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_leaf_fanout 40
set clock_leaf_diameter 40          ;# um
set clock_max_skew 30               ;# ps
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_advance 40          ;# ps, ring clock pins ahead of their drivers
set macro_clock_delay 60            ;# ps, buffer, wire and pin load, slow corner, first guess
set macro_clock_reach 120           ;# um, from the macro clock pin to the tree net it hangs on
set balanced_clocks {hclk}          ;# on the tester's waveform with clk
set root_delay_buffer BUFx4_ASAP7_75t_L

# REPAIR AFTER THE TREE
set setup_margin 0                  ;# ps
set hold_margin 5                   ;# ps, aimed at by the ends that miss it
set eco_hold_margin 10              ;# ps, on the routed wires
set input_hold_margin 6             ;# ps, more on the input ports
set hold_delay_cells {HB*xp67_ASAP7_75t_L} ;# hold repair only
set hold_input_ports {
  clk {op_valid op_seq* op_chan* op_first op_last op_clear op_x* op_gr* op_gi* kv_valid kv_cmd* kv_data* scan_in*}
  hclk {hsel haddr* htrans* hwrite hsize* hready hwdata*}
  tck {tms tdi}
}
set hold_uncertainty 10             ;# ps, as in the constraints
set crossing_hold_margin 10         ;# ps, more on the tester-waveform crossings
set hold_buffer_percent 10          ;# cap on hold buffers, share of instances
set parked_ports {scan_en test_mode} ;# held at 0 for setup repair
set tester_reset_ports {rst_n hresetn} ;# hold timed as in the test modes
set tester_waveform_clocks {clk hclk}  ;# crossings timed for hold as in the test modes

# GLOBAL ROUTE
set clock_routing_layers M4-M7
set routing_adjustment 0.25
set layer_adjustments {M6 0.15}    ;# horizontal over the ring macros, under the M7 straps
set setup_slack_to_route -30        ;# ps, least setup slack at which detailed routing starts
set slew_margin 10                  ;# percent, on routed wires
set cap_margin 10                   ;# percent, on routed wires

# DETAILED ROUTE
set route_effort_iterations 64

# FILL
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
