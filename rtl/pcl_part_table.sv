// Table access path

module pcl_part_table
  import pcl_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  tbl_valid,
  input  logic                  tbl_write,
  input  logic [9:0]            tbl_addr,
  input  logic [ENTRY_BITS-1:0] tbl_wdata,
  input  logic                  tbl_flush,
  output logic                  tbl_rvalid,
  output logic [ENTRY_BITS-1:0] tbl_rdata,

  // Bank port request, one cycle after tbl_valid
  output logic [BANKS-1:0]      access_bank,
  output logic                  access_write,
  output logic [WORD_BITS-1:0]  access_word,
  output logic [ENTRY_BITS-1:0] access_wdata,
  output logic                  flush,

  input  logic [ENTRY_BITS-1:0] bank_rdata [BANKS]
);

  logic                       read_pending;
  logic [$clog2(BANKS)-1:0]   read_bank;
  logic [$clog2(BANKS)-1:0]   request_bank;

  // Register the request
  always_ff @(posedge clk) begin
    if (reset) begin
      access_bank <= '0;
      flush <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        access_bank[b] <= tbl_valid && (int'(tbl_addr[9:8]) == b);
      end
      flush <= tbl_flush || (tbl_valid && tbl_write);
    end
  end

  always_ff @(posedge clk) begin
    access_write <= tbl_write;
    access_word <= tbl_addr[7:0];
    access_wdata <= tbl_wdata;
    request_bank <= tbl_addr[9:8];
  end

  // Follow a read through the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      read_pending <= (|access_bank) && !access_write;
      tbl_rvalid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= request_bank;
    if (read_pending) begin
      tbl_rdata <= bank_rdata[read_bank];
    end
  end

endmodule
