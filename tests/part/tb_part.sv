// Lookup partition smoke test

`timescale 1ns / 1ps

module tb_part;
  import pcl_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic idle;
  logic [LANES-1:0] win_valid = '0;
  logic win_ready;
  logic [64*LANES-1:0] win_key = '0;
  logic [LANES-1:0] res_valid;
  logic res_ready = 1'b0;
  logic [RESULT_BITS*LANES-1:0] res_data;
  logic ovf_req_valid;
  logic ovf_req_ready = 1'b0;
  logic [8:0] ovf_req_ptr;
  logic ovf_rsp_valid = 1'b0;
  logic [ENTRY_BITS-1:0] ovf_rsp_entry = '0;
  logic tbl_valid = 1'b0;
  logic tbl_write = 1'b0;
  logic [9:0] tbl_addr = '0;
  logic [ENTRY_BITS-1:0] tbl_wdata = '0;
  logic tbl_flush = 1'b0;
  logic tbl_rvalid;
  logic [ENTRY_BITS-1:0] tbl_rdata;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic [BANKS-1:0] bist_fail;
  logic [7:0] scan_out;

  always #5 clk = !clk;

  // Drive inputs just after an edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  pcl_part dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .idle         (idle),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_key      (win_key),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .ovf_req_valid(ovf_req_valid),
    .ovf_req_ready(ovf_req_ready),
    .ovf_req_ptr  (ovf_req_ptr),
    .ovf_rsp_valid(ovf_rsp_valid),
    .ovf_rsp_entry(ovf_rsp_entry),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_flush    (tbl_flush),
    .tbl_rvalid   (tbl_rvalid),
    .tbl_rdata    (tbl_rdata),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Reference tables and lookup
  logic [127:0] class_table [1024];
  logic [127:0] ovf_table [512];
  int errors = 0;

  function automatic logic [63:0] image_of(logic [63:0] w, int code);
    logic [63:0] x;
    int r;
    int c;
    int source;
    for (int i = 0; i < 64; i++) begin
      r = i / 8;
      c = i % 8;
      case (code)
        0: source = 8 * r + c;
        1: source = 8 * (7 - c) + r;
        2: source = 8 * (7 - r) + (7 - c);
        3: source = 8 * c + (7 - r);
        4: source = 8 * r + (7 - c);
        5: source = 8 * c + r;
        6: source = 8 * (7 - r) + c;
        default: source = 8 * (7 - c) + (7 - r);
      endcase
      x[i] = w[source];
    end
    return x;
  endfunction

  function automatic logic [66:0] canon(logic [63:0] w);
    logic [63:0] best;
    int code;
    best = image_of(w, 0);
    code = 0;
    for (int k = 1; k < 8; k++) begin
      if (image_of(w, k) < best) begin
        best = image_of(w, k);
        code = k;
      end
    end
    return {3'(code), best};
  endfunction

  function automatic logic [9:0] home_of(logic [63:0] key);
    logic [9:0] h;
    for (int i = 0; i < 10; i++) begin
      h[i] = ^(key & HASH_MASK[i]);
    end
    return h;
  endfunction

  // Result without orientation: limit, found, chain, sens, class, entry
  function automatic logic [33:0] lookup(logic [63:0] key);
    logic [127:0] e;
    int number;
    int hops;
    number = home_of(key);
    e = class_table[number];
    hops = 0;
    forever begin
      if (e[127] && e[63:0] == key) begin
        return {1'b0, 1'b1, 1'(number >= 1024), e[83:80], e[79:64], 11'(number)};
      end
      if (!e[84]) begin
        return '0;
      end
      if (hops == HOP_LIMIT) begin
        return {1'b1, 33'd0};
      end
      number = 1024 + int'(e[93:85]);
      e = ovf_table[e[93:85]];
      hops++;
    end
  endfunction

  function automatic logic [127:0] entry(logic [63:0] key, logic [15:0] class_id, logic [3:0] sens, logic chain, logic [8:0] ptr);
    return {1'b1, 33'd0, ptr, chain, sens, class_id, key};
  endfunction

  // Find a random window whose key has a chosen bank and no home in use
  logic used_home [1024];

  function automatic logic [63:0] pick_key(int bank);
    logic [63:0] w;
    logic [66:0] c;
    forever begin
      w = {$urandom(), $urandom()};
      c = canon(w);
      if ((bank < 0 || int'(home_of(c[63:0]) >> 8) == bank) && !used_home[home_of(c[63:0])]) begin
        used_home[home_of(c[63:0])] = 1'b1;
        return c[63:0];
      end
    end
  endfunction

  // Expected groups in order
  logic [RESULT_BITS*LANES-1:0] expect_data [$];
  logic [LANES-1:0] expect_valid [$];
  int groups_sent = 0;
  int groups_checked = 0;
  int hop_limited = 0;
  int chained = 0;

  task automatic send_group(logic [LANES-1:0] valid, logic [63:0] windows [LANES]);
    logic [RESULT_BITS*LANES-1:0] data;
    logic [66:0] c;
    logic [33:0] r;
    bit moved;
    data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (valid[l]) begin
        c = canon(windows[l]);
        r = lookup(c[63:0]);
        data[RESULT_BITS * l +: RESULT_BITS] = {r[33:31], c[66:64], r[30:0]};
        hop_limited += int'(r[33]);
        chained += int'(r[31]);
      end
    end
    expect_data.push_back(data);
    expect_valid.push_back(valid);
    win_valid = valid;
    for (int l = 0; l < LANES; l++) begin
      win_key[64 * l +: 64] = windows[l];
    end
    do begin
      @(negedge clk);
      moved = win_ready;
      tick();
    end while (!moved);
    win_valid = '0;
    groups_sent++;
  endtask

  // Check results in order, with random back-pressure
  bit random_ready = 1'b1;

  always @(posedge clk) begin
    res_ready <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
    if (rst_n && |res_valid && res_ready) begin
      if (expect_data.size() == 0) begin
        $display("ERROR: result group with nothing expected");
        errors++;
      end else begin
        if (res_valid !== expect_valid[0]) begin
          $display("ERROR: group %0d valid %b, expected %b", groups_checked, res_valid, expect_valid[0]);
          errors++;
        end
        for (int l = 0; l < LANES; l++) begin
          if (expect_valid[0][l] && res_data[RESULT_BITS * l +: RESULT_BITS] !== expect_data[0][RESULT_BITS * l +: RESULT_BITS]) begin
            $display("ERROR: group %0d lane %0d result %h, expected %h", groups_checked, l, res_data[RESULT_BITS * l +: RESULT_BITS], expect_data[0][RESULT_BITS * l +: RESULT_BITS]);
            errors++;
          end
        end
        void'(expect_data.pop_front());
        void'(expect_valid.pop_front());
        groups_checked++;
      end
    end
  end

  // Serve the overflow table in request order after a random delay
  logic [8:0] ovf_pending [$];
  int ovf_delay = 0;

  always @(posedge clk) begin
    ovf_req_ready <= $urandom_range(0, 2) != 0;
    ovf_rsp_valid <= 1'b0;
    if (ovf_req_valid && ovf_req_ready) begin
      ovf_pending.push_back(ovf_req_ptr);
    end
    if (ovf_delay > 0) begin
      ovf_delay--;
    end else if (ovf_pending.size() > 0) begin
      ovf_rsp_valid <= 1'b1;
      ovf_rsp_entry <= ovf_table[ovf_pending.pop_front()];
      ovf_delay = $urandom_range(1, 3);
    end
  end

  // Write one class entry through the table port
  task automatic table_write(int number, logic [127:0] value);
    tbl_valid = 1'b1;
    tbl_write = 1'b1;
    tbl_flush = 1'b1;
    tbl_addr = 10'(number);
    tbl_wdata = value;
    tick();
    tbl_valid = 1'b0;
    tbl_write = 1'b0;
    tbl_flush = 1'b0;
  endtask

  logic [63:0] key_a;
  logic [63:0] key_b;
  logic [63:0] key_equal;
  logic [63:0] key_two;
  logic [63:0] key_limit;
  logic [63:0] key_last;
  logic [63:0] key_absent;
  logic [63:0] filler;
  logic [63:0] windows [LANES];
  logic [63:0] conflict_key [8][LANES];
  int cycles;
  int hold_cycles = 0;

  // Count cycles in which the bank queues hold the front stages
  always @(posedge clk) begin
    if (dut.stall) begin
      hold_cycles++;
    end
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("FAIL: time-out after %0d groups sent and %0d checked", groups_sent, groups_checked);
    $finish;
  end

  initial begin
    for (int i = 0; i < 1024; i++) begin
      class_table[i] = '0;
      used_home[i] = 1'b0;
    end
    for (int i = 0; i < 512; i++) begin
      ovf_table[i] = '0;
    end

    // Build the table: a bank conflict pair, equal keys, chains and an absent key
    key_a = pick_key(1);
    key_b = pick_key(1);
    key_equal = pick_key(-1);
    key_two = pick_key(-1);
    key_limit = pick_key(-1);
    key_last = pick_key(-1);
    key_absent = pick_key(-1);
    class_table[home_of(key_a)] = entry(key_a, 16'h00a1, 4'd3, 1'b0, 9'd0);
    class_table[home_of(key_b)] = entry(key_b, 16'h00b2, 4'd0, 1'b0, 9'd0);
    class_table[home_of(key_equal)] = entry(key_equal, 16'h00e3, 4'd7, 1'b0, 9'd0);
    filler = pick_key(-1);
    class_table[home_of(key_two)] = entry(filler, 16'h0f01, 4'd1, 1'b1, 9'd10);
    ovf_table[10] = entry(pick_key(-1), 16'h0f02, 4'd1, 1'b1, 9'd301);
    ovf_table[301] = entry(key_two, 16'h0c02, 4'd9, 1'b0, 9'd0);
    class_table[home_of(key_limit)] = entry(pick_key(-1), 16'h0f03, 4'd1, 1'b1, 9'd20);
    for (int i = 0; i < 16; i++) begin
      ovf_table[20 + i] = entry(pick_key(-1), 16'h0f10, 4'd1, 1'b1, 9'(21 + i));
    end
    class_table[home_of(key_last)] = entry(pick_key(-1), 16'h0f04, 4'd1, 1'b1, 9'd40);
    for (int i = 0; i < 15; i++) begin
      ovf_table[40 + i] = entry(pick_key(-1), 16'h0f20, 4'd1, 1'b1, 9'(41 + i));
    end
    ovf_table[55] = entry(key_last, 16'h0c16, 4'd5, 1'b1, 9'd60);

    $display("Key a %h at home %0d, key b %h at home %0d", key_a, home_of(key_a), key_b, home_of(key_b));

    // Leave reset
    repeat (8) tick();
    rst_n = 1'b1;
    repeat (4) tick();

    $display("Loading 1024 class entries");
    for (int i = 0; i < 1024; i++) begin
      table_write(i, class_table[i]);
    end
    repeat (4) tick();

    // Read one entry back three cycles later
    tbl_valid = 1'b1;
    tbl_addr = home_of(key_a);
    tick();
    tbl_valid = 1'b0;
    tick();
    if (tbl_rvalid !== 1'b0) begin
      $display("ERROR: tbl_rvalid early");
      errors++;
    end
    tick();
    if (tbl_rvalid !== 1'b1 || tbl_rdata !== class_table[home_of(key_a)]) begin
      $display("ERROR: table read gave %b %h", tbl_rvalid, tbl_rdata);
      errors++;
    end
    if (!idle) begin
      $display("ERROR: not idle after loading");
      errors++;
    end

    $display("Sending directed groups");
    windows[0] = image_of(key_a, 3);
    windows[LANES - 1] = image_of(key_b, 6);
    send_group('1, windows);
    windows[0] = image_of(key_equal, 1);
    windows[LANES - 1] = image_of(key_equal, 4);
    send_group('1, windows);
    windows[0] = image_of(key_two, 2);
    windows[LANES - 1] = image_of(key_limit, 5);
    send_group('1, windows);
    windows[0] = image_of(key_last, 7);
    windows[LANES - 1] = image_of(key_absent, 0);
    send_group('1, windows);
    windows[0] = image_of(key_limit, 0);
    send_group(LANES'(1), windows);

    // Two new keys on one bank in every group fill its queue and hold P0 to P3
    $display("Sending conflicting groups");
    for (int g = 0; g < 8; g++) begin
      for (int l = 0; l < LANES; l++) begin
        conflict_key[g][l] = pick_key(2);
        windows[l] = image_of(conflict_key[g][l], l);
      end
      send_group('1, windows);
    end

    $display("Sending mixed groups");
    for (int g = 0; g < 400; g++) begin
      for (int l = 0; l < LANES; l++) begin
        case ($urandom_range(0, 9))
          0: windows[l] = image_of(key_a, $urandom_range(0, 7));
          1: windows[l] = image_of(key_b, $urandom_range(0, 7));
          2: windows[l] = image_of(key_equal, $urandom_range(0, 7));
          3: windows[l] = image_of(key_two, $urandom_range(0, 7));
          4: windows[l] = image_of(key_limit, $urandom_range(0, 7));
          5: windows[l] = image_of(key_last, $urandom_range(0, 7));
          6: windows[l] = 64'd0;
          7: windows[l] = {$urandom(), $urandom()};
          default: windows[l] = image_of(key_equal, 0);
        endcase
      end
      send_group(LANES'($urandom_range(1, (1 << LANES) - 1)), windows);
    end

    // Drain, then run memory BIST
    cycles = 0;
    while ((expect_data.size() > 0 || !idle) && cycles < 5000) begin
      tick();
      cycles++;
    end
    if (expect_data.size() > 0) begin
      $display("ERROR: %0d groups never returned", expect_data.size());
      errors++;
    end
    $display("Checked %0d groups, %0d chained and %0d hop-limited lanes, %0d hold cycles", groups_checked, chained, hop_limited, hold_cycles);
    if (LANES > 1 && hold_cycles == 0) begin
      $display("ERROR: the bank queues never held P0 to P3");
      errors++;
    end

    // Change an entry that the cache holds, then look it up again
    $display("Rewriting a cached entry");
    windows[0] = image_of(key_a, 0);
    send_group(LANES'(1), windows);
    repeat (20) tick();
    class_table[home_of(key_a)] = entry(key_a, 16'h0a5a, 4'd6, 1'b0, 9'd0);
    table_write(home_of(key_a), class_table[home_of(key_a)]);
    repeat (2) tick();
    windows[0] = image_of(key_a, 2);
    windows[LANES - 1] = image_of(key_a, 5);
    send_group('1, windows);
    cycles = 0;
    while ((expect_data.size() > 0 || !idle) && cycles < 100) begin
      tick();
      cycles++;
    end
    if (expect_data.size() > 0) begin
      $display("ERROR: the group after the rewrite never returned");
      errors++;
    end

    $display("Running memory BIST");
    bist_mode = 1'b1;
    repeat (4) tick();
    if (win_ready) begin
      $display("ERROR: win_ready high in BIST");
      errors++;
    end
    bist_start = 1'b1;
    tick();
    bist_start = 1'b0;
    cycles = 1;
    while (!bist_done && cycles < 20000) begin
      tick();
      cycles++;
    end
    $display("BIST done %b after %0d cycles, fail %b", bist_done, cycles, bist_fail);
    if (!bist_done || bist_fail != '0) begin
      $display("ERROR: memory BIST failed");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
