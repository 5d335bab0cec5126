// ======================================================================
// drain_monitor.sv: tells when no packet is left in the chain
// ======================================================================

module drain_monitor
  import bpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic drained
);

  localparam int COUNT_BITS = $clog2(ARRAY_LATENCY + 1);

  logic [COUNT_BITS-1:0] remaining;

  // Reload on every accepted packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (in_valid) begin
      remaining <= COUNT_BITS'(ARRAY_LATENCY);
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end
  end

  assign drained = remaining == '0 && !in_valid;

endmodule
