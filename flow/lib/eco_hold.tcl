# Hold repair after routing by delay cells
#
# The threshold swaps of the repair stage (flow/lib/eco.tcl) cannot add delay where a path is short by
# more than a swap gives. This stage judges hold in every mode at the fast and typical corners as
# sign-off reads them, puts delay cells ahead of the endpoints that miss, legalizes only the new cells,
# destroys the wires of the nets whose pins changed, and routes those nets again, leaving every other
# cell and wire where it was. Nets whose routed edges are too slow get a copy of their driver in the
# same pass.

source flow/lib/common.tcl
source flow/lib/model.tcl
source flow/lib/stitch.tcl
source flow/$block/route.tcl
open_stage 5_3_eco {slow fast}
source flow/lib/eco_lib.tcl
set block_db [ord::get_db_block]

# Parasitics of the repaired database, from a session of their own, ahead of the constraints as in the
# repair stage
eco_parasitics 5_3_eco 5_4_hold
set ::clock_tree_built 1
read_constraints func
eco_summary "before the delay cells"

# Judge every mode, each mode and corner in a session of its own
set margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 10.0}]
if {[file exists flow/$block/hold.tcl]} {
  source flow/$block/hold.tcl
}
# An endpoint whose worst hold path starts at an input port may be held to a larger target, by a block
# setting (see flow/pcl_top/hold.tcl)
set port_allowance [expr {[info exists eco_hold_port_allowance] ? $eco_hold_port_allowance : 0.0}]
proc hold_from_input_port {pin} {
  set path [find_timing_paths -path_delay min -to $pin]
  return [expr {[llength $path] && [get_property [get_property $path startpoint] is_port]}]
}
set judged [mode_slacks 5_3_eco $block_dir/5_4_hold.spef {func shift capture bist}]
set records {}
set port_records 0
# In shift and capture the clock gates' test enable is held at 1, and OpenSTA passes no clock edge
# through such a gate, so the mode sessions leave the registers behind the gates untimed there, while
# sign-off times them. Their scan inputs are timed in no mode session: the flat reading of the eleventh
# routing missed hold by 9.4 ps at FF in shift on scan_in[26] into such a register, which this stage had
# not judged. An endpoint that no mode session timed for hold is judged by this session's reading, with
# the test pins free and the gates passing the clock.
set session_judged 0
foreach pin [repair_endpoints] {
  set name [get_full_name $pin]
  if {![dict exists $judged $name hold]} {
    set slack [finite_slack [get_property $pin slack_min]]
    if {$slack >= 1e6} {
      continue
    }
    dict set judged $name hold $slack
    dict set judged $name hold_reading "this session, test pins free"
    incr session_judged
  }
  if {[dict get $judged $name hold] >= $margin + $port_allowance} {
    continue
  }
  set target $margin
  if {$port_allowance > 0 && [hold_from_input_port $pin]} {
    set target [expr {$margin + $port_allowance}]
    incr port_records
  }
  if {[dict get $judged $name hold] >= $target} {
    continue
  }
  set setup [expr {[dict exists $judged $name setup] ? [dict get $judged $name setup] : 1e6}]
  lappend records [list $name [dict get $judged $name hold] $setup $pin [dict get $judged $name hold_reading] $target]
}
set records [lsort -real -index 1 $records]
puts "eco_hold: $session_judged endpoints timed for hold by no mode session, judged in this session"
puts "eco_hold: [llength $records] endpoints under $margin ps of hold in some mode, $port_records of them from input ports under [expr {$margin + $port_allowance}] ps"

# Delay cells from the least delay to the most
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]
set most_cells 4

# Grow a chain ahead of each endpoint, a cell at a time and each cell through the sizes, until its
# hold reaches the margin. Each step is measured in this session at both corners: the hold it gains
# is added to the worst mode's hold, and the setup it costs is taken from the worst mode's setup.
global_route -start_incremental
set inserted 0
set skipped 0
set new_insts {}
set new_ids {}
# A pin's slack, or 1e6 ps where nothing constrains it: a scan input behind a clock gate has no setup
# check in the repair session, whose constraints cut setup from the scan inputs
proc pin_slack {pin check} {
  return [finite_slack [get_property $pin $check]]
}
foreach record $records {
  lassign $record name hold setup pin reading target
  set hold_before [pin_slack $pin slack_min]
  set setup_before [pin_slack $pin slack_max]
  set chain {}
  set load $pin
  set met 0
  while {!$met} {
    set last [lindex $chain end]
    if {$last ne "" && [set size [lsearch $delay_cells [get_property $last ref_name]]] < [llength $delay_cells] - 1} {
      # Take the next size of the last cell
      set step [list size $last [lindex $delay_cells $size]]
      replace_cell $last [lindex [get_lib_cells */[lindex $delay_cells $size+1]] 0]
    } elseif {[llength $chain] < $most_cells} {
      # Put a new cell ahead of the chain
      set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $load -buffer_name eco_hold_ \
        -net_name eco_hold_net_]
      set step [list insert $cell]
      lappend chain $cell
      set load [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      break
    }
    set gained [expr {[pin_slack $pin slack_min] - $hold_before}]
    set lost [expr {$setup_before - [pin_slack $pin slack_max]}]
    if {$setup - $lost < $setup_margin} {
      # Undo the step that cost too much setup
      if {[lindex $step 0] eq "size"} {
        replace_cell [lindex $step 1] [lindex [get_lib_cells */[lindex $step 2]] 0]
      } else {
        set chain [lrange $chain 0 end-1]
        remove_buffers [lindex $step 1]
        set load [expr {[llength $chain] ? [get_pins -of_objects [lindex $chain end] -filter "direction == input"] : $pin}]
      }
      break
    }
    set met [expr {$hold + $gained >= $target}]
  }
  set gained [expr {[pin_slack $pin slack_min] - $hold_before}]
  set lost [expr {$setup_before - [pin_slack $pin slack_max]}]
  set masters [lmap cell $chain {get_property $cell ref_name}]
  puts [format "eco_hold: %s hold %.1f ps (%s), setup %.1f ps: %s, hold %+.1f ps, setup %+.1f ps%s" $name $hold \
    $reading $setup [expr {[llength $chain] ? [join $masters " "] : "no cell"}] $gained [expr {-$lost}] \
    [expr {$met ? "" : ", left short"}]]
  if {!$met} {
    incr skipped
  }
  foreach cell $chain {
    set db_inst [sta::sta_to_db_inst $cell]
    lappend new_insts $db_inst
    dict set new_ids [$db_inst getId] 1
    incr inserted
  }
}
puts "eco_hold: $inserted delay cells ahead of [llength $records] endpoints, $skipped left short"

# Data edges after routing. A signal net whose loads see an edge slower than the target at the slow
# corner gets a copy of its driver, fed from the same inputs, for the half of its loads on one side,
# so that no stage is added to its paths. In the eighth routing of the top, one BUFx6f drove 44 loads
# in the window former over 5.6 kOhm of routed wire, and 18 of them saw up to 338.6 ps against the
# 320 ps limit, where placement had estimated the net within the limit.
# A hardened block's data input is held to its view's edge budget (flow/lib/model.tcl) less the same
# margin: in the ninth routing the table's write data reached u_part3 at 178.7 ps against 150. SRAM
# macros are blocks too, but their views carry no such budget, and they keep the common target.
set slew_target [expr {[info exists eco_slew_target] ? $eco_slew_target : 300.0}]
set block_slew_target [expr {$model_input_slew - (320.0 - $slew_target)}]
set slew_buffer [expr {[info exists eco_slew_buffer] ? $eco_slew_buffer : "BUFx4_ASAP7_75t_R"}]
# Each slow net by id, with the slowest edge at its loads
set slow_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  set target $slew_target
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL" && [[[$db_pin getInst] getMaster] getName] in $hardened} {
    set target $block_slew_target
  }
  if {$slew <= $target} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set id [$net getId]
  if {![dict exists $slow_nets $id] || $slew > [lindex [dict get $slow_nets $id] 1]} {
    dict set slow_nets $id [list $net $slew]
  }
}
set copies 0
set changed_nets {}
dict for {id entry} $slow_nets {
  lassign $entry net worst
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  # A register cannot be copied without changing the design, so a register that drives a slow net gets
  # a buffer beside it that takes over the whole net. In the ninth routing two of the collector's input
  # registers (SDFHx1) drove 75 um nets to the next scan cell in u_bist and a repeater, at up to 339.3 ps.
  if {$driver ne "" && ![llength [$net getBTerms]] && [[[$driver getInst] getMaster] isSequential] &&
      [[[$driver getInst] getMaster] getType] eq "CORE"} {
    set inst [$driver getInst]
    lassign [$driver getAvgXY] found x y
    set buffer [new_inst $slew_buffer eco_slew_$copies $x $y]
    set driver_net [new_net eco_slew_net_$copies]
    $driver_net setSigType SIGNAL
    $driver disconnect
    $driver connect $driver_net
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    lappend new_insts $buffer
    dict set new_ids [$buffer getId] 1
    lappend changed_nets $net
    puts [format "eco_hold: %s at %.1f ps, driven by register %s (%s), now through %s" [$net getName] $worst \
      [$inst getName] [[$inst getMaster] getName] $slew_buffer]
    incr copies
    continue
  }
  if {$driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] ||
      [[[$driver getInst] getMaster] getType] ne "CORE"} {
    puts [format "eco_hold: %s at %.1f ps has no driver that can be copied" [$net getName] $worst]
    continue
  }
  # The copy's inputs join its driver's input nets at the copy's place, so those nets grow. In the ninth
  # routing a copy placed 85 um away lengthened a net of the table's write data, whose partition pins
  # then saw 209.6 ps against their 150 ps budget. A driver whose input nets reach a hardened block is
  # not copied.
  set inst [$driver getInst]
  set feeds_block 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] in $hardened} {
          set feeds_block 1
        }
      }
    }
  }
  if {$feeds_block} {
    puts [format "eco_hold: %s at %.1f ps not copied: the inputs of %s also reach a hardened block" \
      [$net getName] $worst [$inst getName]]
    continue
  }
  lassign [split_groups $loads [expr {([llength $loads] + 1) / 2}]] kept moved
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set copy [new_inst [[$inst getMaster] getName] eco_slew_$copies [expr {$sum_x / [llength $moved]}] \
    [expr {$sum_y / [llength $moved]}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [new_net eco_slew_net_$copies]
  $copy_net setSigType SIGNAL
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach load $moved {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
  }
  lappend new_insts $copy
  dict set new_ids [$copy getId] 1
  lappend changed_nets $net
  puts [format "eco_hold: %s at %.1f ps, %d of its %d loads to a copy of %s (%s)" [$net getName] $worst \
    [llength $moved] [llength $loads] [$inst getName] [[$inst getMaster] getName]]
  incr copies
}
puts "eco_hold: [dict size $slow_nets] nets over $slew_target ps at their loads ($block_slew_target ps at block inputs), $copies drivers copied or buffered"
eco_summary "after the delay cells, flow constraints"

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
foreach net $changed_nets {
  dict set touched [$net getId] $net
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

place_fillers
connect_supplies
# Incremental detailed routing can stop on a pin left without an access point (DRT-1231) on a net that
# no new cell touched. The stage's log names the pin; the wires of every signal net on that pin's cell
# are destroyed and the routing runs again, up to three times.
proc access_point_pin {log} {
  set pin ""
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $file
  return $pin
}
if {$inserted || $copies} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $block_dir/5_4_hold.drc.rpt -verbose 1} message]} {
      break
    }
    set pin [access_point_pin $block_dir/5_4_hold.log]
    if {$attempt > 3 || ![string match *DRT-1231* $message] || $pin eq ""} {
      error "eco_hold: detailed routing stopped: $message"
    }
    set inst [$block_db findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block_db findInst [string map {\\ ""} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      error "eco_hold: no instance for the pin $pin without an access point"
    }
    set destroyed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco_hold: routing stopped on $pin without an access point; wires of $destroyed nets destroyed, attempt [expr {$attempt + 1}]"
  }
}
check_antennas -report_file $block_dir/5_4_hold.antenna.rpt
save_stage 5_4_hold
