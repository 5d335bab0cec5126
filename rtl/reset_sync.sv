// ======================================================================
// reset_sync.sv: reset synchronizers and the main reset pipeline
// ======================================================================

module reset_sync
  import bpf_pkg::*;
(
  input  logic               clk,
  input  logic               pclk,
  input  logic               rst_n,
  input  logic               presetn,

  // Main domain
  output logic               main_sync_n,
  output logic [TILES/2-1:0] column_rst_n,
  output logic               core_rst_n,
  output logic               apb_clk_rst_n,

  // APB domain
  output logic               apb_rst_n,
  output logic               main_pclk_rst_n
);

  localparam int COLUMNS       = TILES / 2;
  localparam int RETURN_STAGES = 2;

  logic [RETURN_STAGES-1:0] return_rst_n;

  // Main reset in clk
  sync_2ff u_main_clk (
    .clk (clk),
    .d   (rst_n),
    .q   (main_sync_n)
  );

  // Out along the spine, one stage a column
  always_ff @(posedge clk) begin
    column_rst_n <= {column_rst_n[COLUMNS-2:0], main_sync_n};
  end

  // The way back from the right end is as long as the way out, so it is
  // registered twice. Its last stage releases the ingress after every tile.
  always_ff @(posedge clk) begin
    return_rst_n <= {return_rst_n[RETURN_STAGES-2:0], column_rst_n[COLUMNS-1]};
  end

  assign core_rst_n = return_rst_n[RETURN_STAGES-1];

  // APB reset in clk
  sync_2ff u_apb_clk (
    .clk (clk),
    .d   (presetn),
    .q   (apb_clk_rst_n)
  );

  // Both resets in pclk
  sync_2ff u_apb_pclk (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n)
  );

  sync_2ff u_main_pclk (
    .clk (pclk),
    .d   (rst_n),
    .q   (main_pclk_rst_n)
  );

endmodule
