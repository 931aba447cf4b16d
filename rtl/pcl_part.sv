// Lookup partition

module pcl_part
  import pcl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  output logic                         idle,

  // Windows
  input  logic [LANES-1:0]             win_valid,
  output logic                         win_ready,
  input  logic [64*LANES-1:0]          win_key,

  // Results
  output logic [LANES-1:0]             res_valid,
  input  logic                         res_ready,
  output logic [RESULT_BITS*LANES-1:0] res_data,

  // Overflow table
  output logic                         ovf_req_valid,
  input  logic                         ovf_req_ready,
  output logic [8:0]                   ovf_req_ptr,
  input  logic                         ovf_rsp_valid,
  input  logic [ENTRY_BITS-1:0]        ovf_rsp_entry,

  // Table access
  input  logic                         tbl_valid,
  input  logic                         tbl_write,
  input  logic [9:0]                   tbl_addr,
  input  logic [ENTRY_BITS-1:0]        tbl_wdata,
  input  logic                         tbl_flush,
  output logic                         tbl_rvalid,
  output logic [ENTRY_BITS-1:0]        tbl_rdata,

  // Memory BIST
  input  logic                         bist_mode,
  input  logic                         bist_start,
  output logic                         bist_done,
  output logic [BANKS-1:0]             bist_fail,

  // Test
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out
);

  localparam int WRITERS = BANKS + 1;

  logic reset;
  logic bist_active;
  logic bist_begin;
  logic stall;

  // Register reset and test controls
  always_ff @(posedge clk) begin
    reset <= !rst_n;
    bist_active <= bist_mode;
    bist_begin <= bist_start;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // P0 input register with one spare entry behind it

  logic                 arrive;
  logic [SLOT_BITS:0]   tail;
  logic [SLOT_BITS:0]   left;
  logic [SLOT_BITS:0]   tail_next;
  logic [SLOT_BITS:0]   left_next;
  logic                 leave;
  logic [SLOT_BITS:0]   used;
  logic                 output_full;

  logic                 p0_valid;
  logic [LANES-1:0]     p0_lanes;
  logic [64*LANES-1:0]  p0_window;
  logic [SLOT_BITS-1:0] p0_slot;
  logic                 spare_valid;
  logic [LANES-1:0]     spare_lanes;
  logic [64*LANES-1:0]  spare_window;
  logic [SLOT_BITS-1:0] spare_slot;
  logic                 p0_free;
  logic [1:0]           input_worst;

  assign arrive = win_ready && (|win_valid);
  assign p0_free = !p0_valid || !stall;
  assign used = tail - left;

  // Count groups from acceptance until they leave on res_*
  assign leave = output_full && res_ready;
  assign tail_next = tail + 1'b1;
  assign left_next = left + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      left <= '0;
    end else begin
      tail <= arrive ? tail_next : tail;
      left <= leave ? left_next : left;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p0_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (p0_free) begin
      p0_valid <= spare_valid || arrive;
      spare_valid <= 1'b0;
    end else if (arrive) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_free) begin
      p0_lanes <= spare_valid ? spare_lanes : win_valid;
      p0_window <= spare_valid ? spare_window : win_key;
      p0_slot <= spare_valid ? spare_slot : tail[SLOT_BITS-1:0];
    end
    if (!p0_free && !spare_valid) begin
      spare_lanes <= win_valid;
      spare_window <= win_key;
      spare_slot <= tail[SLOT_BITS-1:0];
    end
  end

  // Raise ready only if this cycle's group and the next one both fit
  assign input_worst = 2'(p0_valid) + 2'(spare_valid) + 2'(win_ready) - 2'(p0_valid && !stall);

  always_ff @(posedge clk) begin
    if (reset) begin
      win_ready <= 1'b0;
    end else begin
      win_ready <= !bist_active && (input_worst <= 2'd1) && (int'(used) <= ROB_GROUPS - 2);
    end
  end

  // P1 and P2 canonical key

  logic                 p1_valid;
  logic [LANES-1:0]     p1_lanes;
  logic [SLOT_BITS-1:0] p1_slot;
  logic                 p2_valid;
  logic [LANES-1:0]     p2_lanes;
  logic [SLOT_BITS-1:0] p2_slot;
  logic [63:0]          p2_key [LANES];
  logic [2:0]           p2_orient [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_canon
    pcl_part_canon u_canon (
      .clk   (clk),
      .hold  (stall),
      .window(p0_window[64 * l +: 64]),
      .key   (p2_key[l]),
      .orient(p2_orient[l])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else if (!stall) begin
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      p1_lanes <= p0_lanes;
      p1_slot <= p0_slot;
      p2_lanes <= p1_lanes;
      p2_slot <= p1_slot;
    end
  end

  // P3 hash, equal-key merge, cache lookup and key store

  logic [9:0]              home [LANES];
  logic                    cache_hit [LANES];
  logic [OUTCOME_BITS-1:0] cache_outcome [LANES];
  logic [LANE_BITS-1:0]    merge_leader [LANES];

  logic                    p3_valid;
  logic [LANES-1:0]        p3_lanes;
  logic [SLOT_BITS-1:0]    p3_slot;
  logic [63:0]             p3_key [LANES];
  logic [2:0]              p3_orient [LANES];
  logic [9:0]              p3_home [LANES];
  logic [WORD_BITS-1:0]    p3_word [LANES];
  logic [BANKS-1:0]        p3_to_bank [LANES];
  logic [LANES-1:0]        p3_hit;
  logic [OUTCOME_BITS-1:0] p3_outcome [LANES];
  logic [LANE_BITS-1:0]    p3_leader [LANES];
  logic                    issue;

  for (genvar l = 0; l < LANES; l++) begin : g_hash
    pcl_part_hash u_hash (
      .key (p2_key[l]),
      .home(home[l])
    );

    assign p3_word[l] = p3_home[l][WORD_BITS-1:0];
  end

  // Follow the lowest lane with an equal key
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      merge_leader[l] = LANE_BITS'(l);
      for (int j = l - 1; j >= 0; j--) begin
        if (p2_lanes[j] && p2_key[j] == p2_key[l]) begin
          merge_leader[l] = LANE_BITS'(j);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p3_valid <= 1'b0;
    end else if (!stall) begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      p3_lanes <= p2_lanes;
      p3_slot <= p2_slot;
      for (int l = 0; l < LANES; l++) begin
        p3_key[l] <= p2_key[l];
        p3_orient[l] <= p2_orient[l];
        p3_home[l] <= home[l];
        p3_hit[l] <= cache_hit[l];
        p3_outcome[l] <= cache_outcome[l];
        p3_leader[l] <= merge_leader[l];
        for (int b = 0; b < BANKS; b++) begin
          p3_to_bank[l][b] <= p2_lanes[l] && !cache_hit[l] && (int'(merge_leader[l]) == l) && (int'(home[l][9:8]) == b);
        end
      end
    end
  end

  logic [SLOT_BITS-1:0] walk_key_slot;
  logic [LANE_BITS-1:0] walk_key_lane;
  logic [63:0]          walk_key_read;
  logic [63:0]          walk_key;

  pcl_part_keystore u_keystore (
    .clk         (clk),
    .write_enable(p2_valid && !stall),
    .write_slot  (p2_slot),
    .write_lanes (p2_lanes),
    .write_key   (p2_key),
    .read_slot   (walk_key_slot),
    .read_lane   (walk_key_lane),
    .read_key    (walk_key_read)
  );

  // P4 to P6 banks

  assign issue = p3_valid && !stall;

  logic [BANKS-1:0]        queue_high;
  logic [WORD_BITS-1:0]    bist_addr;
  logic                    bist_we;
  logic                    bist_re;
  logic [ENTRY_BITS-1:0]   bist_wdata;
  logic [ENTRY_BITS-1:0]   bank_rdata [BANKS];
  logic [BANKS-1:0]        access_bank;
  logic                    access_write;
  logic [WORD_BITS-1:0]    access_word;
  logic [ENTRY_BITS-1:0]   access_wdata;
  logic                    flush;

  logic                    write_valid [WRITERS];
  logic [SLOT_BITS-1:0]    write_slot [WRITERS];
  logic [LANE_BITS-1:0]    write_lane [WRITERS];
  logic                    write_complete [WRITERS];
  logic [OUTCOME_BITS-1:0] write_outcome [WRITERS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0] new_valid;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        new_valid[l] = issue && p3_to_bank[l][b];
      end
    end

    pcl_part_bank #(
      .BANK(b)
    ) u_bank (
      .clk           (clk),
      .reset         (reset),
      .new_valid     (new_valid),
      .new_slot      (p3_slot),
      .new_key       (p3_key),
      .new_word      (p3_word),
      .queue_high    (queue_high[b]),
      .bist_mode     (bist_active),
      .bist_we       (bist_we),
      .bist_re       (bist_re),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .access_valid  (access_bank[b]),
      .access_write  (access_write),
      .access_word   (access_word),
      .access_wdata  (access_wdata),
      .rdata         (bank_rdata[b]),
      .write_valid   (write_valid[b]),
      .write_slot    (write_slot[b]),
      .write_lane    (write_lane[b]),
      .write_complete(write_complete[b]),
      .write_outcome (write_outcome[b])
    );
  end

  // Hold P0 to P3 while any queue is nearly full
  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= |queue_high;
    end
  end

  // Reorder buffer, output and chain walker

  logic                    walk_wait [ROB_GROUPS][LANES];
  logic [8:0]              walk_ptr [ROB_GROUPS][LANES];
  logic [HOP_BITS-1:0]     walk_hops [ROB_GROUPS][LANES];
  logic [SLOT_BITS-1:0]    head;
  logic                    walk_take [ROB_GROUPS][LANES];

  pcl_part_rob #(
    .WRITERS(WRITERS)
  ) u_rob (
    .clk           (clk),
    .reset         (reset),
    .issue_valid   (issue),
    .issue_slot    (p3_slot),
    .issue_lanes   (p3_lanes),
    .issue_leader  (p3_leader),
    .issue_orient  (p3_orient),
    .issue_home    (p3_home),
    .issue_hit     (p3_hit),
    .issue_outcome (p3_outcome),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_lane    (write_lane),
    .write_complete(write_complete),
    .write_outcome (write_outcome),
    .walk_take     (walk_take),
    .walk_wait     (walk_wait),
    .walk_ptr      (walk_ptr),
    .walk_hops     (walk_hops),
    .head          (head),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .output_full   (output_full)
  );

  pcl_part_walker u_walker (
    .clk           (clk),
    .reset         (reset),
    .walk_wait     (walk_wait),
    .walk_ptr      (walk_ptr),
    .walk_hops     (walk_hops),
    .head          (head),
    .walk_take     (walk_take),
    .ovf_req_valid (ovf_req_valid),
    .ovf_req_ready (ovf_req_ready),
    .ovf_req_ptr   (ovf_req_ptr),
    .ovf_rsp_valid (ovf_rsp_valid),
    .ovf_rsp_entry (ovf_rsp_entry),
    .key_slot      (walk_key_slot),
    .key_lane      (walk_key_lane),
    .key_read      (walk_key_read),
    .key           (walk_key),
    .write_valid   (write_valid[BANKS]),
    .write_slot    (write_slot[BANKS]),
    .write_lane    (write_lane[BANKS]),
    .write_complete(write_complete[BANKS]),
    .write_outcome (write_outcome[BANKS])
  );

  // Recent-key cache

  logic offer_valid;

  // Offer the cache only the walks that end. A repeat of a key that ended at its bank costs one more bank
  // read, which the reorder buffer hides, while a repeat of a walked key walks again; bank lookups in the
  // cache would evict the walks' results from its four entries.
  assign offer_valid = write_valid[BANKS] && write_complete[BANKS];

  pcl_part_cache u_cache (
    .clk          (clk),
    .reset        (reset),
    .flush        (flush),
    .lookup_key   (p2_key),
    .hit          (cache_hit),
    .hit_outcome  (cache_outcome),
    .offer_valid  (offer_valid),
    .offer_key    (walk_key),
    .offer_outcome(write_outcome[BANKS])
  );

  // Table access and memory BIST

  pcl_part_table u_table (
    .clk         (clk),
    .reset       (reset),
    .tbl_valid   (tbl_valid),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_flush   (tbl_flush),
    .tbl_rvalid  (tbl_rvalid),
    .tbl_rdata   (tbl_rdata),
    .access_bank (access_bank),
    .access_write(access_write),
    .access_word (access_word),
    .access_wdata(access_wdata),
    .flush       (flush),
    .bank_rdata  (bank_rdata)
  );

  logic [BANKS*ENTRY_BITS-1:0] bist_rdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bist_rdata[ENTRY_BITS * b +: ENTRY_BITS] = bank_rdata[b];
    end
  end

  pcl_mbist #(
    .ADDR_BITS(WORD_BITS),
    .DATA_BITS(ENTRY_BITS),
    .MACROS   (BANKS)
  ) u_mbist (
    .clk      (clk),
    .rst      (reset),
    .start    (bist_begin),
    .own      (bist_active),
    .done     (bist_done),
    .fail     (bist_fail),
    .mem_addr (bist_addr),
    .mem_we   (bist_we),
    .mem_re   (bist_re),
    .mem_wdata(bist_wdata),
    .mem_rdata(bist_rdata)
  );

  // Idle when no group is accepted and none is held for res_*
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= !arrive && ((used == '0) || ((int'(used) == 1) && leave));
    end
  end

endmodule
