// ======================================================================
// egress_port.sv: output register and verdict mapping
// ======================================================================

module egress_port
  import bpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // From tile 7
  input  logic                   in_valid,
  input  logic [HANDLE_BITS-1:0] in_handle,
  input  logic [WINDOW_BITS-1:0] in_window,
  input  logic [63:0]            in_r0,
  input  logic [7:0]             in_r1_low,

  // Array outputs
  output logic                   out_valid,
  output logic [HANDLE_BITS-1:0] out_handle,
  output logic [WINDOW_BITS-1:0] out_window,
  output logic [2:0]             out_verdict,
  output logic [7:0]             out_redirect
);

  logic [2:0] verdict;
  logic       gated_clk;

  // Verdict mapping
  assign verdict = (in_r0 < 64'(VERDICTS)) ? in_r0[2:0] : VERDICT_ABORTED;

  // Valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Payload, with verdict and redirect cleared in reset
  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_handle <= in_handle;
    out_window <= in_window;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_verdict  <= VERDICT_ABORTED;
      out_redirect <= '0;
    end else begin
      out_verdict  <= verdict;
      out_redirect <= in_r1_low;
    end
  end

endmodule
