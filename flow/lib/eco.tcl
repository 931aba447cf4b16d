# Post-route repair stage
#
# Setup and hold are repaired on parasitics extracted from the detailed routes by swapping cells to
# another threshold voltage of the same footprint, so that every placement and every route stands.
# A repair that would add or move cells, and so route again, is left to the earlier stages.

source flow/lib/common.tcl
source flow/$block/route.tcl
open_stage 5_2_route {slow fast}
source flow/lib/eco_lib.tcl

# Read the parasitics ahead of the constraints, as the final stage and sign-off do. The port delays
# refer to the register nearest the mean clock arrival as timed when the constraints are read, and
# without parasitics that was a register 70 ps later than with them.
eco_parasitics 5_2_route 5_3_eco
set ::clock_tree_built 1
read_constraints func
eco_summary "before repair"

# The same cell at the next faster (step 1) or slower (step -1) threshold voltage, or nothing
set eco_vts {R L SL}
# The scan flops are kept from the resizer (SDF* in the platform's dont_use list). A block may let this
# stage swap their threshold voltage, which keeps the cell's function and footprint.
if {[file exists flow/$block/eco.tcl]} {
  source flow/$block/eco.tcl
}
# Defaults of the settings that the block's file may give: no threshold swaps of registers, a setup
# margin of 5 ps, and no swaps of a register that ends a path under the setup margin
if {![info exists eco_register_vts]} {
  set eco_register_vts 0
}
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 5
}
if {![info exists eco_setup_endpoints]} {
  set eco_setup_endpoints 0
}
proc vt_variant {master step} {
  global eco_vts dont_use_cells eco_register_vts
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $eco_vts $vt] + $step}]
  if {$index < 0 || $index >= [llength $eco_vts]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $eco_vts $index]
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name] && ![string match HB* $name] &&
        !($eco_register_vts && [string match SDF* $name])} {
      return ""
    }
  }
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}

# The variant's Liberty cell from the library of the cell's own corner. With several corners loaded,
# a cell from another corner's library gave nonsense delays (setup read -10.6 ns after the swaps).
proc variant_cell {cell name} {
  set current [get_full_name [get_lib_cells -of_objects $cell]]
  if {![regexp {_(SS|TT|FF)_} $current -> tag]} {
    error "eco: no corner in the library of [get_full_name $cell] ($current)"
  }
  foreach lib_cell [get_lib_cells */$name] {
    if {[string match "*_${tag}_*" [get_full_name $lib_cell]]} {
      return $lib_cell
    }
  }
  error "eco: no $name in a $tag library"
}

# Buffers, inverters and gates of the clock trees, found from the clock ports. A path's pins include
# its clock's, and swapping the tree's cells moved the clocks that the tree stage had balanced.
set clock_ports {}
foreach port {clk pclk tck} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend clock_ports [$bterm getNet]
  }
}
set clock_trees [clock_walk $clock_ports]
set clock_cells [dict get $clock_trees cells]
puts "eco: [dict size $clock_cells] clock tree cells are left alone"

# A block that sets eco_clock_slew_limit (ps at the slow corner) gets a faster threshold voltage on
# each leaf driver whose registers see a slower clock edge, up to two steps. Sign-off holds register
# clock pins to 60 ps at the typical corner, about 1.32 times less than at the slow one, and the tree
# stage sizes leaves on estimated wires: a partition leaf whose 20 registers spread 63 um gave 64 ps at
# its far end on the extracted routes.
proc leaf_register_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[regexp {^(SDF|DFF|DHL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

if {[info exists eco_clock_slew_limit]} {
  set clock_slew_swaps 0
  foreach leaf [dict get $clock_trees leaves] {
    set net [get_nets -quiet [$leaf getName]]
    if {$net eq ""} {
      error "eco: leaf net [$leaf getName] not found in timing"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set cell [get_cells -of_objects $drivers]
    for {set step 0} {$step < 2} {incr step} {
      set slew [leaf_register_slew $net]
      set variant [vt_variant [get_property $cell ref_name] 1]
      if {$slew <= $eco_clock_slew_limit || $variant eq ""} {
        break
      }
      puts [format "eco: leaf %s at %.1f ps, %s to %s" [get_full_name $net] $slew [get_property $cell ref_name] $variant]
      replace_cell $cell [variant_cell $cell $variant]
      incr clock_slew_swaps
    }
    set slew [leaf_register_slew $net]
    if {$slew > $eco_clock_slew_limit} {
      puts [format "eco: leaf %s still at %.1f ps" [get_full_name $net] $slew]
    }
  }
  puts "eco: $clock_slew_swaps clock leaf swaps for slew"
}

# Cells that drive a pin of a path, launching register included, clock trees, macros and partitions
# left out. An output port ends a path with an output pin that no cell owns.
proc path_cells {path_end} {
  global clock_cells
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]
        || [get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[dict exists $clock_cells [get_full_name $cell]]} {
      continue
    }
    if {[vt_variant [get_property $cell ref_name] 1] ne "" || [vt_variant [get_property $cell ref_name] -1] ne ""} {
      lappend cells $cell
    }
  }
  return $cells
}

# Slack in ps of the worst pin of a cell, or of its outputs only
proc worst_cell_slack {cell min_max {filter ""}} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell {*}[expr {$filter eq "" ? {} : [list -filter $filter]}]] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc output_slack {cell min_max} {
  return [worst_cell_slack $cell $min_max "direction == output"]
}

# Swap a cell to a variant unless its outputs' slack of the other check is or ends under the guard,
# and say whether the swap stands
proc guarded_swap {cell variant other guard} {
  set master [get_property $cell ref_name]
  if {$variant eq "" || [output_slack $cell $other] < $guard} {
    return 0
  }
  replace_cell $cell [variant_cell $cell $variant]
  if {[output_slack $cell $other] < $guard} {
    replace_cell $cell [variant_cell $cell $master]
    return 0
  }
  return 1
}

# Give each failing endpoint's register the threshold voltage with the most slack of the check (hold
# for min, setup for max), keeping the other check's slack above the guard
proc endpoint_repair {records margin guard {check min}} {
  set other [expr {$check eq "min" ? "max" : "min"}]
  set swaps 0
  foreach record $records {
    lassign $record slack pin
    if {$slack >= $margin || [get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[vt_variant $master 1] eq "" && [vt_variant $master -1] eq ""} {
      continue
    }
    set best $master
    set best_slack [get_property $pin slack_$check]
    foreach step {1 -1 2 -2} {
      set variant [vt_variant $master [expr {$step > 0 ? 1 : -1}]]
      if {abs($step) == 2 && $variant ne ""} {
        set variant [vt_variant $variant [expr {$step > 0 ? 1 : -1}]]
      }
      if {$variant eq ""} {
        continue
      }
      replace_cell $cell [variant_cell $cell $variant]
      set slack [get_property $pin slack_$check]
      if {$slack > $best_slack && [worst_cell_slack $cell $other] >= $guard} {
        set best $variant
        set best_slack $slack
      }
    }
    replace_cell $cell [variant_cell $cell $best]
    if {$best ne $master} {
      puts "eco: [get_full_name $cell] $master to $best"
      incr swaps
    }
  }
  return $swaps
}

# Swap the cells of failing paths one threshold step, keeping the other check's slack above its
# guard; a swap that leaves that slack under the guard is undone
proc vt_repair {check margin guard rounds} {
  set step [expr {$check eq "max" ? 1 : -1}]
  set other [expr {$check eq "max" ? "min" : "max"}]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    # Read the paths before any swap, which leaves them stale
    set records {}
    foreach end $ends {
      lappend records [list [sta::time_sta_ui [$end slack]] [[$end path] pin] [path_cells $end]]
    }
    set round_swaps 0
    set done {}
    foreach record $records {
      lassign $record slack pin cells
      if {$slack >= $margin} {
        continue
      }
      foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $done $name]} {
          continue
        }
        dict set done $name 1
        set master [get_property $cell ref_name]
        set variant [vt_variant $master $step]
        if {[guarded_swap $cell $variant $other $guard]} {
          puts "eco: [get_full_name $cell] $master to $variant"
          incr round_swaps
        }
      }
    }
    if {$check eq "min" || $::eco_setup_endpoints} {
      incr round_swaps [endpoint_repair $records $margin $guard $check]
    }
    incr swaps $round_swaps
    eco_summary "$check round $round, $round_swaps swaps"
    if {!$round_swaps} {
      break
    }
  }
  return $swaps
}

# Swap the drivers of nets over the slew limit to the next faster threshold voltage, which drives
# harder, keeping their hold slack above the guard
proc slew_repair {guard rounds} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] $driver
      }
    }
    set round_swaps 0
    dict for {name driver} $drivers {
      set cell [get_cells -of_objects $driver]
      if {[dict exists $::clock_cells [get_full_name $cell]]} {
        continue
      }
      set master [get_property $cell ref_name]
      set variant [vt_variant $master 1]
      if {[guarded_swap $cell $variant min $guard]} {
        puts "eco: [get_full_name $cell] $master to $variant for slew"
        incr round_swaps
      }
    }
    incr swaps $round_swaps
    puts "eco: slew round $round, $round_swaps swaps, [sta::max_slew_violation_count] pins over the limit"
    if {!$round_swaps} {
      break
    }
  }
  return $swaps
}

# Repair setup first, keeping the hold slack of each swapped cell above a guard, then hold, keeping
# setup above its guard. Sign-off read the partition's worst hold 4.4 ps below the flow's extraction,
# so hold aims 10 ps high. The guards are not the tree stage's margins, which at the top (25 and
# 40 ps) left the hold cells on the partitions' outputs untouched.
set eco_hold_margin 10
set eco_setup_guard 10
set eco_hold_guard 10
set eco_rounds 8
set setup_swaps [vt_repair max $eco_setup_margin $eco_hold_guard $eco_rounds]
set hold_swaps [vt_repair min $eco_hold_margin $eco_setup_guard $eco_rounds]
set slew_swaps [slew_repair $eco_hold_guard $eco_rounds]
puts "eco: $setup_swaps swaps for setup, $hold_swaps for hold, $slew_swaps for slew"

eco_summary "after repair"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $block_dir/5_3_eco.paths.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $block_dir/5_3_eco.paths.txt
save_stage 5_3_eco
