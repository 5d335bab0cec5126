// ======================================================================
// apb_slave.sv: register map, split writes and status
// ======================================================================

module apb_slave
  import bpf_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        main_rst_n,
  input  logic        scan_en,

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Main domain requests
  output logic        request_start,
  output logic        request_finish,
  output logic        request_write,
  output logic [5:0]  request_word,
  output logic [63:0] request_data,
  input  logic        handshake_idle,
  input  logic        response_ready,
  input  logic        response_error,
  input  logic [63:0] response_data,
  input  logic        held_write,
  input  logic [2:0]  held_index
);

  logic        main_reset;
  logic        busy;
  logic        accept;
  logic        resolve;
  logic        retire;
  logic        read_done;

  // Decode
  logic        aligned;
  logic        is_status;
  logic        is_insn;
  logic        is_counter;
  logic        high;
  logic [5:0]  word;
  logic [2:0]  verdict;

  // Local outcome
  logic        remote;
  logic        local_error;
  logic [31:0] local_data;
  logic        stage_low;
  logic        clear_staged;
  logic        unfreeze;
  logic        clear_seen;

  // Held words and status
  logic        staged;
  logic [5:0]  staged_word;
  logic [31:0] staged_data;
  logic        frozen;
  logic [2:0]  frozen_verdict;
  logic [31:0] frozen_data;
  logic        reset_seen;
  logic [31:0] status;
  logic        staged_clk;
  logic        frozen_clk;
  logic        rdata_clk;

  assign main_reset = !main_rst_n;

  // ====================================================================
  // Decode
  // ====================================================================

  // Bits 8:3 name one 64-bit word in both the instruction and the counter
  // range, so they serve as the address of the staged and frozen words.
  assign aligned    = apb_addr[1:0] == 2'b00;
  assign is_status  = apb_addr == ADDR_STATUS;
  assign is_insn    = apb_addr[11:8] == 4'h0 && {1'b0, apb_addr[7:3]} < 6'(STAGES);
  assign is_counter = apb_addr[11:7] == ADDR_COUNTERS[11:7] && apb_addr[6:3] < 4'(VERDICTS);
  assign high       = apb_addr[2];
  assign word       = apb_addr[8:3];
  assign verdict    = apb_addr[5:3];

  assign status = {16'h0, 8'(STAGES), 2'b00, 2'(ALU_STAGES), 2'b00, reset_seen, main_reset};

  always_comb begin
    remote       = 1'b0;
    local_error  = 1'b1;
    local_data   = '0;
    stage_low    = 1'b0;
    clear_staged = 1'b0;
    unfreeze     = 1'b0;
    clear_seen   = 1'b0;

    if (is_status) begin
      local_error = 1'b0;
      if (apb_write) begin
        clear_seen = apb_wdata[1];
      end else begin
        local_data = status;
      end
    end else if (aligned && (is_insn || is_counter)) begin
      if (apb_write && !high) begin
        local_error = 1'b0;
        stage_low   = 1'b1;
      end else if (apb_write) begin
        clear_staged = 1'b1;
        remote       = staged && staged_word == word && !main_reset;
      end else if (is_counter && !high) begin
        unfreeze = 1'b1;
        remote   = !main_reset;
      end else if (is_counter && frozen && frozen_verdict == verdict) begin
        local_error = 1'b0;
        local_data  = frozen_data;
      end
    end
  end

  // ====================================================================
  // Transfer
  // ====================================================================

  // A transfer is taken in its setup phase, or in its access phase when
  // the slave left reset after the setup phase. The response is held until
  // an access phase takes it.
  assign accept  = apb_sel && !busy && !apb_ready;
  assign resolve = busy && (main_reset || response_ready);
  assign retire  = apb_ready && (apb_enable || !apb_sel);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
    end else if (accept) begin
      busy       <= remote;
      apb_ready  <= !remote;
      apb_slverr <= !remote && local_error;
    end else if (resolve) begin
      busy       <= 1'b0;
      apb_ready  <= 1'b1;
      apb_slverr <= main_reset || response_error;
    end else if (retire) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
    end
  end

  // Read data, zero but for a read that completes without error
  assign read_done = resolve && !main_reset && !held_write && !response_error;

  clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (accept | resolve | retire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      apb_rdata <= '0;
    end else if (accept) begin
      apb_rdata <= local_data;
    end else if (read_done) begin
      apb_rdata <= response_data[31:0];
    end else begin
      apb_rdata <= '0;
    end
  end

  // ====================================================================
  // Main domain requests
  // ====================================================================

  // The bus holds address and data until the transfer ends, and the
  // request fields are taken from it when the handshake is free.
  assign request_start  = busy && handshake_idle && !main_reset;
  assign request_finish = busy && response_ready;
  assign request_write  = apb_write;
  assign request_word   = word;
  assign request_data   = {apb_wdata, staged_data};

  // ====================================================================
  // Staged low word
  // ====================================================================

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (accept && stage_low) begin
      staged <= 1'b1;
    end else if (accept && clear_staged) begin
      staged <= 1'b0;
    end
  end

  clock_gate u_staged_gate (
    .clk         (pclk),
    .enable      (accept & stage_low),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_word <= word;
    staged_data <= apb_wdata;
  end

  // ====================================================================
  // Frozen high word
  // ====================================================================

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else if (accept && unfreeze) begin
      frozen <= 1'b0;
    end else if (read_done) begin
      frozen <= 1'b1;
    end
  end

  clock_gate u_frozen_gate (
    .clk         (pclk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (frozen_clk)
  );

  always_ff @(posedge frozen_clk) begin
    frozen_verdict <= held_index;
    frozen_data    <= response_data[63:32];
  end

  // ====================================================================
  // Status
  // ====================================================================

  always_ff @(posedge pclk) begin
    if (!rst_n || main_reset) begin
      reset_seen <= 1'b1;
    end else if (accept && clear_seen) begin
      reset_seen <= 1'b0;
    end
  end

endmodule
