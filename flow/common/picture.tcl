source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

read_lefs
read_def $::env(DEF)

# Supply nets hide the cells once placed, so they are drawn only on request.
set supply [expr {$::env(SUPPLY) eq "1"}]
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.08}]
# With CELLS set, wires and fill are left out, so that the cells show.
set wires [expr {!([info exists ::env(CELLS)] && $::env(CELLS) eq "1")}]
save_image -resolution $resolution \
  -display_option [list Nets/Power $supply] \
  -display_option [list Nets/Ground $supply] \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option [list Nets/Reset $wires] \
  -display_option [list Nets/Tie\ off $wires] \
  -display_option [list Instances/Physical/Fill\ cell $wires] \
  $::env(IMAGE)
