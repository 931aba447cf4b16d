# Lookup partition clock tree and routing settings

# Clock tree
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40
# Margins in ps, for the parasitics of the detailed routes and the flat timing of the top
set setup_margin 10
set hold_margin 10
# Clock branches more than this many ps ahead of the mean register arrival (slow corner, estimated
# wires) get delay buffers: the port registers' limit is 47 ps from the mean, and the second routing
# read 57.6 ps on the registers behind one gate that the tree had left 48 ps early
set clock_balance_limit 25.0
set clock_balance_gate_buffer BUFx4_ASAP7_75t_R
set clock_balance_leaf_buffer BUFx8_ASAP7_75t_R
set clock_balance_rounds 4
# Slew repair aims this many percent under the limit, since extracted wires after detailed routing
# left 29 pins up to 341 ps against 320 at the estimated wires' repair
set slew_margin 20

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.25
