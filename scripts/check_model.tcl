# Port timing of a level or of its Liberty model

set side $::env(SIDE)
set out $::env(OUT)

proc say {message} {
  puts "check_model: $message"
  flush stdout
}

# Ports and their clocks as the model names them
proc read_ports {path} {
  set ports {}
  set channel [open $path]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name direction clocks
    lappend ports [list $name $direction [split $clocks ,]]
  }
  close $channel
  return $ports
}

# Worst slack of the paths that start or end at a port, empty where none is timed
proc port_slack {port direction delay_type} {
  set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side_option [get_ports $port] -path_delay $delay_type -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

if {$side eq "full"} {
  # Load the level as the model was made, at one corner
  source flow/lib/common.tcl
  source flow/lib/model.tcl
  open_stage 6_final $::env(CORNER)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  set ::env(PCL_TEST_FREE) 1
  set ::env(PCL_ABSTRACT) 1
  read_sdc $::env(CHECK_SDC)
  set_clock_latency -source 0 [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # The model folds recovery and removal into its setup and hold arcs
  set sta_recovery_removal_checks_enabled 1

  # Record the clocks for the model's session
  set channel [open $::env(CLOCKS) w]
  foreach clock [all_clocks] {
    puts $channel [join [list [get_name $clock] [get_property $clock period] \
      [get_name [lindex [get_property $clock sources] 0]]] "\t"]
  }
  close $channel
} else {
  # Load the model alone, in a wrapper that has the level's ports
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
  set channel [open $::env(CLOCKS)]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name period port
    create_clock -name $name -period $period [get_ports $port]
  }
  close $channel

  # The model carries the clock tree's delay as arcs of its own, which count only on a propagated clock
  set_propagated_clock [all_clocks]
}

# Port constraints that both sessions share. The inputs are read while the outputs are free, so
# that a path from an input through the level to an output counts at that output only.
set ports [read_ports $::env(PORTS)]
set load 10
proc constrain {ports direction {remove 0}} {
  foreach entry $ports {
    lassign $entry name port_direction clocks
    if {$port_direction ne $direction} {
      continue
    }
    foreach clock $clocks {
      if {$remove} {
        unset_output_delay -clock $clock [get_ports $name]
      } elseif {$direction eq "input"} {
        set_input_delay 0 -clock $clock -add_delay [get_ports $name]
      } else {
        set_output_delay 0 -clock $clock -add_delay [get_ports $name]
      }
    }
  }
}

# Read the ports of one direction into the rows, in the slack or the derated column
proc read_direction {ports direction column {checks {setup max hold min}}} {
  upvar rows rows
  foreach entry $ports {
    lassign $entry name port_direction
    if {$port_direction ne $direction} {
      continue
    }
    foreach {check delay_type} $checks {
      dict set rows $name,$check,$column [port_slack $name $direction $delay_type]
    }
  }
}

# The model times its setup arcs with the data inputs at the edge budget and its hold arcs at a step
# edge (flow/lib/model.tcl), so the level is read the same way
proc read_inputs {ports column} {
  upvar rows rows
  global side
  if {$side ne "full"} {
    read_direction $ports input $column
    return
  }
  set inputs [model_data_inputs]
  set_input_transition $::model_input_slew $inputs
  read_direction $ports input $column {setup max}
  set_input_transition 0 $inputs
  read_direction $ports input $column {hold min}
}

set started [clock seconds]
set rows {}
set_load $load [all_outputs]
constrain $ports input

# Read the level with the derates of its constraints first, then without, as the model is made
if {$side eq "full"} {
  read_inputs $ports derated
  constrain $ports output
  read_direction $ports output derated
  unset_timing_derate
  read_direction $ports output slack
  constrain $ports output 1
  read_inputs $ports slack
} else {
  read_inputs $ports slack
  constrain $ports output
  read_direction $ports output slack
}

set channel [open $out w]
puts $channel [join {port direction check slack derated} "\t"]
foreach entry $ports {
  lassign $entry name direction
  foreach check {setup hold} {
    set derated [expr {[dict exists $rows $name,$check,derated] ? [dict get $rows $name,$check,derated] : ""}]
    puts $channel [join [list $name $direction $check [dict get $rows $name,$check,slack] $derated] "\t"]
  }
}
close $channel
say "$side: [llength $ports] ports read in [expr {[clock seconds] - $started}] s, written to $out"
