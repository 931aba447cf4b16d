# Endpoint slack in one mode and corner

# STAGE names the database and SPEF its parasitics, MODE and CORNER the reading, SLACKS the file to
# write. The constraints are read as sign-off reads them, one corner in the session.
source flow/lib/common.tcl
source flow/lib/eco_lib.tcl
open_stage $::env(STAGE) $::env(CORNER)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(MODE) 0

# Hold at the fast and typical corners, setup at the slow one
set check [expr {$::env(CORNER) eq "slow" ? "slack_max" : "slack_min"}]
set channel [open $::env(SLACKS) w]
set count 0
foreach pin [repair_endpoints] {
  set slack [finite_slack [get_property $pin $check]]
  if {$slack < 1e6} {
    puts $channel "[get_full_name $pin]\t$slack"
    incr count
  }
}
puts $channel "# end $count"
close $channel
puts "mode_slack: $count endpoints of $::env(MODE) at $::env(CORNER) in $::env(SLACKS)"
