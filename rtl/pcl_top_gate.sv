// Root clock gates

module pcl_top_gate
  import pcl_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             bist_mode,
  input  logic             table_hold,
  input  logic             beat_valid,
  input  logic             former_busy,
  input  logic [PARTS-1:0] part_idle,
  input  logic             collect_busy,
  input  logic             overflow_busy,
  output logic [PARTS-1:0] part_clk,
  output logic             former_clk,
  output logic             collect_clk,
  output logic             overflow_clk,
  output logic             plan_recent
);

  logic [4:0]       open_q;
  logic [2:0]       plan_q;
  logic             hold;
  logic             plan;
  logic [PARTS-1:0] part_en_d;
  logic [PARTS-1:0] part_en_q;
  logic             collect_en_q;
  logic             overflow_en_q;
  logic             former_en;

  // Hold every gate open for 16 cycles after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 5'd16;
    end else if (open_q != 5'd0) begin
      open_q <= open_q - 5'd1;
    end
  end

  assign hold = rst | (open_q != 5'd0) | bist_mode | table_hold;

  // The window former plans to issue while it holds a beat or a group
  assign plan = beat_valid | former_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_q <= 3'd0;
    end else begin
      plan_q <= {plan_q[1:0], plan};
    end
  end

  assign plan_recent = |plan_q;

  // Open a partition while it is busy or about to receive windows. The two
  // delayed plan terms cover an idle output that lags the partition's input.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      part_en_d[p] = hold | plan | plan_q[0] | plan_q[1] | ~part_idle[p];
    end
  end

  // Keep the collector and the overflow table open whenever a partition is
  always_ff @(posedge clk) begin
    if (rst) begin
      part_en_q <= '1;
      collect_en_q <= 1'b1;
      overflow_en_q <= 1'b1;
    end else begin
      part_en_q <= part_en_d;
      collect_en_q <= (|part_en_d) | plan | collect_busy | hold;
      overflow_en_q <= (|part_en_d) | overflow_busy | hold;
    end
  end

  // The former's enable is combinational from registers, so that a beat accepted
  // at one edge clocks the issue register at the next.
  assign former_en = hold | plan;

  for (genvar p = 0; p < PARTS; p++) begin : g_part_gate
    pcl_clock_gate u_gate (
      .clk     (clk),
      .en      (part_en_q[p]),
      .test_en (test_en),
      .gclk    (part_clk[p])
    );
  end

  pcl_clock_gate u_former_gate (
    .clk     (clk),
    .en      (former_en),
    .test_en (test_en),
    .gclk    (former_clk)
  );

  pcl_clock_gate u_collect_gate (
    .clk     (clk),
    .en      (collect_en_q),
    .test_en (test_en),
    .gclk    (collect_clk)
  );

  pcl_clock_gate u_overflow_gate (
    .clk     (clk),
    .en      (overflow_en_q),
    .test_en (test_en),
    .gclk    (overflow_clk)
  );

endmodule
