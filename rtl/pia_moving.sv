// Resident moving atom, its partial-force accumulator, the chain registers and the drain chain stage.
module pia_moving #(
  parameter int ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CHAIN INPUT
  input  logic        chain_in_slot,
  input  logic        chain_in_valid,
  input  logic        chain_in_first,
  input  logic        chain_in_last,
  input  logic [9:0]  chain_in_index,
  input  logic [47:0] chain_in_position,
  input  logic [95:0] chain_in_force,

  // CHAIN OUTPUT
  output logic        chain_out_slot,
  output logic        chain_out_valid,
  output logic        chain_out_first,
  output logic        chain_out_last,
  output logic [9:0]  chain_out_index,
  output logic [47:0] chain_out_position,
  output logic [95:0] chain_out_force,

  // DRAIN CHAIN
  input  logic        drain_in_valid,
  input  logic [9:0]  drain_in_index,
  input  logic [95:0] drain_in_force,
  output logic        drain_out_valid,
  output logic [9:0]  drain_out_index,
  output logic [95:0] drain_out_force,

  // RESIDENT ATOM
  output logic        resident_load,
  output logic        resident_valid,
  output logic        resident_first,
  output logic        resident_last,
  output logic [9:0]  resident_index,
  output logic [47:0] resident_position,
  input  logic        resident_done,   // last pair of the resident atom issues this cycle

  // LANE
  input  logic        read_valid,
  input  logic [3:0]  read_entry,
  input  logic        force_valid,
  input  logic [3:0]  force_entry,
  input  logic [95:0] force_value,

  // OWN DRAIN RECORD
  input  logic        own_valid,
  input  logic [9:0]  own_index,
  input  logic [95:0] own_force,

  output logic        overflow
);

  // CHAIN INPUT REGISTER
  logic        in_slot;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [9:0]  in_index;
  logic [47:0] in_position;
  logic        in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_slot <= 1'b0;
    end else begin
      in_slot <= chain_in_slot;
    end
  end

  pia_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (chain_in_slot),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_valid    <= chain_in_valid;
    in_first    <= chain_in_first;
    in_last     <= chain_in_last;
    in_index    <= chain_in_index;
    in_position <= chain_in_position;
  end

  // RESIDENT REGISTER
  logic resident_clk;

  assign resident_load = in_slot;

  pia_clock_gate u_resident_gate (
    .clk       (clk),
    .enable    (in_slot),
    .scan_en   (scan_en),
    .gated_clk (resident_clk)
  );

  always_ff @(posedge resident_clk) begin
    resident_valid    <= in_valid;
    resident_first    <= in_first;
    resident_last     <= in_last;
    resident_index    <= in_index;
    resident_position <= in_position;
  end

  // CHAIN OUTPUT REGISTER
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_slot <= 1'b0;
    end else begin
      chain_out_slot <= resident_done;
    end
  end

  pia_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (!rst_n || resident_done),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    chain_out_valid    <= rst_n && resident_valid;
    chain_out_first    <= rst_n && resident_first;
    chain_out_last     <= rst_n && resident_last;
    chain_out_index    <= resident_index;
    chain_out_position <= resident_position;
  end

  // UPSTREAM PARTIAL
  // Taken in the cycle before the first force of the slot reaches the accumulator.
  logic [95:0] upstream_force;
  logic        upstream_clk;

  pia_clock_gate u_upstream_gate (
    .clk       (clk),
    .enable    (read_valid && (read_entry == 4'd0)),
    .scan_en   (scan_en),
    .gated_clk (upstream_clk)
  );

  always_ff @(posedge upstream_clk) begin
    upstream_force <= chain_in_force;
  end

  // MOVING ACCUMULATOR
  logic [95:0] partial;
  logic [95:0] partial_next;
  logic [2:0]  axis_overflow;
  logic        partial_clk;
  logic        first_force;

  assign first_force = force_entry == 4'd0;

  for (genvar a = 0; a < 3; a++) begin : g_partial
    logic [31:0] base;
    logic [31:0] force_axis;
    logic [31:0] difference;

    assign base       = first_force ? upstream_force[32*a+:32] : partial[32*a+:32];
    assign force_axis = force_value[32*a+:32];
    assign difference = base - force_axis;

    assign partial_next[32*a+:32] = difference;
    assign axis_overflow[a]       = (base[31] != force_axis[31]) && (difference[31] != base[31]);
  end

  assign overflow = force_valid && (axis_overflow != 3'b000);

  pia_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (force_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  // CHAIN OUTPUT FORCE
  logic partial_done;
  logic force_out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_done <= 1'b0;
    end else begin
      partial_done <= force_valid && (force_entry == 4'(ENTRIES - 1));
    end
  end

  pia_clock_gate u_force_out_gate (
    .clk       (clk),
    .enable    (partial_done),
    .scan_en   (scan_en),
    .gated_clk (force_out_clk)
  );

  always_ff @(posedge force_out_clk) begin
    chain_out_force <= partial;
  end

  // DRAIN CHAIN STAGE
  // The tile's own record enters at the first stage, in the cycle of its drain read. An upstream record in the
  // same cycle wins.
  logic        drain_valid;
  logic [9:0]  drain_index;
  logic [95:0] drain_force;
  logic        drain_in_clk;
  logic        drain_out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_in_valid || own_valid;
    end
  end

  // The schedule keeps upstream and own records apart; a collision is a design error.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_in_valid && own_valid)) else $error("drain record collision");
    end
  end

  pia_clock_gate u_drain_in_gate (
    .clk       (clk),
    .enable    (drain_in_valid || own_valid),
    .scan_en   (scan_en),
    .gated_clk (drain_in_clk)
  );

  always_ff @(posedge drain_in_clk) begin
    drain_index <= drain_in_valid ? drain_in_index : own_index;
    drain_force <= drain_in_valid ? drain_in_force : own_force;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_out_valid <= 1'b0;
    end else begin
      drain_out_valid <= drain_valid;
    end
  end

  pia_clock_gate u_drain_out_gate (
    .clk       (clk),
    .enable    (drain_valid),
    .scan_en   (scan_en),
    .gated_clk (drain_out_clk)
  );

  always_ff @(posedge drain_out_clk) begin
    drain_out_index <= drain_index;
    drain_out_force <= drain_force;
  end

endmodule
