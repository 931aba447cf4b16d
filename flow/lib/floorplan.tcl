# Floorplan stage

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl

# Read the netlist
read_views slow
read_verilog $block_dir/synth.v
link_design $design

# Swap in scan flops before sizing, so that placement and timing see them
replace_scan_flops scan_en $scan_exclude
connect_gate_test_enables scan_en test_mode

# Die, macros and pins
source flow/$block/floorplan.tcl

# Taps, with the rows kept clear of the macros. A row piece narrower than the M5 strap pitch may
# meet no strap of one supply, so such pieces are dropped.
tapcell -distance 25 \
  -row_min_width [expr {$strap_pitch + 1.0}] \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

source flow/$block/power.tcl
connect_supplies

report_design_area
save_stage 2_floorplan
