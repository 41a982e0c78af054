// Top level of the pair-interaction array: sequencer, banks, buses and the chain of sixteen tiles.
module pia_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // ATOM STREAM
  input  logic         atom_in_valid,
  input  logic [63:0]  atom_in_data,
  output logic         atom_in_ready,

  // FORCE STREAM
  output logic         force_out_valid,
  output logic [127:0] force_out_data,
  input  logic         force_out_ready,

  // CONFIGURATION RING
  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  output logic [7:0]   ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int ENTRIES = pia_pkg::STATIONARY_ENTRIES;

  // RESETS
  logic        core_reset_n;
  logic        core_early_reset_n;
  logic        ring_reset_n;
  logic [15:0] tile_core_reset_n;
  logic [15:0] tile_ring_reset_n;

  pia_reset_sync u_reset_sync (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .core_reset_n       (core_reset_n),
    .core_early_reset_n (core_early_reset_n),
    .tile_core_reset_n  (tile_core_reset_n),
    .ring_reset_n       (ring_reset_n),
    .tile_ring_reset_n  (tile_ring_reset_n)
  );

  // RING INPUT ALIGNMENT
  // The ring reset reaches the nodes three ring_clk cycles after the pin. Three flip-flops on the ring
  // input, without reset, hold each byte back by as much, so that a packet whose first byte arrives with
  // the pin's rising edge meets the top node in its first cycle out of reset.
  logic [2:0]      aligned_valid;
  logic [2:0]      aligned_start;
  logic [2:0][7:0] aligned_data;

  always_ff @(posedge ring_clk) begin
    aligned_valid <= {aligned_valid[1:0], ring_in_valid};
    aligned_start <= {aligned_start[1:0], ring_in_start};
    aligned_data  <= {aligned_data[1:0], ring_in_data};
  end

  // RING NODE
  logic [16:0]      ring_valid;
  logic [16:0]      ring_start;
  logic [16:0][7:0] ring_data;
  logic             busy;
  logic             config_write;
  logic [7:0]       config_address;
  logic [31:0]      config_data;

  pia_ring_node #(
    .IS_TILE (1'b0)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (aligned_valid[2]),
    .ring_in_start  (aligned_start[2]),
    .ring_in_data   (aligned_data[2]),
    .ring_out_valid (ring_valid[0]),
    .ring_out_start (ring_start[0]),
    .ring_out_data  (ring_data[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .core_busy      (busy),
    .core_overflow  (1'b0),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .scan_en        (scan_en)
  );

  // Tile 15's output register clears one edge after the internal ring reset is asserted. Gating with the top's copy
  // of that reset closes the port from the cycle of assertion, so no byte in flight leaves at that edge.
  assign ring_out_valid = ring_valid[16] && ring_reset_n;
  assign ring_out_start = ring_start[16];
  assign ring_out_data  = ring_data[16];

  // SEQUENCER
  logic             importing;
  logic             exporting;
  logic [9:0]       last_index;
  logic             import_done;
  logic             export_done;
  logic [3:0]       position_read_enable;
  logic [3:0][7:0]  position_read_address;
  logic [3:0][47:0] position_read;
  logic             head_slot;
  logic             head_valid;
  logic             head_first;
  logic             head_last;
  logic [9:0]       head_index;
  logic [47:0]      head_position;
  logic             load_valid;
  logic [3:0]       load_tile;
  logic [3:0]       load_entry;
  logic             load_atom_valid;
  logic [9:0]       load_index;
  logic [47:0]      load_position;

  pia_sequencer #(
    .ENTRIES (ENTRIES)
  ) u_sequencer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_data     (config_data),
    .busy            (busy),
    .importing       (importing),
    .exporting       (exporting),
    .last_index      (last_index),
    .import_done     (import_done),
    .export_done     (export_done),
    .read_enable     (position_read_enable),
    .read_address    (position_read_address),
    .read_position   (position_read),
    .chain_slot      (head_slot),
    .chain_valid     (head_valid),
    .chain_first     (head_first),
    .chain_last      (head_last),
    .chain_index     (head_index),
    .chain_position  (head_position),
    .load_valid      (load_valid),
    .load_tile       (load_tile),
    .load_entry      (load_entry),
    .load_atom_valid (load_atom_valid),
    .load_index      (load_index),
    .load_position   (load_position)
  );

  // IMPORT
  logic        import_write;
  logic [9:0]  import_index;
  logic [47:0] import_position;

  pia_import u_import (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .early_rst_n    (core_early_reset_n),
    .scan_en        (scan_en),
    .importing      (importing),
    .last_index     (last_index),
    .atom_in_valid  (atom_in_valid),
    .atom_in_data   (atom_in_data),
    .atom_in_ready  (atom_in_ready),
    .write_valid    (import_write),
    .write_index    (import_index),
    .write_position (import_position),
    .done           (import_done)
  );

  // POSITION BANKS
  pia_position_banks u_position_banks (
    .clk            (core_clk),
    .write_valid    (import_write),
    .write_index    (import_index),
    .write_position (import_position),
    .read_enable    (position_read_enable),
    .read_address   (position_read_address),
    .read_position  (position_read)
  );

  // LOAD BUS
  logic [15:0]       tile_load_valid;
  logic [15:0][3:0]  tile_load_entry;
  logic [15:0]       tile_load_atom_valid;
  logic [15:0][9:0]  tile_load_index;
  logic [15:0][47:0] tile_load_position;
  logic [15:0]       tile_load_busy;

  pia_load_bus u_load_bus (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .load_valid           (load_valid),
    .load_tile            (load_tile),
    .load_entry           (load_entry),
    .load_atom_valid      (load_atom_valid),
    .load_index           (load_index),
    .load_position        (load_position),
    .busy                 (busy),
    .tile_load_valid      (tile_load_valid),
    .tile_load_entry      (tile_load_entry),
    .tile_load_atom_valid (tile_load_atom_valid),
    .tile_load_index      (tile_load_index),
    .tile_load_position   (tile_load_position),
    .tile_load_busy       (tile_load_busy)
  );

  // TILE CHAIN
  // Tiles are chained in floorplan order, and tile 7 hands over to tile 8 through the spine stage.
  logic [15:0]       in_slot;
  logic [15:0]       in_valid;
  logic [15:0]       in_first;
  logic [15:0]       in_last;
  logic [15:0][9:0]  in_index;
  logic [15:0][47:0] in_position;
  logic [15:0][95:0] in_force;
  logic [15:0]       in_drain_valid;
  logic [15:0][9:0]  in_drain_index;
  logic [15:0][95:0] in_drain_force;
  logic [15:0]       out_slot;
  logic [15:0]       out_valid;
  logic [15:0]       out_first;
  logic [15:0]       out_last;
  logic [15:0][9:0]  out_index;
  logic [15:0][47:0] out_position;
  logic [15:0][95:0] out_force;
  logic [15:0]       out_drain_valid;
  logic [15:0][9:0]  out_drain_index;
  logic [15:0][95:0] out_drain_force;
  logic [16:0][8:0]  scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[16];

  // The chain head has no upstream partial and no upstream drain records.
  assign in_slot[0]        = head_slot;
  assign in_valid[0]       = head_valid;
  assign in_first[0]       = head_first;
  assign in_last[0]        = head_last;
  assign in_index[0]       = head_index;
  assign in_position[0]    = head_position;
  assign in_force[0]       = 96'd0;
  assign in_drain_valid[0] = 1'b0;
  assign in_drain_index[0] = 10'd0;
  assign in_drain_force[0] = 96'd0;

  for (genvar tile = 1; tile < 16; tile++) begin : g_link
    if (tile != 8) begin : g_direct
      assign in_slot[tile]        = out_slot[tile-1];
      assign in_valid[tile]       = out_valid[tile-1];
      assign in_first[tile]       = out_first[tile-1];
      assign in_last[tile]        = out_last[tile-1];
      assign in_index[tile]       = out_index[tile-1];
      assign in_position[tile]    = out_position[tile-1];
      assign in_force[tile]       = out_force[tile-1];
      assign in_drain_valid[tile] = out_drain_valid[tile-1];
      assign in_drain_index[tile] = out_drain_index[tile-1];
      assign in_drain_force[tile] = out_drain_force[tile-1];
    end
  end

  pia_spine_stage u_spine_stage (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .in_slot         (out_slot[7]),
    .in_valid        (out_valid[7]),
    .in_first        (out_first[7]),
    .in_last         (out_last[7]),
    .in_index        (out_index[7]),
    .in_position     (out_position[7]),
    .in_force        (out_force[7]),
    .in_drain_valid  (out_drain_valid[7]),
    .in_drain_index  (out_drain_index[7]),
    .in_drain_force  (out_drain_force[7]),
    .out_slot        (in_slot[8]),
    .out_valid       (in_valid[8]),
    .out_first       (in_first[8]),
    .out_last        (in_last[8]),
    .out_index       (in_index[8]),
    .out_position    (in_position[8]),
    .out_force       (in_force[8]),
    .out_drain_valid (in_drain_valid[8]),
    .out_drain_index (in_drain_index[8]),
    .out_drain_force (in_drain_force[8])
  );

  for (genvar tile = 0; tile < 16; tile++) begin : g_tile
    pia_tile u_tile (
      .core_clk           (core_clk),
      .core_rst_n         (tile_core_reset_n[tile]),
      .ring_clk           (ring_clk),
      .ring_rst_n         (tile_ring_reset_n[tile]),
      .chain_in_slot      (in_slot[tile]),
      .chain_in_valid     (in_valid[tile]),
      .chain_in_first     (in_first[tile]),
      .chain_in_last      (in_last[tile]),
      .chain_in_index     (in_index[tile]),
      .chain_in_position  (in_position[tile]),
      .chain_in_force     (in_force[tile]),
      .chain_out_slot     (out_slot[tile]),
      .chain_out_valid    (out_valid[tile]),
      .chain_out_first    (out_first[tile]),
      .chain_out_last     (out_last[tile]),
      .chain_out_index    (out_index[tile]),
      .chain_out_position (out_position[tile]),
      .chain_out_force    (out_force[tile]),
      .load_valid         (tile_load_valid[tile]),
      .load_entry         (tile_load_entry[tile]),
      .load_atom_valid    (tile_load_atom_valid[tile]),
      .load_index         (tile_load_index[tile]),
      .load_position      (tile_load_position[tile]),
      .load_busy          (tile_load_busy[tile]),
      .drain_in_valid     (in_drain_valid[tile]),
      .drain_in_index     (in_drain_index[tile]),
      .drain_in_force     (in_drain_force[tile]),
      .drain_out_valid    (out_drain_valid[tile]),
      .drain_out_index    (out_drain_index[tile]),
      .drain_out_force    (out_drain_force[tile]),
      .ring_in_valid      (ring_valid[tile]),
      .ring_in_start      (ring_start[tile]),
      .ring_in_data       (ring_data[tile]),
      .ring_out_valid     (ring_valid[tile+1]),
      .ring_out_start     (ring_start[tile+1]),
      .ring_out_data      (ring_data[tile+1]),
      .scan_en            (scan_en),
      .scan_in            (scan_chain[tile]),
      .scan_out           (scan_chain[tile+1])
    );
  end

  // FORCE ACCUMULATE
  logic [3:0]        update_enable;
  logic [3:0]        update_write;
  logic [3:0][7:0]   update_address;
  logic [3:0][119:0] update_force;
  logic [3:0][119:0] force_read;

  pia_force_accumulate #(
    .ENTRIES (ENTRIES)
  ) u_force_accumulate (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .exporting    (exporting),
    .tail_slot    (out_slot[15]),
    .tail_valid   (out_valid[15]),
    .tail_index   (out_index[15]),
    .tail_force   (out_force[15]),
    .drain_valid  (out_drain_valid[15]),
    .drain_index  (out_drain_index[15]),
    .drain_force  (out_drain_force[15]),
    .bank_enable  (update_enable),
    .bank_write   (update_write),
    .bank_address (update_address),
    .bank_force   (update_force),
    .bank_read    (force_read)
  );

  // FORCE BANKS
  logic       export_read;
  logic [9:0] export_index;

  pia_force_banks u_force_banks (
    .clk            (core_clk),
    .clear_valid    (import_write),
    .clear_index    (import_index),
    .update_enable  (update_enable),
    .update_write   (update_write),
    .update_address (update_address),
    .update_force   (update_force),
    .export_valid   (export_read),
    .export_index   (export_index),
    .read_force     (force_read)
  );

  // EXPORT
  pia_export u_export (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .early_rst_n     (core_early_reset_n),
    .scan_en         (scan_en),
    .exporting       (exporting),
    .last_index      (last_index),
    .read_valid      (export_read),
    .read_index      (export_index),
    .read_force      (force_read),
    .force_out_valid (force_out_valid),
    .force_out_data  (force_out_data),
    .force_out_ready (force_out_ready),
    .done            (export_done)
  );

  // BANK OWNERSHIP
  // Import, compute and export own the banks in turn, so their requests never meet.
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (!(import_write && (position_read_enable != 4'b0000))) else $error("position bank read during import");
      assert (!(import_write && export_read)) else $error("force bank clear during export");
      assert (!((import_write || export_read) && (update_enable != 4'b0000))) else $error("force bank update outside compute");
    end
  end

endmodule
