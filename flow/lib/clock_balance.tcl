# Delay early branches of a built clock tree
#
# The tree builder balances the branches behind leaf clock gates coarsely, so that whole gated groups
# of registers can arrive well ahead of the rest. Each clock gate whose registers arrive on average
# more than the limit ahead of the mean register arrival gets buffers at its clock input, and then
# each leaf net so early gets a buffer ahead of its registers, until they lie within the limit or the
# number of rounds runs out. Arrivals are the slow corner's late arrivals on estimated parasitics.

proc clock_register_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# The clock gate that feeds a register clock pin, or an empty string
proc clock_gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set instance [$driver instance]
    if {[string match ICG* [get_property $instance ref_name]]} {
      return [get_full_name $instance]
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $instance -filter "direction == input"]]
    if {[llength $net] != 1} {
      return ""
    }
  }
  return ""
}

# Mean late arrival of the pins, in ps
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# The new buffer's output net is a clock net, routed on the clock layers
proc mark_clock_buffer {buffer} {
  set inst [sta::sta_to_db_inst $buffer]
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "clock balance: buffer [$inst getName] drives no net"
  }
  $net setSigType CLOCK
  return [$net getName]
}

proc balance_clock_branches {limit gate_buffer leaf_buffer rounds} {
  set registers [clock_register_pins]
  if {![llength $registers]} {
    error "clock balance: no register clock pins"
  }
  set gates {}
  foreach pin $registers {
    set gate [clock_gate_of $pin]
    if {$gate ne ""} {
      dict lappend gates $gate $pin
    }
  }
  set added 0
  foreach stage {gate leaf} {
    for {set round 1} {$round <= $rounds} {incr round} {
      set mean [mean_arrival $registers]
      if {$stage eq "gate"} {
        set groups $gates
      } else {
        set groups {}
        foreach pin $registers {
          dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
      }
      set early 0
      dict for {name pins} $groups {
        set offset [expr {[mean_arrival $pins] - $mean}]
        if {$offset >= -$limit} {
          continue
        }
        incr early
        incr added
        set buffer_name clkdly_$added
        if {$stage eq "gate"} {
          set buffer [insert_buffer -buffer_cell $gate_buffer -load_pins [get_pins $name/CLK] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net]
        } else {
          set buffer [insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -buffer_name $buffer_name \
            -net_name ${buffer_name}_net]
        }
        # The names given are a prefix, to which the tool appends a number
        set buffer_name [get_full_name $buffer]
        set net [mark_clock_buffer $buffer]
        puts [format "clock balance: %s %s %d registers %.1f ps early, round %d, %s drives %s" \
          $stage $name [llength $pins] [expr {-$offset}] $round $buffer_name $net]
      }
      if {!$early} {
        break
      }
      estimate_parasitics -placement
    }
  }
  set mean [mean_arrival $registers]
  set worst 0.0
  foreach pin $registers {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  puts [format "clock balance: %d buffers added, mean register arrival %.1f ps, worst register %.1f ps from it" \
    $added $mean $worst]
}
