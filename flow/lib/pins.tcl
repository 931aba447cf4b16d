# Pin placement

array set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
array set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}

# Expand port patterns in the given order, buses bit by bit from bit 0
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        lappend found [list $base $bit $name]
      } else {
        lappend found [list $name -1 $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
      if {[lindex $entry 2] ni $names} {
        lappend names [lindex $entry 2]
      }
    }
  }
  return $names
}

# Place ports in order along one die edge between two coordinates (um), dealing them over the layers
# in turn, each pin on a track of its layer
proc place_edge_pins {names side from to layers} {
  global track_offset track_pitch
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $names]
  if {$count == 0} {
    error "pins: no ports for the $side edge"
  }
  set layer_count [llength $layers]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % $layer_count}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    set offset $track_offset($layer)
    set pitch $track_pitch($layer)
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set width [expr {2 * $pitch}]
    switch $side {
      west {
        set location [list [expr {[$die xMin] / double($dbu)}] $along]
        set size [list $width [expr {$pitch / 2}]]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu)}] $along]
        set size [list $width [expr {$pitch / 2}]]
      }
      south {
        set location [list $along [expr {[$die yMin] / double($dbu)}]]
        set size [list [expr {$pitch / 2}] $width]
      }
      north {
        set location [list $along [expr {[$die yMax] / double($dbu)}]]
        set size [list [expr {$pitch / 2}] $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  if {$step < 2 * $track_pitch([lindex $layers 0]) / $layer_count} {
    puts "pins: warning, $count pins on the $side edge are closer than two tracks a layer"
  }
  puts "pins: $count on the $side edge from $from to $to um on $layers"
}
