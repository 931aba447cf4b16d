// Core registers and table access

module pcl_top_core
  import pcl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  // request from the APB side, levels and qualified data
  input  logic                  req,
  input  logic [1:0]            req_op,
  input  logic                  req_counter,
  input  logic [10:0]           req_entry,
  input  logic [1:0]            req_copy,
  input  logic [127:0]          req_wdata,
  input  logic                  load,
  output logic                  ack,
  output logic                  rsp_err,
  output logic [127:0]          rsp_data,
  // class table copies
  output logic [PARTS-1:0]      tbl_valid,
  output logic                  tbl_write,
  output logic [9:0]            tbl_addr,
  output logic [127:0]          tbl_wdata,
  output logic                  tbl_flush,
  input  logic [PARTS-1:0]      tbl_rvalid,
  input  logic [PARTS*128-1:0]  tbl_rdata,
  // overflow table
  output logic                  ovf_valid,
  output logic                  ovf_write,
  output logic [8:0]            ovf_ptr,
  input  logic                  ovf_rvalid,
  input  logic [127:0]          ovf_rdata,
  // counters
  input  logic [3:0]            unknown_add,
  input  logic [3:0]            limit_add,
  // drain
  input  logic                  tready,
  input  logic                  beat_held,
  input  logic                  former_busy,
  input  logic [PARTS-1:0]      part_idle,
  input  logic                  plan_recent,
  input  logic                  collect_busy,
  input  logic                  overflow_busy,
  input  logic                  bist_mode,
  output logic                  stop,
  output logic                  drained,
  output logic                  table_hold,
  output logic                  idle,
  output logic                  loaded
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_COUNT_READ = 2'd2;
  localparam logic [1:0] OP_COUNT_CLEAR = 2'd3;

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_DECIDE = 3'd1;
  localparam logic [2:0] S_ISSUE = 3'd2;
  localparam logic [2:0] S_WAIT = 3'd3;
  localparam logic [2:0] S_ACK = 3'd4;

  logic          req_s;
  logic          load_s;
  logic [2:0]    state_q;
  logic [2:0]    wait_q;
  logic          ack_q;
  logic          err_q;
  logic          hold_q;
  logic [1:0]    op_q;
  logic          counter_q;
  logic [10:0]   entry_q;
  logic [1:0]    copy_q;
  logic [127:0]  wdata_q;
  logic [127:0]  rdata_q;
  logic [31:0]   unknown_q;
  logic [31:0]   limit_q;
  logic [PARTS-1:0] part_idle_q;
  logic          stopped_q;
  logic          idle_q;
  logic          loaded_q;
  logic          is_table;
  logic          is_class;
  logic          clear_unknown;
  logic          clear_limit;
  logic [PARTS-1:0] copy_select;
  logic [127:0]  copy_rdata;
  logic [32:0]   unknown_sum;
  logic [32:0]   limit_sum;

  // Synchronize the request and LOAD levels
  pcl_sync #(
    .WIDTH (2)
  ) u_level_sync (
    .clk (clk),
    .d   ({req, load}),
    .q   ({req_s, load_s})
  );

  assign is_table = (op_q == OP_WRITE) | (op_q == OP_READ);
  assign is_class = ~entry_q[10];
  assign copy_select = PARTS'(1) << copy_q;

  // Serve one request a handshake; table access only when loaded and out of BIST
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_IDLE;
      wait_q <= 3'd0;
      hold_q <= 1'b0;
      tbl_valid <= '0;
      tbl_flush <= 1'b0;
      ovf_valid <= 1'b0;
    end else begin
      tbl_valid <= '0;
      tbl_flush <= 1'b0;
      ovf_valid <= 1'b0;
      case (state_q)
        S_IDLE: begin
          if (req_s && !ack_q) begin
            state_q <= S_DECIDE;
          end
        end
        S_DECIDE: begin
          if (!is_table || !loaded_q || bist_mode) begin
            state_q <= S_ACK;
          end else begin
            hold_q <= 1'b1;
            state_q <= S_ISSUE;
          end
        end
        S_ISSUE: begin
          if (is_class) begin
            tbl_valid <= (op_q == OP_WRITE) ? {PARTS{1'b1}} : copy_select;
          end else begin
            ovf_valid <= 1'b1;
          end
          tbl_flush <= (op_q == OP_WRITE);
          wait_q <= 3'd6;
          state_q <= S_WAIT;
        end
        S_WAIT: begin
          if (wait_q == 3'd0) begin
            hold_q <= 1'b0;
            state_q <= S_ACK;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end
        S_ACK: begin
          if (!req_s) begin
            state_q <= S_IDLE;
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // Answer each request once and hold the answer until the request falls. rst_n does not clear
  // it but answers a request itself: OKAY for a table write that has gone out to the tables,
  // which complete it in reset, and an error for anything else not yet answered.
  always_ff @(posedge clk) begin
    if (!req_s) begin
      ack_q <= 1'b0;
    end else if (!ack_q) begin
      if (rst) begin
        ack_q <= 1'b1;
        err_q <= !(state_q == S_WAIT && op_q == OP_WRITE);
      end else if (state_q == S_DECIDE && !is_table) begin
        ack_q <= 1'b1;
        err_q <= 1'b0;
      end else if (state_q == S_DECIDE && (!loaded_q || bist_mode)) begin
        ack_q <= 1'b1;
        err_q <= 1'b1;
      end else if (state_q == S_WAIT && wait_q == 3'd0) begin
        ack_q <= 1'b1;
        err_q <= 1'b0;
      end
    end
  end

  // Capture the request when it arrives
  always_ff @(posedge clk) begin
    if (state_q == S_IDLE && req_s && !ack_q) begin
      op_q <= req_op;
      counter_q <= req_counter;
      entry_q <= req_entry;
      copy_q <= req_copy;
      wdata_q <= req_wdata;
    end
  end

  // Return read data, from a counter, a partition copy or the overflow table
  always_comb begin
    copy_rdata = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (copy_select[p]) begin
        copy_rdata = copy_rdata | tbl_rdata[128*p +: 128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_DECIDE && op_q == OP_COUNT_READ) begin
      rdata_q <= {96'd0, counter_q ? limit_q : unknown_q};
    end else if (state_q == S_WAIT && op_q == OP_READ && is_class && (|(tbl_rvalid & copy_select))) begin
      rdata_q <= copy_rdata;
    end else if (state_q == S_WAIT && op_q == OP_READ && !is_class && ovf_rvalid) begin
      rdata_q <= ovf_rdata;
    end
  end

  // Drive the table ports
  assign tbl_write = (op_q == OP_WRITE);
  assign tbl_addr = entry_q[9:0];
  assign tbl_wdata = wdata_q;
  assign ovf_write = (op_q == OP_WRITE);
  assign ovf_ptr = entry_q[8:0];

  // Count unknown and hop-limited windows, saturating
  assign clear_unknown = (state_q == S_DECIDE) & (op_q == OP_COUNT_CLEAR) & ~counter_q;
  assign clear_limit = (state_q == S_DECIDE) & (op_q == OP_COUNT_CLEAR) & counter_q;
  assign unknown_sum = {1'b0, unknown_q} + {29'd0, unknown_add};
  assign limit_sum = {1'b0, limit_q} + {29'd0, limit_add};

  always_ff @(posedge clk) begin
    if (rst || clear_unknown) begin
      unknown_q <= 32'd0;
    end else begin
      unknown_q <= unknown_sum[32] ? 32'hffffffff : unknown_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_limit) begin
      limit_q <= 32'd0;
    end else begin
      limit_q <= limit_sum[32] ? 32'hffffffff : limit_sum[31:0];
    end
  end

  // Decide idle and drained. A partition's idle can lag its input by a few cycles,
  // so windows issued in the last three cycles count as in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      part_idle_q <= '0;
      stopped_q <= 1'b0;
      idle_q <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      part_idle_q <= part_idle;
      stopped_q <= (load_s | bist_mode) & (stopped_q | ~tready);
      idle_q <= ~beat_held & ~former_busy & (&part_idle_q) & ~plan_recent & ~collect_busy & ~overflow_busy;
      loaded_q <= load_s & stopped_q & idle_q;
    end
  end

  assign stop = load_s | bist_mode | hold_q;
  assign drained = bist_mode & stopped_q & idle_q;
  assign table_hold = hold_q;
  assign idle = idle_q;
  assign loaded = loaded_q;
  assign ack = ack_q;
  assign rsp_err = err_q;
  assign rsp_data = rdata_q;

endmodule
