# Top-level placement fixes

# Put each partition's root gate in the spine beside the partition's clock pin
set block [ord::get_db_block]
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set gap [expr {int(1.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set pin [[$block findInst $part] findITerm clk]
  set gate [[driver_iterm [$pin getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "place: $part/clk is driven by [$gate getName], not a clock gate"
  }
  set box [$pin getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] < $die_center} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - [[$gate getMaster] getWidth]}]
  }
  $gate setLocation $x $y
  puts "place: [$gate getName] beside $part/clk"
}

# Give each partition data input a driver of its own beside its pin wherever its net has other loads
# or its driver stands further than part_input_reach from the pin. The partitions' views hold every
# data input to a 150 ps edge (flow/lib/model.tcl). In the ninth routing one INVx3 in u_core drove each
# bit of the table's write data to two partitions on both sides of the spine and to a repeater, and the
# routed nets reached the partition pins at up to 209.6 ps at SS, where placement had estimated them
# under 89 ps. With only shared nets isolated, global routing still read 109.8 ps at u_part0/tbl_wdata[36],
# driven alone by a BUFx2 39 um away, which global placement's timing repair had put there. Beside its
# pin, a buffer's wire to the pin stays a few micrometres whatever the router does with the rest of the
# net, which is held to the top's own edge limit.
set part_input_buffer BUFx4f_ASAP7_75t_R
set part_input_offset 2.0
set part_input_reach 15.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set part_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hardened} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    lassign [$iterm getAvgXY] found x y
    set reach 0.0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] found driver_x driver_y
        set reach [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      }
    }
    if {$loads < 2 && $reach <= $part_input_reach} {
      continue
    }
    # Step out of the partition across its nearest edge
    set edges [list [list [expr {$x - [$box xMin]}] -1 0] [list [expr {[$box xMax] - $x}] 1 0] \
      [list [expr {$y - [$box yMin]}] 0 -1] [list [expr {[$box yMax] - $y}] 0 1]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance step_x step_y
    set location [list [expr {double($x) / $dbu + $step_x * $part_input_offset}] \
      [expr {double($y) / $dbu + $step_y * $part_input_offset}]]
    lappend part_inputs [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $location]
  }
}
foreach entry $part_inputs {
  lassign $entry pin location
  insert_buffer -buffer_cell $part_input_buffer -load_pins $pin -location $location -buffer_name part_in_ \
    -net_name part_in_net_
}
puts "place: [llength $part_inputs] partition inputs on shared or long nets given a $part_input_buffer beside the pin"
