# Scan flop replacement

# Return the driving instance of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# Swap every DFFHQN flop outside the excluded instances for the SDFH flop of the same size and Vt.
# The instance keeps its name, so constraints still find it. Until the chains are stitched, each SI
# takes its own flop's QN, which keeps the scan pins connected without creating a chain.
proc replace_scan_flops {scan_enable exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "scan: replaced $swapped flops, kept $kept excluded flops"
}

# Give the clock gates that synthesis inferred (test enable tied low) the test enable of the
# hand-placed gates, or else scan_en OR test_mode from the block's ports
proc connect_gate_test_enables {scan_enable test_mode} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tied {}
  set test_net NULL
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver ne "NULL" && [string match TIELO* [[$driver getMaster] getName]]} {
      lappend tied $inst
    } elseif {$net ne "NULL" && $test_net eq "NULL"} {
      set test_net $net
    }
  }
  if {$test_net eq "NULL"} {
    set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] scan_test_enable_or]
    set test_net [odb::dbNet_create $block scan_test_enable]
    [$gate findITerm A] connect [port_net $scan_enable]
    [$gate findITerm B] connect [port_net $test_mode]
    [$gate findITerm Y] connect $test_net
  }
  foreach inst $tied {
    set iterm [$inst findITerm SE]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $test_net
    if {[llength [$old getITerms]] == 1} {
      set tie [net_driver $old]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  puts "scan: [llength $tied] inferred clock gates take the test enable [$test_net getName]"
}
