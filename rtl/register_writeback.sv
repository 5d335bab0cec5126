// ======================================================================
// register_writeback.sv: writes a stage result into the registers
// ======================================================================

module register_writeback
  import bpf_pkg::*;
(
  input  logic [REGS_BITS-1:0] regs,
  input  logic [63:0]          result,
  input  logic [REGS-1:0]      write,
  output logic [REGS_BITS-1:0] written
);

  for (genvar r = 0; r < REGS; r++) begin : g_register
    assign written[64*r +: 64] = write[r] ? result : regs[64*r +: 64];
  end

endmodule
