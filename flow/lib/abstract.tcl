# Abstract views of a routed block, one corner a session

source flow/lib/common.tcl
source flow/lib/model.tcl
set corner $::env(CORNER)
open_stage 6_final $corner
read_spef $block_dir/6_final.spef

# Time the views from constraints without input drivers, with the test pins free so that the
# scan arcs are kept
set ::clock_tree_built 1
set ::env(PCL_ABSTRACT) 1
read_constraints func
set_clock_latency -source 0 [all_clocks]

write_port_model ${design}_$corner_tag($corner) $block_dir/${design}_$corner_tag($corner).lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/$design.lef
}
puts "flow: wrote the $corner views of $design"
