// Hippocampus-PCL top-level testbench

`timescale 1ns/1ps

module pcl_top_tb;

  import pcl_tb_pkg::*;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  s_axis_tdata;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         pclk;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  pcl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pcl_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  pcl_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // Run settings and errors

  localparam int DEAL_CYCLES = 8;

  string test_name;
  string case_root;
  real period_ns;
  int unsigned random_state;
  int errors;
  bit finishing;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR %t %s", $realtime, message);
    end
  endfunction

  task automatic stop_bench();
    int total;
    finishing = 1'b1;
    total = errors + u_apb.errors + u_tap.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (%0d bench, %0d apb, %0d tap)", total, errors, u_apb.errors, u_tap.errors);
    end
    $finish;

    // Hold the calling process, since the time step runs to its end after $finish
    wait (!finishing);
  endtask

  task automatic fatal(input string message);
    fail(message);
    stop_bench();
  endtask

  // Clocks

  realtime clk_high;
  realtime clk_low;

  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 0.941;
    end
    return value;
  endfunction

  initial begin
    clk = 1'b0;
    period_ns = clock_period();
    clk_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;
    #0.3;
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  // Start pclk and tck at phases of their own, so every run sees the clocks asynchronous
  initial begin
    pclk = 1'b0;
    #(1.0 + real'(seed_phase(1) % 9973) / 1000.0);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  initial begin
    tck = 1'b0;
    #(2.0 + real'(seed_phase(2) % 19937) / 1000.0);
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  function automatic int unsigned seed_phase(input int which);
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    return (seed * 2654435761 + which * 40503) ^ 32'h5bd1e995;
  endfunction

  // Number of the coming rising edge of clk
  longint cycle;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Case files

  logic [79:0]  raster [MAX_BEATS];
  logic [143:0] table_lines [MAX_TABLE];
  logic [127:0] expect_record [MAX_RECORDS];
  logic [31:0]  expect_info [MAX_RECORDS];
  logic [63:0]  beat_counts [MAX_BEATS];
  logic [31:0]  case_counts [8];
  int beats;
  int table_writes;
  int records;
  string case_name;

  function automatic bit all_ones(input logic [143:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic open_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal($sformatf("case file %s cannot be read", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    int lines;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    foreach (raster[i]) raster[i] = '1;
    foreach (table_lines[i]) table_lines[i] = '1;
    foreach (expect_record[i]) expect_record[i] = '1;
    foreach (expect_info[i]) expect_info[i] = '1;
    foreach (beat_counts[i]) beat_counts[i] = '1;
    foreach (case_counts[i]) case_counts[i] = '1;
    open_check({folder, "raster.hex"});
    open_check({folder, "table.hex"});
    open_check({folder, "expect.hex"});
    open_check({folder, "expect_info.hex"});
    open_check({folder, "beat_counts.hex"});
    open_check({folder, "counts.hex"});
    $readmemh({folder, "raster.hex"}, raster);
    $readmemh({folder, "table.hex"}, table_lines);
    $readmemh({folder, "expect.hex"}, expect_record);
    $readmemh({folder, "expect_info.hex"}, expect_info);
    $readmemh({folder, "beat_counts.hex"}, beat_counts);
    $readmemh({folder, "counts.hex"}, case_counts);

    // Find the sentinels
    beats = -1;
    for (int i = 0; i < MAX_BEATS; i++) if (all_ones(144'(raster[i]), 80)) begin beats = i; break; end
    table_writes = -1;
    for (int i = 0; i < MAX_TABLE; i++) if (all_ones(table_lines[i], 144)) begin table_writes = i; break; end
    records = -1;
    for (int i = 0; i < MAX_RECORDS; i++) if (all_ones(144'(expect_record[i]), 128)) begin records = i; break; end
    lines = -1;
    for (int i = 0; i < MAX_RECORDS; i++) if (all_ones(144'(expect_info[i]), 32)) begin lines = i; break; end
    if (beats <= 0 || table_writes < 0 || records < 0 || lines != records) begin
      fatal($sformatf("case %s: sentinel missing or files disagree (beats %0d, table %0d, records %0d, info %0d)",
                      name, beats, table_writes, records, lines));
    end
    if (!all_ones(144'(beat_counts[beats]), 64) || all_ones(144'(beat_counts[beats - 1]), 64)
        || !all_ones(144'(case_counts[4]), 32)) begin
      fatal($sformatf("case %s: beat_counts.hex or counts.hex has the wrong length", name));
    end
    if (case_counts[0] != 32'(beats * 64) || case_counts[1] != 32'(records)
        || case_counts[2] != beat_counts[beats - 1][31:0] || case_counts[3] != beat_counts[beats - 1][63:32]) begin
      fatal($sformatf("case %s: counts.hex disagrees with the other files", name));
    end
    if (raster[0][65] !== 1'b1) begin
      fatal($sformatf("case %s: the first beat carries no frame start", name));
    end
    $display("%t case %s: %0d beats, %0d table writes, %0d records, %0d unknown, %0d hop-limited", $realtime, name,
             beats, table_writes, records, case_counts[2], case_counts[3]);
  endtask

  // Counts after a prefix of beats
  function automatic logic [31:0] unknown_after(input int prefix);
    return prefix == 0 ? 32'h0 : beat_counts[prefix - 1][31:0];
  endfunction

  function automatic logic [31:0] hoplimit_after(input int prefix);
    return prefix == 0 ? 32'h0 : beat_counts[prefix - 1][63:32];
  endfunction

  function automatic int records_before(input int prefix);
    int count;
    count = 0;
    for (int i = 0; i < records; i++) begin
      if (int'(expect_info[i][19:0]) < prefix) begin
        count++;
      end
    end
    return count;
  endfunction

  // Raster source

  longint accept_edge [MAX_BEATS];
  bit beat_accepted [MAX_BEATS];
  int source_mode;
  int source_sent;
  bit source_stop;
  bit source_hold;
  bit source_holding;
  bit source_aborted;
  bit source_no_frame_start;

  function automatic int extra_gap();
    if (source_mode == 1 && random_range(0, 99) < 25) begin
      return random_range(1, 12);
    end
    if (source_mode == 2) begin
      return random_range(16, 40);
    end
    return 0;
  endfunction

  task automatic drive_beat(input int index);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = raster[index][63:0];
    s_axis_tlast = raster[index][64];
    s_axis_tuser = raster[index][65] && !source_no_frame_start;
  endtask

  task automatic idle_source();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
  endtask

  // Offer beats first to last - 1; a beat is never withdrawn, except when rst_n is asserted
  task automatic send_beats(input int first, input int last, input bit start_now = 1'b0);
    int gap;
    source_aborted = 1'b0;
    source_sent = first;
    for (int b = first; b < last; b++) begin
      if (source_stop) begin
        break;
      end
      gap = int'(raster[b][79:68]) + extra_gap();
      if (!(start_now && b == first)) begin
        @(negedge clk);
      end
      if (gap > 0) begin
        s_axis_tvalid = 1'b0;
        repeat (gap) @(negedge clk);
      end
      while (source_hold) begin
        s_axis_tvalid = 1'b0;
        source_holding = 1'b1;
        @(negedge clk);
      end
      source_holding = 1'b0;
      drive_beat(b);
      beat_accepted[b] = 1'b0;
      forever begin
        @(posedge clk);
        if (rst_n !== 1'b1) begin
          source_aborted = 1'b1;
          break;
        end
        if (s_axis_tready === 1'b1) begin
          break;
        end
      end
      if (source_aborted) begin
        @(negedge clk);
        idle_source();
        return;
      end
      accept_edge[b] = cycle;
      beat_accepted[b] = 1'b1;
      source_sent = b + 1;
    end
    @(negedge clk);
    idle_source();
  endtask

  // Offer blank one-beat rows at full rate; each starts a frame, or only the first
  task automatic send_blank(input int count, input bit frames);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = '0;
      s_axis_tlast = 1'b1;
      s_axis_tuser = frames || i == 0;
      do @(posedge clk); while (s_axis_tready !== 1'b1);
      if (i % 16384 == 16383) begin
        $display("%t blank %s: %0d of %0d sent", $realtime, frames ? "frames" : "rows", i + 1, count);
      end
    end
    @(negedge clk);
    idle_source();
  endtask

  // Result sink

  int sink_mode;
  int sink_count;

  always @(negedge clk) begin
    case (sink_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = random_range(0, 99) < 60;
      2: begin
        if (sink_count <= 0) begin
          m_axis_tready = !m_axis_tready;
          sink_count = m_axis_tready ? random_range(1, 150) : random_range(1, 400);
        end else begin
          sink_count--;
        end
      end
      default: m_axis_tready = 1'b0;
    endcase
  end

  // Port monitor

  bit started;
  bit rst_sampled_low;
  bit m_shown_before;
  bit m_taken_before;
  bit m_waiting_before;
  logic [127:0] m_data_before;
  longint m_valid_edge;
  int frames_since_reset;
  longint records_seen;
  string stream_stopped_by;

  always @(posedge clk) begin
    if (started) begin
      // Ports quiet in reset
      if (rst_sampled_low) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready is high after an edge that sampled rst_n low");
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is high after an edge that sampled rst_n low");
      end

      // Results: AXI4-Stream rules and latency start
      if (m_axis_tvalid === 1'b1) begin
        if (!m_shown_before || m_taken_before) begin
          m_valid_edge = cycle - 1;
        end
        if (m_waiting_before && m_axis_tdata !== m_data_before) begin
          fail($sformatf("m_axis_tdata changed from %032h to %032h while tvalid waited for tready", m_data_before, m_axis_tdata));
        end
      end else if (m_waiting_before && rst_n === 1'b1 && !rst_sampled_low) begin
        fail("m_axis_tvalid withdrawn before its record moved");
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        records_seen++;
        record_taken(m_axis_tdata, m_valid_edge);
      end
      m_waiting_before = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      m_taken_before = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
      m_shown_before = m_axis_tvalid === 1'b1;
      m_data_before = m_axis_tdata;

      // Frames started since rst_n, and no beat while LOAD or BIST holds the stream
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        if (s_axis_tuser === 1'b1) begin
          frames_since_reset++;
        end
        if (stream_stopped_by != "") begin
          fail({"beat accepted while ", stream_stopped_by, " holds the stream"});
        end
      end
    end
    // A reset ends the case in progress once the records moved at this edge are checked
    if (rst_n === 1'b0) begin
      started = 1'b1;
      frames_since_reset = 0;
      sb_active = 1'b0;
    end
    rst_sampled_low = rst_n === 1'b0;
  end

  // Scoreboard

  bit sb_active;
  int sb_index;
  int sb_limit;
  int frame_shift;
  int row_shift;
  bit latency_limit_on;
  int latency_low;
  int latency_high;
  int eligible_high;
  int eligible_count;
  int exact_count;
  int timed_count;
  int timed_slack;

  function automatic string record_text(input logic [127:0] r);
    return $sformatf("x %0d y %0d class %04h sens %0d orient %0d chain %0d entry %0d frame %0d",
                     r[11:0], r[31:16], r[47:32], r[51:48], r[54:52], r[55], r[66:56], r[95:80]);
  endfunction

  function automatic void record_taken(input logic [127:0] data, input longint valid_edge);
    logic [127:0] expected;
    logic [31:0] info;
    int beat;
    int slot;
    int earlier;
    int latency;
    int bound;
    bit eligible;
    if (!sb_active) begin
      fail($sformatf("record with no window outstanding: %032h (%s)", data, record_text(data)));
      return;
    end
    if (sb_index >= sb_limit) begin
      fail($sformatf("record %0d of case %s beyond the %0d expected: %032h (%s)", sb_index, case_name, sb_limit, data,
                     record_text(data)));
      sb_index++;
      return;
    end
    expected = expect_record[sb_index];
    expected[95:80] = expected[95:80] + 16'(frame_shift);
    expected[31:16] = expected[31:16] + 16'(row_shift);
    if (data !== expected) begin
      fail($sformatf("case %s record %0d is %032h (%s), expected %032h (%s)", case_name, sb_index, data,
                     record_text(data), expected, record_text(expected)));
    end

    // Latency from the acceptance of the beat and the deal slot
    info = expect_info[sb_index];
    beat = int'(info[19:0]);
    slot = int'(expected[5:3]);
    earlier = int'(info[27:25]);
    if (beat >= beats || !beat_accepted[beat]) begin
      fail($sformatf("case %s record %0d left before its beat %0d was accepted", case_name, sb_index, beat));
    end else begin
      latency = int'(valid_edge - accept_edge[beat]) - slot;
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
      if (latency < BASE_LATENCY + earlier) begin
        fail($sformatf("case %s record %0d has latency %0d, below %0d for %0d earlier sensitive windows in its group",
                       case_name, sb_index, latency, BASE_LATENCY + earlier, earlier));
      end
      eligible = !info[24] && !info[28] && info[23:20] == 0 && earlier <= 2;
      if (eligible) begin
        eligible_count++;
        if (latency > eligible_high) eligible_high = latency;
        if (latency == BASE_LATENCY + earlier) exact_count++;
        if (latency_limit_on && latency > LATENCY_LIMIT) begin
          fail($sformatf("case %s record %0d (beat %0d slot %0d, %0d earlier) has latency %0d, above %0d",
                         case_name, sb_index, beat, slot, earlier, latency, LATENCY_LIMIT));
        end
        if (latency_limit_on && earlier == 0 && latency != BASE_LATENCY) begin
          fail($sformatf("case %s record %0d (beat %0d slot %0d) has latency %0d, expected %0d with no earlier sensitive window",
                         case_name, sb_index, beat, slot, latency, BASE_LATENCY));
        end
      end

      // Timed groups, whose cycles the specification fixes
      if (info[29]) begin
        bound = BASE_LATENCY + earlier + HOP_CYCLES * int'(info[31:30]);
        timed_count++;
        if (bound - latency < timed_slack) timed_slack = bound - latency;
        if (latency > bound) begin
          fail($sformatf("case %s record %0d (beat %0d slot %0d, %0d earlier, %0d hops) has latency %0d, above %0d",
                         case_name, sb_index, beat, slot, earlier, int'(info[31:30]), latency, bound));
        end
      end
    end
    sb_index++;
  endfunction

  function automatic void expect_records(input int limit, input int origin);
    sb_active = 1'b1;
    sb_index = 0;
    sb_limit = limit;
    latency_low = 1 << 30;
    latency_high = 0;
    frame_shift = frames_since_reset - origin;
    row_shift = 0;
  endfunction

  task automatic wait_records(input int count, input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (sb_index < count && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (sb_index < count) begin
      fail($sformatf("%s: %0d of %0d records after %0d cycles", what, sb_index, count, timeout_cycles));
    end
  endtask

  // Registers

  logic [31:0] wdata_shadow [4];
  bit wdata_known;
  logic [127:0] table_image [ALL_ENTRIES];
  bit table_image_known [ALL_ENTRIES];

  task automatic read_status(output logic [31:0] status);
    u_apb.read(A_STATUS, status);
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    u_apb.read_check(A_STATUS, expected, mask, {"STATUS ", what});
  endtask

  // Read STATUS once and compare the masked bits
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS %s reads %02h, expected %02h (mask %02h)", what, status, expected, mask));
    end
  endtask

  // Poll STATUS until the masked bits match
  task automatic poll_status(input int bit_number, input logic value, input int tries, input string what);
    logic [31:0] status;
    for (int i = 0; i < tries; i++) begin
      read_status(status);
      if (status[bit_number] === value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d never read %0d: %s (last %08h)", bit_number, value, what, status));
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic set_load(input bit on);
    if (!on) begin
      stream_stopped_by = "";
    end
    u_apb.write(A_CTRL, {31'h0, on});
    if (on) begin
      poll_status(S_LOADED, 1'b1, 200, "LOADED after CTRL.LOAD = 1");
      stream_stopped_by = "CTRL.LOAD";
    end else begin
      poll_status(S_LOADED, 1'b0, 20, "LOADED after CTRL.LOAD = 0");
    end
  endtask

  task automatic put_wdata(input logic [127:0] data);
    for (int w = 0; w < 4; w++) begin
      if (!wdata_known || wdata_shadow[w] !== data[32 * w +: 32]) begin
        u_apb.write(A_TBL_WDATA0 + 12'(4 * w), data[32 * w +: 32]);
        wdata_shadow[w] = data[32 * w +: 32];
      end
    end
    wdata_known = 1'b1;
  endtask

  // Write one entry with TBL_CMD; error is pslverr
  task automatic table_write(input int entry, input logic [127:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    put_wdata(data);
    u_apb.write(A_TBL_INDEX, 32'(entry));
    u_apb.access(1'b1, A_TBL_CMD, CMD_WRITE, unused, error, aborted);
    if (aborted) begin
      fail($sformatf("table write of entry %0d got no response", entry));
    end
    if (!error && !aborted && entry < ALL_ENTRIES) begin
      table_image[entry] = data;
      table_image_known[entry] = 1'b1;
    end
  endtask

  task automatic table_read(input int entry, input int copy, output logic [127:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    data = '0;
    u_apb.write(A_TBL_INDEX, 32'(entry) | (32'(copy) << 16));
    u_apb.access(1'b1, A_TBL_CMD, CMD_READ, unused, error, aborted);
    if (aborted) begin
      fail($sformatf("table read of entry %0d got no response", entry));
      return;
    end
    if (!error) begin
      for (int w = 0; w < 4; w++) begin
        u_apb.read(A_TBL_RDATA0 + 12'(4 * w), data[32 * w +: 32]);
      end
    end
  endtask

  // Write every line of the case's table.hex between CTRL.LOAD = 1 and 0
  task automatic load_table();
    bit error;
    int entry;
    set_load(1'b1);
    for (int i = 0; i < table_writes; i++) begin
      entry = int'(table_lines[i][138:128]);
      table_write(entry, table_lines[i][127:0], error);
      if (error) begin
        fail($sformatf("table write %0d (entry %0d) of case %s returned pslverr", i, entry, case_name));
      end
    end
    set_load(1'b0);
    $display("%t table of case %s written", $realtime, case_name);
  endtask

  task automatic clear_counters();
    u_apb.write(A_UNKNOWN, 32'h0);
    u_apb.write(A_HOPLIMIT, 32'h0);
  endtask

  task automatic check_counters(input logic [31:0] unknown, input logic [31:0] hoplimit, input string what);
    u_apb.read_check(A_UNKNOWN, unknown, '1, {"UNKNOWN_COUNT ", what});
    u_apb.read_check(A_HOPLIMIT, hoplimit, '1, {"HOPLIMIT_COUNT ", what});
  endtask

  // Wait until the block has drained after the last accepted beat
  task automatic wait_idle(input string what);
    wait_pclk(4);
    poll_status(S_IDLE, 1'b1, 300, what);
  endtask

  // Registers that need no traffic
  task automatic check_registers();
    logic [31:0] data;
    $display("%t registers", $realtime);
    u_apb.read_check(A_ID, BLOCK_ID, '1, "ID");
    u_apb.read_check(A_TBL_CMD, 32'h0, '1, "TBL_CMD");
    u_apb.read_check(12'h00c, 32'h0, '1, "unlisted address 00c");
    u_apb.write(12'h00c, 32'hffff_ffff);
    u_apb.read_check(12'h00c, 32'h0, '1, "unlisted address 00c after a write");
    u_apb.write(12'hffc, 32'h1234_5678);
    u_apb.read_check(12'hffc, 32'h0, '1, "unlisted address ffc");
    u_apb.read_check(12'h048, 32'h0, '1, "unlisted address 048");
    u_apb.write(A_TBL_INDEX, 32'h0003_07ff);
    u_apb.read_check(A_TBL_INDEX, 32'h0003_07ff, 32'h0003_07ff, "TBL_INDEX");
    u_apb.write(A_TBL_INDEX, 32'h0002_0155);
    u_apb.read_check(A_TBL_INDEX, 32'h0002_0155, 32'h0003_07ff, "TBL_INDEX");
    u_apb.read_check(A_ID, BLOCK_ID, '1, "ID between TBL_INDEX reads");
    u_apb.read_check(A_TBL_INDEX, 32'h0002_0155, 32'h0003_07ff, "TBL_INDEX read again");
    for (int w = 0; w < 4; w++) begin
      data = 32'hc3a5_0000 | 32'(w * 4369);
      u_apb.write(A_TBL_WDATA0 + 12'(4 * w), data);
      wdata_shadow[w] = data;
    end
    wdata_known = 1'b1;
    for (int w = 0; w < 4; w++) begin
      u_apb.read_check(A_TBL_WDATA0 + 12'(4 * w), 32'hc3a5_0000 | 32'(w * 4369), '1, $sformatf("TBL_WDATA%0d", w));
    end
    u_apb.read_check(A_CTRL, 32'h0, 32'h1, "CTRL");
    u_apb.write(A_STATUS, 32'h0);
    check_status(32'h3b, 32'h09, "after reset (IDLE and RESYNC set, BIST, CORE_RESET and LOADED clear)");
  endtask

  // Resets

  task automatic pulse_rst_n(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    wdata_known = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic pulse_trst_n(input int cycles);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    trst_n = 1'b1;
    u_tap.tms = 1'b0;
  endtask

  task automatic reset_all();
    fork
      pulse_rst_n(RST_CLK_CYCLES + 16);
      pulse_presetn(RST_PCLK_CYCLES + 4);
      pulse_trst_n(RST_TCK_CYCLES + 2);
    join
    repeat (24) @(negedge clk);
  endtask

  // Case runs

  // Send a whole case and check its records and counters
  task automatic run_case(input string what, input int origin, input bit clear);
    if (clear) begin
      clear_counters();
    end
    expect_records(records, origin);
    send_beats(0, beats);
    finish_case(what, beats, records);
  endtask

  task automatic finish_case(input string what, input int prefix, input int count);
    wait_records(count, 20000 + 400 * prefix, what);
    wait_idle({what, ": IDLE after the last beat"});
    if (sb_index != count) begin
      fail($sformatf("%s: %0d records, expected %0d", what, sb_index, count));
    end
    check_counters(unknown_after(prefix), hoplimit_after(prefix), what);
    sb_active = 1'b0;
    $display("%t %s: %0d records checked, latency %0d to %0d", $realtime, what, count, latency_low, latency_high);
  endtask

  // TAP helpers

  task automatic check_tap(input string when);
    logic [63:0] value;
    u_tap.check_idcode(when);
    u_tap.shift_ir(IR_BYPASS, 1'b1);
    u_tap.check_bypass("BYPASS");
    u_tap.shift_ir(4'b1010, 1'b1);
    u_tap.check_bypass("unused instruction 1010");
    u_tap.shift_ir(IR_SCAN_MODE, 1'b1);
    u_tap.check_bypass("SCAN_MODE");
    u_tap.reset_by_tms();
    u_tap.check_idcode({when, " after Test-Logic-Reset by tms"});
    u_tap.shift_ir(IR_BYPASS, 1'b1);
    u_tap.shift_ir(IR_IDCODE, 1'b1);
    u_tap.check_idcode({when, " after IR = IDCODE"});
    u_tap.shift_ir_paused(IR_BYPASS);
    u_tap.check_bypass("BYPASS loaded through Pause-IR");
    u_tap.shift_ir_paused(IR_IDCODE);
    u_tap.check_idcode_paused(when);
  endtask

  // Run MBIST for at least the given clk cycles and read MBIST_STATUS
  task automatic bist_pass(input int tck_cycles, output bit done, output logic [24:0] fails, output int clk_cycles);
    logic [63:0] value;
    realtime start;
    u_tap.shift_ir(IR_MBIST_RUN, 1'b1);
    if (tck_cycles > 8) begin
      u_tap.go_idle(8);
      stream_stopped_by = "BIST";
      u_tap.go_idle(tck_cycles - 8);
    end else begin
      u_tap.go_idle(tck_cycles);
    end
    start = u_tap.idle_entry_time;
    stream_stopped_by = "";
    u_tap.shift_ir(IR_MBIST_STATUS, 1'b0);
    u_tap.shift_dr(MBIST_STATUS_BITS, 64'h0, value, 1'b1);
    clk_cycles = int'((u_tap.update_ir_time - start) / period_ns);
    done = value[0];
    fails = value[25:1];
  endtask

  function automatic int tck_for(input int clk_cycles);
    return int'(real'(clk_cycles) * period_ns / 20.0) + 1;
  endfunction

  // Run BIST to the limit and expect done with no fail bit
  task automatic complete_bist(input string what);
    bit done;
    logic [24:0] fails;
    int clk_cycles;
    bist_pass(tck_for(BIST_LIMIT), done, fails, clk_cycles);
    check_bist_done(done, fails, what);
  endtask

  function automatic void check_bist_done(input bit done, input logic [24:0] fails, input string what);
    if (!done || fails !== 25'h0) begin
      fail($sformatf("MBIST_STATUS %s: done %0d, fail bits %07h; expected done 1 and no fail bit", what, done, fails));
    end
  endfunction

  // Load MBIST_STATUS, shift it out and compare all 26 bits
  task automatic check_mbist_status(input logic [25:0] expected, input string what);
    logic [63:0] value;
    u_tap.shift_ir(IR_MBIST_STATUS, 1'b0);
    u_tap.shift_dr(MBIST_STATUS_BITS, 64'h0, value, 1'b1);
    if (value[25:0] !== expected) begin
      fail($sformatf("MBIST_STATUS %s reads %07h, expected %07h", what, value[25:0], expected));
    end
  endtask

  // Hold trst_n low from now for two whole tck cycles, then tms 1, 0 to Run-Test/Idle
  task automatic trst_n_to_idle();
    logic unused;
    trst_n = 1'b0;
    repeat (RST_TCK_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    u_tap.tms = 1'b1;
    u_tap.step(1'b0, 1'b0, unused);
  endtask

  // Tests

  // Throughput on the workload cases
  string workload_cases [9] = '{"workload", "workload_1102", "workload_1103", "workload_1104", "workload_1105",
                                "workload_1106", "workload_1107", "workload_1108", "workload_1109"};

  task automatic test_workload();
    real rate;
    real least;
    string least_case;
    foreach (workload_cases[n]) begin
      run_workload(workload_cases[n], n == 0, rate);
      if (n == 0 || rate < least) begin
        least = rate;
        least_case = workload_cases[n];
      end
    end
    $display("FIGURE sustained_windows_per_cycle %0.3f", least);
    $display("%t workload: least %0.3f windows a cycle over %0d cases, in %s", $realtime, least, $size(workload_cases),
             least_case);
  endtask

  // Stream one workload case and measure its rate
  task automatic run_workload(input string name, input bit first, output real rate);
    longint span;
    load_case(name);
    if (!first) begin
      clear_counters();
    end
    load_table();
    sink_mode = 0;
    source_mode = 0;
    for (int i = 0; i < beats; i++) begin
      if (raster[i][79:68] != 0) fail({name, " case has idle cycles between beats"});
    end

    // Stream straight after the table load, as software does. Frames number on from the earlier cases, and
    // the power window covers the first case alone.
    expect_records(records, 0);
    if (first) begin
      $display("FIGURE workload_start_ns %0.1f", $realtime);
    end
    send_beats(0, beats);
    wait_records(records, 20000 + 400 * beats, name);
    if (first) begin
      $display("FIGURE workload_end_ns %0.1f", $realtime);
    end
    finish_case(name, beats, records);

    // Windows over the cycles from the first acceptance to the last, plus the eight deal cycles of the last beat.
    // At one beat every eight cycles this is exactly 8.
    span = accept_edge[beats - 1] - accept_edge[0] + longint'(DEAL_CYCLES);
    rate = real'(case_counts[0]) / real'(span);
    $display("%t %s: %0d windows in %0d cycles, %0.3f windows a cycle", $realtime, name, case_counts[0], span, rate);
    if (rate < THROUGHPUT_GOAL) begin
      fail($sformatf("%s: sustained %0.3f windows a cycle, below %0.1f", name, rate, THROUGHPUT_GOAL));
    end
  endtask

  // Latency of every record, then of repeated keys and lone walks
  task automatic test_latency();
    load_case("latency");
    load_table();
    sink_mode = 0;
    source_mode = 0;
    latency_limit_on = 1'b1;
    run_case("latency", 0, 1'b1);
    $display("FIGURE latency_cycles %0d", eligible_high);
    $display("%t latency: %0d records without conflict or chain and at most two earlier sensitive windows, %0d at the base value",
             $realtime, eligible_count, exact_count);
    if (eligible_count == 0) begin
      fail("latency case has no record without conflict or chain");
    end

    // Repeated keys and lone walks, streamed straight after the table load so that the last core access is a
    // table write
    load_case("repeats");
    latency_limit_on = 1'b0;
    clear_counters();
    load_table();
    timed_count = 0;
    timed_slack = 1 << 30;
    run_case("repeats", 0, 1'b0);
    $display("%t repeats: %0d records of timed groups, least slack to their bounds %0d cycles", $realtime, timed_count,
             timed_slack);
    if (timed_count == 0) begin
      fail("repeats case has no record of a timed group");
    end
  endtask

  // Bank conflicts and chains with long backpressure, runs of conflicts that hold the partition input, then walks
  // that end out of order
  task automatic test_conflicts();
    load_case("conflicts");
    load_table();
    sink_mode = 2;
    source_mode = 1;
    run_case("conflicts", 0, 1'b1);

    load_case("queues");
    load_table();
    sink_mode = 0;
    source_mode = 0;
    run_case("queues", 0, 1'b1);
    sink_mode = 2;
    run_case("queues with long backpressure", 0, 1'b1);

    load_case("walks");
    load_table();
    sink_mode = 0;
    run_case("walks", 0, 1'b1);
    sink_mode = 2;
    run_case("walks with long backpressure", 0, 1'b1);
  endtask

  // Frames with pauses, and the counters at a few pauses
  task automatic test_frames();
    int stops [3];
    load_case("frames");
    load_table();
    sink_mode = 1;
    source_mode = 1;
    clear_counters();
    expect_records(records, 0);
    stops[0] = beats / 5;
    stops[1] = beats / 2;
    stops[2] = beats - 3;
    fork
      send_beats(0, beats);
      begin
        for (int i = 0; i < 3; i++) begin
          wait (source_sent >= stops[i]);
          source_hold = 1'b1;
          wait (source_holding);
          wait_idle($sformatf("frames: IDLE in a pause after %0d beats", source_sent));
          check_counters(unknown_after(source_sent), hoplimit_after(source_sent),
                         $sformatf("frames after %0d beats", source_sent));
          if (sb_index != records_before(source_sent)) begin
            fail($sformatf("frames: %0d records after %0d beats, expected %0d", sb_index, source_sent,
                           records_before(source_sent)));
          end
          source_hold = 1'b0;
        end
      end
    join
    finish_case("frames", beats, records);
  endtask

  // Table access, refusals and the recent-key caches
  task automatic test_table();
    logic [127:0] data;
    logic [127:0] cache_a_raster [MAX_BEATS];
    logic [143:0] overflow_write;
    bit error;
    int entry;
    int mismatches;
    int cache_a_beats;

    load_case("tablefull");

    // Refused with LOAD = 0
    $display("%t table: refusals", $realtime);
    u_apb.write(A_TBL_INDEX, 32'd5);
    u_apb.expect_error(1'b1, A_TBL_CMD, CMD_WRITE, "table write with CTRL.LOAD = 0");
    u_apb.expect_error(1'b1, A_TBL_CMD, CMD_READ, "table read with CTRL.LOAD = 0");

    // Every entry of every copy
    load_table();
    set_load(1'b1);
    $display("%t table: read back", $realtime);
    mismatches = 0;
    for (int copy = 0; copy < 4; copy++) begin
      for (entry = 0; entry < CLASS_ENTRIES; entry++) begin
        table_read(entry, copy, data, error);
        if (error || data !== table_image[entry] || !table_image_known[entry]) begin
          mismatches++;
          if (mismatches <= 8) begin
            fail($sformatf("class entry %0d copy %0d reads %032h%s, written %032h", entry, copy, data,
                           error ? " with pslverr" : "", table_image[entry]));
          end
        end
      end
    end
    for (entry = CLASS_ENTRIES; entry < ALL_ENTRIES; entry++) begin
      table_read(entry, entry % 4, data, error);
      if (error || data !== table_image[entry] || !table_image_known[entry]) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("overflow entry %0d reads %032h%s, written %032h", entry, data, error ? " with pslverr" : "",
                         table_image[entry]));
        end
      end
    end
    if (mismatches > 0) fail($sformatf("%0d table entries read back wrong", mismatches));

    // Bad commands and entry numbers change nothing
    put_wdata(128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210);
    u_apb.write(A_TBL_INDEX, 32'd512);
    u_apb.expect_error(1'b1, A_TBL_CMD, 32'd3, "TBL_CMD with both bits set");
    u_apb.expect_error(1'b1, A_TBL_CMD, 32'd0, "TBL_CMD with neither bit set");
    u_apb.write(A_TBL_INDEX, 32'd1536);
    u_apb.expect_error(1'b1, A_TBL_CMD, CMD_WRITE, "table write of entry 1536");
    u_apb.expect_error(1'b1, A_TBL_CMD, CMD_READ, "table read of entry 1536");
    u_apb.write(A_TBL_INDEX, 32'd2047);
    u_apb.expect_error(1'b1, A_TBL_CMD, CMD_WRITE, "table write of entry 2047");
    for (int i = 0; i < 6; i++) begin
      entry = i < 3 ? 512 + 511 * (i % 2) : 1024 + 511 * (i % 2);
      table_read(entry, i % 4, data, error);
      if (error || data !== table_image[entry]) begin
        fail($sformatf("entry %0d reads %032h after refused commands, written %032h", entry, data, table_image[entry]));
      end
    end
    set_load(1'b0);

    // The raster of tablefull
    sink_mode = 0;
    source_mode = 0;
    run_case("tablefull", 0, 1'b1);

    // Not drained: records held by m_axis_tready
    $display("%t table: refusals while not drained", $realtime);
    sink_mode = 3;
    clear_counters();
    expect_records(records, 0);
    fork
      send_beats(0, beats);
      begin
        wait (sb_index == 0 && m_axis_tvalid === 1'b1);
        repeat (40) @(posedge clk);
        u_apb.write(A_CTRL, 32'h1);
        wait_pclk(8);
        check_status(32'h21, 32'h00, "while records are held (IDLE and LOADED clear)");
        u_apb.write(A_TBL_INDEX, 32'd7);
        u_apb.expect_error(1'b1, A_TBL_CMD, CMD_WRITE, "table write while records are held");
        u_apb.expect_error(1'b1, A_TBL_CMD, CMD_READ, "table read while records are held");
        sink_mode = 1;
        poll_status(S_LOADED, 1'b1, 400, "LOADED once the held records left");
        table_read(7, 2, data, error);
        if (error || data !== table_image[7]) begin
          fail($sformatf("entry 7 reads %032h%s after the drain, written %032h", data, error ? " with pslverr" : "",
                         table_image[7]));
        end
        set_load(1'b0);
      end
    join
    finish_case("tablefull with held records", beats, records);
    sink_mode = 0;

    // Caches: cache_a, one overflow write, the same raster again
    load_case("cache_b");
    overflow_write = table_lines[0];
    load_case("cache_a");
    cache_a_beats = beats;
    for (int i = 0; i < beats; i++) cache_a_raster[i] = raster[i][79:0];
    load_table();

    // A table write while LOAD = 0 and the stream pauses is refused and writes nothing
    clear_counters();
    expect_records(records, 0);
    fork
      send_beats(0, beats);
      begin
        wait (source_sent >= beats / 2);
        source_hold = 1'b1;
        wait (source_holding);
        wait_idle("cache_a: IDLE in a pause");
        put_wdata(overflow_write[127:0]);
        u_apb.write(A_TBL_INDEX, 32'(overflow_write[138:128]));
        u_apb.expect_error(1'b1, A_TBL_CMD, CMD_WRITE, "table write with CTRL.LOAD = 0 in a pause of the stream");
        source_hold = 1'b0;
      end
    join
    finish_case("cache_a", beats, records);

    load_case("cache_b");
    for (int i = 0; i < beats; i++) begin
      if (raster[i] !== cache_a_raster[i]) fail("cache_b raster differs from cache_a");
    end
    if (beats != cache_a_beats) fail("cache_b raster differs from cache_a in length");
    set_load(1'b1);
    for (int i = 0; i < table_writes; i++) begin
      entry = int'(table_lines[i][138:128]);
      if (entry != 1044) begin
        fail($sformatf("cache_b writes entry %0d; only overflow entry 1044 was expected", entry));
      end
      table_write(entry, table_lines[i][127:0], error);
      if (error) fail("overflow entry 1044 write returned pslverr");
    end
    set_load(1'b0);
    run_case("cache_b", 1, 1'b1);
  endtask

  // Memory BIST from idle, during traffic, and stopped by trst_n
  task automatic test_bist();
    bit done;
    logic [24:0] fails;
    logic [24:0] expected_fails;
    int fail_macro;
    int clk_cycles;
    int low;
    int high;
    int middle;
    int best;
    int cut;
    int drained_beats;
    int count;
    logic [63:0] value;

    // Name the faulty macro by its number in MBIST_STATUS, since the fault path is the model's
    if (!$value$plusargs("fail_macro=%d", fail_macro)) begin
      fail_macro = -1;
      if ($test$plusargs("mem_fault=")) begin
        fail("+mem_fault is given without +fail_macro, so the fail bit cannot be checked");
      end
    end
    expected_fails = fail_macro >= 0 ? 25'(1) << fail_macro : 25'h0;

    check_tap("after trst_n");
    load_case("bist");
    load_table();
    sink_mode = 0;
    source_mode = 0;
    run_case("bist before BIST", 0, 1'b1);

    // From an idle block whose clock gates have closed
    repeat (400) @(posedge clk);
    $display("%t bist: from idle, macro %0d faulty", $realtime, fail_macro);
    fork
      bist_pass(tck_for(BIST_LIMIT), done, fails, clk_cycles);
      begin
        wait_pclk(50);
        check_status(32'h02, 32'h02, "BIST set while MBIST_RUN is current");
        u_apb.write(A_TBL_INDEX, 32'd9);
        u_apb.expect_error(1'b1, A_TBL_CMD, CMD_READ, "table read during BIST");
        u_apb.expect_error(1'b1, A_TBL_CMD, CMD_WRITE, "table write during BIST");
        u_apb.read_check(A_UNKNOWN, case_counts[2], '1, "UNKNOWN_COUNT during BIST");
        u_apb.write(A_CTRL, 32'h1);
        wait_pclk(20);
        u_apb.expect_error(1'b1, A_TBL_CMD, CMD_READ, "table read during BIST with CTRL.LOAD = 1");
        u_apb.expect_error(1'b1, A_TBL_CMD, CMD_WRITE, "table write during BIST with CTRL.LOAD = 1");
        u_apb.write(A_CTRL, 32'h0);
      end
    join
    if (!done) fail($sformatf("MBIST_STATUS done is 0 after %0d cycles", clk_cycles));
    if (fails !== expected_fails) begin
      fail($sformatf("MBIST_STATUS fail bits %07h, expected %07h", fails, expected_fails));
    end
    wait_pclk(8);
    check_status(32'h0e, 32'h0c, "after BIST (RELOAD and RESYNC set, BIST clear)");
    u_apb.write(A_STATUS, 32'h4);
    check_status(32'h04, 32'h00, "RELOAD after writing 1");

    // Shortest run that reports done, to one tck cycle
    low = 0;
    high = tck_for(BIST_LIMIT);
    best = clk_cycles;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      bist_pass(middle, done, fails, clk_cycles);
      if (done) begin
        high = middle;
        best = clk_cycles;
        if (fails !== expected_fails) fail($sformatf("MBIST_STATUS fail bits %07h, expected %07h", fails, expected_fails));
      end else begin
        low = middle;
      end
    end
    $display("FIGURE bist_cycles %0d", best);
    $display("%t bist: done within %0d clk cycles, not done after %0d tck cycles", $realtime, best, low);
    if (best > BIST_LIMIT) fail($sformatf("BIST takes %0d cycles, above %0d", best, BIST_LIMIT));
    if (best < BIST_OPERATIONS) begin
      fail($sformatf("BIST is done within %0d cycles, fewer than the %0d operations of its 256-word macros", best,
                     BIST_OPERATIONS));
    end

    // During traffic: the stream drains first, and beats after BIST wait for a frame start
    load_table();
    u_apb.write(A_STATUS, 32'h4);
    clear_counters();
    expect_records(records, 0);
    source_mode = 2;
    fork
      send_beats(0, beats);
      begin
        wait (source_sent >= 3);
        u_tap.shift_ir(IR_MBIST_RUN, 1'b1);
        $display("%t bist: during traffic, %0d beats sent", $realtime, source_sent);
        poll_status(S_BIST, 1'b1, 10, "BIST after MBIST_RUN");
        wait_pclk(2);
        stream_stopped_by = "BIST";
        u_tap.go_idle(tck_for(BIST_LIMIT));
        check_status(32'h03, 32'h03, "during BIST started in traffic (BIST and IDLE set)");
        drained_beats = source_sent;
        stream_stopped_by = "";
        source_stop = 1'b1;
        u_tap.shift_ir(IR_MBIST_STATUS, 1'b0);
        u_tap.shift_dr(MBIST_STATUS_BITS, 64'h0, value, 1'b1);
        if (value[0] !== 1'b1) fail("MBIST_STATUS done is 0 after BIST during traffic");
        if (value[25:1] !== expected_fails) fail($sformatf("MBIST_STATUS fail bits %07h during traffic", value[25:1]));
      end
    join
    source_stop = 1'b0;
    source_mode = 0;
    if (drained_beats >= beats || drained_beats < 4) begin
      fail($sformatf("bench: BIST did not cut the stream (%0d of %0d beats before it)", drained_beats, beats));
    end else if (raster[drained_beats][65]) begin
      fail("bench: the beat held during BIST starts a frame, so RESYNC cannot be checked");
    end
    count = records_before(drained_beats);
    $display("%t bist: %0d beats went in before BIST, %0d records expected", $realtime, drained_beats, count);
    finish_case("bist cut by BIST", drained_beats, count);
    check_status(32'h0c, 32'h0c, "after BIST during traffic (RELOAD and RESYNC set)");
    u_apb.write(A_STATUS, 32'h4);

    // trst_n stops a running BIST and RELOAD stays set
    u_tap.shift_ir(IR_MBIST_RUN, 1'b1);
    u_tap.go_idle(20);
    check_status(32'h02, 32'h02, "BIST before trst_n");
    pulse_trst_n(RST_TCK_CYCLES);
    wait_pclk(10);
    check_status(32'h06, 32'h04, "after trst_n stopped BIST (RELOAD set, BIST clear)");
    u_tap.check_idcode("after trst_n stopped BIST");
    u_tap.shift_ir(IR_MBIST_STATUS, 1'b1);
    u_tap.shift_dr(MBIST_STATUS_BITS, 64'h0, value, 1'b1);
    if (value[0] !== 1'b0) fail("MBIST_STATUS done is 1 after trst_n stopped BIST");

    // Beats without a frame start are discarded, then a whole pass
    load_table();
    u_apb.write(A_STATUS, 32'h4);
    check_status(32'h0c, 32'h08, "RESYNC still set, RELOAD cleared");
    clear_counters();
    expect_records(0, 0);
    send_beats(2, 5);
    wait_idle("bist: IDLE after discarded beats");
    check_counters(0, 0, "after discarded beats");
    check_status(32'h08, 32'h08, "RESYNC after beats without a frame start");
    sb_active = 1'b0;
    run_case("bist after BIST", 0, 1'b0);
    check_status(32'h08, 32'h00, "RESYNC after a frame start");

    // rst_n clears the fail bits; the table survives it
    pulse_rst_n(RST_CLK_CYCLES);
    u_tap.shift_ir(IR_MBIST_STATUS, 1'b1);
    u_tap.shift_dr(MBIST_STATUS_BITS, 64'h0, value, 1'b1);
    if (value[25:1] !== 25'h0) fail($sformatf("MBIST_STATUS fail bits %07h after rst_n", value[25:1]));
    poll_status(S_CORE_RESET, 1'b0, 20, "CORE_RESET after rst_n");
    run_case("bist after rst_n", 0, 1'b1);
  endtask

  // One BIST pass from idle with a faulty bit in the macros that +mem_fault names
  task automatic test_bist_faults();
    bit done;
    logic [24:0] fails;
    logic [24:0] expected_fails;
    int clk_cycles;
    if (!$value$plusargs("fail_mask=%h", expected_fails)) begin
      fatal("+test=bist_faults needs +fail_mask, the MBIST_STATUS fail bits that +mem_fault sets");
    end
    $display("%t bist_faults: expecting fail bits %07h", $realtime, expected_fails);
    bist_pass(tck_for(BIST_LIMIT), done, fails, clk_cycles);
    if (!done) fail($sformatf("MBIST_STATUS done is 0 after %0d cycles", clk_cycles));
    if (fails !== expected_fails) begin
      fail($sformatf("MBIST_STATUS fail bits %07h, expected %07h", fails, expected_fails));
    end
    wait_pclk(8);
    check_status(32'h0e, 32'h0c, "after BIST (RELOAD and RESYNC set, BIST clear)");
  endtask

  // A short burst, then a long stall for the idle power window
  task automatic test_idle();
    longint seen;
    load_case("idle");
    load_table();
    sink_mode = 0;
    source_mode = 0;
    run_case("idle burst", 0, 1'b1);
    repeat (200) @(posedge clk);
    seen = records_seen;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (4000) @(posedge clk);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (records_seen != seen) fail("records appeared while the stream was stalled");
    check_status(32'h21, 32'h01, "IDLE while the stream is stalled");
    check_counters(case_counts[2], case_counts[3], "after the idle stretch");
  endtask

  // Row and frame numbers wrap at 65,536. This takes about a million clk cycles, near 50 s in Verilator, so the run
  // stays out of the sign-off list and is started by hand.
  task automatic test_wrap();
    int frame_beats;
    int count;
    load_case("resets");
    if (table_lines[0][138:128] != 11'd0 || !table_lines[0][127] || table_lines[0][63:0] != 64'h0
        || table_lines[0][83:80] != 4'd0) begin
      fatal("bench: the wrap run needs a case whose first table write puts the blank key at home with sensitivity 0");
    end
    frame_beats = 1;
    while (frame_beats < beats && !raster[frame_beats][65]) frame_beats++;
    if (frame_beats >= beats) fatal("bench: the wrap run needs a case of two frames at least");
    load_table();
    sink_mode = 0;
    source_mode = 0;
    clear_counters();

    // Rows: a frame of 65,535 blank rows, then the first frame of the case without its frame start
    $display("%t wrap: rows", $realtime);
    send_blank(ROW_WRAP - 1, 1'b0);
    count = records_before(frame_beats);
    expect_records(count, 1);
    row_shift = ROW_WRAP - 1;
    source_no_frame_start = 1'b1;
    send_beats(0, frame_beats);
    source_no_frame_start = 1'b0;
    finish_case("wrap rows", frame_beats, count);

    // Frames: one-beat blank frames up to frame 65,535, then the whole case
    $display("%t wrap: frames", $realtime);
    send_blank(FRAME_WRAP - 1 - frames_since_reset, 1'b1);
    wait_idle("wrap: IDLE after the blank frames");
    check_counters(unknown_after(frame_beats), hoplimit_after(frame_beats), "after the blank frames");
    run_case("wrap frames", 0, 1'b1);
    if (frames_since_reset != FRAME_WRAP + 1) begin
      fail($sformatf("bench: %0d frames sent, %0d intended", frames_since_reset, FRAME_WRAP + 1));
    end
  endtask

  // Core reads started in the first pclk cycle after rst_n
  int first_reads;

  // Each reset alone, all together, and rst_n in every cycle of a core access
  task automatic test_resets();
    logic [31:0] data;
    logic [63:0] value;
    bit error;
    bit aborted;
    int span;
    realtime start;
    realtime released;

    check_tap("after trst_n");
    load_case("resets");
    load_table();
    sink_mode = 1;
    source_mode = 1;
    run_case("resets", 0, 1'b1);

    // rst_n alone, during traffic and a core register read
    $display("%t resets: rst_n during traffic", $realtime);
    clear_counters();
    expect_records(records, 0);
    fork
      send_beats(0, beats);
      begin
        wait (source_sent >= 2);
        fork
          u_apb.access(1'b0, A_UNKNOWN, 32'h0, data, error, aborted);
          begin
            wait_pclk(2);
            @(negedge clk);
            rst_n = 1'b0;
          end
        join
        if (aborted) fail("UNKNOWN_COUNT read cut by rst_n got no response");
        poll_status(S_CORE_RESET, 1'b1, 10, "CORE_RESET while rst_n is low");
        u_apb.expect_error(1'b0, A_UNKNOWN, 32'h0, "UNKNOWN_COUNT read while rst_n is low");
        u_apb.expect_error(1'b1, A_HOPLIMIT, 32'h0, "HOPLIMIT_COUNT write while rst_n is low");
        u_apb.read_check(A_ID, BLOCK_ID, '1, "ID while rst_n is low");
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    after_core_reset("rst_n during traffic");

    // presetn alone, during traffic and a core register read
    $display("%t resets: presetn during traffic", $realtime);
    clear_counters();
    u_apb.write(A_TBL_INDEX, 32'h0001_0123);
    u_apb.write(A_TBL_WDATA0 + 12'h8, 32'h5555_aaaa);
    expect_records(records, 0);
    fork
      send_beats(0, beats);
      begin
        wait (source_sent >= 2);
        fork
          u_apb.access(1'b0, A_UNKNOWN, 32'h0, data, error, aborted);
          begin
            wait_pclk(3);
            pulse_presetn(RST_PCLK_CYCLES);
            u_apb.allow_waits = 1'b1;
            u_apb.transfer(1'b0, A_HOPLIMIT, 32'h0, data, error, aborted, 1'b1);
            if (error || aborted || data !== 32'h0) begin
              fail($sformatf("HOPLIMIT_COUNT read in the first cycle after presetn: %08h%s%s", data,
                             error ? " pslverr" : "", aborted ? " no response" : ""));
            end
            u_apb.allow_waits = 1'b0;
          end
        join
      end
    join
    finish_case("resets after presetn", beats, records);
    u_apb.read_check(A_CTRL, 32'h0, 32'h1, "CTRL after presetn");
    u_apb.read_check(A_TBL_INDEX, 32'h0, 32'h0003_07ff, "TBL_INDEX after presetn");
    u_apb.read_check(A_TBL_WDATA0 + 12'h8, 32'h0, '1, "TBL_WDATA2 after presetn");
    u_apb.read_check(A_TBL_RDATA0, 32'h0, '1, "TBL_RDATA0 after presetn");

    // trst_n alone, during traffic, a TAP shift and an APB read
    $display("%t resets: trst_n during traffic", $realtime);
    clear_counters();
    expect_records(records, 0);
    fork
      send_beats(0, beats);
      u_tap.shift_dr(40, 64'h0, value, 1'b1);
      begin
        repeat (12) @(posedge tck);
        pulse_trst_n(RST_TCK_CYCLES);
        u_tap.check_idcode("in the first cycle after trst_n");
      end
      begin
        repeat (11) @(posedge tck);
        u_apb.read_check(A_ID, BLOCK_ID, '1, "ID during trst_n");
        u_apb.read_check(A_UNKNOWN, 32'h0, 32'h0, "UNKNOWN_COUNT during trst_n");
      end
    join
    finish_case("resets after trst_n", beats, records);

    // All resets together at their minimum lengths from a random state
    for (int round = 0; round < 3; round++) begin
      $display("%t resets: all together, round %0d", $realtime, round);
      clear_counters();
      expect_records(records, 0);
      fork
        send_beats(0, beats);
        u_apb.access(1'b0, A_UNKNOWN, 32'h0, data, error, aborted);
        u_tap.shift_dr(64, 64'h0, value, 1'b0);
        begin
          #(real'(random_range(0, 300000)) / 1000.0);
          wdata_known = 1'b0;
          rst_n = 1'b0;
          presetn = 1'b0;
          trst_n = 1'b0;
          fork
            begin
              repeat (RST_CLK_CYCLES) @(negedge clk);
              rst_n = 1'b1;
            end
            begin
              repeat (RST_PCLK_CYCLES) @(negedge pclk);
              presetn = 1'b1;
            end
            begin
              repeat (RST_TCK_CYCLES) @(negedge tck);
              trst_n = 1'b1;
              u_tap.tms = 1'b0;
            end
          join
        end
      join
      after_core_reset($sformatf("resets together, round %0d", round), round == 2);
      u_tap.check_idcode("after all resets");
    end

    // rst_n in each clk cycle of a core register read
    set_case_counter();
    first_reads = 0;
    start = $realtime;
    u_apb.read(A_UNKNOWN, data);
    span = int'(($realtime - start) / period_ns) + 12;
    $display("%t resets: rst_n in each of %0d cycles of a core register read, and before it", $realtime, span);
    for (int offset = -RST_EARLY_CYCLES; offset < span; offset += offset < 0 ? 4 : 1) begin
      fork
        begin
          if (offset < 0) begin
            @(negedge pclk);
            repeat (-offset) @(negedge clk);
          end
          u_apb.access(1'b0, A_UNKNOWN, 32'h0, data, error, aborted);
        end
        begin
          @(negedge pclk);
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          repeat (RST_CLK_CYCLES) @(negedge clk);
          rst_n = 1'b1;
          released = $realtime;
        end
      join
      if (aborted) begin
        fail($sformatf("core read cut by rst_n at cycle %0d got no response", offset));
      end else if (offset < 0 && !error) begin
        fail($sformatf("core read started %0d cycles after rst_n fell returned %08h without pslverr", -offset, data));
      end else if (!error && data !== case_counts[2]) begin
        fail($sformatf("core read cut by rst_n at cycle %0d returned %08h without pslverr; %08h or pslverr expected",
                       offset, data, case_counts[2]));
      end
      if (offset % 8 == 7 || offset == span - 1) begin
        after_core_reset($sformatf("rst_n at cycle %0d of a core read", offset));
      end else begin
        first_core_read($sformatf("after rst_n at cycle %0d of a core read", offset), released);
        set_case_counter();
      end
    end
    $display("%t resets: %0d core reads started in the first pclk cycle after rst_n", $realtime, first_reads);
    if (first_reads == 0) fail("bench: no core read started in the first pclk cycle after rst_n");
  endtask

  // Read UNKNOWN_COUNT from the first pclk cycle after rst_n: pslverr until CORE_RESET has cleared, then 0
  task automatic first_core_read(input string what, input realtime released);
    logic [31:0] data;
    bit error;
    bit aborted;
    int refused;
    if ($realtime - released >= 10.0) begin
      poll_status(S_CORE_RESET, 1'b0, 40, {"CORE_RESET cleared ", what});
      u_apb.read_check(A_UNKNOWN, 32'h0, '1, {"UNKNOWN_COUNT ", what});
      return;
    end
    first_reads++;
    refused = 0;
    forever begin
      u_apb.access(1'b0, A_UNKNOWN, 32'h0, data, error, aborted);
      if (aborted) begin
        fail($sformatf("UNKNOWN_COUNT read %s got no response", what));
        return;
      end
      if (!error) break;
      refused++;
      if (refused > CORE_RESET_REFUSALS) begin
        fail($sformatf("UNKNOWN_COUNT read %s still returns pslverr %0.1f ns after rst_n", what, $realtime - released));
        return;
      end
    end
    if (data !== 32'h0) fail($sformatf("UNKNOWN_COUNT read %s returns %08h, expected 0", what, data));
  endtask

  // After rst_n: traffic and an access in the first cycle, then the short case in full
  task automatic after_core_reset(input string what, input bit discard_first = 1'b0);
    logic [31:0] data;
    bit error;
    bit aborted;
    if (rst_n !== 1'b1) wait (rst_n === 1'b1);
    if (discard_first) begin
      expect_records(0, 0);
      send_beats(1, 3, 1'b1);
      wait_idle({what, ": IDLE after beats without a frame start"});
      check_status(32'h08, 32'h08, "RESYNC after rst_n and beats without a frame start");
      check_counters(0, 0, {what, ": after beats without a frame start"});
    end
    expect_records(records, 0);
    fork
      send_beats(0, beats, !discard_first);
      begin
        u_apb.allow_waits = 1'b1;
        u_apb.access(1'b0, A_STATUS, 32'h0, data, error, aborted);
        if (error || aborted) fail({what, ": STATUS read in the first cycle after the reset failed"});
        u_apb.allow_waits = 1'b0;
      end
    join
    finish_case({what, ": resets case after the reset"}, beats, records);
  endtask

  // Make UNKNOWN_COUNT equal the case's count by sending the case
  task automatic set_case_counter();
    clear_counters();
    run_case("resets", 0, 1'b0);
  endtask

  // Generated frames

  localparam logic [63:0] STRIPES = 64'h5555_5555_5555_5555;
  localparam logic [15:0] STRIPE_CLASS = 16'h0c35;
  localparam logic [3:0] STRIPE_SENS = 4'd6;

  int frame_row_beats;

  // Fill the raster with one frame of rows of equal beats, and expect no record
  task automatic make_frame(input string name, input int rows, input int row_beats, input logic [63:0] data);
    case_name = name;
    frame_row_beats = row_beats;
    beats = rows * row_beats;
    records = 0;
    for (int b = 0; b < beats; b++) begin
      raster[b] = '0;
      raster[b][63:0] = data;
      raster[b][64] = b % row_beats == row_beats - 1;
      raster[b][65] = b == 0;
    end
  endtask

  // Beat b of row y of the frame, 0 outside it
  function automatic logic [63:0] frame_beat(input int y, input int b);
    if (y < 0 || b < 0 || b >= frame_row_beats || (y + 1) * frame_row_beats > beats) begin
      return 64'h0;
    end
    return raster[y * frame_row_beats + b][63:0];
  endfunction

  // Window bit 8r + c is pixel (x - 7 + c, y - 7 + r)
  function automatic logic [63:0] frame_window(input int x, input int y);
    logic [127:0] pair;
    logic [63:0] window;
    for (int r = 0; r < 8; r++) begin
      pair = {frame_beat(y - 7 + r, x / 64), frame_beat(y - 7 + r, x / 64 - 1)};
      window[8 * r +: 8] = 8'(pair >> (57 + x % 64));
    end
    return window;
  endfunction

  // Form the images by word operations. Loops over the 64 bits would be unrolled at every call and slow the build
  // several times over.
  function automatic logic [63:0] transpose(input logic [63:0] value);
    logic [63:0] swap;
    swap = (value ^ (value >> 7)) & 64'h00aa_00aa_00aa_00aa;
    value = value ^ swap ^ (swap << 7);
    swap = (value ^ (value >> 14)) & 64'h0000_cccc_0000_cccc;
    value = value ^ swap ^ (swap << 14);
    swap = (value ^ (value >> 28)) & 64'h0000_0000_f0f0_f0f0;
    value = value ^ swap ^ (swap << 28);
    return value;
  endfunction

  function automatic logic [63:0] mirror_columns(input logic [63:0] value);
    value = ((value >> 1) & 64'h5555_5555_5555_5555) | ((value & 64'h5555_5555_5555_5555) << 1);
    value = ((value >> 2) & 64'h3333_3333_3333_3333) | ((value & 64'h3333_3333_3333_3333) << 2);
    value = ((value >> 4) & 64'h0f0f_0f0f_0f0f_0f0f) | ((value & 64'h0f0f_0f0f_0f0f_0f0f) << 4);
    return value;
  endfunction

  function automatic logic [63:0] mirror_rows(input logic [63:0] value);
    return {<<8{value}};
  endfunction

  // Least of the eight images, and the lowest orientation code that gives it
  function automatic void canonical(input logic [63:0] window, output logic [63:0] key, output logic [2:0] orient);
    logic [63:0] images [8];
    images[0] = window;
    images[4] = mirror_columns(window);
    images[6] = mirror_rows(window);
    images[2] = mirror_rows(images[4]);
    images[5] = transpose(window);
    images[1] = transpose(images[6]);
    images[3] = transpose(images[4]);
    images[7] = transpose(images[2]);
    key = images[0];
    orient = 3'd0;
    for (int code = 1; code < 8; code++) begin
      if (images[code] < key) begin
        key = images[code];
        orient = 3'(code);
      end
    end
  endfunction

  function automatic logic [9:0] home_index(input logic [63:0] key);
    logic [9:0] home;
    for (int i = 0; i < 10; i++) begin
      home[i] = ^(key & HOME_MASKS[i]);
    end
    return home;
  endfunction

  // A frame of 40 rows of 2 beats of vertical stripes whose full window is sensitive, so records leave at one a
  // cycle and the stream backs up. The homes of the partial windows' keys are written empty, so that no lookup
  // walks the chains that BIST leaves in the tables.
  task automatic load_stripes();
    logic [63:0] stripe_key;
    logic [63:0] key;
    logic [2:0] orient;
    logic [9:0] stripe_home;
    logic [9:0] home;
    bit empty_home [CLASS_ENTRIES];
    bit error;
    int empties;
    make_frame("stripes", 40, 2, STRIPES);
    canonical(frame_window(7, 7), stripe_key, orient);
    stripe_home = home_index(stripe_key);
    foreach (empty_home[i]) empty_home[i] = 1'b0;

    // Expected records in window order
    for (int y = 0; y < beats / frame_row_beats; y++) begin
      for (int x = 0; x < 64 * frame_row_beats; x++) begin
        canonical(frame_window(x, y), key, orient);
        home = home_index(key);
        if (key == stripe_key) begin
          expect_record[records] = '0;
          expect_record[records][11:0] = 12'(x);
          expect_record[records][31:16] = 16'(y);
          expect_record[records][47:32] = STRIPE_CLASS;
          expect_record[records][51:48] = STRIPE_SENS;
          expect_record[records][54:52] = orient;
          expect_record[records][66:56] = 11'(stripe_home);
          expect_info[records] = 32'(y * frame_row_beats + x / 64);
          records++;
        end else if (home != stripe_home) begin
          empty_home[home] = 1'b1;
        end
      end
    end

    // Table
    set_load(1'b1);
    table_write(int'(stripe_home), {1'b1, 43'h0, STRIPE_SENS, STRIPE_CLASS, stripe_key}, error);
    if (error) fail($sformatf("table write of the stripe key at entry %0d returned pslverr", stripe_home));
    empties = 0;
    foreach (empty_home[i]) begin
      if (empty_home[i]) begin
        table_write(i, 128'h0, error);
        if (error) fail($sformatf("table write of empty entry %0d returned pslverr", i));
        empties++;
      end
    end
    u_apb.write(A_STATUS, 32'h4);
    set_load(1'b0);
    $display("%t stripes: key %016h at entry %0d, %0d records, %0d empty homes", $realtime, stripe_key, stripe_home,
             records, empties);
  endtask

  // Blank key at its home with sensitivity 0, then RELOAD cleared
  task automatic load_blank_table();
    bit error;
    set_load(1'b1);
    table_write(0, {1'b1, 127'h0}, error);
    if (error) fail("table write of the blank key at entry 0 returned pslverr");
    u_apb.write(A_STATUS, 32'h4);
    set_load(1'b0);
  endtask

  // Start a core write and hold rst_n low for its minimum length, from a number of falling clk edges after the pclk
  // edge of the setup phase
  task automatic cut_core_write(input logic [11:0] address, input logic [31:0] data, input int offset,
                                output bit error, output bit aborted);
    logic [31:0] unused;
    bit access_error;
    bit access_aborted;
    fork
      u_apb.access(1'b1, address, data, unused, access_error, access_aborted);
      begin
        do @(posedge pclk); while (!(psel === 1'b1 && penable === 1'b0));
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        repeat (RST_CLK_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    error = access_error;
    aborted = access_aborted;
  endtask

  // Handshake

  int write_cut_offsets [8] = '{10, 17, 23, 26, 29, 32, 35, 38};
  int refused_cut_offsets [10] = '{5, 21, 29, 33, 37, 41, 45, 49, 63, 79};

  // RELOAD across rst_n and BIST, and TBL_CMD writes cut by rst_n
  task automatic test_handshake();
    reload_after_rst_n();
    reload_during_bist(1'b1, 1500);
    reload_during_bist(1'b0, 2500);
    table_write_cut();
    refused_command_cut();
  endtask

  // rst_n after one BIST run leaves RELOAD clear
  task automatic reload_after_rst_n();
    $display("%t handshake: rst_n after one BIST run", $realtime);
    complete_bist("from reset");
    u_apb.write(A_STATUS, 32'h4);
    wait_pclk(4);
    expect_status(32'h3f, 32'h09, "after writing 1 to RELOAD");
    pulse_rst_n(RST_CLK_CYCLES);
    poll_status(S_CORE_RESET, 1'b0, 20, "CORE_RESET after rst_n");
    expect_status(32'h3f, 32'h09, "after rst_n (RELOAD clear)");
  endtask

  // presetn or a write of 1 to RELOAD in mid-run
  task automatic reload_during_bist(input bit by_presetn, input int offset);
    bit done;
    logic [24:0] fails;
    int clk_cycles;
    realtime entry;
    string what;
    what = by_presetn ? "presetn" : "RELOAD cleared";
    load_blank_table();
    $display("%t handshake: %s %0d cycles into BIST", $realtime, what, offset);
    entry = u_tap.idle_entry_time;
    fork
      bist_pass(tck_for(BIST_LIMIT), done, fails, clk_cycles);
      begin
        wait (u_tap.idle_entry_time != entry);
        repeat (offset) @(posedge clk);
        if (by_presetn) begin
          pulse_presetn(RST_PCLK_CYCLES);
        end else begin
          u_apb.write(A_STATUS, 32'h4);
        end
      end
    join
    check_bist_done(done, fails, {"after ", what, " in mid-run"});
    wait_pclk(8);
    expect_status(32'h06, 32'h04, $sformatf("after BIST with %s %0d cycles in (RELOAD set, BIST clear)", what, offset));
  endtask

  // Name each copy new, old or other
  function automatic string copy_text(input logic [3:0] new_copies, input logic [3:0] old_copies);
    string text;
    text = "";
    for (int copy = 0; copy < 4; copy++) begin
      if (copy > 0) text = {text, " "};
      if (new_copies[copy]) text = {text, "new"};
      else if (old_copies[copy]) text = {text, "old"};
      else text = {text, "other"};
    end
    return text;
  endfunction

  // A TBL_CMD write cut by rst_n ends OKAY with the new entry in every copy, or pslverr with the old one
  task automatic table_write_cut();
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] data;
    logic [3:0] new_copies;
    logic [3:0] old_copies;
    bit error;
    bit aborted;
    bit read_error;
    int entry;
    int offset;
    string outcome;
    set_load(1'b1);
    foreach (write_cut_offsets[i]) begin
      offset = write_cut_offsets[i];
      entry = 64 + 97 * i;
      old_value = {4{32'h1111_1111 * (i + 1)}};
      new_value = ~old_value;
      table_write(entry, old_value, error);
      if (error) fail($sformatf("table write of entry %0d returned pslverr", entry));
      put_wdata(new_value);
      u_apb.write(A_TBL_INDEX, 32'(entry));
      cut_core_write(A_TBL_CMD, CMD_WRITE, offset, error, aborted);
      poll_status(S_CORE_RESET, 1'b0, 20, "CORE_RESET after rst_n");
      set_load(1'b1);
      for (int copy = 0; copy < 4; copy++) begin
        table_read(entry, copy, data, read_error);
        new_copies[copy] = !read_error && data === new_value;
        old_copies[copy] = !read_error && data === old_value;
      end
      outcome = aborted ? "no response" : error ? "pslverr" : "OKAY";
      $display("%t handshake: table write cut by rst_n at cycle %0d: %s, copies %s", $realtime, offset, outcome,
               copy_text(new_copies, old_copies));
      if (aborted) begin
        fail($sformatf("table write of entry %0d cut by rst_n at cycle %0d got no response", entry, offset));
      end else if (!error && new_copies != 4'hf) begin
        fail($sformatf("table write of entry %0d cut by rst_n at cycle %0d ended OKAY with copies %s; expected new in all four",
                       entry, offset, copy_text(new_copies, old_copies)));
      end else if (error && old_copies != 4'hf) begin
        fail($sformatf("table write of entry %0d cut by rst_n at cycle %0d ended with pslverr and copies %s; expected old in all four",
                       entry, offset, copy_text(new_copies, old_copies)));
      end
    end
    set_load(1'b0);
  endtask

  // A TBL_CMD refused for CTRL.LOAD = 0 and cut by rst_n ends with pslverr and changes neither TBL_RDATA nor the table
  task automatic refused_command_cut();
    localparam int PRIMED_ENTRY = 200;
    localparam int TARGET_ENTRY = 300;
    localparam logic [127:0] PRIMED_VALUE = {4{32'h5555_5555}};
    localparam logic [127:0] TARGET_VALUE = 128'h3c3c_0f0f_1e1e_8787_c3c3_f0f0_e1e1_7878;
    localparam logic [127:0] NEW_VALUE = 128'ha0a0_5f5f_0a0a_f5f5_6969_9696_a5a5_5a5a;
    logic [127:0] data;
    logic [31:0] command;
    logic [31:0] count;
    bit error;
    bit aborted;
    bit read_error;
    int offset;
    string name;
    string outcome;
    set_load(1'b1);
    table_write(PRIMED_ENTRY, PRIMED_VALUE, error);
    if (error) fail($sformatf("table write of entry %0d returned pslverr", PRIMED_ENTRY));
    table_write(TARGET_ENTRY, TARGET_VALUE, error);
    if (error) fail($sformatf("table write of entry %0d returned pslverr", TARGET_ENTRY));
    foreach (refused_cut_offsets[i]) begin
      offset = refused_cut_offsets[i];
      command = i % 2 == 0 ? CMD_WRITE : CMD_READ;
      name = command == CMD_WRITE ? "write" : "read";

      // Known TBL_RDATA, then LOAD off
      set_load(1'b1);
      table_read(PRIMED_ENTRY, i % 4, data, read_error);
      if (read_error || data !== PRIMED_VALUE) begin
        fail($sformatf("entry %0d reads %032h%s, written %032h", PRIMED_ENTRY, data, read_error ? " with pslverr" : "",
                       PRIMED_VALUE));
      end
      set_load(1'b0);
      u_apb.read(A_UNKNOWN, count);

      // Refused command cut by rst_n
      put_wdata(NEW_VALUE);
      u_apb.write(A_TBL_INDEX, 32'(TARGET_ENTRY));
      cut_core_write(A_TBL_CMD, command, offset, error, aborted);
      poll_status(S_CORE_RESET, 1'b0, 20, "CORE_RESET after rst_n");
      for (int w = 0; w < 4; w++) begin
        u_apb.read(A_TBL_RDATA0 + 12'(4 * w), data[32 * w +: 32]);
      end
      outcome = aborted ? "no response" : error ? "pslverr" : "OKAY";
      $display("%t handshake: refused table %s cut by rst_n at cycle %0d: %s", $realtime, name, offset, outcome);
      if (aborted) begin
        fail($sformatf("refused table %s cut by rst_n at cycle %0d got no response", name, offset));
      end else if (!error) begin
        fail($sformatf("refused table %s cut by rst_n at cycle %0d ended OKAY; expected pslverr", name, offset));
      end
      if (data !== PRIMED_VALUE) begin
        fail($sformatf("TBL_RDATA after a refused table %s cut by rst_n at cycle %0d reads %032h, expected %032h",
                       name, offset, data, PRIMED_VALUE));
      end

      // Nothing written
      if (command == CMD_WRITE) begin
        set_load(1'b1);
        for (int copy = 0; copy < 4; copy++) begin
          table_read(TARGET_ENTRY, copy, data, read_error);
          if (read_error || data !== TARGET_VALUE) begin
            fail($sformatf("entry %0d copy %0d reads %032h%s after a refused write cut by rst_n at cycle %0d, expected %032h",
                           TARGET_ENTRY, copy, data, read_error ? " with pslverr" : "", offset, TARGET_VALUE));
          end
        end
      end
    end
    set_load(1'b0);
  endtask

  // BIST called off

  int start_cut_delays_ps [5] = '{0, 400, 800, 1200, 2000};

  // Starts called off by trst_n at once, in the drain and in mid-run, then a full run
  task automatic test_bist_cancel();
    foreach (start_cut_delays_ps[i]) begin
      complete_bist($sformatf("before trst_n %0d ps after a start", start_cut_delays_ps[i]));
      bist_cut_at_start(start_cut_delays_ps[i]);
    end
    bist_cut_in_drain();
    bist_cut_running(0, 800);
    bist_cut_running(1, 2000);
    bist_cut_running(2, 3200);

    // A full run afterwards
    $display("%t bist_cancel: full run", $realtime);
    u_apb.write(A_STATUS, 32'h4);
    complete_bist("after the runs called off");
    wait_pclk(8);
    expect_status(32'h06, 32'h04, "after a full run (RELOAD set, BIST clear)");
  endtask

  // Done of the earlier run is cleared by the start even when trst_n follows the entry edge at once
  task automatic bist_cut_at_start(input int delay_ps);
    $display("%t bist_cancel: trst_n %0d ps after the start", $realtime, delay_ps);
    u_tap.shift_ir_hold(IR_MBIST_RUN, real'(delay_ps) / 1000.0);
    trst_n_to_idle();
    check_mbist_status(26'h0, $sformatf("after trst_n %0d ps after the start", delay_ps));
  endtask

  // A start while the block drains, called off before the engines could start
  task automatic bist_cut_in_drain();
    int drained_beats;
    int in_flight;
    int left;
    int prefix;
    complete_bist("before the stripes frame");
    load_stripes();
    sink_mode = 0;
    source_mode = 0;
    expect_records(records, 0);
    fork
      send_beats(0, beats);
      begin
        wait (sb_index >= 100);
        u_tap.shift_ir(IR_MBIST_RUN, 1'b1);
        stream_stopped_by = "BIST";
        drained_beats = source_sent;
        in_flight = records_before(drained_beats) - sb_index;
        @(negedge tck);
        left = records_before(drained_beats) - sb_index;
        stream_stopped_by = "";
        trst_n_to_idle();
      end
    join
    wait_idle("bist_cancel: IDLE after the stripes frame");
    prefix = records_before(drained_beats);
    $display("%t bist_cancel: start with %0d records in flight, trst_n with %0d; %0d of %0d records", $realtime,
             in_flight, left, sb_index, records);
    if (left <= 0) fail("bench: the block drained before trst_n, so the start was not called off in the drain");
    if (sb_index != prefix && sb_index != records) begin
      fail($sformatf("stripes: %0d records, expected %0d (up to the held beat) or %0d", sb_index, prefix, records));
    end
    sb_active = 1'b0;
    check_mbist_status(26'h0, "after trst_n called off a start in the drain");
  endtask

  string cancel_names [3] = '{"trst_n", "BYPASS", "Test-Logic-Reset"};

  // A run ended by trst_n, another instruction or Test-Logic-Reset leaves the memories to the stream
  task automatic bist_cut_running(input int how, input int offset);
    $display("%t bist_cancel: %s %0d cycles into BIST, then a blank frame", $realtime, cancel_names[how], offset);
    u_tap.shift_ir(IR_MBIST_RUN, 1'b1);
    repeat (offset) @(posedge clk);
    case (how)
      0: trst_n_to_idle();
      1: u_tap.shift_ir(IR_BYPASS, 1'b1);
      default: u_tap.reset_by_tms();
    endcase

    // Blank frame of 128 rows of 4 beats, found at entry 0 with sensitivity 0
    load_blank_table();
    make_frame("blank", 128, 4, 64'h0);
    sink_mode = 0;
    source_mode = 0;
    clear_counters();
    expect_records(0, 0);
    send_beats(0, beats);
    wait_idle("bist_cancel: IDLE after the blank frame");
    repeat (9000) @(posedge clk);
    check_counters(0, 0, "after the blank frame");
    sb_active = 1'b0;
    check_mbist_status(26'h0, $sformatf("after BIST ended by %s and a blank frame", cancel_names[how]));
  endtask

  // Main

  initial begin
    int seed;
    realtime limit_ns;
    errors = 0;
    finishing = 1'b0;
    started = 1'b0;
    rst_sampled_low = 1'b0;
    m_shown_before = 1'b0;
    m_taken_before = 1'b0;
    m_waiting_before = 1'b0;
    m_data_before = '0;
    m_valid_edge = 0;
    frames_since_reset = 0;
    records_seen = 0;
    cycle = 0;
    sb_active = 1'b0;
    sb_index = 0;
    sb_limit = 0;
    frame_shift = 0;
    row_shift = 0;
    latency_limit_on = 1'b0;
    latency_low = 1 << 30;
    latency_high = 0;
    eligible_high = 0;
    eligible_count = 0;
    exact_count = 0;
    timed_count = 0;
    timed_slack = 1 << 30;
    source_mode = 0;
    source_sent = 0;
    source_stop = 1'b0;
    source_hold = 1'b0;
    source_holding = 1'b0;
    source_aborted = 1'b0;
    source_no_frame_start = 1'b0;
    sink_mode = 0;
    sink_count = 0;
    stream_stopped_by = "";
    wdata_known = 1'b0;
    foreach (wdata_shadow[i]) wdata_shadow[i] = '0;
    foreach (table_image[i]) table_image[i] = '0;
    foreach (table_image_known[i]) table_image_known[i] = 1'b0;
    foreach (accept_edge[i]) accept_edge[i] = 0;
    foreach (beat_accepted[i]) beat_accepted[i] = 1'b0;
    beats = 0;
    table_writes = 0;
    records = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idle_source();
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ seed;
    period_ns = clock_period();
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("%t bench: test %s, clk period %0.4f ns, seed %0d", $realtime, test_name, period_ns, seed);

    // Watchdog
    limit_ns = 3.0e6;
    fork
      begin
        #(limit_ns);
        fatal($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit_ns));
      end
    join_none

    reset_all();
    check_registers();
    if (test_name != "bist" && test_name != "resets") begin
      check_tap("after trst_n");
    end
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bist": test_bist();
      "table": test_table();
      "conflicts": test_conflicts();
      "frames": test_frames();
      "idle": test_idle();
      "wrap": test_wrap();
      "bist_faults": test_bist_faults();
      "resets": test_resets();
      "handshake": test_handshake();
      "bist_cancel": test_bist_cancel();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    $display("%t bench: %0d records, %0d APB accesses, longest APB wait %0d cycles", $realtime, records_seen,
             u_apb.accesses, u_apb.longest_wait);
    stop_bench();
  end

endmodule
