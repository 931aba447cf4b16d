# Hold repair after routing by delay cells
#
# The threshold swaps of the repair stage (flow/lib/eco.tcl) cannot add delay where a path is short by
# more than a swap gives. This stage puts delay cells ahead of the endpoints that still miss hold on
# the extracted routes, legalizes only the new cells, destroys the wires of the nets whose pins
# changed, and routes those nets again, leaving every other cell and wire where it was.

source flow/lib/common.tcl
source flow/$block/route.tcl
open_stage 5_3_eco {slow fast}
set ::clock_tree_built 1
read_constraints func

source flow/lib/eco_lib.tcl
set block_db [ord::get_db_block]

# Parasitics of the repaired database, from a session of their own
eco_parasitics 5_3_eco 5_4_hold
eco_summary "before the delay cells"

# Delay cells and the least delay that each adds at the fast corner with a small load (ps), from the
# kit's FF Liberty: the first entry of each cell's rise table
set delay_cells {
  HB1xp67_ASAP7_75t_R 11.5
  HB2xp67_ASAP7_75t_R 18.1
  HB3xp67_ASAP7_75t_R 25.5
  HB4xp67_ASAP7_75t_R 33.8
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

# The cells that add at least the given delay: the smallest single cell, or a chain of the largest
proc delay_chain {needed} {
  global delay_cells
  set chain {}
  set largest [lindex $delay_cells end-1]
  set largest_delay [lindex $delay_cells end]
  while {$needed > $largest_delay} {
    lappend chain $largest
    set needed [expr {$needed - $largest_delay}]
  }
  foreach {cell delay} $delay_cells {
    if {$delay >= $needed} {
      lappend chain $cell
      break
    }
  }
  return $chain
}

# Endpoints with less hold slack than the margin (ps), with the setup slack at the same pin
set margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 10.0}]
set endpoints [all_registers -data_pins]
foreach cell [get_cells -filter "ref_name =~ fake* || ref_name == pcl_part"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    lappend endpoints $pin
  }
}
set unique {}
foreach pin $endpoints {
  # Clock pins, such as a partition's, take no delay cell
  if {[llength [get_property $pin clocks]]} {
    continue
  }
  dict set unique [get_full_name $pin] $pin
}
set records {}
dict for {name pin} $unique {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $margin} {
    continue
  }
  lappend records [list $name $hold [get_property $pin slack_max] $pin]
}
set records [lsort -real -index 1 $records]
puts "eco_hold: [llength $records] endpoints under $margin ps of hold"

# Insert the chain ahead of each endpoint whose setup slack covers three times the added delay and the
# setup margin: the delay cells are 2.0 to 2.3 times slower at the slow corner than at the fast one
global_route -start_incremental
set inserted 0
set skipped 0
set new_insts {}
set new_ids {}
foreach record $records {
  lassign $record name hold setup load
  set needed [expr {$margin - $hold}]
  set chain [delay_chain $needed]
  set added 0.0
  foreach cell $chain {
    set added [expr {$added + [dict get $delay_cells $cell]}]
  }
  if {$setup eq "" || $setup < 3 * $added + $setup_margin} {
    puts [format "eco_hold: %s left: hold %.1f ps, setup %s ps" $name $hold $setup]
    incr skipped
    continue
  }
  # The first cell goes ahead of the endpoint, each further one ahead of the cell before it
  foreach cell $chain {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name eco_hold_ -net_name eco_hold_net_]
    set db_inst [sta::sta_to_db_inst $buffer]
    lappend new_insts $db_inst
    dict set new_ids [$db_inst getId] 1
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    incr inserted
  }
  puts [format "eco_hold: %s hold %.1f ps, setup %.1f ps: %s" $name $hold $setup [join $chain " "]]
}
puts "eco_hold: $inserted delay cells ahead of [expr {[llength $records] - $skipped}] endpoints, $skipped left"

# Only the new cells move: fillers out, every other cell locked, legalize, fillers back in
remove_fillers
set locked {}
foreach inst [$block_db getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_ids [$inst getId]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of the nets whose pins changed: every net on a new cell, which includes the
# driver's net and the endpoint's
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getId] $net
    }
  }
}
set destroyed 0
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_hold: wires of $destroyed nets destroyed"
global_route -end_incremental {*}[congestion_args]

set fill_masters {}
foreach vt $vts {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fill_masters
check_placement -verbose
connect_supplies
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $block_dir/5_4_hold.drc.rpt -verbose 1
check_antennas -report_file $block_dir/5_4_hold.antenna.rpt
save_stage 5_4_hold
