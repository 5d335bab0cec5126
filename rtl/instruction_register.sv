// ======================================================================
// instruction_register.sv: instruction word of one stage
// ======================================================================

module instruction_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] word
);

  logic gated_clk;

  // The gate also opens in reset, so that the clear always gets its edge.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= data;
    end
  end

endmodule
