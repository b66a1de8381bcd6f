set clk_period 1111
set here [file dirname [info script]]/../rglru_part
source $here/clocks.sdc

# MODE
# The layout leaves scan_en and test_mode free, so that the chains get hold
# repair at the functional clock. The sign-off modes fix both.

# BOUNDARY
source $here/drive.sdc
source /opt/signoff/sdc.tcl
source $here/ports_core.sdc
source $here/ports_bist.sdc
source $here/ports_scan.sdc
