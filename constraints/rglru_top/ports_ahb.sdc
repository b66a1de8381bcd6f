# AHB-LITE
if {$tester_clocks} {
  set ahb_budget [expr {$hclk_period / 2.0}]
} else {
  set ahb_budget 1125
}
# AHB-Lite releases hresetn on an hclk edge. The pin resets the fabric logic and
# forces hreadyout high with no synchronizer, so it keeps the bus budget and its
# hold check like the other inputs.
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata* hresetn}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set fabric_edge [at_mean_arrival hclk]

set_input_delay {*}$fabric_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs
