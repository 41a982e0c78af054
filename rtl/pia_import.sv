// Atom import: takes exactly N position records in index order and writes them to the banks.
module pia_import (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        scan_en,
  input  logic        importing,
  input  logic [9:0]  last_index,

  // ATOM STREAM
  input  logic        atom_in_valid,
  input  logic [63:0] atom_in_data,
  output logic        atom_in_ready,

  // BANK WRITE
  output logic        write_valid,
  output logic [9:0]  write_index,
  output logic [47:0] write_position,

  output logic        done
);

  // ACCEPT
  // The bank write never stalls, so the input register is the whole buffer and ready depends on the count alone.
  // The count advances from the registered accept, and both matches of the last index are registered from it,
  // so atom_in_valid meets only a few flop outputs on its way into the capture enable and the control flops.
  // ready also falls with the early copy of the reset, so that it is low at the edge at which rst_n takes hold.
  logic       ready;
  logic       accept;
  logic       accept_last;
  logic       complete;
  logic [9:0] written;
  logic [9:0] count;
  logic       written_last;
  logic       written_before_last;
  logic       at_last;

  assign count         = written + {9'd0, write_valid};
  assign at_last       = write_valid ? written_before_last : written_last;
  assign accept        = atom_in_valid && ready;
  assign accept_last   = accept && at_last;
  assign atom_in_ready = ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready    <= 1'b0;
      complete <= 1'b0;
      written  <= 10'd0;
    end else if (!importing) begin
      ready    <= 1'b0;
      complete <= 1'b0;
      written  <= 10'd0;
    end else begin
      ready    <= early_rst_n && !complete && !accept_last;
      complete <= complete || accept_last;
      written  <= count;
    end
  end

  // Both matches trail the last index by a cycle after START, which is harmless because ready is still low.
  always_ff @(posedge clk) begin
    written_last        <= count == last_index;
    written_before_last <= (count + 10'd1) == last_index;
  end

  // INPUT REGISTER
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      done        <= 1'b0;
    end else begin
      write_valid <= accept;
      done        <= accept_last;
    end
  end

  pia_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // Bits 63:48 of the record are reserved and dropped here.
  always_ff @(posedge capture_clk) begin
    write_index    <= count;
    write_position <= atom_in_data[47:0];
  end

endmodule
