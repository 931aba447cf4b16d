# Summary of the flat timing sessions

set out_dir $::env(OUT_DIR)
set rows {}
set failed 0

# Collect the whole-design rows of every session
foreach mode $::env(MODES) {
  foreach corner $::env(CORNERS) {
    set file $out_dir/flat_${mode}_$corner.txt
    if {![file isfile $file]} {
      puts "flat: $file is missing"
      incr failed
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {}
    foreach check {setup hold} {
      if {[regexp -line "^$check +all +(\\S+) +(\\S+) +(\\d+) +(\\d+)$" $text -> wns tns failing count]
          && [string is double -strict $wns] && [string is double -strict $tns]} {
        lappend found $wns $tns $failing
      }
    }
    foreach label {"unconstrained endpoints" "unclocked register pins"} {
      if {[regexp -line "^$label +(\\d+)$" $text -> count]} {
        lappend found $count
      }
    }
    if {[regexp -line {^unannotated drivers +(.*)$} $text -> regions]} {
      lappend found [string map {", " " "} $regions]
    }
    if {[llength $found] != 9} {
      puts "flat: $file has no complete summary"
      incr failed
      continue
    }
    lappend rows [list $mode $corner {*}$found]
  }
}

# Write the table, and gather for the verdict every setup or hold check with a failing endpoint
set channel [open $out_dir/flat_summary.txt w]
puts $channel "# Written by scripts/flat_summary.tcl from the flat_MODE_CORNER.txt tables"
puts $channel [format "%-8s %-6s %10s %12s %7s %10s %12s %7s %13s %9s  %s" \
    mode corner setup_wns setup_tns failing hold_wns hold_tns failing unconstrained unclocked "unannotated drivers"]
set missed {}
foreach row $rows {
  lassign $row mode corner setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing unconstrained unclocked regions
  puts $channel [format "%-8s %-6s %10.1f %12.1f %7d %10.1f %12.1f %7d %13d %9d  %s" \
      $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $unconstrained $unclocked $regions]
  if {$setup_failing > 0} {
    lappend missed [format "%s %s setup %.1f ps on %d endpoints" $mode $corner $setup_wns $setup_failing]
  }
  if {$hold_failing > 0} {
    lappend missed [format "%s %s hold %.1f ps on %d endpoints" $mode $corner $hold_wns $hold_failing]
  }
}
close $channel
puts "flat: wrote $out_dir/flat_summary.txt with [llength $rows] sessions"

# The verdict: every session read, and no setup or hold endpoint failing in any of them
foreach line $missed {
  puts "flat: missed: $line"
}
if {$failed || [llength $missed]} {
  puts "FLAT TIMING FAIL: $failed sessions unread, [llength $missed] checks missed"
  exit 1
}
puts "FLAT TIMING PASS: [llength $rows] sessions, no failing endpoint"
exit 0
