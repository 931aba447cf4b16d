// Scan shift bench of the top netlist

`timescale 1ns/1ps

module scan_top_tb;

  import pcl_tb_pkg::*;

  localparam int CHAINS = 32;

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

  int unsigned random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // TAP clock, 50 MHz, stopped once SCAN_MODE is loaded
  bit tck_run;

  initial begin
    tck = 1'b0;
    #3.1;
    while (tck_run) begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // Shift clocks at 100 MHz, clk rising 1 ns into each cycle and pclk skew_ps after it (before it when negative)
  bit shift_run;
  real skew_ns;

  initial begin
    clk = 1'b0;
    wait (shift_run);
    #1.0;
    forever begin
      clk = 1'b1;
      #5.0;
      clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (shift_run);
    #(1.0 + skew_ns);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  initial begin
    int cycles;
    int seed;
    int skew_ps;
    int trace;
    string trace_path;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan_top_tb needs +cycles");
    if (!$value$plusargs("trace=%s", trace_path)) $fatal(1, "scan_top_tb needs +trace");
    if (!$value$plusargs("skew_ps=%d", skew_ps)) $fatal(1, "scan_top_tb needs +skew_ps");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_f491 ^ seed;
    skew_ns = real'(skew_ps) / 1000.0;
    trace = $fopen(trace_path, "w");
    if (trace == 0) $fatal(1, "cannot write %s", trace_path);

    // Hold the functional inputs quiet, resets released
    rst_n = 1'b1;
    presetn = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Reset the TAP and load SCAN_MODE, which sets test_mode
    tck_run = 1'b1;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    u_tap.shift_ir(IR_SCAN_MODE, 1'b1);
    u_tap.go_idle(2);
    tck_run = 1'b0;
    #40.0;
    $display("%t scan_top_tb: SCAN_MODE loaded", $realtime);

    // Shift with scan_en high, driving each bit after both edges and sampling the outputs before the next ones
    scan_en = 1'b1;
    shift_run = 1'b1;
    $display("scan_top_tb: shifting %0d cycles into %0d chains, pclk %0d ps after clk", cycles, CHAINS, skew_ps);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #3.5;
      scan_in = CHAINS'(random32());
      #5.5;
      $fwrite(trace, "%h %h\n", scan_in, scan_out);
      #1.0;
      if (cycle % 500 == 499) $display("scan_top_tb: %0d cycles shifted", cycle + 1);
    end
    $fclose(trace);
    if (u_tap.errors != 0) begin
      $display("scan_top_tb: %0d TAP errors", u_tap.errors);
    end
    $display("%t scan_top_tb: done at %0d shift cycles", $realtime, cycles);
    $finish;
  end

endmodule
