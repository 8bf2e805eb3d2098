// Shared sizes, opcodes and field positions of the remote increment unit.
package riu_pkg;

  // LINK AND SLOTS
  localparam int FLIT_W = 256;
  localparam int SLOT_W = 128;
  localparam int OP_W = 4;
  localparam int TAG_W = 12;
  localparam int ADDR_W = 45;                  // byte address bits 47:3
  localparam int DATA_W = 64;
  localparam int STATUS_W = 4;

  localparam int SLOT_OP_LSB = 0;
  localparam int SLOT_TAG_LSB = 4;
  localparam int SLOT_ADDR_LSB = 16;
  localparam int SLOT_STATUS_LSB = 16;         // response slots only
  localparam int SLOT_DATA_LSB = 64;

  // OPCODES
  localparam logic [OP_W-1:0] OP_EMPTY = 4'd0;
  localparam logic [OP_W-1:0] OP_INC = 4'd1;
  localparam logic [OP_W-1:0] OP_INC_RET = 4'd2;
  localparam logic [OP_W-1:0] OP_PAGE_WRITE = 4'd3;
  localparam logic [OP_W-1:0] OP_POLL = 4'd4;
  localparam logic [OP_W-1:0] OP_CFG_READ = 4'd5;
  localparam logic [OP_W-1:0] OP_CFG_WRITE = 4'd6;

  // RESPONSE STATUS
  localparam logic [STATUS_W-1:0] STATUS_OK = 4'd0;
  localparam logic [STATUS_W-1:0] STATUS_BAD_OPCODE = 4'd1;
  localparam logic [STATUS_W-1:0] STATUS_BAD_REGISTER = 4'd2;

  // ADDRESS FIELDS, AS BIT POSITIONS OF THE 45-BIT COUNTER ADDRESS
  localparam int A_HALF = 0;                   // byte address bit 3
  localparam int A_ARRAY_LSB = 1;              // bits 5:4
  localparam int A_BANK_LSB = 3;               // bits 7:6
  localparam int A_INDEX_LSB = 5;              // bits 15:8
  localparam int A_TAG_LSB = 13;               // bits 47:16
  localparam int A_PAGE_LSB = 9;               // bits 47:12
  localparam int LINE_TAG_W = 32;
  localparam int PAGE_W = 36;
  localparam int INDEX_W = 8;

  // BANKS, PENDING TABLE AND QUEUES
  localparam int BANKS = 4;
  localparam int PENDING_ENTRIES = 48;         // sizing parameter, 16 to 48
  localparam int WID_W = 6;
  localparam int BANK_QUEUE_DEPTH = 16;
  localparam int MERGE_DEPTH = 4;

  // CACHE PORT
  localparam int CACHE_DATA_W = 128;
  localparam logic [1:0] CACHE_REQ_FILL = 2'd0;
  localparam logic [1:0] CACHE_REQ_WRITEBACK = 2'd1;
  localparam logic [1:0] CACHE_REQ_PAGE_WRITE = 2'd2;
  localparam logic [1:0] CACHE_RSP_FILL = 2'd0;
  localparam logic [1:0] CACHE_RSP_ACK = 2'd1;
  localparam logic [WID_W-1:0] FILL_ID = 6'd63;

  // MBIST
  localparam int MACROS = 28;
  localparam int FABRIC_MACROS = 8;
  localparam int BANK_MACROS = 5;
  localparam int MBIST_ADDR_W = 8;

  // SCAN CHAINS BY LEVEL
  localparam int BANK_SCAN_CHAINS = 24;
  localparam int FABRIC_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + FABRIC_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
