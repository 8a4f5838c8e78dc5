// Kanjiroba-ROB shared constants
package rob_pkg;

  // Sizing
  localparam int ENTRIES_PER_BANK = 128;
  localparam int BANKS = 4;
  localparam int THREADS = 4;
  localparam int LANES = 8;
  localparam int MACROS = 8;
  localparam int ROWS_PER_MACRO = ENTRIES_PER_BANK / 2;

  // Field widths
  localparam int INDEX_BITS = 9;
  localparam int ROW_BITS = 6;
  localparam int POSITION_BITS = 8;
  localparam int THREAD_BITS = 2;
  localparam int PAYLOAD_BITS = 64;
  localparam int EXCEPTION_BITS = 4;
  localparam int LIST_ROW_BITS = 5;
  localparam int LIST_SLOTS = 4;
  localparam int LIST_WIDTH = 46;

  // A list never holds more than this many live positions
  localparam int MAX_LIVE = 255;

  // Scan chains: the top's own, then four per bank
  localparam int SCAN_CHAINS_BANK = 4;
  localparam int SCAN_CHAINS_TOP = 4;
  localparam int SCAN_CHAINS = SCAN_CHAINS_TOP + BANKS * SCAN_CHAINS_BANK;

  // Configuration packet
  localparam logic [1:0] CFG_OP_WRITE = 2'b01;
  localparam logic [1:0] CFG_OP_READ = 2'b10;
  localparam logic [1:0] CFG_STATUS_DONE = 2'b00;
  localparam logic [1:0] CFG_STATUS_READ_ONLY = 2'b01;
  localparam logic [1:0] CFG_STATUS_UNKNOWN = 2'b10;
  localparam logic [1:0] CFG_STATUS_BAD_OP = 2'b11;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_NORMAL_CAP = 8'h01;
  localparam logic [7:0] REG_EXTENDED_CAP = 8'h02;
  localparam logic [7:0] REG_INCOMPLETE_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_GATE_ON_MARGIN = 8'h04;
  localparam logic [7:0] REG_GATE_OFF_MARGIN = 8'h05;
  localparam logic [7:0] REG_IQ_SHARE_ON = 8'h06;
  localparam logic [7:0] REG_IQ_SHARE_OFF = 8'h07;
  localparam logic [7:0] REG_THREAD0 = 8'h08;
  localparam logic [7:0] REG_STRAY_COMPLETIONS = 8'h0C;
  localparam logic [7:0] REG_IGNORED_FLUSHES = 8'h0D;

  localparam logic [7:0] ID_REVISION = 8'h01;

  // Register reset values
  localparam logic [7:0] RESET_NORMAL_CAP = 8'd64;
  localparam logic [7:0] RESET_EXTENDED_CAP = 8'd192;
  localparam logic [7:0] RESET_INCOMPLETE_THRESHOLD = 8'd16;
  localparam logic [7:0] RESET_GATE_ON_MARGIN = 8'd8;
  localparam logic [7:0] RESET_GATE_OFF_MARGIN = 8'd16;
  localparam logic [6:0] RESET_IQ_SHARE_ON = 7'd48;
  localparam logic [6:0] RESET_IQ_SHARE_OFF = 7'd40;

endpackage
