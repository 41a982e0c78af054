// Load broadcast from the sequencer to the sixteen tiles, one register stage in each tile channel.
module pia_load_bus (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // FROM THE SEQUENCER
  input  logic              load_valid,
  input  logic [3:0]        load_tile,
  input  logic [3:0]        load_entry,
  input  logic              load_atom_valid,
  input  logic [9:0]        load_index,
  input  logic [47:0]       load_position,
  input  logic              busy,

  // TILE PORTS
  output logic [15:0]       tile_load_valid,
  output logic [15:0][3:0]  tile_load_entry,
  output logic [15:0]       tile_load_atom_valid,
  output logic [15:0][9:0]  tile_load_index,
  output logic [15:0][47:0] tile_load_position,
  output logic [15:0]       tile_load_busy
);

  // Channel of tile k in bits 2k+1:2k: 0 west rows 2-3, 1 west rows 0-1, 2 east rows 2-3, 3 east rows 0-1.
  localparam logic [31:0] TILE_GROUP = 32'h5500afff;

  typedef struct packed {
    logic [3:0]  entry;
    logic        atom_valid;
    logic [9:0]  index;
    logic [47:0] position;
  } load_record_t;

  // CHANNEL STAGE
  // The sequencer's load register is the spine stage, so one register in each channel follows it.
  logic [15:0]        channel_valid;
  logic [3:0]         channel_busy;
  logic [3:0]         channel_hit;
  logic [15:0]        tile_hit;
  load_record_t       record;
  load_record_t [3:0] channel_record;

  assign tile_hit = load_valid ? (16'h0001 << load_tile) : 16'h0000;
  assign record   = {load_entry, load_atom_valid, load_index, load_position};

  always_comb begin
    channel_hit = 4'b0000;
    for (int tile = 0; tile < 16; tile++) begin
      channel_hit[TILE_GROUP[2*tile +: 2]] = channel_hit[TILE_GROUP[2*tile +: 2]] || tile_hit[tile];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= 16'h0000;
    end else begin
      channel_valid <= tile_hit;
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_channel
    logic         channel_clk;
    load_record_t stored;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_busy[group] <= 1'b0;
      end else begin
        channel_busy[group] <= busy;
      end
    end

    pia_clock_gate u_channel_gate (
      .clk       (clk),
      .enable    (channel_hit[group]),
      .scan_en   (scan_en),
      .gated_clk (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      stored <= record;
    end

    assign channel_record[group] = stored;
  end

  // TILE PORTS
  for (genvar tile = 0; tile < 16; tile++) begin : g_tile
    assign tile_load_valid[tile]      = channel_valid[tile];
    assign tile_load_entry[tile]      = channel_record[TILE_GROUP[2*tile +: 2]].entry;
    assign tile_load_atom_valid[tile] = channel_record[TILE_GROUP[2*tile +: 2]].atom_valid;
    assign tile_load_index[tile]      = channel_record[TILE_GROUP[2*tile +: 2]].index;
    assign tile_load_position[tile]   = channel_record[TILE_GROUP[2*tile +: 2]].position;
    assign tile_load_busy[tile]       = channel_busy[TILE_GROUP[2*tile +: 2]];
  end

endmodule
