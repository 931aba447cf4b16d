// Key store, one key for each lane of the reorder buffer

module pcl_part_keystore
  import pcl_pkg::*;
(
  input  logic                 clk,

  input  logic                 write_enable,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [LANES-1:0]     write_lanes,
  input  logic [63:0]          write_key [LANES],

  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [LANE_BITS-1:0] read_lane,
  output logic [63:0]          read_key
);

  logic [63:0] store [ROB_GROUPS][LANES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < ROB_GROUPS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (write_enable && write_lanes[l] && int'(write_slot) == s) begin
          store[s][l] <= write_key[l];
        end
      end
    end
  end

  assign read_key = store[read_slot][read_lane];

endmodule
