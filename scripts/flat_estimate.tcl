# Netlist and estimated parasitics of a block before routing

source flow/lib/common.tcl
set stage $::env(STAGE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Load the database at the slow corner. From the tree stage on, clock wires are estimated on M5 as the
# flow's tree stages estimate them (global routing puts clock nets on M5 to M7); the platform's clock
# wire figure, about three times M5's resistance, read a top's 4_cts tree 140 ps slower per long net at
# FF than the flow did.
open_stage $stage slow
if {![string match {[23]_*} $stage]} {
  set_wire_rc -clock -layer M5
}

# Write the netlist that the parasitics below name
write_verilog $out_dir/$block.v
puts "flat: wrote $out_dir/$block.v"

# Estimate wire parasitics from placement. ASAP7 has one set of RC values, so the file serves both
# corners.
estimate_parasitics -placement -spef_file $out_dir/$block.spef
puts "flat: wrote $out_dir/$block.spef"
