// IEEE 1149.1 test access port

module pcl_top_tap
  import pcl_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        test_mode,
  output logic        bist_mode,
  output logic        bist_go,
  input  logic [25:0] bist_status
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hf;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hc;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'he;
  localparam logic [3:0] SHIFT_IR = 4'ha;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hb;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hd;

  logic [3:0]  state_q;
  logic [3:0]  state_d;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_q;
  logic        test_mode_q;
  logic        bist_mode_q;
  logic        go_q;
  logic        tdo_q;
  logic        tdo_en_q;
  logic [25:0] status_s;

  // Synchronize the BIST result into tck
  pcl_sync #(
    .WIDTH (26)
  ) u_status_sync (
    .clk (tck),
    .d   (bist_status),
    .q   (status_s)
  );

  // Follow tms through the controller states
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_d = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_d = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_d = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_d = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_d = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_d = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_d = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_d = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_d = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_d = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_d = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_d = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_d = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_d = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_d;
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_IDCODE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // Update the instruction and the modes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
      test_mode_q <= 1'b0;
      bist_mode_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
      test_mode_q <= 1'b0;
      bist_mode_q <= 1'b0;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
      test_mode_q <= (ir_shift_q == IR_SCAN_MODE);
      bist_mode_q <= (ir_shift_q == IR_MBIST_RUN);
    end
  end

  // Capture and shift the selected data register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= 32'd0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE: dr_q <= IDCODE;
        IR_MBIST_STATUS: dr_q <= {6'd0, status_s};
        default: dr_q <= 32'd0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IR_IDCODE: dr_q <= {tdi, dr_q[31:1]};
        IR_MBIST_STATUS: dr_q <= {6'd0, tdi, dr_q[25:1]};
        default: dr_q <= {31'd0, tdi};
      endcase
    end
  end

  // Request BIST while in Run-Test/Idle under MBIST_RUN. Each rise starts a run. The request is a
  // level rather than a toggle, because trst_n can then only lower it, which clk never takes as a start.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      go_q <= 1'b0;
    end else begin
      go_q <= (state_d == RUN_TEST_IDLE) && (ir_q == IR_MBIST_RUN);
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q <= (state_q == SHIFT_IR) ? ir_shift_q[0] : dr_q[0];
      tdo_en_q <= (state_q == SHIFT_IR) | (state_q == SHIFT_DR);
    end
  end

  assign tdo = tdo_q;
  assign tdo_en = tdo_en_q;
  assign test_mode = test_mode_q;
  assign bist_mode = bist_mode_q;
  assign bist_go = go_q;

endmodule
