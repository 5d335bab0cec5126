// ======================================================================
// bpf_model.sv: untimed reference model of the filter stages
// ======================================================================

package bpf_model;

  import bpf_pkg::*;

  // ====================================================================
  // Types
  // ====================================================================

  typedef logic [63:0] word_t;

  typedef struct packed {
    logic                   valid;
    logic [HANDLE_BITS-1:0] handle;
    logic [PRED_BITS-1:0]   pred;
    logic [WINDOW_BITS-1:0] window;
    logic [REGS_BITS-1:0]   regs;
  } snapshot_t;

  typedef struct packed {
    logic [31:0] imm;
    logic        guard;
    logic        gpol;
    logic [2:0]  gpred;
    logic [10:0] off;
    logic [3:0]  src;
    logic [3:0]  dst;
    logic [3:0]  op;
    logic        source;
    logic [2:0]  class_code;
  } insn_t;

  typedef struct packed {
    logic [HANDLE_BITS-1:0] handle;
    logic [WINDOW_BITS-1:0] window;
    logic [2:0]             verdict;
    logic [7:0]             redirect;
  } egress_t;

  typedef logic [TILE_STAGES-1:0][63:0] tile_program_t;
  typedef logic [STAGES-1:0][63:0]      array_program_t;

  typedef enum logic {
    STAGE_ACCESS,
    STAGE_ALU
  } stage_kind_e;

  // ====================================================================
  // Instruction fields
  // ====================================================================

  function automatic insn_t decode(word_t word);
    return insn_t'(word);
  endfunction

  function automatic word_t imm_sign_extended(insn_t insn);
    return {{32{insn.imm[31]}}, insn.imm};
  endfunction

  function automatic word_t off_sign_extended(insn_t insn);
    return {{53{insn.off[10]}}, insn.off};
  endfunction

  function automatic int access_length(insn_t insn);
    return int'(insn.op[3:1]) + 1;
  endfunction

  function automatic logic [2:0] compare_predicate(insn_t insn);
    return insn.off[2:0];
  endfunction

  function automatic logic [1:0] compare_form(insn_t insn);
    return insn.off[4:3];
  endfunction

  // ====================================================================
  // Registers and guard
  // ====================================================================

  function automatic word_t read_reg(snapshot_t snapshot, logic [3:0] number);
    if (int'(number) >= REGS) begin
      return '0;
    end
    return snapshot.regs[64 * int'(number) +: 64];
  endfunction

  function automatic snapshot_t write_reg(snapshot_t snapshot, logic [3:0] number, word_t value);
    if (int'(number) < REGS) begin
      snapshot.regs[64 * int'(number) +: 64] = value;
    end
    return snapshot;
  endfunction

  function automatic logic guard_passes(logic [PRED_BITS-1:0] pred, insn_t insn);
    return !insn.guard || (pred[insn.gpred] == insn.gpol);
  endfunction

  function automatic word_t operand_b(snapshot_t snapshot, insn_t insn);
    if (insn.source) begin
      return read_reg(snapshot, insn.src);
    end
    return imm_sign_extended(insn);
  endfunction

  // ====================================================================
  // ALU operations
  // ====================================================================

  function automatic logic alu_op_defined(logic [3:0] op);
    case (op)
      ALU_ADD, ALU_SUB, ALU_OR, ALU_AND, ALU_LSH, ALU_RSH,
      ALU_NEG, ALU_XOR, ALU_MOV, ALU_ARSH, ALU_END: return 1'b1;
      default:                                      return 1'b0;
    endcase
  endfunction

  function automatic word_t byte_swap(word_t a, logic [31:0] imm, logic to_big_endian);
    int    bytes;
    word_t result;

    bytes  = (imm == 32'd16) ? 2 : (imm == 32'd32) ? 4 : 8;
    result = '0;
    for (int i = 0; i < bytes; i++) begin
      if (to_big_endian) begin
        result[8 * i +: 8] = a[8 * (bytes - 1 - i) +: 8];
      end else begin
        result[8 * i +: 8] = a[8 * i +: 8];
      end
    end
    return result;
  endfunction

  function automatic word_t alu64(logic [3:0] op, word_t a, word_t b);
    case (op)
      ALU_ADD:  return a + b;
      ALU_SUB:  return a - b;
      ALU_OR:   return a | b;
      ALU_AND:  return a & b;
      ALU_LSH:  return a << b[5:0];
      ALU_RSH:  return a >> b[5:0];
      ALU_NEG:  return -a;
      ALU_XOR:  return a ^ b;
      ALU_MOV:  return b;
      ALU_ARSH: return word_t'($signed(a) >>> b[5:0]);
      default:  return a;
    endcase
  endfunction

  function automatic logic [31:0] alu32(logic [3:0] op, logic [31:0] a, logic [31:0] b);
    case (op)
      ALU_ADD:  return a + b;
      ALU_SUB:  return a - b;
      ALU_OR:   return a | b;
      ALU_AND:  return a & b;
      ALU_LSH:  return a << b[4:0];
      ALU_RSH:  return a >> b[4:0];
      ALU_NEG:  return -a;
      ALU_XOR:  return a ^ b;
      ALU_MOV:  return b;
      ALU_ARSH: return 32'($signed(a) >>> b[4:0]);
      default:  return a;
    endcase
  endfunction

  // END ignores the class width, so both classes share it.
  function automatic word_t alu_result(insn_t insn, word_t a, word_t b);
    if (insn.op == ALU_END) begin
      return byte_swap(a, insn.imm, insn.source);
    end
    if (insn.class_code == CLASS_ALU64) begin
      return alu64(insn.op, a, b);
    end
    return {32'd0, alu32(insn.op, a[31:0], b[31:0])};
  endfunction

  // ====================================================================
  // Compares
  // ====================================================================

  function automatic logic compare_op_defined(logic [3:0] op);
    case (op)
      CMP_EQ, CMP_GT, CMP_GE, CMP_SET, CMP_NE, CMP_SGT,
      CMP_SGE, CMP_LT, CMP_LE, CMP_SLT, CMP_SLE: return 1'b1;
      default:                                   return 1'b0;
    endcase
  endfunction

  function automatic logic compare64(logic [3:0] op, word_t a, word_t b);
    case (op)
      CMP_EQ:  return a == b;
      CMP_GT:  return a > b;
      CMP_GE:  return a >= b;
      CMP_SET: return (a & b) != '0;
      CMP_NE:  return a != b;
      CMP_SGT: return $signed(a) > $signed(b);
      CMP_SGE: return $signed(a) >= $signed(b);
      CMP_LT:  return a < b;
      CMP_LE:  return a <= b;
      CMP_SLT: return $signed(a) < $signed(b);
      CMP_SLE: return $signed(a) <= $signed(b);
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic compare32(logic [3:0] op, logic [31:0] a, logic [31:0] b);
    case (op)
      CMP_EQ:  return a == b;
      CMP_GT:  return a > b;
      CMP_GE:  return a >= b;
      CMP_SET: return (a & b) != '0;
      CMP_NE:  return a != b;
      CMP_SGT: return $signed(a) > $signed(b);
      CMP_SGE: return $signed(a) >= $signed(b);
      CMP_LT:  return a < b;
      CMP_LE:  return a <= b;
      CMP_SLT: return $signed(a) < $signed(b);
      CMP_SLE: return $signed(a) <= $signed(b);
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic compare_condition(insn_t insn, word_t a, word_t b);
    if (insn.class_code == CLASS_JMP) begin
      return compare64(insn.op, a, b);
    end
    return compare32(insn.op, a[31:0], b[31:0]);
  endfunction

  function automatic logic [PRED_BITS-1:0] predicate_update(logic [PRED_BITS-1:0] pred, insn_t insn,
                                                            logic passes, logic condition);
    logic [2:0] number;

    number = compare_predicate(insn);
    case (compare_form(insn))
      FORM_SET: pred[number] = passes & condition;
      FORM_AND: pred[number] = pred[number] & passes & condition;
      default:  pred[number] = pred[number] | (passes & condition);
    endcase
    return pred;
  endfunction

  // ====================================================================
  // Packet access
  // ====================================================================

  function automatic word_t window_load(logic [WINDOW_BITS-1:0] window, word_t address, int length);
    word_t value;
    word_t byte_address;

    value = '0;
    for (int i = 0; i < length; i++) begin
      byte_address = address + word_t'(i);
      if (byte_address < word_t'(WINDOW_BYTES)) begin
        value[8 * i +: 8] = window[8 * int'(byte_address[4:0]) +: 8];
      end
    end
    return value;
  endfunction

  function automatic logic [WINDOW_BITS-1:0] window_store(logic [WINDOW_BITS-1:0] window, word_t address,
                                                          int length, word_t value);
    word_t byte_address;

    for (int i = 0; i < length; i++) begin
      byte_address = address + word_t'(i);
      if (byte_address < word_t'(WINDOW_BYTES)) begin
        window[8 * int'(byte_address[4:0]) +: 8] = value[8 * i +: 8];
      end
    end
    return window;
  endfunction

  // ====================================================================
  // Stages
  // ====================================================================

  function automatic snapshot_t execute_access(snapshot_t snapshot, word_t word);
    insn_t insn;
    logic  passes;
    word_t address;
    word_t value;

    insn   = decode(word);
    passes = guard_passes(snapshot.pred, insn);
    if (!passes) begin
      return snapshot;
    end

    case (insn.class_code)
      CLASS_LDX: begin
        address  = read_reg(snapshot, insn.src) + off_sign_extended(insn);
        value    = window_load(snapshot.window, address, access_length(insn));
        snapshot = write_reg(snapshot, insn.dst, value);
      end
      CLASS_ST: begin
        address         = read_reg(snapshot, insn.dst) + off_sign_extended(insn);
        snapshot.window = window_store(snapshot.window, address, access_length(insn), imm_sign_extended(insn));
      end
      CLASS_STX: begin
        address         = read_reg(snapshot, insn.dst) + off_sign_extended(insn);
        value           = read_reg(snapshot, insn.src);
        snapshot.window = window_store(snapshot.window, address, access_length(insn), value);
      end
      default: ;
    endcase
    return snapshot;
  endfunction

  function automatic snapshot_t execute_alu(snapshot_t snapshot, word_t word);
    insn_t insn;
    logic  passes;
    word_t a;
    word_t b;

    insn   = decode(word);
    passes = guard_passes(snapshot.pred, insn);
    a      = read_reg(snapshot, insn.dst);
    b      = operand_b(snapshot, insn);

    case (insn.class_code)
      CLASS_ALU, CLASS_ALU64: begin
        if (passes && alu_op_defined(insn.op)) begin
          snapshot = write_reg(snapshot, insn.dst, alu_result(insn, a, b));
        end
      end
      CLASS_JMP, CLASS_JMP32: begin
        if (compare_op_defined(insn.op)) begin
          snapshot.pred = predicate_update(snapshot.pred, insn, passes, compare_condition(insn, a, b));
        end
      end
      default: ;
    endcase
    return snapshot;
  endfunction

  function automatic snapshot_t execute_stage(stage_kind_e kind, snapshot_t snapshot, word_t word);
    if (kind == STAGE_ACCESS) begin
      return execute_access(snapshot, word);
    end
    return execute_alu(snapshot, word);
  endfunction

  function automatic stage_kind_e tile_stage_kind(int stage);
    return (stage == 0) ? STAGE_ACCESS : STAGE_ALU;
  endfunction

  function automatic stage_kind_e array_stage_kind(int stage);
    return tile_stage_kind(stage % TILE_STAGES);
  endfunction

  // ====================================================================
  // Tile and array
  // ====================================================================

  function automatic snapshot_t run_tile(snapshot_t snapshot, tile_program_t instructions);
    if (!snapshot.valid) begin
      return snapshot;
    end
    for (int stage = 0; stage < TILE_STAGES; stage++) begin
      snapshot = execute_stage(tile_stage_kind(stage), snapshot, instructions[stage]);
    end
    return snapshot;
  endfunction

  function automatic snapshot_t run_array(snapshot_t snapshot, array_program_t instructions);
    if (!snapshot.valid) begin
      return snapshot;
    end
    for (int stage = 0; stage < STAGES; stage++) begin
      snapshot = execute_stage(array_stage_kind(stage), snapshot, instructions[stage]);
    end
    return snapshot;
  endfunction

  function automatic snapshot_t ingress_snapshot(logic [WINDOW_BITS-1:0] window, logic [15:0] length,
                                                 logic [HANDLE_BITS-1:0] handle);
    snapshot_t snapshot;

    snapshot        = '0;
    snapshot.valid  = 1'b1;
    snapshot.handle = handle;
    snapshot.window = window;
    snapshot        = write_reg(snapshot, 4'd1, {48'd0, length});
    return snapshot;
  endfunction

  function automatic logic [2:0] verdict_of(word_t r0);
    if (r0 <= word_t'(VERDICT_REDIRECT)) begin
      return r0[2:0];
    end
    return VERDICT_ABORTED;
  endfunction

  function automatic logic [7:0] redirect_of(snapshot_t snapshot);
    word_t r1;

    r1 = read_reg(snapshot, 4'd1);
    return r1[7:0];
  endfunction

  function automatic egress_t egress_of(snapshot_t snapshot);
    egress_t result;

    result.handle   = snapshot.handle;
    result.window   = snapshot.window;
    result.verdict  = verdict_of(read_reg(snapshot, 4'd0));
    result.redirect = redirect_of(snapshot);
    return result;
  endfunction

  function automatic egress_t run_packet(logic [WINDOW_BITS-1:0] window, logic [15:0] length,
                                         logic [HANDLE_BITS-1:0] handle, array_program_t instructions);
    return egress_of(run_array(ingress_snapshot(window, length, handle), instructions));
  endfunction

  // ====================================================================
  // Instruction encoders
  // ====================================================================

  function automatic word_t make_word(logic [2:0] class_code, logic [3:0] op, logic source, logic [3:0] dst,
                                      logic [3:0] src, logic [10:0] off, logic [31:0] imm);
    insn_t insn;

    insn            = '0;
    insn.class_code = class_code;
    insn.op         = op;
    insn.source     = source;
    insn.dst        = dst;
    insn.src        = src;
    insn.off        = off;
    insn.imm        = imm;
    return word_t'(insn);
  endfunction

  function automatic word_t with_guard(word_t word, logic [2:0] gpred, logic gpol);
    insn_t insn;

    insn       = decode(word);
    insn.guard = 1'b1;
    insn.gpred = gpred;
    insn.gpol  = gpol;
    return word_t'(insn);
  endfunction

  function automatic word_t alu_imm(logic [2:0] class_code, logic [3:0] op, logic [3:0] dst, logic [31:0] imm);
    return make_word(class_code, op, 1'b0, dst, 4'd0, 11'd0, imm);
  endfunction

  function automatic word_t alu_reg(logic [2:0] class_code, logic [3:0] op, logic [3:0] dst, logic [3:0] src);
    return make_word(class_code, op, 1'b1, dst, src, 11'd0, 32'd0);
  endfunction

  function automatic word_t byte_swap_word(logic [3:0] dst, logic to_big_endian, logic [31:0] width);
    return make_word(CLASS_ALU64, ALU_END, to_big_endian, dst, 4'd0, 11'd0, width);
  endfunction

  function automatic word_t compare_imm(logic [2:0] class_code, logic [3:0] op, logic [3:0] dst, logic [31:0] imm,
                                        logic [2:0] pred_number, logic [1:0] form);
    return make_word(class_code, op, 1'b0, dst, 4'd0, {6'd0, form, pred_number}, imm);
  endfunction

  function automatic word_t compare_reg(logic [2:0] class_code, logic [3:0] op, logic [3:0] dst, logic [3:0] src,
                                        logic [2:0] pred_number, logic [1:0] form);
    return make_word(class_code, op, 1'b1, dst, src, {6'd0, form, pred_number}, 32'd0);
  endfunction

  function automatic logic [3:0] length_op(int length);
    logic [2:0] code;

    code = 3'(length - 1);
    return {code, 1'b0};
  endfunction

  function automatic word_t load_word(int length, logic [3:0] dst, logic [3:0] base, logic [10:0] off);
    return make_word(CLASS_LDX, length_op(length), 1'b0, dst, base, off, 32'd0);
  endfunction

  function automatic word_t store_imm_word(int length, logic [3:0] base, logic [10:0] off, logic [31:0] imm);
    return make_word(CLASS_ST, length_op(length), 1'b0, base, 4'd0, off, imm);
  endfunction

  function automatic word_t store_reg_word(int length, logic [3:0] base, logic [3:0] data, logic [10:0] off);
    return make_word(CLASS_STX, length_op(length), 1'b0, base, data, off, 32'd0);
  endfunction

endpackage
