# Procedures shared by the repair stages after routing (flow/lib/eco.tcl, flow/lib/eco_hold.tcl)

# Parasitics of the routed database come from a session of their own (flow/lib/extract.tcl)
proc eco_parasitics {stage name} {
  global block_dir
  set spef $block_dir/$name.spef
  exec env STAGE=$stage SPEF=$spef openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Print the worst and total slack of both checks. The required times are found again first because,
# after swaps with pin slack queries between them, the worst slack took endpoints whose required time
# was still zero and read minus their arrival (setup -1,589.8 ps against -48.8 ps on the same cells).
proc eco_summary {label} {
  sta::find_requireds
  puts [format "eco: %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# A slack in ps, or 1e6 where nothing constrains the pin (no value, or an infinite one)
proc finite_slack {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : 1e6}]
}

# Data pins of registers and the input pins of macros and partitions, clock pins left out
proc repair_endpoints {} {
  set endpoints [all_registers -data_pins]
  foreach cell [get_cells -quiet -filter "ref_name =~ fake* || ref_name == pcl_part"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      lappend endpoints $pin
    }
  }
  set unique {}
  foreach pin $endpoints {
    if {![llength [get_property $pin clocks]]} {
      dict set unique [get_full_name $pin] $pin
    }
  }
  return [dict values $unique]
}

# Worst slack of each endpoint over every mode, hold at the fast and typical corners and setup at the
# slow one, each mode and corner read in a session of its own as sign-off reads them. Returns a dict
# of endpoint name to {hold hold_reading setup setup_reading}.
proc mode_slacks {stage spef modes} {
  global block_dir
  set jobs {}
  foreach mode $modes {
    foreach corner {fast typical slow} {
      lappend jobs [list $mode $corner $block_dir/mode_slack.$mode.$corner]
    }
  }
  # Run the sessions four at a time, and fail on any that fails
  set script "status=0\n"
  foreach {first second third fourth} $jobs {
    append script "pids=\n"
    foreach job [list $first $second $third $fourth] {
      if {$job eq ""} {
        continue
      }
      lassign $job mode corner base
      file delete $base.tsv
      append script "env STAGE=$stage SPEF=$spef MODE=$mode CORNER=$corner SLACKS=$base.tsv NUM_CORES=2 " \
        "openroad -no_init -exit flow/lib/mode_slack.tcl > $base.log 2>&1 &\n" "pids=\"\$pids \$!\"\n"
    }
    append script "for pid in \$pids; do wait \$pid || status=1; done\n"
  }
  append script "exit \$status\n"
  if {[catch {exec bash -c $script >@ stdout 2>@ stderr} message]} {
    error "eco: a mode session failed ($message), see $block_dir/mode_slack.*.log"
  }
  set worst {}
  foreach job $jobs {
    lassign $job mode corner base
    set channel [open $base.tsv]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![string match "# end *" [lindex $lines end]]} {
      error "eco: $base.tsv is incomplete"
    }
    set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
    foreach line [lrange $lines 0 end-1] {
      lassign [split $line \t] name slack
      if {![dict exists $worst $name $kind] || $slack < [dict get $worst $name $kind]} {
        dict set worst $name $kind $slack
        dict set worst $name ${kind}_reading "$mode $corner"
      }
    }
  }
  return $worst
}
