# Timing of a placed block in one mode

source flow/lib/common.tcl
set stage $::env(STAGE)
open_stage $stage slow
read_constraints $::env(MODE) 0
estimate_parasitics -placement
check_setup -verbose
report_stage_timing $stage.$::env(MODE)
