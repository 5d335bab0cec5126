// ======================================================================
// alu_execute.sv: execute datapath of an ALU stage
// ======================================================================

module alu_execute (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        carry_in,
  input  logic [5:0]  shift_count,
  input  logic        shift_fill,

  // Bit 0 of a select drives result bits 31:0 and bit 1 drives bits 63:32,
  // so that 32-bit results are cleared by the select itself.
  input  logic [1:0]  select_sum,
  input  logic [1:0]  select_or,
  input  logic [1:0]  select_and,
  input  logic [1:0]  select_xor,
  input  logic [1:0]  select_right,
  input  logic [1:0]  select_left,
  input  logic [1:0]  select_swap,

  input  logic        test_carry,
  input  logic        test_no_carry,
  input  logic        test_equal,
  input  logic        test_unequal,
  input  logic        test_common,

  output logic [63:0] result,
  output logic        condition
);

  // Units
  logic [64:0] sum;
  logic [63:0] shifted;
  logic [63:0] reversed;
  logic [63:0] swapped;

  assign sum     = {1'b0, a} + {1'b0, b} + 65'(carry_in);
  assign shifted = 64'($signed({shift_fill, a}) >>> shift_count);

  for (genvar i = 0; i < 64; i++) begin : g_reverse
    assign reversed[i] = shifted[63-i];
  end

  for (genvar k = 0; k < 8; k++) begin : g_swap
    assign swapped[8*k +: 8] = a[8*(7-k) +: 8];
  end

  // Result select
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [31:0] sum_part;
    logic [31:0] or_part;
    logic [31:0] and_part;
    logic [31:0] xor_part;
    logic [31:0] right_part;
    logic [31:0] left_part;
    logic [31:0] swap_part;

    assign sum_part   = {32{select_sum[h]}}   & sum[32*h +: 32];
    assign or_part    = {32{select_or[h]}}    & (a[32*h +: 32] | b[32*h +: 32]);
    assign and_part   = {32{select_and[h]}}   & (a[32*h +: 32] & b[32*h +: 32]);
    assign xor_part   = {32{select_xor[h]}}   & (a[32*h +: 32] ^ b[32*h +: 32]);
    assign right_part = {32{select_right[h]}} & shifted[32*h +: 32];
    assign left_part  = {32{select_left[h]}}  & reversed[32*h +: 32];
    assign swap_part  = {32{select_swap[h]}}  & swapped[32*h +: 32];

    assign result[32*h +: 32] = sum_part | or_part | and_part | xor_part | right_part | left_part | swap_part;
  end

  // Compare
  logic equal;
  logic common;

  assign equal  = a == b;
  assign common = |(a & b);

  assign condition = (test_carry    &  sum[64])
                   | (test_no_carry & ~sum[64])
                   | (test_equal    &  equal)
                   | (test_unequal  & ~equal)
                   | (test_common   &  common);

endmodule
