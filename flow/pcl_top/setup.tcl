# Top-level settings

set design pcl_top
set vts {L R SL}
set macros {fakeram_256x128 fakeregfile_64x64}
set blackboxes {pcl_part}
set hardened {pcl_part}

# Synthesis
# Logic is mapped without SLVT, which stays for repair to use on the paths that need it, so that the
# share of SLVT cells stays under its limit.
set synth_vts {L R}
set clock_period 941
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
# No leaf gates at the top. Most of its registers already sit behind the hand-placed gates of the
# former, collector and overflow table, and a second gate level under them left the tree builder
# with 800 ps between the top's registers.
set clock_gate_min_flops 0

# Scan
# The TAP's registers hold the test mode and stay out of the chains.
set scan_exclude {u_tap/*}

# Floorplan
# The die is 1.4:1. Partitions stand two by two either side of the spine, stacked with one channel
# between each pair, and the spine takes the width that remains.
set die_aspect 1.4
set channel 12.0
set edge_margin 0.54
set min_spine 50.0
set macro_halo {1.0 1.08}
# The SRAM columns stand this far from the partitions' pin edges, which leaves the pins a routing
# channel on M2 to M4 that the SRAMs' obstructions would otherwise close
set pin_channel 4.0
set line_gap 1.08
set former_width 14.0
# The overflow macros stand at the spine's north and south ends, this far inside the core. Wires
# from the partition pins to the middle are fewest there, while beside the middle their M1 to M4
# obstructions left the east half of the spine short of vertical tracks (555 overflow).
set overflow_end_margin 12.0
set pin_layers_side {M4 M6}
set pin_layers_south {M5 M7}

# Ports by edge, in order along the edge
set raster_ports {s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast s_axis_tdata*}
set result_ports {m_axis_tvalid m_axis_tready m_axis_tdata*}
set south_ports {
  scan_in* paddr* psel penable pwrite pwdata* pclk presetn clk rst_n scan_en
  tck trst_n tms tdi tdo tdo_en prdata* pready pslverr scan_out*
}

# Power grid
set strap_pitch 5.4
set upper_pitch 10.8
set bump_pitch 50.0
set bump_pad 20.0

# Placement
set place_density 0.45
# Setup repair at placement only sizes and swaps cells on the worst path; buffering waits for the tree
set place_repair_timing {-sequence sizeup,swap,vt_swap -repair_tns 0 -skip_last_gasp -max_passes 200}
# Nets of more loads than split_fanout are split into groups of at most split_group, each with its own
# buffer. With repeaters on long wires and a split of long nets of many loads, the sixth routing's
# global routing needed 42 extra iterations and detoured nets to remove its overflow, so the split of
# long nets is taken out of the top's placement. Without repeaters, the seventh routing left 11 pins
# over the data slew limit at SS on nets of 115 to 124 um with one BUFx3 each (371 ps against 320), so
# placement repeats wires longer than max_wire_length (um) again, without the split.
set split_fanout 64
set split_group 48
set split_buffer BUFx4f_ASAP7_75t_R
set max_wire_length 100
set stitch_command {stitch_top {u_part0 u_part1 u_part2 u_part3} 8 5.0 build/pcl_part/scan_chains.tsv}
