set clk_period 1111
set here [file dirname [info script]]/../rglru_part
source $here/clocks.sdc

# MODE
# The test logic is parked in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan shifting is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
source $here/drive.sdc
source /opt/signoff/sdc.tcl
source $here/ports_core.sdc
source $here/ports_bist.sdc
source $here/ports_scan.sdc
