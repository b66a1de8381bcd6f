source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/rglru_top/settings.tcl

read_libraries slow
read_db $::env(ROUTE_DIR)/11_eco_patch.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# DETAILED ROUTE OF THE CHANGED NETS
# Nets that kept their wires keep them. The new and rewired nets follow their guides.
detailed_route \
  -output_drc $::env(ROUTE_DIR)/12_eco_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_effort_iterations \
  -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
check_antennas

write_db $::env(ROUTE_DIR)/12_eco_route.odb
