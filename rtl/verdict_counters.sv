// ======================================================================
// verdict_counters.sv: one 64-bit packet counter for each verdict
// ======================================================================

module verdict_counters
  import bpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Egress
  input  logic        count_valid,
  input  logic [2:0]  count_verdict,

  // Host access
  input  logic        write,
  input  logic [2:0]  index,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [VERDICTS-1:0][63:0] count;

  for (genvar v = 0; v < VERDICTS; v++) begin : g_counter
    logic        increment;
    logic        load;
    logic        gated_clk;
    logic [63:0] value;

    assign increment = count_valid && count_verdict == 3'(v);
    assign load      = write && index == 3'(v);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (increment | load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // A host write wins over an increment at the same edge.
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (load) begin
        value <= write_data;
      end else begin
        value <= value + 64'd1;
      end
    end

    assign count[v] = value;
  end

  // Read select
  always_comb begin
    read_data = '0;
    for (int v = 0; v < VERDICTS; v++) begin
      if (index == 3'(v)) begin
        read_data = count[v];
      end
    end
  end

endmodule
