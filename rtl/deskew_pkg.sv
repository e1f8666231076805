// Shared constants of the track deskew aligner
package deskew_pkg;

  // Correlator window, planned at 36, allowed from 28 to 44, set to 28 from the trial synthesis
  localparam int WINDOW = 28;

  // Sync patterns: the low WINDOW bits are sent, most significant first
  localparam logic [43:0] FSYNC_PATTERN = 44'h93F_A5AA_3C81;
  localparam logic [43:0] BSYNC_PATTERN = 44'hAE6_FE3B_890B;
  localparam logic [43:0] RESYNC_PATTERN = 44'h721_D269_A9A5;

  // Data codewords between resyncs
  localparam int RESYNC_SPACING = 16;

  // 32/33 code
  localparam logic [31:0] RLL_MASK = 32'hAAAA_AAAA;

  // Header
  localparam logic [1:0] HEADER_FORMAT = 2'b01;

  // Slot states
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WRITING = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE = 2'd2;

  // Register block. The version field (ID[3:0], IDCODE[31:28]) comes from
  // the revision tie cells, so these values give only its reset-free default.
  localparam logic [3:0] VERSION = 4'd6;
  localparam logic [31:0] ID_VALUE = 32'h4453_4B06;
  localparam logic [31:0] IDCODE_VALUE = 32'h6DE5_A001;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0101;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

endpackage
