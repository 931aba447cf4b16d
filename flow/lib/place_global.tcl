# Global placement stage

source flow/lib/common.tcl
open_stage 2_floorplan slow
read_constraints func
check_setup -verbose
set_dont_use $dont_use_cells

# Give each tie load its own tie cell, which placement then moves off any macro
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Put a buffer at every port
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
connect_supplies
report_stage_timing 3_1_global
save_stage 3_1_global
