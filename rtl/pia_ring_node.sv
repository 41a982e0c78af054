// Configuration ring node with its write handshake into the core clock domain.
module pia_ring_node #(
  parameter bit IS_TILE = 1'b1
) (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [7:0]  ring_out_data,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_busy,      // from a core_clk flop
  input  logic        core_overflow,  // from a core_clk flop
  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [31:0] config_data,

  input  logic        scan_en
);

  import pia_pkg::ADDRESS_STATUS;

  // RING INPUT REGISTER
  logic       in_valid;
  logic       in_start;
  logic [7:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_data  <= 8'h00;
    end else begin
      in_valid <= ring_in_valid;
      in_start <= ring_in_start;
      in_data  <= ring_in_data;
    end
  end

  // PACKET POSITION
  // Byte number of a byte that is not a start byte; 6 means outside a packet.
  logic [2:0] byte_number;
  logic       handled;
  logic       handled_write;
  logic       byte_zero;
  logic       handle_now;

  assign byte_zero  = in_valid && in_start;
  // Every tile handles a broadcast and the top node passes it on.
  assign handle_now = in_data[5] ? IS_TILE : (!in_data[7] && (in_data[4:0] == 5'd0));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_number <= 3'd6;
    end else if (byte_zero) begin
      byte_number <= 3'd1;
    end else if (in_valid && (byte_number != 3'd6)) begin
      byte_number <= byte_number + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      handled       <= 1'b0;
      handled_write <= 1'b0;
    end else if (byte_zero) begin
      handled       <= handle_now;
      handled_write <= in_data[6];
    end
  end

  // ADDRESS AND DATA ASSEMBLY
  logic [7:0]  address;
  logic [23:0] data_low;
  logic        body_byte;

  assign body_byte = in_valid && !in_start;

  always_ff @(posedge ring_clk) begin
    if (body_byte && (byte_number == 3'd1)) begin
      address <= in_data;
    end
    if (body_byte && (byte_number == 3'd2)) begin
      data_low[7:0] <= in_data;
    end
    if (body_byte && (byte_number == 3'd3)) begin
      data_low[15:8] <= in_data;
    end
    if (body_byte && (byte_number == 3'd4)) begin
      data_low[23:16] <= in_data;
    end
  end

  // SYNCHRONIZED CORE STATE
  logic core_in_reset;
  logic accept_ack;
  logic refuse_ack;
  logic core_in_reset_sync;
  logic busy_sync;
  logic overflow_sync;
  logic accept_ack_sync;
  logic refuse_ack_sync;

  pia_sync #(
    .WIDTH (5)
  ) u_ring_sync (
    .clk (ring_clk),
    .d   ({core_in_reset, core_busy, core_overflow, accept_ack, refuse_ack}),
    .q   ({core_in_reset_sync, busy_sync, overflow_sync, accept_ack_sync, refuse_ack_sync})
  );

  // WRITE DECISION
  logic request;
  logic refused;
  logic pending;
  logic last_byte_write;
  logic status_write;
  logic core_write_byte;
  logic refuse_now;
  logic start_request;

  assign pending         = request || accept_ack_sync || refuse_ack_sync;
  assign last_byte_write = body_byte && (byte_number == 3'd5) && handled && handled_write;
  assign status_write    = last_byte_write && (address == ADDRESS_STATUS);
  assign core_write_byte = last_byte_write && (address != ADDRESS_STATUS);
  assign refuse_now      = core_write_byte && (pending || core_in_reset_sync);
  assign start_request   = core_write_byte && !pending && !core_in_reset_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (accept_ack_sync || refuse_ack_sync) begin
      request <= 1'b0;
    end
  end

  // A refusal by the core side wins over a clear in the same cycle.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      refused <= 1'b0;
    end else if (refuse_now || (request && refuse_ack_sync)) begin
      refused <= 1'b1;
    end else if (status_write && data_low[0]) begin
      refused <= 1'b0;
    end
  end

  // HOLD REGISTER
  // No reset: after a ring reset the core side may still complete a write that it has seen.
  logic        hold_clk;
  logic [7:0]  hold_address;
  logic [31:0] hold_data;

  pia_clock_gate u_hold_gate (
    .clk       (ring_clk),
    .enable    (start_request),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= address;
    hold_data    <= {in_data, data_low};
  end

  // RING OUTPUT REGISTER
  logic [3:0] status;
  logic [7:0] read_byte;
  logic [7:0] out_byte;

  assign status    = {core_in_reset_sync, busy_sync, overflow_sync, refused};
  assign read_byte = ((byte_number == 3'd2) && (address == ADDRESS_STATUS)) ? {4'h0, status} : 8'h00;

  always_comb begin
    if (in_start) begin
      if (handle_now) begin
        out_byte = {1'b1, in_data[6:0]};
      end else begin
        out_byte = {in_data[7:5], in_data[4:0] - 5'd1};
      end
    end else if (handled && !handled_write && (byte_number >= 3'd2) && (byte_number <= 3'd5)) begin
      out_byte = read_byte;
    end else begin
      out_byte = in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_start <= in_start;
      ring_out_data  <= out_byte;
    end
  end

  // CORE SIDE
  logic request_sync;
  logic armed;
  logic acknowledged;
  logic take;
  logic accept;
  logic write_taken;
  logic capture_clk;

  pia_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge core_clk) begin
    core_in_reset <= !core_rst_n;
  end

  // A request that is already up when the core leaves reset is refused.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign acknowledged = accept_ack || refuse_ack || write_taken;
  assign take         = core_rst_n && request_sync && !acknowledged;
  assign accept       = armed && !core_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_taken <= 1'b0;
    end else begin
      write_taken <= take && accept;
    end
  end

  // The write lands at the edge after the take. A core reset asserted at that edge clears every register but
  // the tile's table words, which take the write. The acknowledge answers what the core did, so such a write is
  // accepted only for a table word, and otherwise the request, still up after the reset, is refused. A core
  // reset keeps both acknowledges while the request is up, because the ring side may not have sampled them.
  // The reset stays out of the table words' gate enables, whose clock arrives early.
  logic kept_through_reset;

  assign config_write       = write_taken;
  assign kept_through_reset = IS_TILE && (config_address <= pia_pkg::ADDRESS_TABLE_LAST);

  always_ff @(posedge core_clk) begin
    if (!request_sync) begin
      accept_ack <= 1'b0;
      refuse_ack <= 1'b0;
    end else if (write_taken && (core_rst_n || kept_through_reset)) begin
      accept_ack <= 1'b1;
    end else if (take && !accept) begin
      refuse_ack <= 1'b1;
    end
  end

  pia_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (take && accept),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    config_address <= hold_address;
    config_data    <= hold_data;
  end

endmodule
