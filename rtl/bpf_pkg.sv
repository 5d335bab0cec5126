// ======================================================================
// bpf_pkg.sv: array sizes, snapshot layout and instruction fields
// ======================================================================

package bpf_pkg;

  // Sizing
  localparam int ALU_STAGES       = 2;
  localparam int TILES            = 8;
  localparam int TILE_STAGES      = ALU_STAGES + 1;
  localparam int STAGES           = TILES * TILE_STAGES;
  localparam int TILE_LATENCY     = 4 + 2 * ALU_STAGES;
  localparam int ARRAY_LATENCY    = TILES * TILE_LATENCY + 3;

  // Snapshot
  localparam int REGS             = 10;
  localparam int WINDOW_BYTES     = 32;
  localparam int HANDLE_BITS      = 16;
  localparam int WINDOW_BITS      = 8 * WINDOW_BYTES;
  localparam int PRED_BITS        = 8;
  localparam int REGS_BITS        = 64 * REGS;
  localparam int SNAPSHOT_BITS    = 1 + HANDLE_BITS + PRED_BITS + WINDOW_BITS + REGS_BITS;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = (ALU_STAGES == 3) ? 30 : 24;
  localparam int TOP_CLK_CHAINS   = 8;
  localparam int TOP_PCLK_CHAINS  = 1;
  localparam int TOP_SCAN_CHAINS  = TOP_CLK_CHAINS + TOP_PCLK_CHAINS;
  localparam int ARRAY_SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Instruction classes, opcode bits 2:0
  localparam logic [2:0] CLASS_NONE  = 3'd0;
  localparam logic [2:0] CLASS_LDX   = 3'd1;
  localparam logic [2:0] CLASS_ST    = 3'd2;
  localparam logic [2:0] CLASS_STX   = 3'd3;
  localparam logic [2:0] CLASS_ALU   = 3'd4;
  localparam logic [2:0] CLASS_JMP   = 3'd5;
  localparam logic [2:0] CLASS_JMP32 = 3'd6;
  localparam logic [2:0] CLASS_ALU64 = 3'd7;

  // ALU operations, opcode bits 7:4
  localparam logic [3:0] ALU_ADD  = 4'h0;
  localparam logic [3:0] ALU_SUB  = 4'h1;
  localparam logic [3:0] ALU_OR   = 4'h4;
  localparam logic [3:0] ALU_AND  = 4'h5;
  localparam logic [3:0] ALU_LSH  = 4'h6;
  localparam logic [3:0] ALU_RSH  = 4'h7;
  localparam logic [3:0] ALU_NEG  = 4'h8;
  localparam logic [3:0] ALU_XOR  = 4'ha;
  localparam logic [3:0] ALU_MOV  = 4'hb;
  localparam logic [3:0] ALU_ARSH = 4'hc;
  localparam logic [3:0] ALU_END  = 4'hd;

  // Compare conditions, opcode bits 7:4
  localparam logic [3:0] CMP_EQ   = 4'h1;
  localparam logic [3:0] CMP_GT   = 4'h2;
  localparam logic [3:0] CMP_GE   = 4'h3;
  localparam logic [3:0] CMP_SET  = 4'h4;
  localparam logic [3:0] CMP_NE   = 4'h5;
  localparam logic [3:0] CMP_SGT  = 4'h6;
  localparam logic [3:0] CMP_SGE  = 4'h7;
  localparam logic [3:0] CMP_LT   = 4'ha;
  localparam logic [3:0] CMP_LE   = 4'hb;
  localparam logic [3:0] CMP_SLT  = 4'hc;
  localparam logic [3:0] CMP_SLE  = 4'hd;

  // Predicate write forms, offset bits 4:3 of a compare
  localparam logic [1:0] FORM_SET = 2'd0;
  localparam logic [1:0] FORM_AND = 2'd1;
  localparam logic [1:0] FORM_OR  = 2'd2;

  // Verdicts
  localparam logic [2:0] VERDICT_ABORTED  = 3'd0;
  localparam logic [2:0] VERDICT_DROP     = 3'd1;
  localparam logic [2:0] VERDICT_PASS     = 3'd2;
  localparam logic [2:0] VERDICT_TX       = 3'd3;
  localparam logic [2:0] VERDICT_REDIRECT = 3'd4;
  localparam int         VERDICTS         = 5;

  // APB map
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [11:0] ADDR_STATUS   = 12'h180;

endpackage
