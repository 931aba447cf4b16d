// Unknown-value check after reset

`timescale 1ps/1ps

module pcl_xcheck_tb;

  localparam int CLK_HIGH = 470;
  localparam int CLK_LOW = 471;
  localparam int PCLK_HALF = 5000;
  localparam int TCK_HALF = 10000;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_TBL_INDEX = 12'h010;
  localparam logic [11:0] A_TBL_CMD = 12'h014;
  localparam logic [11:0] A_TBL_WDATA = 12'h020;
  localparam logic [11:0] A_TBL_RDATA = 12'h030;
  localparam logic [31:0] IDCODE = 32'h10c71001;
  localparam int RESULT_BITS = 37;

  // Blank windows all read home entry 0. Sensitivity 1 there makes each of them a record.
  localparam logic [127:0] BLANK_ENTRY = {1'b1, 33'd0, 9'd0, 1'b0, 4'd1, 16'd1, 64'd0};
  localparam int ROWS = 3;
  localparam int RECORDS = 64 * ROWS;

  // The path is relative to the repository root, where every bench is compiled
  `include "tb/pcl_top_ports.svh"

  int rst_cycles;
  int preset_cycles;
  int trst_cycles;
  int idle_cycles;
  int timeout_ns;
  bit checking;
  int checks;
  int unknowns;
  int errors;
  int clk_cycles;
  int records;
  int rst_start_ns;
  int preset_start_ns;
  int trst_start_ns;

  pcl_top dut (.*);

  // Run the three clocks with unrelated phases
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #1300;
    forever #PCLK_HALF pclk = ~pclk;
  end

  initial begin
    tck = 1'b0;
    #3700;
    forever #TCK_HALF tck = ~tck;
  end

  // Count clk cycles and print progress
  always @(posedge clk) begin
    clk_cycles++;
    if (checking && clk_cycles % 250 == 0) begin
      $display("xcheck: cycle %0d, %0d checks, %0d unknown", clk_cycles, checks, unknowns);
    end
  end

  // Print the summary and end the run
  task automatic finish_run();
    $display("xcheck: %0d checks over %0d clk cycles, %0d unknown, %0d other errors",
             checks, clk_cycles, unknowns, errors);
    if (checks > 0 && unknowns == 0 && errors == 0) begin
      $display("xcheck: PASS");
      $finish;
    end
    $display("xcheck: FAIL");
    $fatal(1);
  endtask

  // Report one unknown value; the first few are printed. Stop at 1000, because unknown
  // values spread and make a netlist run very slow.
  task automatic check(input string name, input logic [127:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("xcheck: %0t ps cycle %0d: %s is %0h", $time, clk_cycles, name, value);
      end
      if (unknowns == 1000) begin
        finish_run();
      end
    end
  endtask

  // Check data only while its qualifier is high
  task automatic check_when(input string name, input logic qualifier, input logic [127:0] value);
    if (qualifier === 1'b1) begin
      check(name, value);
    end
  endtask

  // Check the result of each valid lane
  task automatic check_results(input string name, input logic [7:0] valid, input logic [8*RESULT_BITS-1:0] data);
    for (int lane = 0; lane < 8; lane++) begin
      check_when($sformatf("%s[%0d]", name, lane), valid[lane], data[RESULT_BITS*lane +: RESULT_BITS]);
    end
  endtask

  // Handshake and enable pins of one partition, both directions. They are read at the
  // partition's ports, whose names the netlists keep.
  `define PART_CONTROLS(n) \
    check(`"u_part``n.rst_n`", dut.u_part``n.rst_n); \
    check(`"u_part``n.idle`", dut.u_part``n.idle); \
    check(`"u_part``n.win_valid`", dut.u_part``n.win_valid); \
    check(`"u_part``n.win_ready`", dut.u_part``n.win_ready); \
    check(`"u_part``n.res_valid`", dut.u_part``n.res_valid); \
    check(`"u_part``n.res_ready`", dut.u_part``n.res_ready); \
    check(`"u_part``n.ovf_req_valid`", dut.u_part``n.ovf_req_valid); \
    check(`"u_part``n.ovf_req_ready`", dut.u_part``n.ovf_req_ready); \
    check(`"u_part``n.ovf_rsp_valid`", dut.u_part``n.ovf_rsp_valid); \
    check(`"u_part``n.tbl_valid`", dut.u_part``n.tbl_valid); \
    check(`"u_part``n.tbl_flush`", dut.u_part``n.tbl_flush); \
    check(`"u_part``n.tbl_rvalid`", dut.u_part``n.tbl_rvalid); \
    check(`"u_part``n.bist_mode`", dut.u_part``n.bist_mode); \
    check(`"u_part``n.bist_start`", dut.u_part``n.bist_start); \
    check(`"u_part``n.bist_done`", dut.u_part``n.bist_done); \
    check(`"u_part``n.test_mode`", dut.u_part``n.test_mode); \
    check(`"u_part``n.scan_en`", dut.u_part``n.scan_en); \
    check_results(`"u_part``n.res_data`", dut.u_part``n.res_valid, dut.u_part``n.res_data); \
    check_when(`"u_part``n.ovf_req_ptr`", dut.u_part``n.ovf_req_valid, dut.u_part``n.ovf_req_ptr); \
    check_when(`"u_part``n.ovf_rsp_entry`", dut.u_part``n.ovf_rsp_valid, dut.u_part``n.ovf_rsp_entry); \
    check_when(`"u_part``n.tbl_write`", dut.u_part``n.tbl_valid, dut.u_part``n.tbl_write); \
    check_when(`"u_part``n.tbl_rdata`", dut.u_part``n.tbl_rvalid, dut.u_part``n.tbl_rdata);

  // Check every control signal, and data only while it is qualified
  task automatic check_controls();
    check("s_axis_tready", s_axis_tready);
    check("m_axis_tvalid", m_axis_tvalid);
    check("pready", pready);
    check("pslverr", pslverr);
    check("tdo_en", tdo_en);
    check_when("m_axis_tdata", m_axis_tvalid, m_axis_tdata);
    check_when("prdata", pready & psel & penable, prdata);
    check_when("tdo", tdo_en, tdo);
    `PART_CONTROLS(0)
    `PART_CONTROLS(1)
    `PART_CONTROLS(2)
    `PART_CONTROLS(3)
  endtask

  always @(posedge clk or negedge clk or posedge pclk or negedge pclk or posedge tck or negedge tck) begin
    if (checking) begin
      check_controls();
    end
  end

  // Count records after reset
  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      records++;
    end
  end

  // Move one APB transfer
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < 100) begin
      waits++;
      @(posedge pclk);
    end
    if (pready !== 1'b1) begin
      errors++;
      $display("xcheck: %0t ps: no pready for address %h", $time, address);
    end
    rdata = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, data, rdata, error);
    if (error !== 1'b0) begin
      errors++;
      $display("xcheck: %0t ps: write of %h to %h ended with pslverr %b", $time, data, address, error);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0) begin
      errors++;
      $display("xcheck: %0t ps: read of %h ended with pslverr %b", $time, address, error);
    end
  endtask

  // Move one TAP step and sample tdo
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Shift IDCODE out from Test-Logic-Reset
  task automatic read_idcode();
    logic [31:0] code;
    logic bit_out;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, bit_out);
      code[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    $display("xcheck: %0t ps: IDCODE %h", $time, code);
    if (code !== IDCODE) begin
      errors++;
      $display("xcheck: IDCODE should be %h", IDCODE);
    end
  endtask

  // Load the blank key's home entry in every copy
  task automatic load_blank_entry();
    logic [31:0] value;
    int polls;
    apb_write(A_CTRL, 32'd1);
    polls = 0;
    do begin
      apb_read(A_STATUS, value);
      polls++;
    end while (value[5] !== 1'b1 && polls < 50);
    if (value[5] !== 1'b1) begin
      errors++;
      $display("xcheck: %0t ps: STATUS.LOADED not set, STATUS %h", $time, value);
    end
    for (int i = 0; i < 4; i++) begin
      apb_write(A_TBL_WDATA + 12'(4 * i), BLANK_ENTRY[32*i +: 32]);
    end
    apb_write(A_TBL_INDEX, 32'd0);
    apb_write(A_TBL_CMD, 32'd1);
    apb_write(A_TBL_INDEX, 32'h0003_0000);
    apb_write(A_TBL_CMD, 32'd2);
    apb_read(A_TBL_RDATA + 12'd12, value);
    if (value !== BLANK_ENTRY[127:96]) begin
      errors++;
      $display("xcheck: %0t ps: entry 0 of copy 3 reads %h in bits 127:96", $time, value);
    end
    apb_write(A_CTRL, 32'd0);
  endtask

`ifndef XCHECK_NETLIST
  // Make the raster ready register unknown once, with +poison, to show that the check fails
  task automatic poison_ready();
    if ($test$plusargs("poison")) begin
      repeat (50) @(posedge clk);
      #100;
      $display("xcheck: %0t ps: forcing u_raster.ready_q to x at cycle %0d", $time, clk_cycles);
      force dut.u_raster.ready_q = 1'bx;
      @(posedge clk);
      #100;
      release dut.u_raster.ready_q;
    end
  endtask

`else
  // Refuse +poison, whose register exists only in the RTL
  initial begin
    if ($test$plusargs("poison")) begin
      $fatal(1, "xcheck: +poison needs the RTL");
    end
  end

`endif
  // Offer one beat and hold it until it moves
  task automatic send_beat(input logic user, input logic last, input logic [63:0] data);
    int waits;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
    waits = 0;
    @(posedge clk);
    while (s_axis_tready !== 1'b1 && waits < 200) begin
      waits++;
      @(posedge clk);
    end
    if (s_axis_tready !== 1'b1) begin
      errors++;
      $display("xcheck: %0t ps: beat not taken", $time);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  initial begin
    logic [31:0] status;

    // Drive every input and leave registers and memories unknown
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    paddr = 12'd0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = 32'd0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'd0;
    checking = 1'b0;
    checks = 0;
    unknowns = 0;
    errors = 0;
    clk_cycles = 0;
    records = 0;

    // Read the reset lengths and start times
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) rst_cycles = 64;
    if (!$value$plusargs("preset_cycles=%d", preset_cycles)) preset_cycles = 4;
    if (!$value$plusargs("trst_cycles=%d", trst_cycles)) trst_cycles = 2;
    if (!$value$plusargs("rst_start_ns=%d", rst_start_ns)) rst_start_ns = 0;
    if (!$value$plusargs("preset_start_ns=%d", preset_start_ns)) preset_start_ns = 0;
    if (!$value$plusargs("trst_start_ns=%d", trst_start_ns)) trst_start_ns = 0;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 300;
    $display("xcheck: rst_n %0d clk from %0d ns, presetn %0d pclk from %0d ns, trst_n %0d tck from %0d ns",
             rst_cycles, rst_start_ns, preset_cycles, preset_start_ns, trst_cycles, trst_start_ns);

    // Assert each reset at its start and release it after its length
    fork
      begin
        #(rst_start_ns * 1000) rst_n = 1'b0;
        repeat (rst_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(preset_start_ns * 1000) presetn = 1'b0;
        repeat (preset_cycles) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        #(trst_start_ns * 1000) trst_n = 1'b0;
        repeat (trst_cycles) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
    $display("xcheck: %0t ps: resets released at cycle %0d", $time, clk_cycles);

    // Wait for the gates' hold-open time and the end of pready's reset
    fork
      repeat (16) @(posedge clk);
      repeat (2) @(posedge pclk);
    join
    checking = 1'b1;
    $display("xcheck: %0t ps: checking from cycle %0d", $time, clk_cycles);

    // Stay idle while the TAP reads IDCODE
    fork
      repeat (idle_cycles) @(posedge clk);
      read_idcode();
`ifndef XCHECK_NETLIST
      poison_ready();
`endif
    join
    $display("xcheck: %0t ps: idle done at cycle %0d", $time, clk_cycles);

    // Load the table entry that blank windows read
    load_blank_entry();
    $display("xcheck: %0t ps: blank entry loaded at cycle %0d", $time, clk_cycles);

    // Start a frame of blank rows, one beat each
    for (int row = 0; row < ROWS; row++) begin
      send_beat(row == 0, 1'b1, 64'd0);
    end
    $display("xcheck: %0t ps: %0d beats sent at cycle %0d", $time, ROWS, clk_cycles);
    for (int i = 0; i < 400 && records < RECORDS; i++) begin
      @(posedge clk);
    end
    $display("xcheck: %0t ps: %0d records of %0d at cycle %0d", $time, records, RECORDS, clk_cycles);
    if (records != RECORDS) begin
      errors++;
    end

    // Read STATUS twice
    repeat (2) begin
      apb_read(A_STATUS, status);
      $display("xcheck: %0t ps: STATUS %h", $time, status);
    end

    // Keep checking a while
    repeat (200) @(posedge clk);
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    if (!$value$plusargs("timeout_ns=%d", timeout_ns)) timeout_ns = 20000;
    #(timeout_ns * 1000);
    $display("xcheck: time-out after %0d ns", timeout_ns);
    $display("xcheck: FAIL");
    $fatal(1);
  end

endmodule
