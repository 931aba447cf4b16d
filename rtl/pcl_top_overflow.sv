// Overflow table and its arbiter

module pcl_top_overflow
  import pcl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [PARTS-1:0]          req_valid,
  output logic [PARTS-1:0]          req_ready,
  input  logic [PARTS*9-1:0]        req_ptr,
  output logic [PARTS-1:0]          rsp_valid,
  output logic [PARTS*128-1:0]      rsp_entry,
  input  logic                      tbl_valid,
  input  logic                      tbl_write,
  input  logic [8:0]                tbl_ptr,
  input  logic [127:0]              tbl_wdata,
  output logic                      tbl_rvalid,
  output logic [127:0]              tbl_rdata,
  input  logic                      bist_mode,
  input  logic                      bist_start,
  output logic                      bist_done,
  output logic [1:0]                bist_fail,
  output logic                      busy
);

  localparam int MACROS_OVF = 2;

  // Request queues, two deep, one a partition
  logic [1:0]       count_q [PARTS];
  logic [8:0]       queue_q [PARTS][2];
  logic [PARTS-1:0] ready_q;
  logic [PARTS-1:0] arrive;
  logic [PARTS-1:0] grant;
  logic [1:0]       count_d [PARTS];

  // Arbiter
  logic [1:0]       turn_q [MACROS_OVF];
  logic [PARTS-1:0] want [MACROS_OVF];
  logic             pick_valid [MACROS_OVF];
  logic [1:0]       pick_part [MACROS_OVF];
  logic [8:0]       pick_ptr [MACROS_OVF];
  logic [PARTS-1:0] share [MACROS_OVF];
  logic             arbitrate;

  // Read and response
  logic             read_valid_q [MACROS_OVF];
  logic [PARTS-1:0] read_parts_q [MACROS_OVF];
  logic [127:0]     rsp_data_q [MACROS_OVF];
  logic [PARTS-1:0] rsp_valid_q;
  logic [PARTS-1:0] rsp_macro_q;
  logic             tbl_macro_q;

  // Macro ports
  logic             mem_ce [MACROS_OVF];
  logic             mem_we [MACROS_OVF];
  logic [7:0]       mem_addr [MACROS_OVF];
  logic [127:0]     mem_wdata [MACROS_OVF];
  logic [127:0]     mem_rdata [MACROS_OVF];
  logic [MACROS_OVF*128-1:0] mem_rdata_flat;
  logic [7:0]       bist_addr;
  logic             bist_we;
  logic             bist_re;
  logic [127:0]     bist_wdata;

  // Take requests into the queues
  assign arrive = req_valid & ready_q;
  assign arbitrate = ~bist_mode & ~tbl_valid;

  // Offer each queue head to its macro
  always_comb begin
    for (int m = 0; m < MACROS_OVF; m++) begin
      for (int p = 0; p < PARTS; p++) begin
        want[m][p] = arbitrate & (count_q[p] != 2'd0) & (queue_q[p][0][0] == 1'(m));
      end
    end
  end

  // Grant one partition a macro, round robin from the turn pointer
  always_comb begin
    for (int m = 0; m < MACROS_OVF; m++) begin
      pick_valid[m] = 1'b0;
      pick_part[m] = 2'd0;
      for (int i = 0; i < PARTS; i++) begin
        if (!pick_valid[m] && want[m][turn_q[m] + 2'(i)]) begin
          pick_valid[m] = 1'b1;
          pick_part[m] = turn_q[m] + 2'(i);
        end
      end
    end
  end

  // Serve every partition that asks for the granted entry with the same read
  always_comb begin
    for (int m = 0; m < MACROS_OVF; m++) begin
      pick_ptr[m] = queue_q[pick_part[m]][0];
      for (int p = 0; p < PARTS; p++) begin
        share[m][p] = pick_valid[m] & want[m][p] & (queue_q[p][0] == pick_ptr[m]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      grant[p] = share[0][p] | share[1][p];
    end
  end

  // Raise ready only while the queue can also take a request that may be arriving now
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      count_d[p] = count_q[p] - {1'b0, grant[p]} + {1'b0, arrive[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
      for (int p = 0; p < PARTS; p++) begin
        count_q[p] <= 2'd0;
      end
      for (int m = 0; m < MACROS_OVF; m++) begin
        turn_q[m] <= 2'd0;
      end
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        count_q[p] <= count_d[p];
        ready_q[p] <= ({1'b0, count_q[p]} - {2'b0, grant[p]} + {2'b0, ready_q[p]}) <= 3'd1;
      end
      for (int m = 0; m < MACROS_OVF; m++) begin
        if (pick_valid[m]) begin
          turn_q[m] <= pick_part[m] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (grant[p]) begin
        queue_q[p][0] <= queue_q[p][1];
      end
      if (arrive[p]) begin
        if ((count_q[p] - {1'b0, grant[p]}) == 2'd0) begin
          queue_q[p][0] <= req_ptr[9*p +: 9];
        end else begin
          queue_q[p][1] <= req_ptr[9*p +: 9];
        end
      end
    end
  end

  assign req_ready = ready_q;

  // Drive the macros from BIST, the table port or the arbiter
  always_comb begin
    for (int m = 0; m < MACROS_OVF; m++) begin
      if (bist_mode) begin
        mem_ce[m] = bist_re | bist_we;
        mem_we[m] = bist_we;
        mem_addr[m] = bist_addr;
        mem_wdata[m] = bist_wdata;
      end else if (tbl_valid) begin
        mem_ce[m] = (tbl_ptr[0] == 1'(m));
        mem_we[m] = tbl_write;
        mem_addr[m] = tbl_ptr[8:1];
        mem_wdata[m] = tbl_wdata;
      end else begin
        mem_ce[m] = pick_valid[m];
        mem_we[m] = 1'b0;
        mem_addr[m] = pick_ptr[m][8:1];
        mem_wdata[m] = tbl_wdata;
      end
    end
  end

  // Return each read two cycles after its grant, to every partition that shared it
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= '0;
      tbl_rvalid <= 1'b0;
      for (int m = 0; m < MACROS_OVF; m++) begin
        read_valid_q[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < MACROS_OVF; m++) begin
        read_valid_q[m] <= pick_valid[m];
      end
      for (int p = 0; p < PARTS; p++) begin
        rsp_valid_q[p] <= (read_valid_q[0] & read_parts_q[0][p]) | (read_valid_q[1] & read_parts_q[1][p]);
      end
      tbl_rvalid <= tbl_valid & ~tbl_write & ~bist_mode;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS_OVF; m++) begin
      if (pick_valid[m]) begin
        read_parts_q[m] <= share[m];
      end
      if (read_valid_q[m]) begin
        rsp_data_q[m] <= mem_rdata[m];
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      rsp_macro_q[p] <= read_valid_q[1] & read_parts_q[1][p];
    end
    if (tbl_valid) begin
      tbl_macro_q <= tbl_ptr[0];
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      rsp_entry[128*p +: 128] = rsp_macro_q[p] ? rsp_data_q[1] : rsp_data_q[0];
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign tbl_rdata = tbl_macro_q ? mem_rdata[1] : mem_rdata[0];

  // Overflow macros, entry ptr[0] selects the macro
  for (genvar m = 0; m < MACROS_OVF; m++) begin : g_macro
    pcl_sram_bank u_bank (
      .clk   (clk),
      .ce    (mem_ce[m]),
      .we    (mem_we[m]),
      .addr  (mem_addr[m]),
      .wdata (mem_wdata[m]),
      .rdata (mem_rdata[m])
    );
    assign mem_rdata_flat[128*m +: 128] = mem_rdata[m];
  end

  // Memory BIST of the overflow macros
  pcl_mbist #(
    .ADDR_BITS (8),
    .DATA_BITS (128),
    .MACROS    (MACROS_OVF)
  ) u_bist (
    .clk       (clk),
    .rst       (rst),
    .start     (bist_start),
    .own       (bist_mode),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_addr  (bist_addr),
    .mem_we    (bist_we),
    .mem_re    (bist_re),
    .mem_wdata (bist_wdata),
    .mem_rdata (mem_rdata_flat)
  );

  // Report work held anywhere in the unit
  always_comb begin
    busy = (|rsp_valid_q) | read_valid_q[0] | read_valid_q[1];
    for (int p = 0; p < PARTS; p++) begin
      busy = busy | (count_q[p] != 2'd0);
    end
  end

endmodule
