// ======================================================================
// gate_enable_shoot_through.v: flop that feeds a clock gate enable
// ======================================================================

// Two scan flops of the kit form a chain. The first (u_valid) is clocked
// by clk and drives the enable of the clock gate in front of the second
// (u_window), as the valid flops of chain 0 in bpf_tile do. In scan shift
// the second flop must capture the first one's old value, so a bit takes
// two edges through the chain.
//
// Because u_valid feeds a clock gate, Verilator 5.046 evaluates it with
// the logic that computes clocks, ahead of the other flops of the same
// edge, and the kit's flop model updates its output at once. u_window then
// captures the new value and the chain shifts as one flop. The event
// simulator and Icarus shift through both flops.

module gate_enable_shoot_through (clk, scan_en, scan_in, scan_out);
  input  clk;
  input  scan_en;
  input  scan_in;
  output scan_out;

  wire valid_qn;
  wire enable;
  wire gated_clk;

  SDFHx1_ASAP7_75t_R u_valid (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in), .QN(valid_qn));
  INVx1_ASAP7_75t_R u_enable_inv (.A(valid_qn), .Y(enable));
  ICGx2_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_window (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(valid_qn), .QN(scan_out));

endmodule
