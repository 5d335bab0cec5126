// ======================================================================
// bpf_array.sv: eight filter tiles with ports, counters and APB
// ======================================================================

module bpf_array
  import bpf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Ingress
  input  logic                         in_valid,
  input  logic [15:0]                  in_length,
  input  logic [HANDLE_BITS-1:0]       in_handle,
  input  logic [WINDOW_BITS-1:0]       in_window,

  // Egress
  output logic                         out_valid,
  output logic [HANDLE_BITS-1:0]       out_handle,
  output logic [WINDOW_BITS-1:0]       out_window,
  output logic [2:0]                   out_verdict,
  output logic [7:0]                   out_redirect,

  // APB
  input  logic                         pclk,
  input  logic                         presetn,
  input  logic                         apb_sel,
  input  logic                         apb_enable,
  input  logic                         apb_write,
  input  logic [11:0]                  apb_addr,
  input  logic [31:0]                  apb_wdata,
  output logic [31:0]                  apb_rdata,
  output logic                         apb_ready,
  output logic                         apb_slverr,

  // Scan
  input  logic                         scan_en,
  input  logic [ARRAY_SCAN_CHAINS-1:0] scan_in,
  output logic [ARRAY_SCAN_CHAINS-1:0] scan_out
);

  localparam int COLUMNS = TILES / 2;

  // Tiles 0 to 3 run left to right along the bottom row and tiles 4 to 7
  // right to left along the top row, so a column holds tiles t and 7 - t.
  function automatic int column_of(int tile);
    return (tile < COLUMNS) ? tile : TILES - 1 - tile;
  endfunction

  // Resets
  logic                                main_sync_n;
  logic [COLUMNS-1:0]                  column_rst_n;
  logic                                core_rst_n;
  logic                                apb_clk_rst_n;
  logic                                apb_rst_n;
  logic                                main_pclk_rst_n;

  // Snapshot chain
  logic [TILES-1:0]                    tile_in_valid;
  logic [TILES-1:0][HANDLE_BITS-1:0]   tile_in_handle;
  logic [TILES-1:0][WINDOW_BITS-1:0]   tile_in_window;
  logic [TILES-1:0][PRED_BITS-1:0]     tile_in_pred;
  logic [TILES-1:0][REGS_BITS-1:0]     tile_in_regs;
  logic [TILES-1:0]                    tile_out_valid;
  logic [TILES-1:0][HANDLE_BITS-1:0]   tile_out_handle;
  logic [TILES-1:0][WINDOW_BITS-1:0]   tile_out_window;
  logic [TILES-1:0][PRED_BITS-1:0]     tile_out_pred;
  logic [TILES-1:0][REGS_BITS-1:0]     tile_out_regs;

  // Ingress snapshot
  logic                                first_valid;
  logic [HANDLE_BITS-1:0]              first_handle;
  logic [WINDOW_BITS-1:0]              first_window;
  logic [PRED_BITS-1:0]                first_pred;
  logic [REGS_BITS-1:0]                first_regs;

  // Row crossing snapshot
  logic                                cross_valid;
  logic [HANDLE_BITS-1:0]              cross_handle;
  logic [WINDOW_BITS-1:0]              cross_window;
  logic [PRED_BITS-1:0]                cross_pred;
  logic [REGS_BITS-1:0]                cross_regs;

  // Configuration
  logic                                drained;
  logic                                insn_commit;
  logic [4:0]                          insn_stage;
  logic                                counter_write;
  logic [2:0]                          counter_index;
  logic [63:0]                         word_data;
  logic [63:0]                         counter_value;
  logic [COLUMNS-1:0][63:0]            column_wdata;
  logic [TILES-1:0][TILE_STAGES-1:0]   tile_we;

  // APB handshake
  logic                                request_start;
  logic                                request_finish;
  logic                                request_write;
  logic [5:0]                          request_word;
  logic [63:0]                         request_data;
  logic                                handshake_idle;
  logic                                response_ready;
  logic                                response_error;
  logic [63:0]                         response_data;
  logic                                held_write;
  logic [2:0]                          held_index;

  // ====================================================================
  // Resets
  // ====================================================================

  reset_sync u_reset_sync (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .main_sync_n     (main_sync_n),
    .column_rst_n    (column_rst_n),
    .core_rst_n      (core_rst_n),
    .apb_clk_rst_n   (apb_clk_rst_n),
    .apb_rst_n       (apb_rst_n),
    .main_pclk_rst_n (main_pclk_rst_n)
  );

  // ====================================================================
  // Packet path
  // ====================================================================

  ingress_port u_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_length  (in_length),
    .in_handle  (in_handle),
    .in_window  (in_window),
    .out_valid  (first_valid),
    .out_handle (first_handle),
    .out_window (first_window),
    .out_pred   (first_pred),
    .out_regs   (first_regs)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int COLUMN = column_of(t);

    // Chain input
    if (t == 0) begin : g_from_ingress
      assign tile_in_valid[t]  = first_valid;
      assign tile_in_handle[t] = first_handle;
      assign tile_in_window[t] = first_window;
      assign tile_in_pred[t]   = first_pred;
      assign tile_in_regs[t]   = first_regs;
    end else if (t == COLUMNS) begin : g_from_crossing
      assign tile_in_valid[t]  = cross_valid;
      assign tile_in_handle[t] = cross_handle;
      assign tile_in_window[t] = cross_window;
      assign tile_in_pred[t]   = cross_pred;
      assign tile_in_regs[t]   = cross_regs;
    end else begin : g_from_tile
      assign tile_in_valid[t]  = tile_out_valid[t-1];
      assign tile_in_handle[t] = tile_out_handle[t-1];
      assign tile_in_window[t] = tile_out_window[t-1];
      assign tile_in_pred[t]   = tile_out_pred[t-1];
      assign tile_in_regs[t]   = tile_out_regs[t-1];
    end

    bpf_tile u_tile (
      .clk        (clk),
      .rst_n      (column_rst_n[COLUMN]),
      .in_valid   (tile_in_valid[t]),
      .in_handle  (tile_in_handle[t]),
      .in_window  (tile_in_window[t]),
      .in_pred    (tile_in_pred[t]),
      .in_regs    (tile_in_regs[t]),
      .out_valid  (tile_out_valid[t]),
      .out_handle (tile_out_handle[t]),
      .out_window (tile_out_window[t]),
      .out_pred   (tile_out_pred[t]),
      .out_regs   (tile_out_regs[t]),
      .cfg_wdata  (column_wdata[COLUMN]),
      .cfg_we     (tile_we[t]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out   ()
    );
  end

  row_crossing u_row_crossing (
    .clk        (clk),
    .rst_n      (column_rst_n[COLUMNS-1]),
    .scan_en    (scan_en),
    .in_valid   (tile_out_valid[COLUMNS-1]),
    .in_handle  (tile_out_handle[COLUMNS-1]),
    .in_window  (tile_out_window[COLUMNS-1]),
    .in_pred    (tile_out_pred[COLUMNS-1]),
    .in_regs    (tile_out_regs[COLUMNS-1]),
    .out_valid  (cross_valid),
    .out_handle (cross_handle),
    .out_window (cross_window),
    .out_pred   (cross_pred),
    .out_regs   (cross_regs)
  );

  egress_port u_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (tile_out_valid[TILES-1]),
    .in_handle    (tile_out_handle[TILES-1]),
    .in_window    (tile_out_window[TILES-1]),
    .in_r0        (tile_out_regs[TILES-1][63:0]),
    .in_r1_low    (tile_out_regs[TILES-1][71:64]),
    .out_valid    (out_valid),
    .out_handle   (out_handle),
    .out_window   (out_window),
    .out_verdict  (out_verdict),
    .out_redirect (out_redirect)
  );

  // ====================================================================
  // Counters and drain
  // ====================================================================

  verdict_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .count_valid   (out_valid),
    .count_verdict (out_verdict),
    .write         (counter_write),
    .index         (counter_index),
    .write_data    (word_data),
    .read_data     (counter_value)
  );

  drain_monitor u_drain (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (in_valid),
    .drained  (drained)
  );

  // ====================================================================
  // Configuration
  // ====================================================================

  apb_slave u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .main_rst_n     (main_pclk_rst_n),
    .scan_en        (scan_en),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .request_start  (request_start),
    .request_finish (request_finish),
    .request_write  (request_write),
    .request_word   (request_word),
    .request_data   (request_data),
    .handshake_idle (handshake_idle),
    .response_ready (response_ready),
    .response_error (response_error),
    .response_data  (response_data),
    .held_write     (held_write),
    .held_index     (held_index)
  );

  cfg_sync u_cfg_sync (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .main_pclk_rst_n (main_pclk_rst_n),
    .request_start   (request_start),
    .request_finish  (request_finish),
    .request_write   (request_write),
    .request_word    (request_word),
    .request_data    (request_data),
    .handshake_idle  (handshake_idle),
    .response_ready  (response_ready),
    .response_error  (response_error),
    .response_data   (response_data),
    .held_write      (held_write),
    .held_index      (held_index),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .apb_clk_rst_n   (apb_clk_rst_n),
    .main_sync_n     (main_sync_n),
    .drained         (drained),
    .scan_en         (scan_en),
    .insn_commit     (insn_commit),
    .insn_stage      (insn_stage),
    .counter_write   (counter_write),
    .counter_index   (counter_index),
    .word_data       (word_data),
    .counter_value   (counter_value)
  );

  cfg_distribute u_cfg_distribute (
    .clk          (clk),
    .column_rst_n (column_rst_n),
    .scan_en      (scan_en),
    .commit       (insn_commit),
    .commit_stage (insn_stage),
    .commit_data  (word_data),
    .column_wdata (column_wdata),
    .tile_we      (tile_we)
  );

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
