// Reset synchronizers and equal-depth reset pipelines to the top and to every tile.
module pia_reset_sync (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        core_reset_n,
  output logic        core_early_reset_n,   // core_reset_n one cycle ahead
  output logic [15:0] tile_core_reset_n,
  output logic        ring_reset_n,
  output logic [15:0] tile_ring_reset_n
);

  // Channel of tile k in bits 2k+1:2k: 0 west rows 2-3, 1 west rows 0-1, 2 east rows 2-3, 3 east rows 0-1.
  localparam logic [31:0] TILE_GROUP = 32'h5500afff;

  // CORE RESET
  logic core_synced_n;

  pia_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_synced_n)
  );

  // Both stages are kept apart for each channel and tile, so that each copy can stand next to its tiles.
  logic [3:0]  core_group_n;
  logic [15:0] core_tile_n;
  logic        core_top_stage_n;
  logic        core_top_n;

  for (genvar group = 0; group < 4; group++) begin : g_core_group
    (* keep *)
    always_ff @(posedge core_clk) begin
      core_group_n[group] <= core_synced_n;
    end
  end

  for (genvar tile = 0; tile < 16; tile++) begin : g_core_tile
    (* keep *)
    always_ff @(posedge core_clk) begin
      core_tile_n[tile] <= core_group_n[TILE_GROUP[2*tile +: 2]];
    end
  end

  always_ff @(posedge core_clk) begin
    core_top_stage_n <= core_synced_n;
    core_top_n       <= core_top_stage_n;
  end

  assign tile_core_reset_n  = core_tile_n;
  assign core_reset_n       = core_top_n;
  assign core_early_reset_n = core_top_stage_n;

  // RING RESET
  logic ring_synced_n;

  pia_sync #(
    .WIDTH (1)
  ) u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_synced_n)
  );

  logic [15:0] ring_tile_n;
  logic        ring_top_n;

  for (genvar tile = 0; tile < 16; tile++) begin : g_ring_tile
    (* keep *)
    always_ff @(posedge ring_clk) begin
      ring_tile_n[tile] <= ring_synced_n;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_top_n <= ring_synced_n;
  end

  assign tile_ring_reset_n = ring_tile_n;
  assign ring_reset_n      = ring_top_n;

endmodule
