// ======================================================================
// row_crossing.sv: register rank between the two tile rows
// ======================================================================

module row_crossing
  import bpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // From tile 3
  input  logic                   in_valid,
  input  logic [HANDLE_BITS-1:0] in_handle,
  input  logic [WINDOW_BITS-1:0] in_window,
  input  logic [PRED_BITS-1:0]   in_pred,
  input  logic [REGS_BITS-1:0]   in_regs,

  // To tile 4
  output logic                   out_valid,
  output logic [HANDLE_BITS-1:0] out_handle,
  output logic [WINDOW_BITS-1:0] out_window,
  output logic [PRED_BITS-1:0]   out_pred,
  output logic [REGS_BITS-1:0]   out_regs
);

  logic gated_clk;

  // Valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Payload
  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_handle <= in_handle;
    out_window <= in_window;
    out_pred   <= in_pred;
    out_regs   <= in_regs;
  end

endmodule
