// ======================================================================
// alu_stage.sv: operand and execute ranks of one ALU stage
// ======================================================================

module alu_stage
  import bpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   cfg_we,
  input  logic [63:0]            cfg_wdata,

  input  logic                   in_valid,
  input  logic [HANDLE_BITS-1:0] in_handle,
  input  logic [WINDOW_BITS-1:0] in_window,
  input  logic [PRED_BITS-1:0]   in_pred,
  input  logic [REGS_BITS-1:0]   in_regs,
  input  logic [63:0]            in_result,
  input  logic [REGS-1:0]        in_result_write,

  output logic                   out_valid,
  output logic [HANDLE_BITS-1:0] out_handle,
  output logic [WINDOW_BITS-1:0] out_window,
  output logic [PRED_BITS-1:0]   out_pred,
  output logic [REGS_BITS-1:0]   out_regs,
  output logic [63:0]            out_result,
  output logic [REGS-1:0]        out_result_write
);

  // Execute units
  localparam int UNIT_SUM   = 0;
  localparam int UNIT_OR    = 1;
  localparam int UNIT_AND   = 2;
  localparam int UNIT_XOR   = 3;
  localparam int UNIT_RIGHT = 4;
  localparam int UNIT_LEFT  = 5;
  localparam int UNIT_SWAP  = 6;
  localparam int UNITS      = 7;

  // Compare tests
  localparam int TEST_CARRY    = 0;
  localparam int TEST_NO_CARRY = 1;
  localparam int TEST_EQUAL    = 2;
  localparam int TEST_UNEQUAL  = 3;
  localparam int TEST_COMMON   = 4;
  localparam int TESTS         = 5;

  function automatic logic [63:0] read_register(input logic [REGS_BITS-1:0] regs,
                                                input logic [3:0]           index);
    read_register = '0;
    for (int r = 0; r < REGS; r++) begin
      if (index == 4'(r)) begin
        read_register = regs[64*r +: 64];
      end
    end
  endfunction

  function automatic logic [63:0] reverse_bits(input logic [63:0] value);
    for (int i = 0; i < 64; i++) begin
      reverse_bits[i] = value[63-i];
    end
  endfunction

  // ----------------------------------------------------------------------
  // Instruction word
  // ----------------------------------------------------------------------

  logic [63:0] word;

  instruction_register u_instruction (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cfg_we),
    .data    (cfg_wdata),
    .word    (word)
  );

  logic [2:0]  instruction_class;
  logic        use_register;
  logic [3:0]  operation;
  logic [3:0]  dst;
  logic [3:0]  src;
  logic [2:0]  target;
  logic [1:0]  form;
  logic [2:0]  guard_index;
  logic        guard_polarity;
  logic        guarded;
  logic [31:0] imm;

  assign instruction_class = word[2:0];
  assign use_register      = word[3];
  assign operation         = word[7:4];
  assign dst               = word[11:8];
  assign src               = word[15:12];
  assign target            = word[18:16];
  assign form              = word[20:19];
  assign guard_index       = word[29:27];
  assign guard_polarity    = word[30];
  assign guarded           = word[31];
  assign imm               = word[63:32];

  logic [REGS-1:0] dst_select;
  logic [REGS-1:0] src_select;

  for (genvar r = 0; r < REGS; r++) begin : g_select
    assign dst_select[r] = dst == 4'(r);
    assign src_select[r] = src == 4'(r);
  end

  // ----------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------

  logic       narrow;
  logic [6:0] end_width;

  assign narrow    = (instruction_class == CLASS_ALU) | (instruction_class == CLASS_JMP32);
  assign end_width = (imm == 32'd16) ? 7'd16 : (imm == 32'd32) ? 7'd32 : 7'd64;

  // Every operation is reduced to a choice of sources for A and B, an
  // inversion of B with a carry, and a one-hot unit or compare test.
  logic                 choose_a_first;
  logic                 choose_a_second;
  logic                 choose_a_reversed;
  logic                 choose_a_raised;
  logic                 choose_b_second;
  logic                 choose_b_first;
  logic                 choose_b_mask;
  logic                 invert_b;
  logic                 carry;
  logic                 extend;
  logic                 sign_extend;
  logic                 flip_sign;
  logic                 arithmetic;
  logic                 alu_write;
  logic                 compare;
  logic [UNITS-1:0]     unit;
  logic                 keep_high;
  logic [TESTS-1:0]     test;

  always_comb begin
    choose_a_first    = 1'b0;
    choose_a_second   = 1'b0;
    choose_a_reversed = 1'b0;
    choose_a_raised   = 1'b0;
    choose_b_second   = 1'b0;
    choose_b_first    = 1'b0;
    choose_b_mask     = 1'b0;
    invert_b          = 1'b0;
    carry             = 1'b0;
    extend            = narrow;
    sign_extend       = 1'b0;
    flip_sign         = 1'b0;
    arithmetic        = 1'b0;
    alu_write         = 1'b0;
    compare           = 1'b0;
    unit              = '0;
    keep_high         = ~narrow;
    test              = '0;

    // ALU operations
    if ((instruction_class == CLASS_ALU) | (instruction_class == CLASS_ALU64)) begin
      alu_write = 1'b1;

      case (operation)
        ALU_ADD: begin
          choose_a_first  = 1'b1;
          choose_b_second = 1'b1;
          unit[UNIT_SUM]  = 1'b1;
        end

        ALU_SUB: begin
          choose_a_first  = 1'b1;
          choose_b_second = 1'b1;
          invert_b        = 1'b1;
          carry           = 1'b1;
          unit[UNIT_SUM]  = 1'b1;
        end

        ALU_NEG: begin
          choose_b_first = 1'b1;
          invert_b       = 1'b1;
          carry          = 1'b1;
          unit[UNIT_SUM] = 1'b1;
        end

        ALU_OR: begin
          choose_a_first  = 1'b1;
          choose_b_second = 1'b1;
          unit[UNIT_OR]   = 1'b1;
        end

        ALU_AND: begin
          choose_a_first  = 1'b1;
          choose_b_second = 1'b1;
          unit[UNIT_AND]  = 1'b1;
        end

        ALU_XOR: begin
          choose_a_first  = 1'b1;
          choose_b_second = 1'b1;
          unit[UNIT_XOR]  = 1'b1;
        end

        ALU_MOV: begin
          choose_b_second = 1'b1;
          unit[UNIT_OR]   = 1'b1;
        end

        // Left shifts run through the right shifter on reversed bits.
        ALU_LSH: begin
          choose_a_reversed = 1'b1;
          unit[UNIT_LEFT]   = 1'b1;
        end

        ALU_RSH: begin
          choose_a_first   = 1'b1;
          unit[UNIT_RIGHT] = 1'b1;
        end

        ALU_ARSH: begin
          choose_a_first   = 1'b1;
          sign_extend      = 1'b1;
          arithmetic       = 1'b1;
          unit[UNIT_RIGHT] = 1'b1;
        end

        // Byte swap raises the low bytes to the top and reverses all eight.
        // Little-endian keeps the low bytes through a mask.
        ALU_END: begin
          extend    = 1'b0;
          keep_high = 1'b1;
          if (use_register) begin
            choose_a_raised = 1'b1;
            unit[UNIT_SWAP] = 1'b1;
          end else begin
            choose_a_first = 1'b1;
            choose_b_mask  = 1'b1;
            unit[UNIT_AND] = 1'b1;
          end
        end

        default: begin
          alu_write = 1'b0;
        end
      endcase
    end

    // Compares. 32-bit compares sign-extend both operands, which keeps the
    // signed and the unsigned order of the low words. Signed compares flip
    // bit 63 on both sides and then use the unsigned carry.
    if ((instruction_class == CLASS_JMP) | (instruction_class == CLASS_JMP32)) begin
      sign_extend = 1'b1;
      compare     = 1'b1;
      flip_sign   = (operation == CMP_SGT) | (operation == CMP_SGE)
                  | (operation == CMP_SLT) | (operation == CMP_SLE);

      case (operation)
        CMP_EQ: begin
          choose_a_first    = 1'b1;
          choose_b_second   = 1'b1;
          test[TEST_EQUAL]  = 1'b1;
        end

        CMP_NE: begin
          choose_a_first     = 1'b1;
          choose_b_second    = 1'b1;
          test[TEST_UNEQUAL] = 1'b1;
        end

        CMP_SET: begin
          choose_a_first    = 1'b1;
          choose_b_second   = 1'b1;
          test[TEST_COMMON] = 1'b1;
        end

        CMP_GE, CMP_SGE: begin
          choose_a_first   = 1'b1;
          choose_b_second  = 1'b1;
          invert_b         = 1'b1;
          carry            = 1'b1;
          test[TEST_CARRY] = 1'b1;
        end

        CMP_LT, CMP_SLT: begin
          choose_a_first      = 1'b1;
          choose_b_second     = 1'b1;
          invert_b            = 1'b1;
          carry               = 1'b1;
          test[TEST_NO_CARRY] = 1'b1;
        end

        CMP_GT, CMP_SGT: begin
          choose_a_second     = 1'b1;
          choose_b_first      = 1'b1;
          invert_b            = 1'b1;
          carry               = 1'b1;
          test[TEST_NO_CARRY] = 1'b1;
        end

        CMP_LE, CMP_SLE: begin
          choose_a_second  = 1'b1;
          choose_b_first   = 1'b1;
          invert_b         = 1'b1;
          carry            = 1'b1;
          test[TEST_CARRY] = 1'b1;
        end

        default: begin
          compare = 1'b0;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Operand selection
  // ----------------------------------------------------------------------

  // Write-back of the stage before
  logic [REGS_BITS-1:0] written_regs;

  register_writeback u_writeback (
    .regs    (in_regs),
    .result  (in_result),
    .write   (in_result_write),
    .written (written_regs)
  );

  // Operands read beside the write-back, with the result bypassed
  logic [63:0] first;
  logic [63:0] second_register;
  logic [63:0] second;

  assign first           = |(in_result_write & dst_select) ? in_result : read_register(in_regs, dst);
  assign second_register = |(in_result_write & src_select) ? in_result : read_register(in_regs, src);
  assign second          = use_register ? second_register : {{32{imm[31]}}, imm};

  logic guard_pass;

  assign guard_pass = ~guarded | (in_pred[guard_index] == guard_polarity);

  // ----------------------------------------------------------------------
  // Operand preparation
  // ----------------------------------------------------------------------

  logic [63:0] first_wide;
  logic [63:0] second_wide;
  logic [63:0] end_mask;
  logic [63:0] prepared_a;
  logic [63:0] prepared_b;
  logic [5:0]  shift_count;
  logic        shift_fill;
  logic        write;

  always_comb begin
    first_wide  = extend ? {{32{sign_extend & first[31]}}, first[31:0]} : first;
    second_wide = extend ? {{32{second[31]}}, second[31:0]} : second;

    first_wide[63]  = first_wide[63] ^ flip_sign;
    second_wide[63] = second_wide[63] ^ flip_sign;
  end

  assign end_mask = ~(64'hffff_ffff_ffff_ffff << end_width);

  assign prepared_a = ({64{choose_a_first}}    & first_wide)
                    | ({64{choose_a_second}}   & second_wide)
                    | ({64{choose_a_reversed}} & reverse_bits(first))
                    | ({64{choose_a_raised}}   & (first << (7'd64 - end_width)));

  assign prepared_b = (({64{choose_b_second}} & second_wide)
                    |  ({64{choose_b_first}}  & first_wide)
                    |  ({64{choose_b_mask}}   & end_mask)) ^ {64{invert_b}};

  assign shift_count = second[5:0] & {~narrow, 5'h1f};
  assign shift_fill  = arithmetic & first[63];
  assign write       = alu_write & guard_pass;

  // Predicate values for a true and a false condition
  logic [PRED_BITS-1:0] pred_true;
  logic [PRED_BITS-1:0] pred_false;

  always_comb begin
    pred_true  = in_pred;
    pred_false = in_pred;

    if (compare) begin
      case (form)
        FORM_SET: begin
          pred_true[target]  = guard_pass;
          pred_false[target] = 1'b0;
        end

        FORM_AND: begin
          pred_true[target]  = in_pred[target] & guard_pass;
          pred_false[target] = 1'b0;
        end

        default: begin
          pred_true[target]  = in_pred[target] | guard_pass;
          pred_false[target] = in_pred[target];
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Operand rank
  // ----------------------------------------------------------------------

  logic                   operand_clk;
  logic                   operand_valid;
  logic [HANDLE_BITS-1:0] operand_handle;
  logic [WINDOW_BITS-1:0] operand_window;
  logic [REGS_BITS-1:0]   operand_regs;
  logic [PRED_BITS-1:0]   operand_pred_true;
  logic [PRED_BITS-1:0]   operand_pred_false;
  logic [63:0]            operand_a;
  logic [63:0]            operand_b;
  logic                   operand_carry;
  logic [5:0]             operand_shift_count;
  logic                   operand_shift_fill;
  logic [UNITS-1:0]       operand_low;
  logic [UNITS-1:0]       operand_high;
  logic [TESTS-1:0]       operand_test;
  logic                   operand_write;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_handle      <= in_handle;
    operand_window      <= in_window;
    operand_regs        <= written_regs;
    operand_pred_true   <= pred_true;
    operand_pred_false  <= pred_false;
    operand_a           <= prepared_a;
    operand_b           <= prepared_b;
    operand_carry       <= carry;
    operand_shift_count <= shift_count;
    operand_shift_fill  <= shift_fill;
    operand_low         <= unit;
    operand_high        <= unit & {UNITS{keep_high}};
    operand_test        <= test;
    operand_write       <= write;
  end

  // ----------------------------------------------------------------------
  // Execute rank
  // ----------------------------------------------------------------------

  logic [63:0] result;
  logic        condition;

  alu_execute u_execute (
    .a             (operand_a),
    .b             (operand_b),
    .carry_in      (operand_carry),
    .shift_count   (operand_shift_count),
    .shift_fill    (operand_shift_fill),
    .select_sum    ({operand_high[UNIT_SUM],   operand_low[UNIT_SUM]}),
    .select_or     ({operand_high[UNIT_OR],    operand_low[UNIT_OR]}),
    .select_and    ({operand_high[UNIT_AND],   operand_low[UNIT_AND]}),
    .select_xor    ({operand_high[UNIT_XOR],   operand_low[UNIT_XOR]}),
    .select_right  ({operand_high[UNIT_RIGHT], operand_low[UNIT_RIGHT]}),
    .select_left   ({operand_high[UNIT_LEFT],  operand_low[UNIT_LEFT]}),
    .select_swap   ({operand_high[UNIT_SWAP],  operand_low[UNIT_SWAP]}),
    .test_carry    (operand_test[TEST_CARRY]),
    .test_no_carry (operand_test[TEST_NO_CARRY]),
    .test_equal    (operand_test[TEST_EQUAL]),
    .test_unequal  (operand_test[TEST_UNEQUAL]),
    .test_common   (operand_test[TEST_COMMON]),
    .result        (result),
    .condition     (condition)
  );

  logic                   execute_clk;
  logic                   execute_valid;
  logic [HANDLE_BITS-1:0] execute_handle;
  logic [WINDOW_BITS-1:0] execute_window;
  logic [REGS_BITS-1:0]   execute_regs;
  logic [PRED_BITS-1:0]   execute_pred;
  logic [63:0]            execute_result;
  logic [REGS-1:0]        execute_write;

  clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (execute_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= operand_valid;
    end
  end

  always_ff @(posedge execute_clk) begin
    execute_handle <= operand_handle;
    execute_window <= operand_window;
    execute_regs   <= operand_regs;
    execute_pred   <= condition ? operand_pred_true : operand_pred_false;
    execute_result <= result;
    execute_write  <= {REGS{operand_write}} & dst_select;
  end

  // Outputs
  assign out_valid        = execute_valid;
  assign out_handle       = execute_handle;
  assign out_window       = execute_window;
  assign out_pred         = execute_pred;
  assign out_regs         = execute_regs;
  assign out_result       = execute_result;
  assign out_result_write = execute_write;

endmodule
