// Home index of a key

module pcl_part_hash
  import pcl_pkg::*;
(
  input  logic [63:0] key,
  output logic [9:0]  home
);

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      home[i] = ^(key & HASH_MASK[64*i +: 64]);
    end
  end

endmodule
