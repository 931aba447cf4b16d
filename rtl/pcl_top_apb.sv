// APB registers

module pcl_top_apb (
  input  logic          pclk,
  input  logic          presetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,
  // request to the core side
  output logic          load,
  output logic          req,
  output logic [1:0]    req_op,
  output logic          req_counter,
  output logic [10:0]   req_entry,
  output logic [1:0]    req_copy,
  output logic [127:0]  req_wdata,
  input  logic          ack,
  input  logic          rsp_err,
  input  logic [127:0]  rsp_data,
  // status from other clock domains
  input  logic          core_idle,
  input  logic          core_resync,
  input  logic          core_reset,
  input  logic          core_loaded,
  input  logic          bist_mode,
  input  logic          bist_runs,
  output logic          bist_seen
);

  localparam logic [9:0] A_CTRL = 10'h000;
  localparam logic [9:0] A_STATUS = 10'h001;
  localparam logic [9:0] A_ID = 10'h002;
  localparam logic [9:0] A_TBL_INDEX = 10'h004;
  localparam logic [9:0] A_TBL_CMD = 10'h005;
  localparam logic [9:0] A_TBL_WDATA = 10'h008;
  localparam logic [9:0] A_TBL_RDATA = 10'h00c;
  localparam logic [9:0] A_UNKNOWN = 10'h010;
  localparam logic [9:0] A_HOPLIMIT = 10'h011;
  localparam logic [31:0] BLOCK_ID = 32'h50434c02;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_COUNT_READ = 2'd2;
  localparam logic [1:0] OP_COUNT_CLEAR = 2'd3;

  localparam logic [1:0] P_IDLE = 2'd0;
  localparam logic [1:0] P_LAUNCH = 2'd1;
  localparam logic [1:0] P_WAIT = 2'd2;
  localparam logic [1:0] P_DONE = 2'd3;

  logic          presetn_s;
  logic          rst;
  logic          ack_s;
  logic          idle_s;
  logic          resync_s;
  logic          core_reset_s;
  logic          loaded_s;
  logic          bist_s;
  logic          runs_s;
  logic          seen_q;

  logic [1:0]    state_q;
  logic          ready_q;
  logic          err_q;
  logic [31:0]   prdata_q;
  logic          req_q;
  logic          load_q;
  logic          reload_q;
  logic [10:0]   entry_q;
  logic [1:0]    copy_q;
  logic [31:0]   wdata_q [4];
  logic [31:0]   rdata_q [4];

  logic [9:0]    word;
  logic          core_access;
  logic          command;
  logic          command_bad;
  logic [31:0]   read_value;

  // Synchronize the reset and the levels from the core and the TAP
  pcl_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_s)
  );

  pcl_sync #(
    .WIDTH (5)
  ) u_core_sync (
    .clk (pclk),
    .d   ({ack, core_idle, core_resync, core_reset, core_loaded}),
    .q   ({ack_s, idle_s, resync_s, core_reset_s, loaded_s})
  );

  pcl_sync #(
    .WIDTH (2)
  ) u_bist_sync (
    .clk (pclk),
    .d   ({bist_mode, bist_runs}),
    .q   ({bist_s, runs_s})
  );

  assign rst = ~presetn_s;

  // Decode the access
  assign word = paddr[11:2];
  assign command = (word == A_TBL_CMD);
  assign core_access = command | (word == A_UNKNOWN) | (word == A_HOPLIMIT);
  assign command_bad = pwrite & command & ((pwdata[1:0] == 2'b00) | (pwdata[1:0] == 2'b11) | (entry_q > 11'd1535));

  always_comb begin
    case (word)
      A_CTRL: read_value = {31'd0, load_q};
      A_STATUS: read_value = {26'd0, loaded_s, core_reset_s, resync_s, reload_q, bist_s, idle_s};
      A_ID: read_value = BLOCK_ID;
      A_TBL_INDEX: read_value = {14'd0, copy_q, 5'd0, entry_q};
      A_TBL_WDATA: read_value = wdata_q[0];
      A_TBL_WDATA + 10'd1: read_value = wdata_q[1];
      A_TBL_WDATA + 10'd2: read_value = wdata_q[2];
      A_TBL_WDATA + 10'd3: read_value = wdata_q[3];
      A_TBL_RDATA: read_value = rdata_q[0];
      A_TBL_RDATA + 10'd1: read_value = rdata_q[1];
      A_TBL_RDATA + 10'd2: read_value = rdata_q[2];
      A_TBL_RDATA + 10'd3: read_value = rdata_q[3];
      default: read_value = 32'd0;
    endcase
  end

  // Answer plain registers in the access phase, and core registers after the handshake.
  // Any psel seen here is unanswered, so a transfer whose setup phase fell in reset is
  // still served. A raised request always waits for the clk side's answer, which rst_n
  // does not cut, because only that side knows whether a table write has gone out.
  always_ff @(posedge pclk) begin
    if (rst) begin
      state_q <= P_IDLE;
      ready_q <= 1'b0;
      err_q <= 1'b0;
      prdata_q <= 32'd0;
      req_q <= 1'b0;
    end else begin
      case (state_q)
        P_IDLE: begin
          if (psel) begin
            if (!core_access) begin
              ready_q <= 1'b1;
              err_q <= 1'b0;
              prdata_q <= read_value;
              state_q <= P_DONE;
            end else if (core_reset_s || command_bad) begin
              ready_q <= 1'b1;
              err_q <= 1'b1;
              prdata_q <= 32'd0;
              state_q <= P_DONE;
            end else if (command && !pwrite) begin
              ready_q <= 1'b1;
              err_q <= 1'b0;
              prdata_q <= 32'd0;
              state_q <= P_DONE;
            end else begin
              state_q <= P_LAUNCH;
            end
          end
        end
        P_LAUNCH: begin
          if (core_reset_s) begin
            ready_q <= 1'b1;
            err_q <= 1'b1;
            prdata_q <= 32'd0;
            state_q <= P_DONE;
          end else if (!ack_s) begin
            req_q <= 1'b1;
            state_q <= P_WAIT;
          end
        end
        P_WAIT: begin
          if (ack_s) begin
            req_q <= 1'b0;
            ready_q <= 1'b1;
            err_q <= rsp_err;
            prdata_q <= command ? 32'd0 : rsp_data[31:0];
            state_q <= P_DONE;
          end
        end
        P_DONE: begin
          ready_q <= 1'b0;
          err_q <= 1'b0;
          state_q <= P_IDLE;
        end
        default: begin
          state_q <= P_IDLE;
        end
      endcase
    end
  end

  // Hold the request data while the request is raised
  always_ff @(posedge pclk) begin
    if (state_q == P_LAUNCH && !core_reset_s && !ack_s) begin
      req_op <= command ? (pwdata[0] ? OP_WRITE : OP_READ) : (pwrite ? OP_COUNT_CLEAR : OP_COUNT_READ);
      req_counter <= (word == A_HOPLIMIT);
      req_entry <= entry_q;
      req_copy <= copy_q;
      req_wdata <= {wdata_q[3], wdata_q[2], wdata_q[1], wdata_q[0]};
    end
  end

  // Write plain registers when the access completes
  always_ff @(posedge pclk) begin
    if (rst) begin
      load_q <= 1'b0;
      entry_q <= 11'd0;
      copy_q <= 2'd0;
      for (int i = 0; i < 4; i++) begin
        wdata_q[i] <= 32'd0;
        rdata_q[i] <= 32'd0;
      end
    end else if (state_q == P_DONE && penable && pwrite && !core_access) begin
      case (word)
        A_CTRL: load_q <= pwdata[0];
        A_TBL_INDEX: begin
          entry_q <= pwdata[10:0];
          copy_q <= pwdata[17:16];
        end
        A_TBL_WDATA: wdata_q[0] <= pwdata;
        A_TBL_WDATA + 10'd1: wdata_q[1] <= pwdata;
        A_TBL_WDATA + 10'd2: wdata_q[2] <= pwdata;
        A_TBL_WDATA + 10'd3: wdata_q[3] <= pwdata;
        default: begin
        end
      endcase
    end else if (state_q == P_WAIT && ack_s && !rsp_err && command && req_op == OP_READ) begin
      for (int i = 0; i < 4; i++) begin
        rdata_q[i] <= rsp_data[32*i +: 32];
      end
    end
  end

  // Set RELOAD while BIST holds the memories, clear it by writing 1
  always_ff @(posedge pclk) begin
    if (rst) begin
      reload_q <= 1'b0;
    end else if (runs_s) begin
      reload_q <= 1'b1;
    end else if (state_q == P_DONE && penable && pwrite && word == A_STATUS && pwdata[2]) begin
      reload_q <= 1'b0;
    end
  end

  // Return bist_runs to clk. Not reset, so that presetn never holds back a BIST start.
  always_ff @(posedge pclk) begin
    seen_q <= runs_s;
  end

  // Keep pready low while presetn is low
  assign pready = ready_q & presetn;
  assign pslverr = err_q;
  assign prdata = prdata_q;
  assign load = load_q;
  assign req = req_q;
  assign bist_seen = seen_q;

endmodule
