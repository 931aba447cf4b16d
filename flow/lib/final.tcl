# Final stage: parasitics, timing and hand-off files

# FINAL_FROM names the routed stage, with or without the post-route repair

source flow/lib/common.tcl
source flow/$block/route.tcl
open_stage $::env(FINAL_FROM) {slow fast}

# Hand-off files go out ahead of extraction, which drops the router's patches
write_db $block_dir/6_final.odb
write_def $block_dir/6_final.def
write_verilog $block_dir/6_final.v
puts "flow: wrote $block_dir/6_final.odb"

# Parasitics from the routed wires, read at both corners
extract_routed $block_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $block_dir/6_final.spef
}

set ::clock_tree_built 1
read_constraints func
report_stage_timing 6_final
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $block_dir/6_final.electrical.txt
