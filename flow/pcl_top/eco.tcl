# Top-level settings of the repair stage after routing (flow/lib/eco.tcl), and its register trunk trim

# Setup margin (ps). The port budgets count from the clock arrival at the register nearest the mean, and
# the flat reading of the die takes a register 12.9 ps later than the hierarchical one in the ninth
# routing: m_axis_tready into u_collect/m_axis_tdata[60]_reg met setup by 6.3 ps in the hierarchical
# reading and missed it by 6.6 ps in the flat one. The partition keeps the stage's 5 ps.
set eco_setup_margin 20
# The swaps of the path's cells left that path at +8.3 ps in the hierarchical reading, every cell on it
# SLVT but its capture register (SDFHx1, LVT), whose setup arc at SS is about 4 ps shorter in SLVT. So a
# register that ends a path under the margin may take a faster threshold voltage too, guarded for hold.
set eco_setup_endpoints 1
# The scan flops are kept from the resizer by the platform's dont_use list; this stage may swap their
# threshold voltage.
set eco_register_vts 1

# The register trunk's delay chain is trimmed against the partitions' registers on the extracted routes,
# ahead of the repair, by threshold voltage swaps that keep every route (flow/lib/register_trunk.tcl).
# The tree stage balanced it on estimated wires, and the routes moved the top's registers by up to
# 19 ps between two builds of equal placement.
source flow/lib/register_trunk.tcl
trim_register_chain [register_chain_cells] [read_partition_insertion build/pcl_part/pcl_part_insertion_SS.tsv] \
  "repair stage"
eco_summary "after the register trunk trim"
