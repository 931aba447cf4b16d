# Liberty model of a routed level at one corner, timed against an input slew budget
#
# A model's setup and hold arcs are single values, timed at one slew at the input. Timed at a step
# edge alone, the partition's model read table write data 71.7 ps better than the flat netlist, where
# the top drove the partition's input with a 205 ps edge into an input delay cell; and with no limit
# on its pins, the top left 523 ps edges at them. So the setup arcs are timed with every data input
# at the budget and the hold arcs at a step edge, which keeps both on the safe side for any edge
# within the budget, and each data input carries the budget as its max_transition, which the level
# that instantiates the model must meet.

# Edge budget at every data input of a model, at every corner (ps)
set model_input_slew 150.0

# The level's inputs other than its clock ports
proc model_data_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  if {![llength $inputs]} {
    error "model: no data inputs"
  }
  return $inputs
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# Setup and recovery arcs from the budget's model, everything else from the step edge's model, and a
# max_transition on each data input
proc merge_port_models {step_path budget_path path data_inputs} {
  set step [read_lines $step_path]
  set budget [read_lines $budget_path]
  if {[llength $step] != [llength $budget]} {
    error "model: $step_path and $budget_path differ in length"
  }
  set number {-?[0-9]+\.?[0-9]*(e[-+]?[0-9]+)?}
  set out {}
  set block_end -1
  set from_budget 0
  set current_pin ""
  set limits 0
  set taken 0
  for {set i 0} {$i < [llength $step]} {incr i} {
    set line [lindex $step $i]
    set other [lindex $budget $i]
    if {[regsub -all -- $number $line N] ne [regsub -all -- $number $other N]} {
      error "model: line [expr {$i + 1}] differs in more than its values: $line"
    }
    if {$i > $block_end && [regexp {^\s*timing\(\)\s*\{} $line]} {
      # Find the block's end and its type
      set depth 0
      set from_budget 0
      for {set j $i} {$j < [llength $step]} {incr j} {
        set text [lindex $step $j]
        if {[regexp {timing_type\s*:\s*(setup|recovery)_} $text]} {
          set from_budget 1
        }
        incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
        if {$depth == 0} {
          break
        }
      }
      if {$depth != 0} {
        error "model: timing group at line [expr {$i + 1}] of $step_path is not closed"
      }
      set block_end $j
      incr taken $from_budget
    }
    if {$i <= $block_end && $from_budget} {
      lappend out $other
    } else {
      lappend out $line
    }
    # A bus group's own direction belongs to none of its bits
    if {[regexp {^\s*bus\(} $line]} {
      set current_pin ""
    }
    regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> current_pin
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $current_pin in $data_inputs} {
      lappend out [format "%smax_transition : %.5f;" $indent $::model_input_slew]
      incr limits
    }
  }
  if {!$taken || $limits != [llength $data_inputs]} {
    error "model: $taken setup arcs taken from the budget's model, $limits of [llength $data_inputs] inputs limited"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  file delete $step_path $budget_path
  puts [format "model: %s with %d setup arcs at a %.1f ps edge and %d inputs limited to it" $path $taken \
    $::model_input_slew $limits]
}

proc write_port_model {library path} {
  set inputs [model_data_inputs]
  set names {}
  foreach port $inputs {
    lappend names [get_full_name $port]
  }
  set_input_transition 0 $inputs
  write_timing_model -library_name $library $path.step
  set_input_transition $::model_input_slew $inputs
  write_timing_model -library_name $library $path.budget
  set_input_transition 0 $inputs
  merge_port_models $path.step $path.budget $path $names
}
