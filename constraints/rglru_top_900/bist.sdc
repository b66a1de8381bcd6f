set clk_period 1111
set hclk_period 2500
set tck_period 20000
set tester_clocks 0
set here [file dirname [info script]]/../rglru_top
source $here/clocks.sdc

# MODE
# BIST is started from the TAP with test_mode low.
set_case_analysis 0 [get_ports test_mode]
# Scan shifting is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
source $here/drive.sdc
source /opt/signoff/sdc.tcl
source $here/ports_west.sdc
source $here/ports_east.sdc
source $here/ports_ahb.sdc
source $here/ports_tap.sdc
source $here/ports_scan.sdc

# EXCEPTIONS
source $here/resets.sdc
source $here/crossings.sdc
