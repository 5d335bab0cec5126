// ======================================================================
// ingress_port.sv: input register and first snapshot
// ======================================================================

module ingress_port
  import bpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Array inputs
  input  logic                   in_valid,
  input  logic [15:0]            in_length,
  input  logic [HANDLE_BITS-1:0] in_handle,
  input  logic [WINDOW_BITS-1:0] in_window,

  // First snapshot
  output logic                   out_valid,
  output logic [HANDLE_BITS-1:0] out_handle,
  output logic [WINDOW_BITS-1:0] out_window,
  output logic [PRED_BITS-1:0]   out_pred,
  output logic [REGS_BITS-1:0]   out_regs
);

  logic [15:0] length;
  logic        gated_clk;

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
    length     <= in_length;
  end

  // Length into R1, all else zero
  assign out_pred = '0;

  always_comb begin
    out_regs           = '0;
    out_regs[64 +: 16] = length;
  end

endmodule
