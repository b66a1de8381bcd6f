source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/rglru_top/settings.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP GRID
# VDD and VSS bumps alternate on a square grid, one bump at the centre of each pitch
# square that tiles the die. M8 and M9 carry nothing but power, so their straps
# alternate VDD and VSS every few microns over the whole die, and one pair is centred on
# each bump row and column, so that every bump lands on a strap of its own net.
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set columns [expr {round($die_width / $bump_pitch)}]
set rows [expr {round($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set pair_offset [expr {($mesh_width + $mesh_spacing) / 2}]
set mesh_offset_x [expr {fmod($bump_x0 - $core_llx - $pair_offset, $mesh_pitch)}]
set mesh_offset_y [expr {fmod($bump_y0 - $core_lly - $pair_offset, $mesh_pitch)}]

# CORE GRID
# Rails, M5 and M6 serve the band's cells and stop at the partitions, whose own grid ends on
# M6. The M7 straps cross everything and land on the partitions' M6 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[dict_options $m7_strap]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRIDS
define_pdn_grid -name ring -voltage_domains CORE -macro -cells $ring_macro -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid ring -layers {M4 M5}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# FEED POINTS
# Points every 2 um along each bump's own M9 strap, across its landing pad, in the
# analysis tool's source format (x, y, size, volts). VDD bumps sit where the row and
# column indices add up to an even number. The grid puts VDD on the east strap of a pair.
foreach net {VDD VSS} {
  set sources($net) [open $::env(FLOORPLAN_DIR)/bumps_$net.loc w]
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$bump_x0 + $column * $bump_pitch + ($net eq "VDD" ? $pair_offset : -$pair_offset)}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    for {set step [expr {-$bump_pad / 2}]} {$step <= $bump_pad / 2} {set step [expr {$step + 2.0}]} {
      puts $sources($net) [format "%.3f, %.3f, 1, %s" $x [expr {$y + $step}] [expr {$net eq "VDD" ? $supply_volts : 0}]]
    }
  }
}
foreach net {VDD VSS} {
  close $sources($net)
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
