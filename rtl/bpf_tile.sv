// ======================================================================
// bpf_tile.sv: hardened tile of packet-access and ALU stages
// ======================================================================

module bpf_tile
  import bpf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Snapshot in
  input  logic                        in_valid,
  input  logic [HANDLE_BITS-1:0]      in_handle,
  input  logic [WINDOW_BITS-1:0]      in_window,
  input  logic [PRED_BITS-1:0]        in_pred,
  input  logic [REGS_BITS-1:0]        in_regs,

  // Snapshot out
  output logic                        out_valid,
  output logic [HANDLE_BITS-1:0]      out_handle,
  output logic [WINDOW_BITS-1:0]      out_window,
  output logic [PRED_BITS-1:0]        out_pred,
  output logic [REGS_BITS-1:0]        out_regs,

  // Configuration
  input  logic [63:0]                 cfg_wdata,
  input  logic [ALU_STAGES:0]         cfg_we,

  // Scan
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // Stage outputs, 0 for packet access and k for ALU stage k
  logic                   stage_valid        [ALU_STAGES+1];
  logic [HANDLE_BITS-1:0] stage_handle       [ALU_STAGES+1];
  logic [WINDOW_BITS-1:0] stage_window       [ALU_STAGES+1];
  logic [PRED_BITS-1:0]   stage_pred         [ALU_STAGES+1];
  logic [REGS_BITS-1:0]   stage_regs         [ALU_STAGES+1];
  logic [63:0]            stage_result       [ALU_STAGES+1];
  logic [REGS-1:0]        stage_result_write [ALU_STAGES+1];

  // Packet access
  packet_access_stage u_packet_access (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_we           (cfg_we[0]),
    .cfg_wdata        (cfg_wdata),
    .in_valid         (in_valid),
    .in_handle        (in_handle),
    .in_window        (in_window),
    .in_pred          (in_pred),
    .in_regs          (in_regs),
    .out_valid        (stage_valid[0]),
    .out_handle       (stage_handle[0]),
    .out_window       (stage_window[0]),
    .out_pred         (stage_pred[0]),
    .out_regs         (stage_regs[0]),
    .out_result       (stage_result[0]),
    .out_result_write (stage_result_write[0])
  );

  // ALU stages
  for (genvar k = 1; k <= ALU_STAGES; k++) begin : g_alu
    alu_stage u_alu (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .cfg_we           (cfg_we[k]),
      .cfg_wdata        (cfg_wdata),
      .in_valid         (stage_valid[k-1]),
      .in_handle        (stage_handle[k-1]),
      .in_window        (stage_window[k-1]),
      .in_pred          (stage_pred[k-1]),
      .in_regs          (stage_regs[k-1]),
      .in_result        (stage_result[k-1]),
      .in_result_write  (stage_result_write[k-1]),
      .out_valid        (stage_valid[k]),
      .out_handle       (stage_handle[k]),
      .out_window       (stage_window[k]),
      .out_pred         (stage_pred[k]),
      .out_regs         (stage_regs[k]),
      .out_result       (stage_result[k]),
      .out_result_write (stage_result_write[k])
    );
  end

  // Output
  output_rank u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (stage_valid[ALU_STAGES]),
    .in_handle       (stage_handle[ALU_STAGES]),
    .in_window       (stage_window[ALU_STAGES]),
    .in_pred         (stage_pred[ALU_STAGES]),
    .in_regs         (stage_regs[ALU_STAGES]),
    .in_result       (stage_result[ALU_STAGES]),
    .in_result_write (stage_result_write[ALU_STAGES]),
    .out_valid       (out_valid),
    .out_handle      (out_handle),
    .out_window      (out_window),
    .out_pred        (out_pred),
    .out_regs        (out_regs)
  );

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
