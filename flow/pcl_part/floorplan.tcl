# Lookup partition floorplan

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Macro corners sit on rows and on M4 tracks, so that the macro pins line up with the tracks
set macro_grid 2.16

# Measure cells and macros of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization after growth
# With the top's die W = 2 Wp + spine, H = 2 Hp + channel and W = aspect H, a partition's width is
# aspect Hp + (aspect channel - spine) / 2.
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
set offset [expr {($top_aspect * $top_channel - $top_spine) / 2.0}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4.0 * $top_aspect * $core_area)) / (2.0 * $top_aspect)}]
set core_width [expr {$core_area / $core_height}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$edge_margin + $core_width + $pin_margin}]
set die_height [expr {2 * $edge_margin + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin [expr {$edge_margin + $core_width}] [expr {$edge_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the banks at the far side in two mirrored pairs, each pair facing one pin channel
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "floorplan: expected four banks, found [llength $banks]"
}
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_y [expr {floor(($edge_margin + $core_height - $bank_height) / $macro_grid) * $macro_grid}]
set x $edge_margin
foreach {west east} $banks {
  place_macro -macro_name $west -location [list $x $bank_y] -orientation MY
  set x [expr {ceil(($x + $bank_width + $bank_channel) / $site_width) * $site_width}]
  place_macro -macro_name $east -location [list $x $bank_y] -orientation R0
  set x [expr {ceil(($x + $bank_width + $bank_gap) / $site_width) * $site_width}]
}

# Place the pins on the spine edge, centred, in data-flow order
set names {}
foreach group $pin_groups {
  lappend names {*}[ports_in_order $group]
}
set missing {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $names} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing]} {
  error "floorplan: ports in no pin group: $missing"
}
set span [expr {$pin_span * $die_height}]
set from [expr {($die_height - $span) / 2.0}]
place_edge_pins $names east $from [expr {$from + $span}] $pin_layers
