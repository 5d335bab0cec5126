// ======================================================================
// gate_enable_shoot_through_tb.sv: shift a pattern through two flops
// ======================================================================

`timescale 1ns / 1ps

module gate_enable_shoot_through_tb;

  localparam int          EDGES   = 32;
  localparam logic [31:0] PATTERN = 32'hB4E1_9C2D;

  logic clk;
  logic scan_en;
  logic scan_in;
  wire  scan_out;

  gate_enable_shoot_through dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // scan_en is driven here rather than tied. Verilator folds a tied
  // scan_en into the clock gate, which then no longer depends on u_valid,
  // and the case passes.
  initial begin
    int   compared;
    int   mismatches;
    int   first_bad;
    logic expected;

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = 1'b0;
    compared = 0;
    mismatches = 0;
    first_bad = -1;

    // Bit k enters at rising edge k and leaves the chain after edge k + 1,
    // complemented once in each flop.
    for (int k = 0; k < EDGES; k++) begin
      scan_in = PATTERN[k];
      #5 clk = 1'b1;
      #5;
      if (k >= 1) begin
        expected = PATTERN[k - 1];
        compared++;
        if (scan_out !== expected) begin
          if (first_bad < 0) first_bad = k;
          mismatches++;
          $display("EDGE %2d scan_in %b scan_out %b expected %b wrong", k, scan_in, scan_out, expected);
        end else begin
          $display("EDGE %2d scan_in %b scan_out %b expected %b", k, scan_in, scan_out, expected);
        end
      end
      clk = 1'b0;
    end

    if (mismatches == 0) begin
      $display("CASE PASS %0d bits", compared);
    end else begin
      $display("CASE FAIL %0d of %0d bits wrong, first at edge %0d", mismatches, compared, first_bad);
    end
    $finish;
  end

endmodule
