# Top-level clock tree stage

source flow/lib/common.tcl
source flow/$block/route.tcl
source flow/lib/stitch.tcl
source flow/lib/clock_balance.tcl
source flow/lib/register_trunk.tcl

# Only the top's own clk registers and SRAMs are balanced. The partitions' pins are meant to be early,
# and the APB and TAP registers are on other clocks. Left out of the balance, the SRAMs kept the
# arrival of the leaf inputs that they share, up to 200 ps ahead of the registers that drive their
# addresses once those had been delayed (setup -160 ps at a line buffer's read address).
proc clock_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match u_part* [get_full_name $pin]] || [string match ICG* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

open_stage 3_place {slow fast}
read_constraints func
set_dont_use $dont_use_cells

# Hold repair may use the delay cells, which the kit's list bars with the other xp cells
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_clock_inverters

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clk_bterm [$block findBTerm clk]
set clk_net [$clk_bterm getNet]
lassign [bterm_center $clk_bterm] port_x port_y

# The RTL's and synthesis's clock gates are the smallest size, which drives the root of a tree with a
# 300 ps edge. Every gate is made the x4 size of the same cell.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
  }
}

# The partitions' own trees are about 350 ps deep, so their root gates must see the clock early. They
# are taken off the clock for the tree builder, which balances every other register and gate, and then
# hang on a trunk of their own from the port.
set root_gates {}
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set gate [[driver_iterm [[[$block findInst $part] findITerm clk] getNet]] getInst]
  [$gate findITerm CLK] disconnect
  lappend root_gates $gate
}

# The tree builder puts SRAMs on a macro tree of their own, which clocked the line buffers ahead of
# the registers that drive their addresses (setup -87 ps at the read address). Their clock pins come
# off for the tree builder and then get a buffer of their own beside the nearest leaf of their own
# gate's tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      dict lappend sram_clocks [$inst getName] [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
if {![dict size $sram_clocks]} {
  error "cts: no SRAM clock pin found"
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load

# The tree builder put the leaf buffers of the registers in the west channel at the channel's ends,
# where its branch points fell outside the partitions: clkbuf_leaf_1_clk_regs stood at the die's west
# edge, 87 um from its 20 registers, which lay within 10.8 um of each other. Leaf nets are routed on
# the signal layers, and such leaves broke the clock slew limit at the typical corner (129.0 ps against
# 60 in the seventh routing). Each leaf buffer further than a set distance from the centre of its
# loads is moved there, so that the long wire is its input's, which the clock layers carry.
proc tree_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
set leaves_moved 0
foreach net [$block getNets] {
  set driver [driver_iterm $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
    continue
  }
  set sinks [net_sinks $net]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    if {[tree_buffer [$iterm getInst]]} {
      set sinks {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  if {![llength $sinks]} {
    continue
  }
  set inst [$driver getInst]
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [inst_center $inst] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance <= $leaf_move_distance * $dbu} {
    continue
  }
  place_near $inst [expr {$centre_x - [[$inst getMaster] getWidth] / 2}] \
    [expr {$centre_y - [[$inst getMaster] getHeight] / 2}]
  puts [format "cts: %s moved %.1f um to the centre of its %d loads" [$inst getName] \
    [expr {$distance / double($dbu)}] [llength $sinks]]
  incr leaves_moved
}
detailed_placement
puts "cts: $leaves_moved leaf buffers moved"

# Leaf nets below a clock net: nets that drive a register or gate rather than another tree buffer
proc leaf_nets {net} {
  return [dict get [clock_walk [list $net] {.} {^clkbuf_}] leaves]
}
# Hanging the SRAM pins on a leaf itself left that leaf's registers with a 390 ps clock edge. Each
# SRAM's buffer shares the leaf buffer's input, so that the SRAM is clocked with the leaf's registers.
# The SRAM's buffer stands at its clock pins, which load it with 25 fF each. A feed buffer beside the
# leaf drives the wire between them where the leaf is far: standing at the pin alone, up to 65 um
# away, the SRAM buffer's input wire loaded the shared net and its leaves broke the clock slew limit
# at the typical corner (67.5 ps against 60 beside the overflow SRAMs); standing beside the leaf
# alone, it drove that wire and the pins with a 157 ps edge at the fast corner at global routing.
set sram_index 0
dict for {inst_name entries} $sram_clocks {
  lassign [lindex $entries 0] iterm net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "cts: clock net $net_name of $inst_name is gone after the tree"
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance ""
  foreach leaf [leaf_nets $net] {
    set driver [driver_iterm $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_center [$driver getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set source $net
  if {$best ne ""} {
    set input [[$best getInst] findITerm A]
    set source [expr {$input eq "NULL" ? [$best getNet] : [$input getNet]}]
    if {$best_distance > $sram_feed_distance * $dbu} {
      lassign [inst_center [$best getInst]] feed_x feed_y
      set feed [new_inst $sram_feed_buffer clk_sram_feed_$sram_index $feed_x $feed_y]
      [$feed findITerm A] connect $source
      set source [new_net clk_sram_feed_${sram_index}_y]
      $source setSigType CLOCK
      [$feed findITerm Y] connect $source
    }
  }
  set buffer [new_inst $sram_clock_buffer clk_sram_$sram_index $pin_x $pin_y]
  [$buffer findITerm A] connect $source
  set sram_net [new_net clk_sram_${sram_index}_y]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach entry $entries {
    [lindex $entry 0] connect $sram_net
  }
  puts [format "cts: %s clocked by %s from %s, %.1f um from the leaf" $inst_name [$buffer getName] [$source getName] \
    [expr {$best_distance eq "" ? 0 : $best_distance / double($dbu)}]]
  incr sram_index
}

# The trunk runs from a root buffer at the port up the spine to each root gate, with repeaters at
# most a set distance apart and the same number of them on every branch
set part_trunk [new_net clk_part_trunk]
set part_root [new_inst $cts_root_buffer clk_part_root $port_x $port_y]
[$part_root findITerm A] connect $clk_net
[$part_root findITerm Y] connect $part_trunk
set spacing [expr {$trunk_repeater_distance * $dbu}]
set stages 1
foreach gate $root_gates {
  lassign [inst_center $gate] gate_x gate_y
  set length [expr {abs($gate_x - $port_x) + abs($gate_y - $port_y)}]
  set stages [expr {max($stages, int(ceil($length / $spacing)))}]
}
foreach gate $root_gates part {u_part0 u_part1 u_part2 u_part3} {
  lassign [inst_center $gate] gate_x gate_y
  set net $part_trunk
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set x [expr {int($port_x + ($gate_x - $port_x) * $share)}]
    set y [expr {int($port_y + ($gate_y - $port_y) * $share)}]
    set repeater [new_inst $cts_root_buffer clk_${part}_trunk_$stage $x $y]
    [$repeater findITerm A] connect $net
    set net [new_net clk_${part}_trunk_${stage}_y]
    [$repeater findITerm Y] connect $net
  }
  [$gate findITerm CLK] connect $net
}
detailed_placement

# Leaves whose registers spread further than a span get a copy of their driver for half of them, fed
# from the same net, so that both halves keep the driver's depth. A leaf that gathered registers 78 um
# apart beside an overflow SRAM broke the clock slew limit.
proc load_span {net} {
  set xs {}
  set ys {}
  foreach iterm [net_sinks $net] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([dbu])}]
}
set cloned 0
for {set round 0} {$round < $clock_clone_rounds} {incr round} {
  set wide {}
  foreach net [$block getNets] {
    set driver [driver_iterm $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [llength [net_sinks $net]] < $clock_clone_loads ||
        [[[$driver getInst] getMaster] getName] ni $cts_buffers || [load_span $net] <= $clock_net_span} {
      continue
    }
    # Only leaves are split. Copies of the drivers above them moved whole branches, and the collector's
    # tree came out 89 ps apart between a launching and a capturing leaf at global routing.
    set leaf 1
    foreach iterm [net_sinks $net] {
      if {[[[$iterm getInst] getMaster] getName] in $cts_buffers} {
        set leaf 0
        break
      }
    }
    if {!$leaf} {
      continue
    }
    lappend wide $net
  }
  if {![llength $wide]} {
    break
  }
  foreach net $wide {
    set inst [[driver_iterm $net] getInst]
    set loads {}
    foreach iterm [net_sinks $net] {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    lassign [split_groups $loads [expr {([llength $loads] + 1) / 2}]] kept moved
    foreach group [list $kept $moved] name {centre_kept centre_moved} {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set $name [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set copy [new_inst [[$inst getMaster] getName] clk_clone_$cloned {*}$centre_moved]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [new_net clk_clone_${cloned}_y]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach load $moved {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $copy_net
    }
    place_near $inst {*}$centre_kept
    puts [format "cts: %s split, %d loads to clk_clone_%d" [$net getName] [llength $moved] $cloned]
    incr cloned
  }
  detailed_placement
}
puts "cts: $cloned tree buffers copied"

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Tree buffers whose loads see a slow clock edge at the slow corner on estimated wires are made the
# largest size. Global routing read the leaves beside the overflow SRAMs some 40 ps slower than this
# estimate, and sign-off holds clock pins to 60 ps at the typical corner.
set largest_buffer [lindex $cts_buffers end]
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $cts_buffers || $master eq $largest_buffer} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $clock_slew_target} {
    $inst swapMaster [[ord::get_db] findMaster $largest_buffer]
    incr upsized
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d tree buffers over %.1f ps made %s" $upsized $clock_slew_target $largest_buffer]

# The trunk has the same number of repeaters on every branch, but the branches to the south partitions
# are shorter, since the clock port is on the south edge. In the eighth routing the south partitions'
# registers were clocked about 80 ps ahead of the north ones' at SS in the flat reading (661.3 and
# 646.1 ps against 727.2 and 743.5 ps), which put the die's mean clock arrival, from which the port
# budgets count, 53 ps ahead of the hierarchical reading's, and flat hold missed on the top's input
# ports. A branch whose partition pin is clocked more than half a delay stage ahead of the latest gets
# delay stages ahead of its root gate.
set part_arrivals {}
foreach part {u_part0 u_part1 u_part2 u_part3} {
  dict set part_arrivals $part [get_property [get_pins $part/clk] arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}[dict values $part_arrivals]]
set trunk_stages 0
foreach gate $root_gates part {u_part0 u_part1 u_part2 u_part3} {
  set stages [expr {int(round(($latest - [dict get $part_arrivals $part]) / $register_chain_delay))}]
  if {!$stages} {
    continue
  }
  set clock_iterm [$gate findITerm CLK]
  set net [$clock_iterm getNet]
  $clock_iterm disconnect
  lassign [inst_center $gate] gate_x gate_y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [new_inst $register_chain_cell clk_${part}_delay_$stage $gate_x $gate_y]
    [$buffer findITerm A] connect $net
    set net [new_net clk_${part}_delay_${stage}_y]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $clock_iterm connect $net
  incr trunk_stages $stages
  puts [format "cts: %s clocked at %.1f ps, %.1f ps ahead of the latest partition, %d delay stages" $part \
    [dict get $part_arrivals $part] [expr {$latest - [dict get $part_arrivals $part]}] $stages]
}
detailed_placement
estimate_parasitics -placement
foreach part {u_part0 u_part1 u_part2 u_part3} {
  puts [format "cts: %s clock pin at %.1f ps" $part [get_property [get_pins $part/clk] arrival_max_rise]]
}

# The top's registers are balanced against the partitions' registers at the slow corner (see
# flow/lib/register_trunk.tcl), with the partitions' mean from the insertion that their abstract stage
# measured
set insertion_table [read_partition_insertion build/pcl_part/pcl_part_insertion_SS.tsv]
lassign [register_means $insertion_table] top_mean part_mean
puts [format "cts: top registers at %.1f ps, partition registers at %.1f ps" $top_mean $part_mean]

# Delay the register trunk by the difference, with a chain of buffers at the port. The first estimate
# is taken while the port still drives the whole tree, which slowed the partitions' trunk more than the
# top's registers: in the eighth routing it put the partitions' registers at 753.9 ps at SS, and the
# flat reading of the routed die then had them at 694 ps on average and the top's at 751 ps. The
# chain is measured again with its stages in place and rebuilt until the two means are within half a
# stage. It keeps at least one stage, which joins the port to the register trunk.
set register_trunk [new_net clk_register_trunk]
$register_trunk setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  if {[$iterm getInst] ne $part_root && [$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $register_trunk
  }
}
# The chain stands at the port, from which the tree builder balanced the root's two subtrees: the
# main tree's root buffer some 160 um north and the delay buffers of the register subtree beside the
# port. The one long wire north has no route held: the routes moved the top's registers by 16 to 19 ps
# between two builds of equal placement (30.7 fF against 35.1 fF routed), so the repair stage after
# routing trims the chain again on the extracted routes (flow/pcl_top/eco.tcl).
set register_chain {}
proc build_register_chain {stages} {
  global register_chain clk_net register_trunk register_chain_cell port_x port_y
  foreach buffer $register_chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne $register_trunk} {
      odb::dbNet_destroy $output
    }
  }
  set register_chain {}
  set net $clk_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [new_inst $register_chain_cell clk_register_delay_$stage $port_x $port_y]
    [$buffer findITerm A] connect $net
    if {$stage == $stages - 1} {
      set net $register_trunk
    } else {
      set net [new_net clk_register_delay_${stage}_y]
      $net setSigType CLOCK
    }
    [$buffer findITerm Y] connect $net
    lappend register_chain $buffer
  }
  detailed_placement
  estimate_parasitics -placement
}
# Measure the chain and rebuild it, up to four times, until the two means lie within half a stage. The
# stages are of the slowest threshold voltage, so the trim can only speed the chain up: a chain that
# leaves the top's registers early gets one more stage first.
proc size_register_chain {label} {
  global stages insertion_table register_chain register_chain_delay
  for {set round 0} {1} {incr round} {
    lassign [register_means $insertion_table] top_mean part_mean
    puts [format "cts: %s, %d delay stages, top registers at %.1f ps, partition registers at %.1f ps" $label \
      $stages $top_mean $part_mean]
    set change [expr {int(round(($part_mean - $top_mean) / $register_chain_delay))}]
    if {!$change || $round == 4 || $stages + $change < 1} {
      break
    }
    incr stages $change
    build_register_chain $stages
  }
  if {$part_mean > $top_mean} {
    incr stages
    build_register_chain $stages
  }
  trim_register_chain $register_chain $insertion_table $label
  estimate_parasitics -placement
  puts [format "cts: %s, %d delay stages" $label $stages]
}
set stages [expr {max(1, int(round(($part_mean - $top_mean) / $register_chain_delay)))}]
build_register_chain $stages
size_register_chain "tree stage"

# Gated branches and leaves that the tree builder left early are delayed toward the mean. Without
# this a collector register was clocked 126 ps ahead of the register that feeds it.
balance_clock_branches $clock_balance_limit $clock_balance_gate_buffer $clock_balance_leaf_buffer \
  $clock_balance_rounds
detailed_placement
estimate_parasitics -placement

# The balance delays early leaves, so the top's mean can move after the trim above: the chain is sized
# again.
size_register_chain "tree stage, after balancing"
report_clock_latency

# Repair at both corners, with the scan pins free so that shift paths get hold repair too
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 500

# In the top's fourth pass, routing took up to 50 ps of hold at the SRAMs' inputs from what this
# stage had repaired. Hold repair here sees the SRAMs' clock pins later by an allowance, through a
# hold uncertainty of their own in this session only; sign-off and the later stages read the
# constraints as written.
set sram_clock_pins {}
dict for {inst_name entries} $sram_clocks {
  foreach entry $entries {
    lappend sram_clock_pins [get_pins $inst_name/[[[lindex $entry 0] getMTerm] getName]]
  }
}
# A pin's uncertainty replaces the clock's. The clock's own figure is the hold slack that a zero
# uncertainty at the SRAM clock pins gives back to the worst path into an SRAM.
set sram_inputs {}
foreach pin $sram_clock_pins {
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {![llength [get_property $input clocks]]} {
      lappend sram_inputs $input
    }
  }
}
set slack_before [get_property [find_timing_paths -path_delay min -to $sram_inputs] slack]
set_clock_uncertainty -hold 0 $sram_clock_pins
set clock_hold_uncertainty [expr {[get_property [find_timing_paths -path_delay min -to $sram_inputs] slack] - $slack_before}]
puts [format "cts: clock hold uncertainty %.1f ps at the SRAM clock pins" $clock_hold_uncertainty]
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_allowance}] $sram_clock_pins
puts [format "cts: %d SRAM clock pins repaired for hold with %.1f ps more uncertainty" \
  [llength $sram_clock_pins] $sram_hold_allowance]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

connect_supplies
report_design_area
report_stage_timing 4_cts
report_worst_slack -min
save_stage 4_cts
