// Force export: reads the force words in index order into a four-entry output queue.
module pia_export (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,
  input  logic              scan_en,
  input  logic              exporting,
  input  logic [9:0]        last_index,

  // FORCE BANK READ
  output logic              read_valid,
  output logic [9:0]        read_index,
  input  logic [3:0][119:0] read_force,

  // FORCE STREAM
  output logic              force_out_valid,
  output logic [127:0]      force_out_data,
  input  logic              force_out_ready,

  output logic              done
);

  localparam int DEPTH = 4;

  // READ ISSUE
  // A read reaches the queue three cycles after its issue and frees its place one cycle after it leaves,
  // so four places carry one record a cycle without reading force_out_ready into the issue.
  logic       issue;
  logic       issue_complete;
  logic [2:0] reserved;
  logic [2:0] reserved_unpopped;
  logic       pop;
  logic       popped;
  logic [9:0] issue_index;

  assign issue    = exporting && !issue_complete && (reserved != 3'(DEPTH));
  assign pop      = force_out_valid && force_out_ready;
  assign reserved = reserved_unpopped - {2'd0, popped};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_complete <= 1'b0;
      issue_index    <= 10'd0;
      read_valid     <= 1'b0;
    end else if (!exporting) begin
      issue_complete <= 1'b0;
      issue_index    <= 10'd0;
      read_valid     <= 1'b0;
    end else begin
      issue_complete <= issue_complete || (issue && (issue_index == last_index));
      issue_index    <= issue_index + {9'd0, issue};
      read_valid     <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_index <= issue_index;
    end
  end

  // POP
  // A pop is taken off both counts a cycle later through popped, so force_out_ready reaches one flop here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped            <= 1'b0;
      reserved_unpopped <= 3'd0;
    end else begin
      popped            <= pop;
      reserved_unpopped <= reserved + {2'd0, issue};
    end
  end

  // READ RETURN
  logic       return_valid;
  logic [1:0] return_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_bank <= read_index[1:0];
  end

  // OUTPUT QUEUE
  // A returned word is written at the write pointer, and a one-hot read select picks force_out_data with
  // one AND-OR level. force_out_ready moves only the select and the counts, never the stored words, because
  // the port leaves too little of the cycle to steer 120 bits. force_out_valid equals count != 0 and is
  // written from its own value, so the ready passes a single gate. It also falls with the early copy of the
  // reset, so that no record leaves at the edge at which rst_n takes hold.
  logic [2:0]               count;
  logic [2:0]               count_unpopped;
  logic [1:0]               write_pointer;
  logic [DEPTH-1:0]         read_select;
  logic [DEPTH-1:0][119:0]  entry;
  logic [119:0]             incoming;

  assign incoming = read_force[return_bank];
  assign count    = count_unpopped - {2'd0, popped};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_unpopped  <= 3'd0;
      write_pointer   <= 2'd0;
      read_select     <= 4'b0001;
      force_out_valid <= 1'b0;
    end else begin
      count_unpopped  <= count + {2'd0, return_valid};
      write_pointer   <= write_pointer + {1'b0, return_valid};
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      force_out_valid <= early_rst_n && (return_valid || (count > 3'd1) || (force_out_valid && !force_out_ready));
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic         load;
    logic         entry_clk;
    logic [119:0] stored;

    assign load = return_valid && (write_pointer == 2'(slot));

    pia_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[slot] = stored;
  end

  always_comb begin
    force_out_data = 128'd0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      force_out_data[119:0] = force_out_data[119:0] | (entry[slot] & {120{read_select[slot]}});
    end
  end

  // DONE
  // The last record leaves when every read is issued and it alone is still reserved. This keeps a count
  // of sent records off the path from force_out_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (!exporting) begin
      done <= 1'b0;
    end else begin
      done <= pop && issue_complete && (reserved == 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (reserved <= 3'(DEPTH)) else $error("export queue overrun");
      assert (!(return_valid && ((count - {2'd0, pop}) == 3'(DEPTH)))) else $error("export queue overflow");
    end
  end

endmodule
