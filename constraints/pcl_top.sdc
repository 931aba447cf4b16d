# Top-level constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set test_free [expr {[info exists ::env(PCL_TEST_FREE)] && $::env(PCL_TEST_FREE)}]
set scan [expr {$mode in {shift capture}}]

# Clocks
if {$scan} {
  set clk_period 10000
} else {
  set clk_period 941
}
set pclk_period 10000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester drives clk and pclk from separate channels, 150 ps apart at most, so shift paths
# between them carry that skew on top of the uncertainty.
set tester_skew 150
if {$mode eq "shift"} {
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks pclk] -setup [expr {28 + $tester_skew}]
  set_clock_uncertainty -from [get_clocks pclk] -to [get_clocks clk] -setup [expr {28 + $tester_skew}]
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks pclk] -hold [expr {8 + $tester_skew}]
  set_clock_uncertainty -from [get_clocks pclk] -to [get_clocks clk] -hold [expr {8 + $tester_skew}]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
# Where the partitions are read as their timing views, each output's clock-to-output arc is the one of
# the partition's max analysis. Its min analysis, with the smaller pin capacitances and edges of the
# fast side, put every output earlier: at 0.862 to 0.943 of the view's arc at SS, TT and FF on the
# partition's sixth routing, with no derate on either side. Without an allowance the top's hold
# repair and the hierarchical reading judged the paths from the partitions' outputs late, and the
# flat reading of the trunk-balanced tree stage missed hold by 16.3 ps on them. So the views' arcs take
# the early derate times 0.86 in min analysis. The flat reading has no such cell.
set partition_views [get_lib_cells -quiet */pcl_part]
if {[llength $partition_views]} {
  set_timing_derate -early [expr {0.95 * 0.86}] -cell_delay $partition_views
}

# Test and BIST selects
# test_mode is the TAP's SCAN_MODE register, bist_mode the clk synchronizer of the TAP's MBIST_RUN
# register. Both flops drive their value inverted on QN.
set test_mode_pin [get_pins u_tap/test_mode_reg/QN]
set bist_mode_pin [get_pins {u_bist/u_tap_sync/q[0]_reg/QN}]
if {!$test_free} {
  switch $mode {
    func {
      # Operation: test_mode is 0, so its register's QN is 1
      set_case_analysis 1 $test_mode_pin
      # Operation: bist_mode is 0, so its synchronizer's QN is 1
      set_case_analysis 1 $bist_mode_pin
      # Operation: no scan shift
      set_case_analysis 0 [get_ports scan_en]
    }
    shift {
      # Scan load and unload: test_mode is 1, so its register's QN is 0
      set_case_analysis 0 $test_mode_pin
      # Scan load and unload: flops take SI
      set_case_analysis 1 [get_ports scan_en]
    }
    capture {
      # Scan capture: test_mode is 1, so its register's QN is 0
      set_case_analysis 0 $test_mode_pin
      # Scan capture: flops take D
      set_case_analysis 0 [get_ports scan_en]
    }
    bist {
      # Memory BIST: bist_mode is 1, so its synchronizer's QN is 0
      set_case_analysis 0 $bist_mode_pin
      # Memory BIST: test_mode is 0, so its register's QN is 1
      set_case_analysis 1 $test_mode_pin
      # Memory BIST: no scan shift
      set_case_analysis 0 [get_ports scan_en]
    }
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {m_axis_tvalid m_axis_tdata[*]}]

source /opt/signoff/sdc.tcl

# Raster input: the rasterizer abuts the west edge
set outside [at_mean_arrival clk]
set raster_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set raster_out [get_ports s_axis_tready]
set raster_budget [expr {$scan ? 3000 : 380}]
set_input_delay {*}$outside -max $raster_budget $raster_in
set_input_delay {*}$outside -min 0 $raster_in
set_output_delay {*}$outside -max $raster_budget $raster_out
set_output_delay {*}$outside -min 0 $raster_out

# Results: the defect merger is across the die
set result_in [get_ports m_axis_tready]
set result_out [get_ports {m_axis_tvalid m_axis_tdata[*]}]
set result_budget [expr {$scan ? 3000 : 470}]
set_input_delay {*}$outside -max $result_budget $result_in
set_input_delay {*}$outside -min 0 $result_in
set_output_delay {*}$outside -max $result_budget $result_out
set_output_delay {*}$outside -min 0 $result_out

# Scan ports. In shift and capture they carry the tester's budget. The flow, which leaves scan_en
# free, times shift at core speed with the tester's share of the period (3 ns of 10 ns). Each scan
# input counts from the clock of the first register that it reaches, so that a chain starting on
# pclk flops keeps its hold check.
set idle [expr {!$scan && !$test_free}]
set scan_budget [expr {$scan ? 3000 : 0.3 * $clk_period}]
set scan_out [get_ports {scan_out[*]}]
# Chains are stitched after placement with a lockup latch at each change of clock. Before that the
# scan outputs are tied low and no path reaches them.
set lockups [get_cells -quiet scan_lockup_*]
if {$idle} {
  # Operation and BIST: the scan inputs are held low (Hippocampus-PCL integration notes, section
  # Scan)
  set_case_analysis 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 0 $scan_out
  set_output_delay {*}$outside -min 0 $scan_out
  if {[llength $lockups]} {
    # Operation and BIST: nothing samples the scan outputs. The tester samples them in shift only,
    # once a tester cycle, so that cycle bounds their wires here too. One clk period was too short for
    # the outputs of the partitions' chains, which carry the partition's own clock tree (scan_out[5]
    # missed it by 90 ps).
    set_max_delay -ignore_clock_latency -to $scan_out $pclk_period
    # Operation and BIST: the scan outputs have no hold relation to a clock
    set_false_path -hold -to $scan_out
  }
} else {
  set pclk_data [all_registers -clock pclk -data_pins]
  set scan_in_clk {}
  set scan_in_pclk {}
  foreach port [get_ports {scan_in[*]}] {
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if {[llength $endpoints] && [lsearch -exact $pclk_data [lindex $endpoints 0]] >= 0} {
      lappend scan_in_pclk $port
    } else {
      lappend scan_in_clk $port
    }
  }
  set_input_delay {*}$outside -max $scan_budget $scan_in_clk
  set_input_delay {*}$outside -min 0 $scan_in_clk
  if {[llength $scan_in_pclk]} {
    set pclk_outside [at_mean_arrival pclk]
    set_input_delay {*}$pclk_outside -max $scan_budget $scan_in_pclk
    set_input_delay {*}$pclk_outside -min 0 $scan_in_pclk
  }
  set_output_delay {*}$outside -max $scan_budget $scan_out
  set_output_delay {*}$outside -min 0 $scan_out
}

# scan_en is static in operation and switches at the tester's pace, so the flow takes it at the clock
# edge
set enable_budget [expr {$test_free ? 0 : ($scan ? $scan_budget : 0)}]
set_input_delay {*}$outside -max $enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
if {$test_free} {
  # The flow frees scan_en only to repair the hold of shift paths. It is a constant in every sign-off
  # mode, and its setup against the clk reference would only grow buffers on its pclk loads.
  set_false_path -setup -from [get_ports scan_en]
  # Shift runs at 100 MHz. At core speed the scan inputs and the half cycle of each lockup latch would
  # only ask the flow for setup repair that shift does not need.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  if {[llength $lockups]} {
    set_false_path -setup -from $lockups
  }
} elseif {$idle} {
  # Lockup latches ahead of a partition, found by the partition's scan input, which the top's reading
  # and the flat reading of the die both have. Repair may have put buffers between the two, so the
  # search follows buffers for up to eight stages (four stood between scan_lockup_0_118 and
  # u_part0/scan_in[0] in the twelfth routing).
  set part_lockups {}
  foreach lockup $lockups {
    set drivers [get_pins -of_objects $lockup -filter "direction == output"]
    set found 0
    for {set stage 0} {$stage < 8 && !$found && [llength $drivers]} {incr stage} {
      set next {}
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $drivers] -filter "direction == input"] {
        if {[string match u_part*/scan_in* [get_full_name $pin]]} {
          set found 1
          break
        }
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
      set drivers $next
    }
    if {$found} {
      lappend part_lockups $lockup
    }
  }
  if {[llength $part_lockups]} {
    # A lockup latch ahead of a partition drives only that partition's scan input (check-chains walks
    # its fanout), and scan_en = 0 deselects every scan input in operation and BIST. The lockup latches
    # between pclk and clk flops keep the crossing's bound.
    set_false_path -from $part_lockups
  }
}

# Core reset
set rst_budget [expr {$scan ? 3000 : 0}]
set_input_delay {*}$outside -max $rst_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# APB slave
set outside [at_mean_arrival pclk]
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set apb_budget [expr {$scan ? 3000 : 4500}]
set_input_delay {*}$outside -max $apb_budget $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max $apb_budget $apb_out
set_output_delay {*}$outside -min 0 $apb_out
set presetn_budget [expr {$scan ? 3000 : 0}]
set_input_delay {*}$outside -max $presetn_budget [get_ports presetn]
set_input_delay {*}$outside -min 0 [get_ports presetn]

# TAP, on the chip's TAP chain in every mode; tdo and tdo_en leave on the falling edge of tck
set outside [at_mean_arrival tck]
set tap_in [get_ports {tms tdi}]
set tap_out [get_ports {tdo tdo_en}]
set_input_delay {*}$outside -max 9000 $tap_in
set_input_delay {*}$outside -min 0 $tap_in
set_output_delay {*}$outside -max 9000 $tap_out
set_output_delay {*}$outside -min 0 $tap_out

# TAP reset. The tester drives it with tms in scan; in operation it is asynchronous.
set trst_budget [expr {$scan ? 9000 : 0}]
set_input_delay {*}$outside -max $trst_budget [get_ports trst_n]
set_input_delay {*}$outside -min 0 [get_ports trst_n]

# Asynchronous resets
if {!$scan} {
  # rst_n may assert at any time. It enters a two-stage synchronizer and gates s_axis_tready and
  # m_axis_tvalid at the ports. Bound its wires to a period. The port's input delay counts from the
  # registers' mean clock arrival, which -ignore_clock_latency leaves in, so the bound adds it (the
  # slow corner's where the session holds two).
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$clk_period + [mean_clock_arrival clk slow]}]
  # rst_n has no hold relation to clk in operation. The flow keeps the check, because capture times it.
  if {!$test_free} {
    set_false_path -hold -from [get_ports rst_n]
  }
  # rst_n gates s_axis_tready and m_axis_tvalid at the ports. The outputs must be low by the second
  # clk edge after rst_n falls, as the synchronized reset would have them, so the bound is two periods
  # counted from the port's reference register.
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {s_axis_tready m_axis_tvalid}] \
    [expr {2 * $clk_period}]
  # presetn may assert at any time and enters a two-stage synchronizer; bound its wire to a period
  set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
  # presetn has no hold relation to pclk in operation. The flow keeps the check, because capture
  # times it.
  if {!$test_free} {
    set_false_path -hold -from [get_ports presetn]
  }
  # trst_n may change at any time and clears the TAP directly; bound its wire to half a tck period,
  # the time that the TAP's falling-edge registers allow
  set_max_delay -ignore_clock_latency -from [get_ports trst_n] [expr {$tck_period / 2}]
  # trst_n has no hold relation to tck in operation
  set_false_path -hold -from [get_ports trst_n]
}

# Crossings between clk and pclk
# In func and bist the two clocks are asynchronous. Every crossing goes through a synchronized
# handshake whose data is held for two cycles of the receiver, so one clk period bounds it.
if {!$scan} {
  # pclk to clk: request and table data of the register handshake
  set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
  # pclk to clk: asynchronous, no hold relation
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  # clk to pclk: acknowledge, read data and status of the register handshake
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
  # clk to pclk: asynchronous, no hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
# In shift every scan flop takes SI and never captures D. Once the flow has inserted scan, every clk
# flop is a scan flop (only the TAP's tck flops stay out of the chains), so no path from pclk into the D
# pin of a clk flop (the register handshake's data, pclk's return of bist_runs) is captured, and their
# hold, which the tester's skew between the two clocks sets, does not apply. A reading of the netlist
# before scan takes the same pins. Latches keep their hold.
if {$mode eq "shift" && !$test_free} {
  set handshake_d {}
  set plain {}
  foreach pin [all_registers -clock clk -edge_triggered -data_pins] {
    if {[get_name $pin] eq "D"} {
      lappend handshake_d $pin
      if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend plain [get_full_name $pin]
      }
    }
  }
  if {![llength $handshake_d]} {
    error "pcl_top.sdc: no clk flop D pins for the shift hold exception"
  }
  if {[llength $plain] && [llength $plain] < [llength $handshake_d]} {
    error "pcl_top.sdc: [llength $plain] clk flops outside the scan chains, such as [lindex $plain 0]"
  }
  set_false_path -hold -from [get_clocks pclk] -to $handshake_d
}
# In capture the tester pulses only one of clk and pclk in each capture cycle, so data launched by one
# reaches the other at its next pulse, a tester cycle later. Setup stays timed over that cycle, and
# the same-edge hold check between the two separately driven clock pins does not apply.
if {$mode eq "capture"} {
  # clk to pclk: the receiving pulse comes a tester cycle after the launch
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  # pclk to clk: the receiving pulse comes a tester cycle after the launch
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# Crossings with tck, asynchronous in every mode. The TAP's mode and start bits are synchronized,
# and its status capture reads results that are static while BIST has finished.
# tck to clk: mode and start bits of the TAP into their synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
# tck to clk: asynchronous, no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# clk to tck: BIST status into the TAP's status synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
# clk to tck: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# tck to pclk: the BIST mode bit into the APB status synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks pclk] $pclk_period
# tck to pclk: asynchronous, no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks pclk]
