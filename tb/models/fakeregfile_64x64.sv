// Simulation model of fakeregfile_64x64

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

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

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the old word on a same-address write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fault_on && int'(raddr_in) == fault_word) begin
        rdata_out[fault_bit] <= fault_value[0];
      end
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
