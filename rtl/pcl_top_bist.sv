// Memory BIST control

module pcl_top_bist
  import pcl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  tap_bist_mode,
  input  logic                  tap_bist_go,
  input  logic                  drained,
  input  logic                  bist_seen,
  output logic                  bist_mode,
  output logic                  bist_own,
  output logic                  bist_start,
  output logic                  bist_runs,
  input  logic [PARTS-1:0]      part_done,
  input  logic [PARTS*4-1:0]    part_fail,
  input  logic                  line_done,
  input  logic [6:0]            line_fail,
  input  logic                  overflow_done,
  input  logic [1:0]            overflow_fail,
  output logic [MACROS:0]       status
);

  logic mode_s;
  logic go_s;
  logic seen_s;
  logic mode_seen_q;
  logic go_seen_q;
  logic pending_q;
  logic start_q;
  logic runs_q;
  logic own_q;
  logic running_q;
  logic result_q;
  logic [2:0] arm_q;
  logic request;
  logic clear;
  logic claim;
  logic fire;
  logic all_done;
  logic finished;

  // Synchronize the TAP's mode and start request
  pcl_sync #(
    .WIDTH (2)
  ) u_tap_sync (
    .clk (clk),
    .d   ({tap_bist_go, tap_bist_mode}),
    .q   ({go_s, mode_s})
  );

  // Synchronize pclk's view of bist_runs
  pcl_sync #(
    .WIDTH (1)
  ) u_seen_sync (
    .clk (clk),
    .d   (bist_seen),
    .q   (seen_s)
  );

  // Start on each rise of the TAP's request, and drop the last result when MBIST_RUN is loaded
  assign request = mode_s & go_s & ~go_seen_q;
  assign clear = request | (mode_s & ~mode_seen_q);

  // Start the engines once the stream has drained. The engines own the memories only from then
  // on, because windows still in flight need the class and overflow tables. bist_runs must first
  // have reached pclk, so that STATUS.RELOAD is set before any table word is overwritten, even if
  // rst_n cuts the run short.
  assign claim = pending_q & drained;
  assign fire = claim & runs_q & seen_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_seen_q <= mode_s;
      go_seen_q <= go_s;
      pending_q <= 1'b0;
      start_q <= 1'b0;
      runs_q <= 1'b0;
      own_q <= 1'b0;
    end else begin
      mode_seen_q <= mode_s;
      go_seen_q <= go_s;
      pending_q <= mode_s & (pending_q | request) & ~fire;
      start_q <= fire;
      own_q <= mode_s & (own_q | fire);

      // Raise bist_runs only when pclk has let go of the last one, and lower it only when seen
      if (runs_q) begin
        runs_q <= claim | own_q | ~seen_s;
      end else begin
        runs_q <= (claim | own_q) & ~seen_s;
      end
    end
  end

  assign bist_mode = mode_s;
  assign bist_own = own_q;
  assign bist_start = start_q;
  assign bist_runs = runs_q;

  // Keep the result of a run only once all six engines have finished it. A run called off
  // earlier, or a start that never reached the engines, reads as not done with no fail bit. The
  // engines' done flags are read from three cycles after the start, when the partitions' engines,
  // which register bist_start, have cleared theirs.
  assign all_done = (&part_done) & line_done & overflow_done;
  assign finished = running_q & all_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_q <= '0;
      running_q <= 1'b0;
      result_q <= 1'b0;
    end else begin
      arm_q <= {arm_q[1:0] & ~{2{clear}}, fire};
      if (clear || !mode_s || finished) begin
        running_q <= 1'b0;
      end else if (arm_q[2]) begin
        running_q <= 1'b1;
      end
      if (clear) begin
        result_q <= 1'b0;
      end else if (finished) begin
        result_q <= 1'b1;
      end
    end
  end

  // Gather done and the fail bits in macro order. The status is registered, because the six done
  // flags would otherwise meet in a gate ahead of the TAP's synchronizer, which a flag falling as
  // another rises could pass a glitch through.
  always_ff @(posedge clk) begin
    if (rst || !result_q) begin
      status <= '0;
    end else begin
      status <= {overflow_fail, line_fail, part_fail, 1'b1};
    end
  end

endmodule
