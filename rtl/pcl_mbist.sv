// March C- memory BIST engine

module pcl_mbist #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128,
  parameter int MACROS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        start,
  input  logic                        own,
  output logic                        done,
  output logic [MACROS-1:0]           fail,
  output logic [ADDR_BITS-1:0]        mem_addr,
  output logic                        mem_we,
  output logic                        mem_re,
  output logic [DATA_BITS-1:0]        mem_wdata,
  input  logic [MACROS*DATA_BITS-1:0] mem_rdata
);

  localparam int GROUPS = (DATA_BITS + 15) / 16;
  localparam logic [DATA_BITS-1:0] CHECKER = {(DATA_BITS + 1) / 2{2'b10}};

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t state;
  logic [2:0] element;
  logic phase;
  logic background;
  logic [ADDR_BITS-1:0] address;
  logic [1:0] drain_count;

  logic descending;
  logic two_ops;
  logic read_now;
  logic value_bit;
  logic last_address;
  logic [DATA_BITS-1:0] base_pattern;
  logic [DATA_BITS-1:0] pattern;

  logic expect_valid;
  logic [DATA_BITS-1:0] expect_data;
  logic compare_valid;
  logic [MACROS*GROUPS-1:0] mismatch;

  // Decode the current March operation
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign read_now = (element == 3'd5) || (two_ops && !phase);
  assign value_bit = read_now ? ((element == 3'd2) || (element == 3'd4)) : ((element == 3'd1) || (element == 3'd3));
  assign last_address = descending ? (address == '0) : (address == '1);

  // Form the solid or checkerboard background
  assign base_pattern = {DATA_BITS{background}} & (CHECKER ^ {DATA_BITS{address[0]}});

  assign pattern = base_pattern ^ {DATA_BITS{value_bit}};

  // Step through elements, addresses and backgrounds
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      element <= '0;
      phase <= 1'b0;
      background <= 1'b0;
      address <= '0;
      drain_count <= '0;
      done <= 1'b0;
    end else if (start) begin
      state <= RUN;
      element <= '0;
      phase <= 1'b0;
      background <= 1'b0;
      address <= '0;
      drain_count <= '0;
      done <= 1'b0;
    end else if (!own) begin
      // Leave a run that has been called off, with done still 0 from its start
      state <= IDLE;
    end else if (state == RUN) begin
      if (two_ops && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == 3'd5) begin
          element <= '0;
          address <= '0;
          background <= 1'b1;
          if (background) begin
            state <= DRAIN;
          end
        end else begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? '1 : '0;
        end
      end
    end else if (state == DRAIN) begin
      drain_count <= drain_count + 2'd1;
      if (drain_count == 2'd2) begin
        state <= IDLE;
        done <= 1'b1;
      end
    end
  end

  // Register the memory port
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_we <= 1'b0;
      mem_re <= 1'b0;
    end else begin
      mem_we <= (state == RUN) && own && !start && !read_now;
      mem_re <= (state == RUN) && own && !start && read_now;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= address;
    mem_wdata <= pattern;
  end

  // Align the expected word with the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      expect_valid <= mem_re && !start;
      compare_valid <= expect_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    expect_data <= mem_wdata;
  end

  // Compare in 16-bit groups, then merge into the sticky bits
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [15:0] difference;
        difference = '0;
        for (int b = 0; b < 16; b++) begin
          if (g * 16 + b < DATA_BITS) begin
            difference[b] = mem_rdata[m * DATA_BITS + g * 16 + b] ^ expect_data[g * 16 + b];
          end
        end
        mismatch[m * GROUPS + g] <= |difference;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fail <= '0;
    end else if (compare_valid) begin
      for (int m = 0; m < MACROS; m++) begin
        fail[m] <= fail[m] | (|mismatch[m * GROUPS +: GROUPS]);
      end
    end
  end

endmodule
