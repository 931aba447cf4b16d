# Balance of the top's registers against the partitions' registers
#
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival of the
# sign-off SDC helper), each register's arrival taken midway between its early and late latency. In
# the hierarchical reading that mean is the top's registers' alone, since the partitions are timing
# views; in the flat reading it is the die's, which the partitions' registers set (four copies of
# 7,219 against 3,327 at the top). The two readings agree on a port path only when the top's registers
# arrive with the partitions' on average. So the top's register trunk is delayed by a chain of
# buffers, and the partitions' mean is found from their clock pins at the top and from each
# partition's own insertion, which the partition's abstract stage measures at its clock pin's edge.
#
# The partition's views give its clock tree's shortest and longest paths only. The release's tree
# stage added their midpoint, 340.4 ps at SS, to the partition pins' late arrival and compared that with
# the top's registers' late arrival, where the partition's registers' mean late arrival is 361.0 ps at
# a step edge and 375.3 ps at a 40 ps edge: the top's registers came out 19 ps ahead of the die's mean,
# and the flat reading missed setup on m_axis_tready by 1.5 ps.

# The partition's mean insertion at SS against the edge at its clock pin: {{edge ps} {mean ps}} rows
proc read_partition_insertion {path} {
  set channel [open $path]
  set rows {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 2 || ![string is double [lindex $line 0]] || ![string is double [lindex $line 1]]} {
      close $channel
      error "register trunk: unparsed line in $path: $line"
    }
    lappend rows $line
  }
  close $channel
  if {[llength $rows] < 2} {
    error "register trunk: $path has [llength $rows] rows, two at least needed"
  }
  return [lsort -real -index 0 $rows]
}

# Linear in the edge between the table's rows; an edge outside them is an error, since the table is
# meant to span every edge that the top gives
proc partition_insertion {table edge} {
  foreach low [lrange $table 0 end-1] high [lrange $table 1 end] {
    lassign $low edge_low mean_low
    lassign $high edge_high mean_high
    if {$edge >= $edge_low && $edge <= $edge_high} {
      return [expr {$mean_low + ($mean_high - $mean_low) * ($edge - $edge_low) / ($edge_high - $edge_low)}]
    }
  }
  error [format "register trunk: a %.1f ps edge is outside the partition's insertion table" $edge]
}

# Arrival at a pin at one corner, midway between early and late, in ps
proc mid_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach clock [dict keys $found] {
    if {[dict exists $found $clock $corner]} {
      return [sta::time_sta_ui [dict get $found $clock $corner]]
    }
  }
  error "register trunk: no arrival at [get_full_name $pin] at corner $corner"
}

# {top mean, partitions' mean} at the slow corner, in ps
proc register_means {table} {
  set top [mean_clock_arrival clk slow]
  set sum 0.0
  set pins [get_pins {u_part0/clk u_part1/clk u_part2/clk u_part3/clk}]
  foreach pin $pins {
    set edge [get_property $pin slew_max]
    set sum [expr {$sum + [mid_arrival $pin slow] + [partition_insertion $table $edge]}]
  }
  return [list $top [expr {$sum / [llength $pins]}]]
}

# Moves the chain's stages one threshold voltage at a time, slower (toward RVT) while the top's
# registers are early and faster (toward SLVT) while they are late, and keeps the last move only if it
# brought the two means closer. A threshold voltage swap keeps the cell's footprint, so the routed
# top can be trimmed without routing again.
proc trim_register_chain {chain table label} {
  set vts {R L SL}
  lassign [register_means $table] top part
  set gap [expr {$part - $top}]
  puts [format "register trunk: %s: top registers at %.1f ps, partitions' registers at %.1f ps" $label $top $part]
  set moves 0
  while {1} {
    # Top early: the fastest stage goes one step slower; top late: the slowest stage one step faster
    set step [expr {$gap > 0 ? -1 : 1}]
    set chosen ""
    set chosen_index ""
    foreach inst $chain {
      if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt]} {
        error "register trunk: [$inst getName] is no ASAP7 standard cell"
      }
      set index [lsearch $vts $vt]
      set next [expr {$index + $step}]
      if {$next < 0 || $next >= [llength $vts]} {
        continue
      }
      if {$chosen eq "" || ($step > 0 && $index < $chosen_index) || ($step < 0 && $index > $chosen_index)} {
        set chosen $inst
        set chosen_index $index
        set chosen_master ${base}_ASAP7_75t_[lindex $vts $next]
        set chosen_old [[$inst getMaster] getName]
      }
    }
    if {$chosen eq ""} {
      break
    }
    $chosen swapMaster [[ord::get_db] findMaster $chosen_master]
    lassign [register_means $table] new_top new_part
    set new_gap [expr {$new_part - $new_top}]
    if {abs($new_gap) >= abs($gap)} {
      $chosen swapMaster [[ord::get_db] findMaster $chosen_old]
      break
    }
    set gap $new_gap
    set top $new_top
    set part $new_part
    incr moves
  }
  set masters {}
  foreach inst $chain {
    lappend masters [[$inst getMaster] getName]
  }
  puts [format "register trunk: %s: %d threshold voltage moves, top registers at %.1f ps, partitions' at %.1f ps, %.1f ps apart; chain %s" \
    $label $moves $top $part [expr {$top - $part}] [join $masters " "]]
  return $gap
}

# The chain's buffers, in order from the clock port
proc register_chain_cells {} {
  set block [ord::get_db_block]
  set chain {}
  for {set stage 0} {1} {incr stage} {
    set inst [$block findInst clk_register_delay_$stage]
    if {$inst eq "NULL"} {
      break
    }
    lappend chain $inst
  }
  if {![llength $chain]} {
    error "register trunk: no clk_register_delay_ buffers"
  }
  return $chain
}
