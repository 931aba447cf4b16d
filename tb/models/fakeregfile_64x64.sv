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

  // Netlist simulation may flatten a block into escaped names with / between levels, and prefix
  // a flattened macro instance with u_, so paths are compared without those differences
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") begin
        result = {result, "."};
      end else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic bit names_instance(string path, string wanted);
    string have;
    string want;
    have = plain_path(path);
    want = plain_path(wanted);
    if (ends_with(have, want)) begin
      return 1'b1;
    end
    for (int i = 0; i < want.len(); i++) begin
      if (i == 0 || want[i - 1] == ".") begin
        if (ends_with(have, {want.substr(0, i - 1), "u_", want.substr(i, want.len() - 1)})) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Arm a stuck bit when +mem_fault names this instance
  initial begin
    fault_on = 1'b0;
    fault_word = 0;
    fault_bit = 0;
    fault_value = 0;
    instance_path = $sformatf("%m");
    if ($value$plusargs("mem_fault=%s", fault_path)) begin
      fault_on = names_instance(instance_path, fault_path);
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
