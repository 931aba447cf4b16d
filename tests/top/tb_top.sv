// Top-level smoke test

`timescale 1ns/1ps

module tb_top;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic [31:0]  scan_out;

  pcl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  always #0.4705 clk = ~clk;
  always #5 pclk = ~pclk;
  always #10 tck = ~tck;

  logic [79:0]  raster [1024];
  logic [138:0] table_words [1536];
  logic [127:0] expect_words [1024];
  logic [31:0]  expect_beat [1024];
  logic [31:0]  counts [4];
  longint       cycle = 0;
  longint       accepted_at [1024];
  int           beats_sent = 0;
  int           records_seen = 0;
  int           errors = 0;
  int           latency_max = 0;
  int           latency_first = 0;
  string        dir;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stall the record output at random with +stall
  bit stall;
  initial stall = $test$plusargs("stall");

  always @(negedge clk) begin
    if (stall) begin
      m_axis_tready = ($urandom_range(0, 2) != 0);
    end
  end

  // Check every record and its latency at the ports. Outputs are sampled mid-cycle to avoid races.
  always @(negedge clk) begin
    int beat;
    int slot;
    int latency;
    if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tdata !== expect_words[records_seen]) begin
        $display("ERROR record %0d: got %032h expected %032h", records_seen, m_axis_tdata, expect_words[records_seen]);
        errors++;
      end
      beat = int'(expect_beat[records_seen]);
      slot = (int'(m_axis_tdata[11:0]) % 64) / 8;
      latency = int'(cycle - accepted_at[beat]) - slot;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency_first == 0) begin
        latency_first = latency;
      end
      records_seen++;
    end
  end

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic err);
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready) begin
      @(negedge pclk);
    end
    rdata = prdata;
    err = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic want_err);
    logic [31:0] unused;
    logic err;
    apb(1'b1, address, data, unused, err);
    if (err !== want_err) begin
      $display("ERROR write %03h: pslverr %b, expected %b", address, err, want_err);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic err;
    apb(1'b0, address, 32'd0, data, err);
    if (err !== 1'b0) begin
      $display("ERROR read %03h: pslverr", address);
      errors++;
    end
  endtask

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data(input int length, output logic [31:0] value);
    logic bit_out;
    value = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, bit_out);
      value[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  initial begin
    logic [31:0] value;
    logic [127:0] entry;
    int writes;
    logic tap_out;

    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    $readmemh({dir, "/raster.hex"}, raster);
    $readmemh({dir, "/table.hex"}, table_words);
    $readmemh({dir, "/expect.hex"}, expect_words);
    $readmemh({dir, "/expect_beat.hex"}, expect_beat);
    $readmemh({dir, "/counts.hex"}, counts);
    writes = int'(counts[1]);

    // Reset all three domains
    $display("tb_top: reset");
    repeat (80) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (10) @(posedge pclk);

    apb_read(12'h008, value);
    if (value !== 32'h50434c02) begin
      $display("ERROR ID %08h", value);
      errors++;
    end
    apb_read(12'h004, value);
    $display("tb_top: STATUS after reset %02h", value[5:0]);
    if (value[3] !== 1'b1 || value[4] !== 1'b0) begin
      $display("ERROR STATUS after reset");
      errors++;
    end

    // A table write without LOAD is refused
    apb_write(12'h010, 32'd5, 1'b0);
    apb_write(12'h014, 32'd1, 1'b1);

    // Load the tables
    $display("tb_top: loading %0d entries", writes);
    apb_write(12'h000, 32'd1, 1'b0);
    value = '0;
    while (!value[5]) begin
      apb_read(12'h004, value);
    end
    for (int i = 0; i < writes; i++) begin
      entry = table_words[i][127:0];
      for (int w = 0; w < 4; w++) begin
        apb_write(12'h020 + 12'(4 * w), entry[32*w +: 32], 1'b0);
      end
      apb_write(12'h010, {21'd0, table_words[i][138:128]}, 1'b0);
      apb_write(12'h014, 32'd1, 1'b0);
    end
    apb_write(12'h014, 32'd3, 1'b1);

    // Read back the last entry from copy 2
    apb_write(12'h010, {14'd0, 2'd2, 5'd0, table_words[writes-1][138:128]}, 1'b0);
    apb_write(12'h014, 32'd2, 1'b0);
    for (int w = 0; w < 4; w++) begin
      apb_read(12'h030 + 12'(4 * w), value);
      if (value !== table_words[writes-1][32*w +: 32]) begin
        $display("ERROR read-back word %0d: %08h", w, value);
        errors++;
      end
    end
    apb_write(12'h000, 32'd0, 1'b0);

    // Send the frame with tvalid held, as a source at full rate would
    $display("tb_top: streaming %0d beats", counts[0]);
    while (beats_sent < int'(counts[0])) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = raster[beats_sent][63:0];
      s_axis_tlast = raster[beats_sent][64];
      s_axis_tuser = raster[beats_sent][65];
      while (!s_axis_tready) begin
        @(negedge clk);
      end
      accepted_at[beats_sent] = cycle + 1;
      beats_sent++;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;

    // Wait for the records and the idle block
    repeat (200) @(posedge clk);
    apb_read(12'h004, value);
    if (value[0] !== 1'b1) begin
      $display("ERROR not idle after the frame, STATUS %02h", value[5:0]);
      errors++;
    end
    if (records_seen != int'(counts[2])) begin
      $display("ERROR %0d records, expected %0d", records_seen, counts[2]);
      errors++;
    end
    apb_read(12'h040, value);
    if (value !== counts[3]) begin
      $display("ERROR UNKNOWN_COUNT %0d, expected %0d", value, counts[3]);
      errors++;
    end
    $display("tb_top: %0d records, UNKNOWN_COUNT %0d, latency %0d first, %0d largest", records_seen, value,
             latency_first, latency_max);
    if (!stall && latency_first != 12) begin
      $display("ERROR latency of the first record %0d", latency_first);
      errors++;
    end

    // TAP: IDCODE, then a BIST run and its status
    tap_step(1'b1, 1'b0, tap_out);
    tap_step(1'b0, 1'b0, tap_out);
    tap_data(32, value);
    $display("tb_top: IDCODE %08h", value);
    if (value !== 32'h10c71001) begin
      $display("ERROR IDCODE");
      errors++;
    end
    $display("tb_top: memory BIST");
    tap_instruction(4'b0011);
    repeat (1200) @(posedge tck);
    tap_instruction(4'b0100);
    tap_data(26, value);
    $display("tb_top: MBIST_STATUS %07h", value[25:0]);
    if (value[25:0] !== 26'h1) begin
      $display("ERROR MBIST_STATUS");
      errors++;
    end
    apb_read(12'h004, value);
    $display("tb_top: STATUS after BIST %02h", value[5:0]);
    if (value[2] !== 1'b1 || value[3] !== 1'b1) begin
      $display("ERROR RELOAD and RESYNC after BIST");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_top");
    end else begin
      $display("FAIL tb_top: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_top: time-out");
    $finish;
  end

endmodule
