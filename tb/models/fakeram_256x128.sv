// Simulation model of fakeram_256x128

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  string fault_path;
  string instance_path;
  int fault_word;
  int fault_bit;
  int fault_value;
  bit fault_on;

  // Arm a stuck bit when +mem_fault names this instance
  initial begin
    fault_on = 1'b0;
    fault_word = 0;
    fault_bit = 0;
    fault_value = 0;
    instance_path = $sformatf("%m");
    if ($value$plusargs("mem_fault=%s", fault_path)) begin
      if (instance_path.len() >= fault_path.len()) begin
        if (instance_path.substr(instance_path.len() - fault_path.len(), instance_path.len() - 1) == fault_path) begin
          fault_on = 1'b1;
        end
      end
    end
    if (fault_on) begin
      void'($value$plusargs("mem_fault_word=%d", fault_word));
      void'($value$plusargs("mem_fault_bit=%d", fault_bit));
      void'($value$plusargs("mem_fault_value=%d", fault_value));
      $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_word, fault_value);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (fault_on && int'(addr_in) == fault_word) begin
        rd_out[fault_bit] <= fault_value[0];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
