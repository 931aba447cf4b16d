// Memory BIST bench of the top netlist

`timescale 1ns/1ps

module bist_top_tb;

  import pcl_tb_pkg::*;

  // The path is relative to the repository root, where every bench is compiled
  `include "tb/pcl_top_ports.svh"

  pcl_top dut (.*);

  pcl_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  real period_ns;
  int errors;

  // Run clk at the core period, pclk and tck at phases of their own
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    clk = 1'b0;
    #0.3;
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    pclk = 1'b0;
    #1.7;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  initial begin
    tck = 1'b0;
    #3.1;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  function automatic int tck_cycles(input int clk_cycles);
    return int'(real'(clk_cycles) * period_ns / 20.0) + 1;
  endfunction

  // Start BIST under MBIST_RUN, stay in Run-Test/Idle for the given clk cycles and read MBIST_STATUS
  task automatic bist_pass(input int clk_cycles, output logic done, output logic [24:0] fails);
    logic [63:0] value;
    u_tap.shift_ir(IR_MBIST_RUN, 1'b1);
    u_tap.go_idle(tck_cycles(clk_cycles));
    u_tap.shift_ir(IR_MBIST_STATUS, 1'b0);
    u_tap.shift_dr(MBIST_STATUS_BITS, 64'h0, value, 1'b1);
    done = value[0];
    fails = value[25:1];
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %t %s", $realtime, message);
    end
  endtask

  initial begin
    logic [24:0] expected;
    logic [24:0] fails;
    logic [63:0] value;
    logic done;
    int short_cycles;
    string fault;

    errors = 0;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("fail_mask=%h", expected)) expected = '0;
    if (!$value$plusargs("mem_fault=%s", fault)) fault = "none";
    short_cycles = BIST_OPERATIONS - 1000;
    $display("%t bist_top_tb: fault %s, expecting fail bits %07h", $realtime, fault, expected);

    // Hold every reset for its minimum length and more, with the stream idle
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    #200.0;
    trst_n = 1'b1;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (100) @(posedge clk);

    // Nothing is done or failing after reset
    u_tap.shift_ir(IR_MBIST_STATUS, 1'b1);
    u_tap.shift_dr(MBIST_STATUS_BITS, 64'h0, value, 1'b1);
    $display("%t bist_top_tb: MBIST_STATUS after reset %07h", $realtime, value[25:0]);
    check(value[25:0] === 26'h0, $sformatf("MBIST_STATUS reads %07h after reset, expected 0", value[25:0]));

    // A run cut short of the March operations must not report done
    $display("%t bist_top_tb: BIST cut after %0d clk cycles", $realtime, short_cycles);
    bist_pass(short_cycles, done, fails);
    $display("%t bist_top_tb: done %b, fail bits %07h", $realtime, done, fails);
    check(done === 1'b0, $sformatf("BIST reports done within %0d clk cycles", short_cycles));

    // A whole run
    $display("%t bist_top_tb: BIST for %0d clk cycles", $realtime, BIST_LIMIT);
    bist_pass(BIST_LIMIT, done, fails);
    $display("%t bist_top_tb: done %b, fail bits %07h", $realtime, done, fails);
    check(done === 1'b1, $sformatf("BIST not done after %0d clk cycles", BIST_LIMIT));
    check(fails === expected, $sformatf("fail bits %07h, expected %07h", fails, expected));
    for (int i = 0; i < MACROS; i++) begin
      if (fails[i] === 1'b1) $display("%t bist_top_tb: macro %0d fails", $realtime, i);
    end

    errors += u_tap.errors;
    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2.0e6;
    $display("BIST FAIL: watchdog at %t", $realtime);
    $finish;
  end

endmodule
