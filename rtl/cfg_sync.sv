// ======================================================================
// cfg_sync.sv: request and acknowledge handshake between the clocks
// ======================================================================

module cfg_sync (
  // APB domain
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        main_pclk_rst_n,
  input  logic        request_start,
  input  logic        request_finish,
  input  logic        request_write,
  input  logic [5:0]  request_word,
  input  logic [63:0] request_data,
  output logic        handshake_idle,
  output logic        response_ready,
  output logic        response_error,
  output logic [63:0] response_data,
  output logic        held_write,
  output logic [2:0]  held_index,

  // Main domain
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_clk_rst_n,
  input  logic        main_sync_n,
  input  logic        drained,
  input  logic        scan_en,
  output logic        insn_commit,
  output logic [4:0]  insn_stage,
  output logic        counter_write,
  output logic [2:0]  counter_index,
  output logic [63:0] word_data,
  input  logic [63:0] counter_value
);

  // APB half
  logic        pclk_rst_n;
  logic        req;
  logic        ack_sync;
  logic        held_clk;
  logic [5:0]  held_word;
  logic [63:0] held_data;

  // Main half
  logic        clk_rst_n;
  logic        req_sync;
  logic        capture;
  logic        pending;
  logic        ack;
  logic        error;
  logic        write;
  logic [5:0]  word;
  logic        insn;
  logic        accepted;
  logic        read_apply;
  logic        request_clk;
  logic        data_clk;
  logic [63:0] data;

  // ====================================================================
  // APB half
  // ====================================================================

  assign pclk_rst_n = apb_rst_n & main_pclk_rst_n;

  // Request flag
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      req <= 1'b0;
    end else if (request_start) begin
      req <= 1'b1;
    end else if (request_finish) begin
      req <= 1'b0;
    end
  end

  // Request fields, steady while the request is open
  clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= request_write;
    held_word  <= request_word;
    held_data  <= request_data;
  end

  // Acknowledge
  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign handshake_idle = !req && !ack_sync;
  assign response_ready = req && ack_sync;
  assign response_error = error;
  assign response_data  = data;
  assign held_index     = held_word[2:0];

  // ====================================================================
  // Main half
  // ====================================================================

  assign clk_rst_n = core_rst_n & apb_clk_rst_n;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Capture a new request, apply it at the next edge, then acknowledge.
  // Capture is held off in reset, because the reset clears ack while
  // req_sync can still be high, and a capture would then load held_data
  // over a count that the APB half has yet to take.
  assign capture = req_sync && !ack && !pending && clk_rst_n;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      pending <= 1'b0;
      ack     <= 1'b0;
    end else begin
      pending <= capture;
      if (pending) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= held_write;
    word  <= held_word;
  end

  // Only instruction writes are ever sent for the instruction words, and
  // they need a drained array. main_sync_n drops several edges before the
  // tiles enter reset, so a late commit is refused rather than lost.
  assign insn     = !word[5];
  assign accepted = main_sync_n && (drained || !insn);

  assign insn_commit   = pending && insn && accepted;
  assign counter_write = pending && !insn && write && accepted;
  assign read_apply    = pending && !insn && !write && accepted;

  always_ff @(posedge clk) begin
    if (pending) begin
      error <= !accepted;
    end
  end

  // The data word carries the request in and the counter value out, and
  // holds still from capture to the end of the handshake.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture | read_apply),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (capture) begin
      data <= held_data;
    end else begin
      data <= counter_value;
    end
  end

  assign insn_stage    = word[4:0];
  assign counter_index = word[2:0];
  assign word_data     = data;

endmodule
