# Deliberate test bug: reads a damaged DEF, such as one that tests/faults/spares.py writes,
# and saves it as a database and a netlist for the checks that read those.
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_libraries slow
read_lefs
read_def $::env(DEF)
write_db $::env(DB)
write_verilog $::env(NETLIST)
