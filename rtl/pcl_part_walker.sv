// Chain walker

module pcl_part_walker
  import pcl_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Walks waiting in the reorder buffer
  input  logic                    walk_wait [ROB_GROUPS][LANES],
  input  logic [8:0]              walk_ptr [ROB_GROUPS][LANES],
  input  logic [HOP_BITS-1:0]     walk_hops [ROB_GROUPS][LANES],
  input  logic [SLOT_BITS-1:0]    head,
  output logic                    walk_take [ROB_GROUPS][LANES],

  // Overflow table
  output logic                    ovf_req_valid,
  input  logic                    ovf_req_ready,
  output logic [8:0]              ovf_req_ptr,
  input  logic                    ovf_rsp_valid,
  input  logic [ENTRY_BITS-1:0]   ovf_rsp_entry,

  // Key store read for the oldest outstanding hop
  output logic [SLOT_BITS-1:0]    key_slot,
  output logic [LANE_BITS-1:0]    key_lane,
  input  logic [63:0]             key_read,
  output logic [63:0]             key,

  // Hop outcome to the reorder buffer and the cache
  output logic                    write_valid,
  output logic [SLOT_BITS-1:0]    write_slot,
  output logic [LANE_BITS-1:0]    write_lane,
  output logic                    write_complete,
  output logic [OUTCOME_BITS-1:0] write_outcome
);

  localparam int FIFO_BITS = $clog2(WALKS);
  localparam int ENTRIES = ROB_GROUPS * LANES;

  logic                 older [ROB_GROUPS];
  logic [ENTRIES-1:0]   want_any;
  logic [ENTRIES-1:0]   want_first;
  logic [ENTRIES-1:0]   before_any;
  logic [ENTRIES-1:0]   before_first;
  logic                 seen_first;
  logic                 seen_second;
  logic                 first_pick [ROB_GROUPS][LANES];
  logic                 second_pick [ROB_GROUPS][LANES];
  logic                 pick [ROB_GROUPS][LANES];
  logic                 pick_valid;
  logic [SLOT_BITS-1:0] pick_slot;
  logic [LANE_BITS-1:0] pick_lane;
  logic [8:0]           pick_ptr;
  logic [HOP_BITS-1:0]  pick_hops;

  logic [SLOT_BITS-1:0] fifo_slot [WALKS];
  logic [LANE_BITS-1:0] fifo_lane [WALKS];
  logic [8:0]           fifo_ptr [WALKS];
  logic [HOP_BITS-1:0]  fifo_hops [WALKS];
  logic [FIFO_BITS:0]   fifo_write;
  logic [FIFO_BITS:0]   fifo_read;
  logic [FIFO_BITS:0]   fifo_write_next;
  logic [FIFO_BITS:0]   fifo_read_next;
  logic [FIFO_BITS-1:0] fifo_next;
  logic [FIFO_BITS:0]   fifo_count;
  logic                 pick_room;
  logic                 request_free;
  logic                 issue;

  logic                  response_valid;
  logic [ENTRY_BITS-1:0] response;
  logic [8:0]            hop_ptr;
  logic [HOP_BITS-1:0]   hop_count;
  logic                  match;

  // Pick the waiting walk of the oldest group, from the head slot onwards, rather than keep a queue in
  // start order. The order changes no result, and the oldest group is the one that holds up the output.
  always_comb begin
    for (int s = 0; s < ROB_GROUPS; s++) begin
      older[s] = s >= int'(head);
    end
  end

  // Find the first waiting lane of each half with a prefix OR of log depth
  always_comb begin
    for (int s = 0; s < ROB_GROUPS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        want_any[s * LANES + l] = walk_wait[s][l];
        want_first[s * LANES + l] = walk_wait[s][l] && older[s];
      end
    end
    before_any = want_any;
    before_first = want_first;
    for (int d = 1; d < ENTRIES; d = d * 2) begin
      before_any = before_any | (before_any << d);
      before_first = before_first | (before_first << d);
    end
    before_any = before_any << 1;
    before_first = before_first << 1;
    seen_second = |want_any;
    seen_first = |want_first;
    for (int s = 0; s < ROB_GROUPS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        first_pick[s][l] = want_first[s * LANES + l] && !before_first[s * LANES + l];
        second_pick[s][l] = want_any[s * LANES + l] && !before_any[s * LANES + l];
      end
    end
  end

  always_comb begin
    pick_valid = seen_second;
    pick_slot = '0;
    pick_lane = '0;
    pick_ptr = '0;
    pick_hops = '0;
    for (int s = 0; s < ROB_GROUPS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        pick[s][l] = seen_first ? first_pick[s][l] : second_pick[s][l];
        pick_slot = pick_slot | ({SLOT_BITS{pick[s][l]}} & SLOT_BITS'(s));
        pick_lane = pick_lane | ({LANE_BITS{pick[s][l]}} & LANE_BITS'(l));
        pick_ptr = pick_ptr | ({9{pick[s][l]}} & walk_ptr[s][l]);
        pick_hops = pick_hops | ({HOP_BITS{pick[s][l]}} & walk_hops[s][l]);
      end
    end
  end

  // Issue a hop while fewer than WALKS are outstanding
  assign fifo_count = fifo_write - fifo_read;
  assign pick_room = pick_valid && (int'(fifo_count) < WALKS);
  assign request_free = !ovf_req_valid || ovf_req_ready;
  assign issue = pick_room && request_free;

  always_comb begin
    for (int s = 0; s < ROB_GROUPS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        walk_take[s][l] = issue && pick[s][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ovf_req_valid <= 1'b0;
    end else if (request_free) begin
      ovf_req_valid <= pick_room;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      ovf_req_ptr <= pick_ptr;
    end
  end

  // Remember outstanding hops in request order. The entry is written ahead of the handshake, since the
  // place behind the last outstanding hop is free either way.
  assign fifo_write_next = fifo_write + 1'b1;
  assign fifo_read_next = fifo_read + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      fifo_write <= issue ? fifo_write_next : fifo_write;
      fifo_read <= response_valid ? fifo_read_next : fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_room) begin
      fifo_slot[fifo_write[FIFO_BITS-1:0]] <= pick_slot;
      fifo_lane[fifo_write[FIFO_BITS-1:0]] <= pick_lane;
      fifo_ptr[fifo_write[FIFO_BITS-1:0]] <= pick_ptr;
      fifo_hops[fifo_write[FIFO_BITS-1:0]] <= pick_hops;
    end
  end

  // Register the response
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= ovf_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ovf_rsp_valid) begin
      response <= ovf_rsp_entry;
    end
  end

  // Fetch the key of the oldest hop ahead of its response. The register reloads every cycle, so even an
  // entry pushed in the cycle of a pop has its key before its response can return.
  assign fifo_next = fifo_read[FIFO_BITS-1:0] + FIFO_BITS'(response_valid);
  assign key_slot = fifo_slot[fifo_next];
  assign key_lane = fifo_lane[fifo_next];

  always_ff @(posedge clk) begin
    key <= key_read;
  end

  // Compare with the stored key and decide the walk
  assign hop_ptr = fifo_ptr[fifo_read[FIFO_BITS-1:0]];
  assign hop_count = fifo_hops[fifo_read[FIFO_BITS-1:0]];
  assign match = response[E_VALID_BIT] && (response[E_KEY_LSB +: 64] == key);

  always_comb begin
    write_valid = response_valid;
    write_slot = fifo_slot[fifo_read[FIFO_BITS-1:0]];
    write_lane = fifo_lane[fifo_read[FIFO_BITS-1:0]];
    write_complete = 1'b1;
    write_outcome = '0;
    if (match) begin
      write_outcome[O_INDEX_LSB +: 11] = {2'b10, hop_ptr};
      write_outcome[O_CLASS_LSB +: 16] = response[E_CLASS_LSB +: 16];
      write_outcome[O_SENS_LSB +: 4] = response[E_SENS_LSB +: 4];
      write_outcome[O_CHAIN_BIT] = 1'b1;
      write_outcome[O_FOUND_BIT] = 1'b1;
    end else if (!response[E_CHAIN_BIT]) begin
      write_outcome = '0;
    end else if (int'(hop_count) == HOP_LIMIT - 1) begin
      write_outcome[O_LIMIT_BIT] = 1'b1;
    end else begin
      write_complete = 1'b0;
      write_outcome[O_WALK_PTR_LSB +: 9] = response[E_PTR_LSB +: 9];
      write_outcome[O_WALK_HOPS_LSB +: HOP_BITS] = hop_count + 1'b1;
    end
  end

endmodule
