# Reads the top's shift constraints as sign-off does on a routed database, then plants one clk flop
# outside the scan chains (a plain DFFHQN clocked beside a u_core scan flop, its D fed from a u_apb scan
# flop) and reads them again. The shift hold exception from pclk covers the D pins of every clk flop,
# which holds only while every clk flop is a scan flop, so the second reading must stop with an error:
# STAGE=6_final openroad -no_init -exit scripts/sdc_shift_guard.tcl (from the project's root)

set design pcl_top
set ::env(BLOCK) $design
set ::env(BLOCK_DIR) build/$design
source flow/lib/common.tcl
open_stage $::env(STAGE) slow
set ::clock_tree_built 1
read_constraints shift 0
puts "sdc shift guard: $::env(STAGE): the exception takes [llength $handshake_d] clk flop D pins, [llength $plain] of them on plain flops"

set block [ord::get_db_block]
set core ""
set apb ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {$core eq "" && [string match u_core/* [$inst getName]]} {
      set core $inst
    }
    if {$apb eq "" && [string match u_apb/* [$inst getName]]} {
      set apb $inst
    }
  }
}
if {$core eq "" || $apb eq ""} {
  error "sdc shift guard: no u_core or u_apb scan flop in $::env(STAGE)"
}
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] sdc_guard_plain_flop]
[$flop findITerm CLK] connect [[$core findITerm CLK] getNet]
[$flop findITerm D] connect [[$apb findITerm QN] getNet]
puts "sdc shift guard: planted [$flop getName] on the clock of [$core getName], fed from [$apb getName]"
read_constraints shift 0
puts "sdc shift guard: the constraints took a clk flop outside the scan chains"
