// Testbench constants

package pcl_tb_pkg;

  // Register map
  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_ID = 12'h008;
  localparam logic [11:0] A_TBL_INDEX = 12'h010;
  localparam logic [11:0] A_TBL_CMD = 12'h014;
  localparam logic [11:0] A_TBL_WDATA0 = 12'h020;
  localparam logic [11:0] A_TBL_RDATA0 = 12'h030;
  localparam logic [11:0] A_UNKNOWN = 12'h040;
  localparam logic [11:0] A_HOPLIMIT = 12'h044;

  localparam logic [31:0] BLOCK_ID = 32'h50434c02;

  // STATUS bits
  localparam int S_IDLE = 0;
  localparam int S_BIST = 1;
  localparam int S_RELOAD = 2;
  localparam int S_RESYNC = 3;
  localparam int S_CORE_RESET = 4;
  localparam int S_LOADED = 5;

  // TBL_CMD values
  localparam logic [31:0] CMD_WRITE = 32'd1;
  localparam logic [31:0] CMD_READ = 32'd2;

  localparam int CLASS_ENTRIES = 1024;
  localparam int ALL_ENTRIES = 1536;

  // TAP instructions and data registers
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h10c71001;
  localparam int MBIST_STATUS_BITS = 26;
  localparam int MACROS = 25;

  // Home index masks, bit 0 first
  localparam logic [63:0] HOME_MASKS [10] = '{
    64'h370a0745847ae8af, 64'h851cd0e77a3806d6, 64'h26efe80b8ba901b9, 64'hd862699e18758a1d, 64'h9b05b220fd7c52ab,
    64'hb2c809253b1c7ee9, 64'hd730e1a517e329cd, 64'h195cbe97cd5ce40e, 64'heee884502ce5ec62, 64'hbbaf335a1e22649c
  };

  // Record and latency rules
  localparam int BASE_LATENCY = 12;
  localparam int LATENCY_LIMIT = 14;
  localparam int HOP_CYCLES = 6;
  localparam int BIST_LIMIT = 20000;
  localparam int BIST_OPERATIONS = 256 * 10 * 2;
  localparam real THROUGHPUT_GOAL = 6.5;
  localparam int ROW_WRAP = 65536;
  localparam int FRAME_WRAP = 65536;

  // Reset lengths
  localparam int RST_CLK_CYCLES = 64;
  localparam int RST_PCLK_CYCLES = 4;
  localparam int RST_TCK_CYCLES = 2;

  // Most core reads refused after rst_n; each takes two pclk cycles and CORE_RESET clears in about three
  localparam int CORE_RESET_REFUSALS = 3;

  // Start of the rst_n sweep in clk cycles before a core read, about four pclk cycles
  localparam int RST_EARLY_CYCLES = 40;

  // Case file limits
  localparam int MAX_BEATS = 4096;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_TABLE = 2048;

endpackage
