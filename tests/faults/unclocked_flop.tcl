# Deliberate test bug: cuts the clock of one partition flop on the placed database and runs
# the placement gate on it, which must stop with an unclocked register pin.
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/rglru_part/settings.tcl
read_libraries slow
read_db $::env(DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    puts "clock cut at [$inst getName]"
    break
  }
}
check_timing_setup
