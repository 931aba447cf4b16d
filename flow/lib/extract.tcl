# Parasitics of a routed stage, in a session of their own, since extraction drops the router's patches
# from the database in memory. STAGE names the database and SPEF names the file to write.

source flow/lib/common.tcl
open_stage $::env(STAGE) slow
extract_routed $::env(SPEF)
puts "flow: wrote $::env(SPEF)"
