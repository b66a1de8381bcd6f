# The level's hand-off LEF, Liberty and LVS netlist read back in OpenROAD.
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set handoff $::env(HANDOFF)

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# The cells' Liberty is not read, so linking warns once for every cell (ORD-2011).
puts "HANDOFF READ BEGIN"
if {$design eq "rglru_top"} {
  read_lef $handoff/rglru_part/rglru_part.lef
}
read_lef $handoff/$design/$design.lef
foreach corner {slow typical fast} {
  read_liberty $handoff/$design/${design}_$corner.lib
}
read_verilog $handoff/$design/${design}_lvs.v
link_design $design
puts "HANDOFF READ END"

# PINS
# Every signal pin of the LEF must be a pin of each corner's model, and the other way round.
set master [[ord::get_db] findMaster $design]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
set failures 0
set file [open $::env(OUT) w]
foreach corner {slow typical fast} {
  # A bus stands in the model as the bus and as its bits, and only the bits are compared.
  set lib_pins [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] {
    set name [get_property $pin name]
    expr {[llength [get_lib_pins -quiet ${design}_$corner/$design/$name\[*\]]] ? [continue] : $name}
  }]]
  if {$lib_pins eq $lef_pins} {
    puts $file "$design $corner: [llength $lib_pins] pins, the same in the LEF and the Liberty"
  } else {
    puts $file "$design $corner: FAIL, [llength $lef_pins] LEF pins and [llength $lib_pins] Liberty pins differ"
    incr failures
  }
}
set instances [llength [[ord::get_db_block] getInsts]]
puts $file "$design: LVS netlist linked, $instances instances"
close $file
if {$failures} {
  error "pins differ between the LEF and the Liberty"
}
