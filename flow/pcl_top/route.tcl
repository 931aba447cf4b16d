# Top-level clock tree and routing settings

# Clock tree
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_cluster_size 20
# Leaf nets are routed on the signal layers: global routing keeps only the nets above the leaves on the
# clock layers. At a diameter of 40 um, the window former's leaves spread up to 60 um on M2 and M3 in
# the third run of the sixth routing, and their edges reached 86 ps at SS (46 ps on the tree stage's M5
# estimate), which put 132 ps of skew on the worst path at global routing.
set cts_cluster_diameter 25
# A leaf buffer further than this from the centre of its loads is moved there (um)
set leaf_move_distance 10.0
# Margins in ps. The top repairs only at the tree stage, and the detailed routes then took 57 ps of
# setup and 25 ps of hold from the worst paths.
set setup_margin 40
set hold_margin 25
set sram_clock_buffer BUFx12_ASAP7_75t_R
# A leaf further than this from an SRAM's clock pins (um) feeds the SRAM's buffer through a buffer of
# its own
set sram_feed_distance 10.0
set sram_feed_buffer BUFx8_ASAP7_75t_R
# Tree buffers whose loads' clock edge is slower than this at the slow corner, on estimated wires,
# are made the largest size (ps)
set clock_slew_target 45.0
# Extra hold allowance at the SRAMs' clock pins for the tree stage's hold repair (ps)
set sram_hold_allowance 25.0

# Routing
set signal_layers M2-M7
# Clock nets stay off M4. In the sixth routing's global routing, M4 was crowded at the mouth of the
# west channel while M6 there was nearly free, and a tree net from the channel's mouth to four leaves
# 90 um into the channel took 687 um of M4 and M5 detours (113 fF): its leaves arrived 757 ps late and
# hold read -576 ps on the raster's scan inputs.
set clock_layers M5-M7
# Global routing keeps 5% of each layer's tracks in reserve. At 15% the sixth routing removed its
# overflow by detours (setup -2,621 ps on global-route parasitics, a one-load net of 123 fF); at 5% a
# trial placement without repeaters or spread-net splits routed without overflow at -146.4 ps before
# any repair.
set route_adjustment 0.05
# Clock branches more than this many ps ahead of the mean register arrival get delay buffers
set clock_balance_limit 25.0
set clock_balance_gate_buffer BUFx4_ASAP7_75t_R
set clock_balance_leaf_buffer BUFx8_ASAP7_75t_R
set clock_balance_rounds 4
set slew_margin 20
# Setup and slew repair at global routing over-repair the top: on estimated routes the top read setup
# some 100 ps worse than after detailed routing and extraction in its fourth pass, and slew repair here
# put 2,425 buffers on 285 nets and left setup at -653 ps in a trial. Hold at global routing read
# within 3 ps of the extracted routes in the fourth pass, and its repair here took 235 buffers and
# minutes in a trial, so the top repairs hold only. (In the second pass the same hold repair had not
# finished its first iteration after 90 minutes.)
set route_repair {hold}

# Register trunk delay, one stage at the slow corner (ps)
set register_chain_cell BUFx12_ASAP7_75t_R
set register_chain_delay 27.0
# Repeaters 60 um apart took the root gates six stages and 334 ps from the port at SS. At 100 um the
# tree stage estimated the partitions' registers 45 ps earlier.
set trunk_repeater_distance 100.0
# Leaves of at least clock_clone_loads registers that spread further than clock_net_span (um, half
# perimeter) are split between two drivers
set clock_net_span 60.0
set clock_clone_loads 8
set clock_clone_rounds 3
set clock_gate_master ICGx4_ASAP7_75t_R
