# Deliberate test bug: puts the partition's first spare flop on scan chain 0, ahead of the
# chain's second flop, and writes the database to OUT.
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/rglru_part/settings.tcl
read_libraries slow
read_db $::env(DB)
set block [ord::get_db_block]

# second flop of chain 0 in the placement's chain file
set chains [open $::env(CHAINS)]
while {[gets $chains line] >= 0} {
  if {[lrange $line 0 2] eq {0 1 flop}} {
    set flop [$block findInst [lindex $line 3]]
  }
}
close $chains
set load [$flop findITerm SI]
set link [$load getNet]

set spare [$block findInst spare_0_sdfh_0]
$spare setDoNotTouch 0
[$block findNet spare_0_low] setDoNotTouch 0
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $link
set spare_out [odb::dbNet_create $block spare_fault_link]
[$spare findITerm QN] connect $spare_out
$load disconnect
$load connect $spare_out
write_db $::env(OUT)
