// Hippocampus-PCL package

package pcl_pkg;

  // Sizing
  localparam int LANES = 2;
  localparam int PARTS = 4;
  localparam int GROUP = PARTS * LANES;
  localparam int BEAT_PIXELS = 64;
  localparam int DEAL_SLOTS = BEAT_PIXELS / GROUP;

  // Class table: four banks of 256 entries in each partition
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 256;
  localparam int TABLE_ENTRIES = BANKS * BANK_WORDS;
  localparam int OVF_ENTRIES = 512;
  localparam int HOP_LIMIT = 16;

  // Partition internals
  localparam int ROB_GROUPS = 16;
  localparam int BANK_QUEUE_DEPTH = 4;
  localparam int WALKS = 8;
  localparam int CACHE_ENTRIES = 4;
  localparam int SLOT_BITS = $clog2(ROB_GROUPS);
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int WORD_BITS = $clog2(BANK_WORDS);

  // Table entry fields
  localparam int ENTRY_BITS = 128;
  localparam int E_KEY_LSB = 0;
  localparam int E_CLASS_LSB = 64;
  localparam int E_SENS_LSB = 80;
  localparam int E_CHAIN_BIT = 84;
  localparam int E_PTR_LSB = 85;
  localparam int E_VALID_BIT = 127;

  // Lookup result, one per lane on res_data
  localparam int R_INDEX_LSB = 0;
  localparam int R_CLASS_LSB = 11;
  localparam int R_SENS_LSB = 27;
  localparam int R_ORIENT_LSB = 31;
  localparam int R_CHAIN_BIT = 34;
  localparam int R_FOUND_BIT = 35;
  localparam int R_LIMIT_BIT = 36;
  localparam int RESULT_BITS = 37;

  // Lookup outcome inside the partition: a result without its orientation
  localparam int O_INDEX_LSB = 0;
  localparam int O_CLASS_LSB = 11;
  localparam int O_SENS_LSB = 27;
  localparam int O_CHAIN_BIT = 31;
  localparam int O_FOUND_BIT = 32;
  localparam int O_LIMIT_BIT = 33;
  localparam int OUTCOME_BITS = 34;

  // A waiting walk keeps its next pointer and hop count in the class field
  localparam int O_WALK_PTR_LSB = 11;
  localparam int O_WALK_HOPS_LSB = 20;
  localparam int HOP_BITS = 4;

  // Record fields on m_axis_tdata
  localparam int REC_X_LSB = 0;
  localparam int REC_Y_LSB = 16;
  localparam int REC_CLASS_LSB = 32;
  localparam int REC_SENS_LSB = 48;
  localparam int REC_ORIENT_LSB = 52;
  localparam int REC_CHAIN_BIT = 55;
  localparam int REC_INDEX_LSB = 56;
  localparam int REC_FRAME_LSB = 80;

  // Memory BIST fail vector
  localparam int MACROS = 25;

  // Key hash: bit i of the home index is the parity of key & mask i, mask 9 first
  localparam logic [639:0] HASH_MASK = {
    64'hbbaf335a1e22649c,
    64'heee884502ce5ec62,
    64'h195cbe97cd5ce40e,
    64'hd730e1a517e329cd,
    64'hb2c809253b1c7ee9,
    64'h9b05b220fd7c52ab,
    64'hd862699e18758a1d,
    64'h26efe80b8ba901b9,
    64'h851cd0e77a3806d6,
    64'h370a0745847ae8af
  };

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h10c71001;

endpackage
