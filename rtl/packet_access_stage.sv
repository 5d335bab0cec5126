// ======================================================================
// packet_access_stage.sv: window load and store stage
// ======================================================================

module packet_access_stage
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

  output logic                   out_valid,
  output logic [HANDLE_BITS-1:0] out_handle,
  output logic [WINDOW_BITS-1:0] out_window,
  output logic [PRED_BITS-1:0]   out_pred,
  output logic [REGS_BITS-1:0]   out_regs,
  output logic [63:0]            out_result,
  output logic [REGS-1:0]        out_result_write
);

  function automatic logic [63:0] read_register(input logic [REGS_BITS-1:0] regs,
                                                input logic [3:0]           index);
    read_register = '0;
    for (int r = 0; r < REGS; r++) begin
      if (index == 4'(r)) begin
        read_register = regs[64*r +: 64];
      end
    end
  endfunction

  function automatic logic [63:0] select_register(input logic [REGS_BITS-1:0] regs,
                                                  input logic [REGS-1:0]      choice);
    select_register = '0;
    for (int r = 0; r < REGS; r++) begin
      select_register = select_register | ({64{choice[r]}} & regs[64*r +: 64]);
    end
  endfunction

  // Base register of a load or store, one-hot, zero for any other class
  function automatic logic [REGS-1:0] base_choice(input logic [2:0] opclass,
                                                  input logic [3:0] dst_field,
                                                  input logic [3:0] src_field);
    logic [3:0] index;
    logic       access;

    index  = (opclass == CLASS_LDX) ? src_field : dst_field;
    access = (opclass == CLASS_LDX) | (opclass == CLASS_ST) | (opclass == CLASS_STX);

    for (int r = 0; r < REGS; r++) begin
      base_choice[r] = access & (index == 4'(r));
    end
  endfunction

  // ----------------------------------------------------------------------
  // Instruction word
  // ----------------------------------------------------------------------

  // The base select is decoded on its way into the bank, so that the
  // address rank starts from a one-hot flop and not from the word.
  logic [63:0]     word;
  logic [REGS-1:0] base_select;

  instruction_register #(
    .WIDTH (64 + REGS)
  ) u_instruction (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cfg_we),
    .data    ({base_choice(cfg_wdata[2:0], cfg_wdata[11:8], cfg_wdata[15:12]), cfg_wdata}),
    .word    ({base_select, word})
  );

  logic [2:0]  instruction_class;
  logic [2:0]  last_byte;
  logic [3:0]  dst;
  logic [3:0]  src;
  logic [10:0] offset;
  logic [2:0]  guard_index;
  logic        guard_polarity;
  logic        guarded;
  logic [31:0] imm;

  assign instruction_class = word[2:0];
  assign last_byte         = word[7:5];
  assign dst               = word[11:8];
  assign src               = word[15:12];
  assign offset            = word[26:16];
  assign guard_index       = word[29:27];
  assign guard_polarity    = word[30];
  assign guarded           = word[31];
  assign imm               = word[63:32];

  logic            is_load;
  logic            is_store;
  logic [7:0]      used_bytes;
  logic [REGS-1:0] dst_select;

  assign is_load    = instruction_class == CLASS_LDX;
  assign is_store   = (instruction_class == CLASS_ST) | (instruction_class == CLASS_STX);
  assign used_bytes = 8'hff >> (3'd7 - last_byte);

  for (genvar r = 0; r < REGS; r++) begin : g_dst_select
    assign dst_select[r] = dst == 4'(r);
  end

  // ----------------------------------------------------------------------
  // Operand rank
  // ----------------------------------------------------------------------

  logic                   operand_clk;
  logic                   operand_valid;
  logic [HANDLE_BITS-1:0] operand_handle;
  logic [WINDOW_BITS-1:0] operand_window;
  logic [PRED_BITS-1:0]   operand_pred;
  logic [REGS_BITS-1:0]   operand_regs;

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
    operand_handle <= in_handle;
    operand_window <= in_window;
    operand_pred   <= in_pred;
    operand_regs   <= in_regs;
  end

  // Base, store data and guard
  logic [63:0] base;
  logic [63:0] store_data;
  logic        guard_pass;

  assign base       = select_register(operand_regs, base_select);
  assign store_data = (instruction_class == CLASS_STX) ? read_register(operand_regs, src)
                                                       : {{32{imm[31]}}, imm};
  assign guard_pass = ~guarded | (operand_pred[guard_index] == guard_polarity);

  // Address and window reach
  logic [63:0] offset_wide;
  logic [5:0]  start;
  logic [63:6] half_sum;
  logic [62:5] both_set;
  logic [62:5] either_set;
  logic        upper_zero;
  logic        upper_ones;

  assign offset_wide = {{53{offset[10]}}, offset};
  assign start       = base[5:0] + offset_wide[5:0];
  assign half_sum    = base[63:6] ^ offset_wide[63:6];
  assign both_set    = base[62:5] & offset_wide[62:5];
  assign either_set  = base[62:5] | offset_wide[62:5];

  // Bits 63:6 of the sum are tested without the 64-bit carry. They are all
  // zero (all one) when bit 5 is zero (one) and each half-sum bit equals
  // the carry that a zero (one) in the bit below passes on. Bit 5 and the
  // start are joined in the next rank to keep the short adder off this path.
  assign upper_zero = half_sum == either_set;
  assign upper_ones = &(half_sum ^ both_set);

  // ----------------------------------------------------------------------
  // Address rank
  // ----------------------------------------------------------------------

  logic                   address_clk;
  logic                   address_valid;
  logic [HANDLE_BITS-1:0] address_handle;
  logic [WINDOW_BITS-1:0] address_window;
  logic [PRED_BITS-1:0]   address_pred;
  logic [REGS_BITS-1:0]   address_regs;
  logic [5:0]             address_start;
  logic                   address_upper_zero;
  logic                   address_upper_ones;
  logic [63:0]            address_store_data;
  logic                   address_load;
  logic                   address_store;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= operand_valid;
    end
  end

  always_ff @(posedge address_clk) begin
    address_handle     <= operand_handle;
    address_window     <= operand_window;
    address_pred       <= operand_pred;
    address_regs       <= operand_regs;
    address_start      <= start;
    address_upper_zero <= upper_zero;
    address_upper_ones <= upper_ones;
    address_store_data <= store_data;
    address_load       <= guard_pass & is_load;
    address_store      <= guard_pass & is_store;
  end

  // Only a start from -8 to 31 can put a byte of the access into the
  // window, and bits 5:0 then hold it as a signed byte position.
  logic near_window;

  assign near_window = (~address_start[5] & address_upper_zero)
                     | ((&address_start[5:3]) & address_upper_ones);

  // Load funnel
  logic [2*WINDOW_BITS-1:0] window_twice;
  logic [63:0]              window_rotated;
  logic [63:0]              load_data;

  assign window_twice   = {address_window, address_window};
  assign window_rotated = 64'(window_twice >> {address_start[4:0], 3'b000});

  for (genvar i = 0; i < 8; i++) begin : g_load_byte
    logic taken;

    assign taken = near_window & (address_start + 6'(i) < 6'd32) & used_bytes[i];

    assign load_data[8*i +: 8] = taken ? window_rotated[8*i +: 8] : 8'h00;
  end

  // Store merge
  logic [5:0]             store_shift;
  logic [63:0]            store_rotated;
  logic [WINDOW_BITS-1:0] merged_window;

  assign store_shift   = {address_start[2:0], 3'b000};
  assign store_rotated = (address_store_data << store_shift) | (address_store_data >> (7'd64 - 7'(store_shift)));

  for (genvar j = 0; j < WINDOW_BYTES; j++) begin : g_store_byte
    logic [5:0] byte_index;
    logic       written;

    assign byte_index = 6'(j) - address_start;
    assign written    = address_store & near_window & (byte_index[5:3] == 3'b000) & used_bytes[byte_index[2:0]];

    assign merged_window[8*j +: 8] = written ? store_rotated[8*(j%8) +: 8] : address_window[8*j +: 8];
  end

  // ----------------------------------------------------------------------
  // Access rank
  // ----------------------------------------------------------------------

  logic                   access_clk;
  logic                   access_valid;
  logic [HANDLE_BITS-1:0] access_handle;
  logic [WINDOW_BITS-1:0] access_window;
  logic [PRED_BITS-1:0]   access_pred;
  logic [REGS_BITS-1:0]   access_regs;
  logic [63:0]            access_load_data;
  logic [REGS-1:0]        access_write;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (address_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= address_valid;
    end
  end

  always_ff @(posedge access_clk) begin
    access_handle    <= address_handle;
    access_window    <= merged_window;
    access_pred      <= address_pred;
    access_regs      <= address_regs;
    access_load_data <= load_data;
    access_write     <= {REGS{address_load}} & dst_select;
  end

  // Outputs
  assign out_valid        = access_valid;
  assign out_handle       = access_handle;
  assign out_window       = access_window;
  assign out_pred         = access_pred;
  assign out_regs         = access_regs;
  assign out_result       = access_load_data;
  assign out_result_write = access_write;

endmodule
