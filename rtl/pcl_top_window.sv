// Window former and line buffers

module pcl_top_window
  import pcl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        beat_valid,
  input  logic [63:0]                 beat_data,
  input  logic                        beat_user,
  input  logic                        beat_last,
  output logic                        room,
  output logic                        busy,
  input  logic [PARTS-1:0]            win_ready,
  output logic [PARTS*LANES-1:0]      win_valid,
  output logic [PARTS*LANES*64-1:0]   win_key,
  input  logic                        desc_room,
  output logic                        desc_valid,
  output logic                        desc_user,
  output logic                        desc_end,
  output logic [5:0]                  desc_index,
  input  logic                        bist_mode,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [6:0]                  bist_fail
);

  localparam int LINES = 7;
  localparam int ROWS = 8;
  localparam int SEG = 15;

  // Beat being dealt and the one behind it
  logic        cur_valid_q;
  logic [2:0]  cur_slot_q;
  logic [63:0] cur_data_q;
  logic        cur_user_q;
  logic        cur_last_q;
  logic        skid_valid_q;
  logic [63:0] skid_data_q;
  logic        skid_user_q;
  logic        skid_last_q;

  // Position of the next beat to deal
  logic [5:0]  index_q;
  logic [2:0]  rows_q;
  logic [LINES-1:0] write_line_q;
  logic [6:0]  length_q [LINES];
  logic [6:0]  left_q [ROWS];
  logic [63:0] oldest_q;

  // Issue register
  logic        issue_valid_q;
  logic [63:0] issue_key_q [GROUP];

  // Line buffer ports
  logic [LINES-1:0] line_re;
  logic [5:0]  line_raddr [LINES];
  logic [63:0] line_rdata [LINES];
  logic [LINES-1:0] line_we;
  logic [5:0]  line_waddr [LINES];
  logic [63:0] line_wdata [LINES];
  logic [LINES*64-1:0] line_rdata_flat;
  logic [5:0]  bist_addr;
  logic        bist_we;
  logic        bist_re;
  logic [63:0] bist_wdata;

  // Deal source
  logic        src_valid;
  logic [63:0] src_data;
  logic        src_user;
  logic        src_last;
  logic [2:0]  src_slot;
  logic        first;
  logic [5:0]  index;
  logic        row_end;
  logic [2:0]  rows_seen;
  logic [2:0]  rows_next;
  logic [5:0]  next_index;
  logic        all_ready;
  logic        issue_free;
  logic        issue_load;
  logic        beat_done;
  logic        line_write;

  // Window rows
  logic [LINES-1:0] word_on;
  logic        oldest_on;
  logic [LINES-1:0] row_line [LINES];
  logic [SEG-1:0] line_seg [LINES];
  logic [SEG-1:0] oldest_seg;
  logic [SEG-1:0] row_seg [ROWS];
  logic [6:0]  line_top [LINES];
  logic [6:0]  row_top [ROWS];
  logic [63:0] window [GROUP];
  logic [63:0] write_word;

  // Next state of the beat registers
  logic        cur_valid_d;
  logic [2:0]  cur_slot_d;
  logic        cur_from_skid;
  logic        cur_from_beat;
  logic        skid_valid_d;
  logic        skid_from_beat;

  // Cut the 15 columns 8k-7 to 8k+7 of slot k from a word, zero left of the word
  function automatic logic [SEG-1:0] slot_columns(input logic [63:0] word, input logic [2:0] slot);
    logic [70:0] extended;
    extended = {word, 7'b0};
    return extended[{1'b0, slot, 3'b000} +: SEG];
  endfunction

  // Select the deal source
  assign src_valid = cur_valid_q | beat_valid;
  assign src_data = cur_valid_q ? cur_data_q : beat_data;
  assign src_user = cur_valid_q ? cur_user_q : beat_user;
  assign src_last = cur_valid_q ? cur_last_q : beat_last;
  assign src_slot = cur_valid_q ? cur_slot_q : 3'd0;
  assign first = (src_slot == 3'd0);

  // Place the beat in its frame
  assign index = src_user ? 6'd0 : index_q;
  assign row_end = src_last | (index == 6'd63);
  assign rows_seen = src_user ? 3'd0 : rows_q;
  assign rows_next = (rows_seen == 3'd7) ? 3'd7 : rows_seen + 3'd1;
  assign next_index = row_end ? 6'd0 : index + 6'd1;

  // Issue to all partitions together
  assign all_ready = &win_ready;
  assign issue_free = ~issue_valid_q | all_ready;
  assign issue_load = src_valid & issue_free & (~first | desc_room);
  assign beat_done = issue_load & (src_slot == 3'd7);
  assign line_write = issue_load & first;

  // Mask stored rows by their length
  always_comb begin
    for (int p = 0; p < LINES; p++) begin
      word_on[p] = ({1'b0, index_q} < length_q[p]);
    end
  end

  assign oldest_on = |(write_line_q & word_on);

  // Map window rows to line buffers: row r sits r buffers after the oldest
  always_comb begin
    for (int r = 0; r < LINES; r++) begin
      for (int p = 0; p < LINES; p++) begin
        row_line[r][p] = write_line_q[(p - r + LINES) % LINES];
      end
    end
  end

  // Cut the slot's columns from every line word
  always_comb begin
    for (int p = 0; p < LINES; p++) begin
      line_seg[p] = word_on[p] ? slot_columns(line_rdata[p], src_slot) : '0;
      line_top[p] = word_on[p] ? line_rdata[p][63:57] : '0;
    end
    oldest_seg = oldest_on ? slot_columns(oldest_q, src_slot) : '0;
  end

  // Rotate the line words into window rows. The oldest row is rewritten by slot 0,
  // so later slots take it from its copy.
  always_comb begin
    for (int r = 0; r < LINES; r++) begin
      row_seg[r] = '0;
      row_top[r] = '0;
      for (int p = 0; p < LINES; p++) begin
        if (row_line[r][p]) begin
          row_seg[r] = row_seg[r] | line_seg[p];
          row_top[r] = row_top[r] | line_top[p];
        end
      end
    end
    if (!first) begin
      row_seg[0] = oldest_seg;
      row_top[0] = oldest_on ? oldest_q[63:57] : '0;
    end
    for (int r = 0; r < LINES; r++) begin
      if ({1'b0, rows_seen} < 4'(LINES - r)) begin
        row_seg[r] = '0;
        row_top[r] = '0;
      end
    end
    row_seg[ROWS-1] = slot_columns(src_data, src_slot);
    row_top[ROWS-1] = src_data[63:57];
    if (first && index != 6'd0) begin
      for (int r = 0; r < ROWS; r++) begin
        row_seg[r][6:0] = left_q[r];
      end
    end
  end

  // Cut the eight windows of the group
  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      for (int r = 0; r < ROWS; r++) begin
        window[j][8*r +: 8] = row_seg[r][j +: 8];
      end
    end
  end

  // Advance the beat registers
  always_comb begin
    cur_valid_d = cur_valid_q;
    cur_slot_d = cur_slot_q;
    cur_from_skid = 1'b0;
    cur_from_beat = 1'b0;
    skid_valid_d = skid_valid_q;
    skid_from_beat = 1'b0;
    if (cur_valid_q) begin
      if (beat_done) begin
        cur_slot_d = 3'd0;
        if (skid_valid_q) begin
          cur_from_skid = 1'b1;
          skid_valid_d = beat_valid;
          skid_from_beat = beat_valid;
        end else if (beat_valid) begin
          cur_from_beat = 1'b1;
        end else begin
          cur_valid_d = 1'b0;
        end
      end else begin
        if (issue_load) begin
          cur_slot_d = cur_slot_q + 3'd1;
        end
        if (beat_valid) begin
          skid_valid_d = 1'b1;
          skid_from_beat = 1'b1;
        end
      end
    end else if (beat_valid) begin
      cur_valid_d = 1'b1;
      cur_from_beat = 1'b1;
      cur_slot_d = issue_load ? 3'd1 : 3'd0;
    end
  end

  assign room = ~skid_valid_d & (~cur_valid_d | (cur_slot_d == 3'd7));
  assign busy = cur_valid_q | skid_valid_q | issue_valid_q | desc_valid;

  // Hold beats and position
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid_q <= 1'b0;
      cur_slot_q <= 3'd0;
      skid_valid_q <= 1'b0;
      issue_valid_q <= 1'b0;
      index_q <= 6'd0;
      rows_q <= 3'd0;
      write_line_q <= 7'b0000001;
      desc_valid <= 1'b0;
      for (int p = 0; p < LINES; p++) begin
        length_q[p] <= 7'd0;
      end
      for (int r = 0; r < ROWS; r++) begin
        left_q[r] <= 7'd0;
      end
    end else begin
      cur_valid_q <= cur_valid_d;
      cur_slot_q <= cur_slot_d;
      skid_valid_q <= skid_valid_d;
      issue_valid_q <= issue_load | (issue_valid_q & ~all_ready);
      desc_valid <= line_write;
      if (beat_done) begin
        index_q <= next_index;
        rows_q <= row_end ? rows_next : rows_seen;
        for (int r = 0; r < ROWS; r++) begin
          left_q[r] <= row_top[r];
        end
        if (row_end) begin
          for (int p = 0; p < LINES; p++) begin
            if (write_line_q[p]) begin
              length_q[p] <= {1'b0, index} + 7'd1;
            end
          end
          write_line_q <= {write_line_q[LINES-2:0], write_line_q[LINES-1]};
        end
      end
    end
  end

  // Load beat data
  always_ff @(posedge clk) begin
    if (cur_from_skid) begin
      cur_data_q <= skid_data_q;
      cur_user_q <= skid_user_q;
      cur_last_q <= skid_last_q;
    end else if (cur_from_beat) begin
      cur_data_q <= beat_data;
      cur_user_q <= beat_user;
      cur_last_q <= beat_last;
    end
    if (skid_from_beat) begin
      skid_data_q <= beat_data;
      skid_user_q <= beat_user;
      skid_last_q <= beat_last;
    end
  end

  // Load the group and the beat descriptor
  always_ff @(posedge clk) begin
    if (issue_load) begin
      for (int j = 0; j < GROUP; j++) begin
        issue_key_q[j] <= window[j];
      end
    end
    if (line_write) begin
      oldest_q <= write_word;
      desc_user <= src_user;
      desc_end <= row_end;
      desc_index <= index;
    end
  end

  // Drive the partitions
  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      win_key[64*j +: 64] = issue_key_q[j];
    end
  end

  // Show the group only while all four partitions are ready, so that it moves to all of them
  // in one cycle. This path from win_ready to win_valid is the only logic between partitions.
  assign win_valid = {(PARTS*LANES){issue_valid_q & all_ready}};

  // Copy the oldest row before slot 0 overwrites it
  always_comb begin
    write_word = '0;
    for (int p = 0; p < LINES; p++) begin
      if (write_line_q[p]) begin
        write_word = write_word | line_rdata[p];
      end
    end
  end

  // Read ahead at the next beat's word, and never read the word being written
  always_comb begin
    for (int p = 0; p < LINES; p++) begin
      if (bist_mode) begin
        line_re[p] = bist_re;
        line_raddr[p] = bist_addr;
        line_we[p] = bist_we;
        line_waddr[p] = bist_addr;
        line_wdata[p] = bist_wdata;
      end else begin
        line_re[p] = ~(line_write & write_line_q[p]);
        line_raddr[p] = beat_done ? next_index : index_q;
        line_we[p] = line_write & write_line_q[p];
        line_waddr[p] = index;
        line_wdata[p] = src_data;
      end
    end
  end

  // Line buffers
  for (genvar p = 0; p < LINES; p++) begin : g_line
    pcl_sram_line u_line (
      .clk   (clk),
      .re    (line_re[p]),
      .raddr (line_raddr[p]),
      .rdata (line_rdata[p]),
      .we    (line_we[p]),
      .waddr (line_waddr[p]),
      .wdata (line_wdata[p])
    );
    assign line_rdata_flat[64*p +: 64] = line_rdata[p];
  end

  // Memory BIST of the line buffers
  pcl_mbist #(
    .ADDR_BITS (6),
    .DATA_BITS (64),
    .MACROS    (LINES)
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
    .mem_rdata (line_rdata_flat)
  );

endmodule
