# Flow library

set block $::env(BLOCK)
set block_dir $::env(BLOCK_DIR)
source flow/lib/platform.tcl
source flow/$block/setup.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Silence the kit's known Liberty warning and the pin placer's snapping notes
suppress_message STA 1212
suppress_message PPL 70

# Read the kit and the macros; with a database already loaded, only Liberty is read
proc read_views {corners} {
  global tech_lef vts macros hardened corner_tag
  if {[ord::get_db_block] eq "NULL"} {
    read_lef $tech_lef
    foreach lef [cell_lefs $vts] {
      read_lef $lef
    }
    foreach name $macros {
      read_lef [macro_lef $name]
    }
    foreach name $hardened {
      read_lef build/$name/$name.lef
    }
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [cell_libs $corner $vts] {
      read_liberty {*}$corner_args $lib
    }
    foreach name $macros {
      read_liberty {*}$corner_args [macro_lib $name]
    }
    foreach name $hardened {
      read_liberty {*}$corner_args build/$name/${name}_$corner_tag($corner).lib
    }
  }
}

# Read the block's constraints in one mode; the flow leaves scan_en and test_mode free
proc read_constraints {mode {test_free 1}} {
  global design
  set ::env(SIGNOFF_MODE) $mode
  set ::env(PCL_TEST_FREE) $test_free
  read_sdc constraints/$design.sdc
}

proc open_stage {name corners} {
  global block_dir platform_dir
  read_db $block_dir/$name.odb
  read_views $corners
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global block_dir
  write_db $block_dir/$name.odb
  puts "flow: wrote $block_dir/$name.odb"
}

# Print the setup summary of the loaded mode to the log and to a file
proc report_stage_timing {name} {
  global block_dir
  set file $block_dir/$name.timing.txt
  set channel [open $file w]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts $channel [format "%-8s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps (ideal clocks)" $::env(SIGNOFF_MODE) $wns $tns $hold]
  close $channel
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $block_dir/$name.paths.txt
}

# Connect the supply pins of every cell, new buffers included, and fail on any left open
proc connect_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "flow: [$inst getName]/[[$iterm getMTerm] getName] not connected to net"
        incr open
      }
    }
  }
  if {$open} {
    error "flow: $open supply pins are open"
  }
}

# Options of global_route for the block's congestion settings, shared by global and detailed routing
proc congestion_args {} {
  global route_allow_congestion route_congestion_iterations
  if {[info exists route_allow_congestion] && $route_allow_congestion} {
    return [list -congestion_iterations $route_congestion_iterations -allow_congestion]
  }
  return {-congestion_iterations 100}
}

# Extract the parasitics of the routed wires into a SPEF file. The kit's extraction rules have one
# corner, read at every corner.
proc extract_routed {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
