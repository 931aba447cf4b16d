# Global routing stage

source flow/lib/common.tcl
source flow/$block/route.tcl
open_stage 4_cts {slow fast}
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-[lindex [split $signal_layers -] 1] $route_adjustment
global_route -congestion_report_file $block_dir/5_1_grt.congestion.rpt -verbose \
  {*}[congestion_args]

# Repair with wire parasitics from the routes
estimate_parasitics -global_routing
# route_repair lists the repairs that the block runs here, all three unless it says otherwise
if {![info exists route_repair]} {
  set route_repair {design setup hold}
}
if {[llength $route_repair]} {
  global_route -start_incremental
  if {"design" in $route_repair} {
    repair_design -slew_margin [expr {[info exists slew_margin] ? $slew_margin : 0}]
  }
  if {"setup" in $route_repair} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
  }
  if {"hold" in $route_repair} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $block_dir/5_1_grt.congestion_incremental.rpt \
    {*}[congestion_args]
  estimate_parasitics -global_routing
}

connect_supplies
report_design_area
report_stage_timing 5_1_grt
report_worst_slack -min
save_stage 5_1_grt
