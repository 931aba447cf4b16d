# Top-level clock tree and routing settings

# Clock tree
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40
# Margins in ps. The top repairs only at the tree stage, and the detailed routes then took 57 ps of
# setup and 25 ps of hold from the worst paths.
set setup_margin 40
set hold_margin 25
set sram_clock_buffer BUFx8_ASAP7_75t_R
# Extra hold allowance at the SRAMs' clock pins for the tree stage's hold repair (ps)
set sram_hold_allowance 50.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.15
# Clock branches more than this many ps ahead of the mean register arrival get delay buffers
set clock_balance_limit 25.0
set clock_balance_gate_buffer BUFx4_ASAP7_75t_R
set clock_balance_leaf_buffer BUFx8_ASAP7_75t_R
set clock_balance_rounds 4
set slew_margin 20
# Hold repair after global routing ran for over 90 minutes at the top without finishing a pass, while
# the same repair took minutes at the tree stage. The top repairs timing at the tree stage and after
# detailed routing only, and repairs slew here: with no repair at global routing, 33 data pins broke
# the slew limit at the slow corner after routing.
set route_repair {design}

# Register trunk delay, one stage at the slow corner (ps)
set register_chain_cell BUFx12_ASAP7_75t_R
set register_chain_delay 27.0
set trunk_repeater_distance 60.0
set clock_gate_master ICGx4_ASAP7_75t_R
