# CORE RESET
# hresetn is an AHB-Lite input (ports_ahb.sdc).
if {$tester_clocks} {
  # The synchronizer is bypassed under test_mode and the tester drives the pin
  # on its own waveform, so it is timed like any other input.
  set_input_delay {*}[at_mean_arrival clk] -max [expr {$clk_period / 2.0}] [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
} else {
  # rst_n is asserted asynchronously and only reaches the first stage of its
  # synchronizer. The zero input delay only names its clock, and the wire is
  # bounded to one core period.
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  # Hold is meaningless for an asynchronous pin.
  set_false_path -hold -from [get_ports rst_n]
}

# TAP RESET
# trst_n clears the TAP controller and instruction register asynchronously in
# every mode. Bound it to half the tck period, the same as the other TAP pins.
set_input_delay {*}[at_mean_arrival tck] 0 [get_ports trst_n]
set_max_delay [expr {$tck_period / 2.0}] -ignore_clock_latency -from [get_ports trst_n]
# Hold is meaningless for an asynchronous pin.
set_false_path -hold -from [get_ports trst_n]
