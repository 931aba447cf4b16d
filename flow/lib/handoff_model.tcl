# Liberty model of a routed level for the hand-off

source flow/lib/common.tcl
source flow/lib/model.tcl
set corner $::env(CORNER)
set tag $corner_tag($corner)
set out_dir $::env(OUT_DIR)

# Load one corner only, because with several corners loaded the model of every corner takes the
# slowest clock-to-output arrival
open_stage 6_final $corner
read_spef $::env(SPEF)

# Time the model from the constraints without input drivers (MODEL_SDC), with the test pins free so
# that the scan arcs are kept. A driving cell on the clock port is counted into every arc.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(PCL_TEST_FREE) 1
set ::env(PCL_ABSTRACT) 1
read_sdc $::env(MODEL_SDC)
set_clock_latency -source 0 [all_clocks]

write_port_model ${design}_$tag $out_dir/${design}_$tag.lib
puts "handoff: wrote $out_dir/${design}_$tag.lib"

# Write the abstract in the session that asks for it
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "handoff: wrote $out_dir/$design.lef"
}
