# Post-route repair stage
#
# Slew, hold and setup are repaired once more on parasitics extracted from the detailed routes, and
# only the nets whose cells were added, resized or moved are routed again. Unchanged cells are
# locked while the new ones are legalized.

source flow/lib/common.tcl
source flow/$block/route.tcl
open_stage 5_2_route {slow fast}
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-[lindex [split $signal_layers -] 1] $route_adjustment

# Parasitics of the routed database come from a session of their own (flow/lib/extract.tcl)
proc eco_parasitics {stage name} {
  global block_dir
  set spef $block_dir/$name.spef
  exec env STAGE=$stage SPEF=$spef openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_summary {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco: %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, %d slew and %d capacitance violations" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $slew $cap]
}

eco_parasitics 5_2_route 5_3_eco.before
eco_summary "before repair"

# Cells as they stand, to find what repair changes
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin [expr {[info exists slew_margin] ? $slew_margin : 0}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of every added, resized or moved cell lose their wires and are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $block_dir/5_3_eco.congestion.rpt

set fill_masters {}
foreach vt $vts {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fill_masters
check_placement -verbose
connect_supplies
detailed_route -output_drc $block_dir/5_3_eco.drc.rpt -verbose 1
check_antennas -report_file $block_dir/5_3_eco.antenna.rpt
save_stage 5_3_eco
