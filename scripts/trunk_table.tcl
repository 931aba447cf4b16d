# Reads a partition's clock insertion table as the top's tree and repair stages do, and prints the
# insertion at one edge: TABLE=path EDGE=ps openroad -no_init -exit scripts/trunk_table.tcl

source flow/lib/register_trunk.tcl
set table [read_partition_insertion $::env(TABLE)]
puts [format "trunk table: %s: %.2f ps at a %.1f ps edge" $::env(TABLE) [partition_insertion $table $::env(EDGE)] \
  $::env(EDGE)]
