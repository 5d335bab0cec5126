// ======================================================================
// cfg_distribute.sv: instruction word and strobes along the spine
// ======================================================================

module cfg_distribute
  import bpf_pkg::*;
(
  input  logic                                 clk,
  input  logic [TILES/2-1:0]                   column_rst_n,
  input  logic                                 scan_en,

  // Commit
  input  logic                                 commit,
  input  logic [4:0]                           commit_stage,
  input  logic [63:0]                          commit_data,

  // Tiles
  output logic [TILES/2-1:0][63:0]             column_wdata,
  output logic [TILES-1:0][TILE_STAGES-1:0]    tile_we
);

  localparam int COLUMNS = TILES / 2;
  localparam int ROWS    = 2;
  localparam int PAIR    = ROWS * TILE_STAGES;

  // Strobes of column j, row r and stage k sit at bit (j * ROWS + r) * TILE_STAGES + k.
  logic [COLUMNS*PAIR-1:0] decoded;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_decode_column
    for (genvar r = 0; r < ROWS; r++) begin : g_decode_row
      for (genvar k = 0; k < TILE_STAGES; k++) begin : g_decode_stage
        localparam int TILE  = (r == 0) ? j : TILES - 1 - j;
        localparam int STAGE = TILE * TILE_STAGES + k;

        assign decoded[(j * ROWS + r) * TILE_STAGES + k] = commit && commit_stage == 5'(STAGE);
      end
    end
  end

  // Rank c sits at column c and holds the strobes of columns c and beyond.
  // Rank 0 has no word register of its own, because the handshake's data
  // register holds the word still from capture to the end of the transfer.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_rank
    localparam int WIDTH = (COLUMNS - c) * PAIR;

    logic [WIDTH-1:0] strobe;
    logic [63:0]      wdata;

    if (c == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (!column_rst_n[0]) begin
          strobe <= '0;
        end else begin
          strobe <= decoded;
        end
      end

      assign wdata = commit_data;
    end else begin : g_next
      logic [WIDTH-1:0] passed;
      logic             gated_clk;

      assign passed = g_rank[c-1].strobe[WIDTH+PAIR-1:PAIR];

      always_ff @(posedge clk) begin
        if (!column_rst_n[c]) begin
          strobe <= '0;
        end else begin
          strobe <= passed;
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (|passed),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        wdata <= g_rank[c-1].wdata;
      end
    end

    // Column c feeds its two tiles
    assign column_wdata[c]        = wdata;
    assign tile_we[c]             = strobe[0 +: TILE_STAGES];
    assign tile_we[TILES - 1 - c] = strobe[TILE_STAGES +: TILE_STAGES];
  end

endmodule
