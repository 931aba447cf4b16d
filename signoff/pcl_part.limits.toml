# Hippocampus-PCL lookup partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 48000                      # twice the partition's estimate of 24,000 instances

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 2.4% that both levels may drop at the workload

[routing]
top_layer = "M6"                   # partitions use M1 to M6
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 1.4 }

# Core clock: 1.0625 GHz in operation and BIST, 100 MHz for scan
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Every other clock, virtual ones included
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]
