// APB3 master

`timescale 1ns/1ps

module pcl_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import pcl_tb_pkg::*;

  int errors;
  int accesses;
  int longest_wait;
  int timeout_cycles;
  bit allow_waits;
  bit verbose;
  int reset_age;
  bit busy;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    errors = 0;
    accesses = 0;
    longest_wait = 0;
    timeout_cycles = 400;
    allow_waits = 1'b0;
    verbose = 1'b0;
    reset_age = 99;
    busy = 1'b0;
  end

  function automatic bit is_core(input logic [11:0] address);
    return address == A_TBL_CMD || address == A_UNKNOWN || address == A_HOPLIMIT;
  endfunction

  // Check pready while presetn is low and for two cycles after
  always @(posedge pclk) begin
    if (reset_age < 3 && pready === 1'b1) begin
      errors++;
      $display("ERROR %t apb: pready high %0d cycles after presetn was sampled low", $realtime, reset_age);
    end
    if (!presetn) begin
      reset_age = 0;
    end else if (reset_age < 99) begin
      reset_age++;
    end
  end

  // Return the bus to idle unless the next transfer follows at once
  always @(negedge pclk) begin
    if (!busy) begin
      psel = 1'b0;
      penable = 1'b0;
    end
  end

  // Move one transfer; a transfer called right after another follows it without an idle cycle
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error, output bit aborted, input bit start_now = 1'b0);
    int waits;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    waits = 0;
    busy = 1'b1;
    if (!start_now) begin
      @(negedge pclk);
    end
    if (!presetn) begin
      aborted = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
      busy = 1'b0;
      return;
    end
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        psel = 1'b0;
        penable = 1'b0;
        busy = 1'b0;
        return;
      end
      if (pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > timeout_cycles) begin
        errors++;
        $display("ERROR %t apb: no pready after %0d cycles, address %03h", $realtime, waits, address);
        aborted = 1'b1;
        psel = 1'b0;
        penable = 1'b0;
        busy = 1'b0;
        return;
      end
    end
    busy = 1'b0;
    rdata = prdata;
    error = pslverr;
    accesses++;
    if (waits > longest_wait) begin
      longest_wait = waits;
    end
    if (waits > 0 && !is_core(address) && !allow_waits) begin
      errors++;
      $display("ERROR %t apb: %0d wait states on register %03h, which is not a core register", $realtime, waits, address);
    end
    if (verbose) begin
      $display("%t apb: %s %03h %08h%s", $realtime, write ? "write" : "read ", address, write ? data : rdata,
               error ? " pslverr" : "");
    end
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit error, output bit aborted);
    transfer(write, address, data, rdata, error, aborted);
  endtask

  // Write and expect OKAY
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    access(1'b1, address, data, unused, error, aborted);
    if (error || aborted) begin
      errors++;
      $display("ERROR %t apb: write %03h = %08h ended with %s", $realtime, address, data, aborted ? "no response" : "pslverr");
    end
  endtask

  // Read and expect OKAY
  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    access(1'b0, address, 32'h0, data, error, aborted);
    if (error || aborted) begin
      errors++;
      $display("ERROR %t apb: read %03h ended with %s", $realtime, address, aborted ? "no response" : "pslverr");
    end
  endtask

  // Read and compare
  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      errors++;
      $display("ERROR %t apb: %s reads %08h, expected %08h (mask %08h)", $realtime, what, data, expected, mask);
    end
  endtask

  // Access that must end with pslverr
  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit error;
    bit aborted;
    access(write, address, data, unused, error, aborted);
    if (aborted || !error) begin
      errors++;
      $display("ERROR %t apb: %s ended with %s, expected pslverr", $realtime, what, aborted ? "no response" : "OKAY");
    end
  endtask

endmodule
