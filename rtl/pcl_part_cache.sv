// Recent-key cache

module pcl_part_cache
  import pcl_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    flush,

  // Lookup from the key of each lane
  input  logic [63:0]             lookup_key [LANES],
  output logic                    hit [LANES],
  output logic [OUTCOME_BITS-1:0] hit_outcome [LANES],

  // Completed lookups offered for writing
  input  logic                    offer_valid,
  input  logic [63:0]             offer_key,
  input  logic [OUTCOME_BITS-1:0] offer_outcome
);

  localparam int POINTER_BITS = (CACHE_ENTRIES > 1) ? $clog2(CACHE_ENTRIES) : 1;

  logic                    entry_valid [CACHE_ENTRIES];
  logic [63:0]             entry_key [CACHE_ENTRIES];
  logic [OUTCOME_BITS-1:0] entry_outcome [CACHE_ENTRIES];
  logic [POINTER_BITS-1:0] replace;

  logic                    write_valid;
  logic [63:0]             write_key;
  logic [OUTCOME_BITS-1:0] write_outcome;
  logic                    present;

  // Compare every lane with every entry
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      hit[l] = 1'b0;
      hit_outcome[l] = '0;
      for (int e = 0; e < CACHE_ENTRIES; e++) begin
        if (entry_valid[e] && entry_key[e] == lookup_key[l]) begin
          hit[l] = 1'b1;
          hit_outcome[l] = hit_outcome[l] | entry_outcome[e];
        end
      end
    end
  end

  // Register the offer, then write it unless the key is present
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_key <= offer_key;
    write_outcome <= offer_outcome;
  end

  always_comb begin
    present = 1'b0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (entry_valid[e] && entry_key[e] == write_key) begin
        present = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      replace <= '0;
      for (int e = 0; e < CACHE_ENTRIES; e++) begin
        entry_valid[e] <= 1'b0;
      end
    end else if (write_valid && !present) begin
      replace <= (int'(replace) == CACHE_ENTRIES - 1) ? '0 : replace + 1'b1;
      entry_valid[replace] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && !present) begin
      entry_key[replace] <= write_key;
      entry_outcome[replace] <= write_outcome;
    end
  end

endmodule
