// Entry sequencing, stationary read-add-write, drain trigger and the overflow flag of a tile.
module pia_stationary_control #(
  parameter int ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ISSUE
  input  logic        resident_load,
  output logic        issue_valid,
  output logic [3:0]  issue_entry,
  output logic        resident_done,

  // ACCUMULATOR READ
  input  logic        read_valid,
  input  logic [3:0]  read_entry,
  input  logic        read_first,
  output logic [3:0]  r1_entry,
  input  logic [95:0] r1_forces,

  // FORCE
  input  logic        force_valid,
  input  logic [3:0]  force_entry,
  input  logic        force_last,
  input  logic        force_tag_valid,
  input  logic [9:0]  force_tag_index,
  input  logic [95:0] force_value,

  // WRITE-BACK
  output logic        w0_enable,
  output logic [3:0]  w0_entry,
  output logic        w0_tag_valid,
  output logic [9:0]  w0_tag_index,
  output logic [95:0] w0_forces,

  // DRAIN READ
  output logic [3:0]  r2_entry,
  input  logic        r2_tag_valid,
  input  logic [9:0]  r2_tag_index,
  input  logic [95:0] r2_forces,
  output logic        own_valid,
  output logic [9:0]  own_index,
  output logic [95:0] own_force,

  // OVERFLOW
  input  logic        load_busy,
  input  logic        moving_overflow,
  output logic        overflow
);

  // ENTRY COUNTER
  // A new resident atom restarts the count, so slots E cycles apart issue back to back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_entry <= 4'd0;
    end else if (resident_load) begin
      issue_valid <= 1'b1;
      issue_entry <= 4'd0;
    end else if (resident_done) begin
      issue_valid <= 1'b0;
    end else if (issue_valid) begin
      issue_entry <= issue_entry + 4'd1;
    end
  end

  assign resident_done = issue_valid && (issue_entry == 4'(ENTRIES - 1));

  // ACCUMULATOR READ
  // The first slot of a block starts every accumulator from zero. A read one cycle after a pair on the same
  // entry comes before that pair's write-back, so it takes the pair's sum from the add stage instead.
  logic [95:0] accumulator;
  logic [95:0] sum;
  logic        forward;
  logic        read_clk;

  assign r1_entry = read_entry;
  assign forward  = force_valid && (force_entry == read_entry);

  pia_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_first) begin
      accumulator <= 96'd0;
    end else if (forward) begin
      accumulator <= sum;
    end else begin
      accumulator <= r1_forces;
    end
  end

  // ADD
  logic [2:0]  axis_overflow;
  logic        stationary_overflow;

  for (genvar a = 0; a < 3; a++) begin : g_add
    logic [31:0] addend;
    logic [31:0] force_axis;

    assign addend          = accumulator[32*a+:32];
    assign force_axis      = force_value[32*a+:32];
    assign sum[32*a+:32]   = addend + force_axis;
    assign axis_overflow[a] = (addend[31] == force_axis[31]) && (sum[32*a+31] != addend[31]);
  end

  assign stationary_overflow = force_valid && (axis_overflow != 3'b000);

  // WRITE-BACK REGISTER
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w0_enable <= 1'b0;
    end else begin
      w0_enable <= force_valid;
    end
  end

  pia_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (force_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    w0_entry     <= force_entry;
    w0_tag_valid <= force_tag_valid;
    w0_tag_index <= force_tag_index;
    w0_forces    <= sum;
  end

  // DRAIN READ
  // The pair of a last slot reads its entry in the cycle of its write-back, through the W0-to-R2 bypass,
  // because a newer pair may write the entry one cycle later. The drain chain's first stage holds the record.
  logic drain_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_read <= 1'b0;
    end else begin
      drain_read <= force_valid && force_last;
    end
  end

  // The drain entry is a second copy of the write-back entry, on the free-running clock so that synthesis
  // keeps it apart from w0_entry. The read select then adds no load to the write decode.
  always_ff @(posedge clk) begin
    r2_entry <= force_entry;
  end

  assign own_valid = drain_read && r2_tag_valid;
  assign own_index = r2_tag_index;
  assign own_force = r2_forces;

  // OVERFLOW FLAG
  logic busy_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= load_busy;
    end
  end

  // A new frame clears the flag; an overflow in the same cycle still sets it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (overflow && !(load_busy && !busy_seen)) || stationary_overflow || moving_overflow;
    end
  end

endmodule
