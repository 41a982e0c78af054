module pia_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int TILES = 16;
  localparam int ENTRIES = 6;
  localparam int BLOCK_ATOMS = TILES * ENTRIES;
  localparam int MAX_ATOMS = 1024;
  localparam int NODES = TILES + 1;              // node 0 is the top (hop 0), node k + 1 is tile k
  localparam int TABLE_WORDS = 64;
  localparam int WRITE_SPACING = 16;             // ring cycles between write packets to one node
  localparam int RESET_SETTLE = 16;              // core cycles for the reset synchronizer and its pipeline
  localparam int RESET_LATENCY = 4;              // core cycles from the core_rst_n pin to the top's and tiles' logic
  localparam int RING_RESET_LATENCY = 3;         // ring cycles from the ring_rst_n pin to every node
  localparam real RING_PERIOD = 10.0;
  localparam int MAX_PACKETS = 4096;
  localparam int BROADCAST = -1;

  localparam logic [7:0] ADDR_RC2 = 8'h40;
  localparam logic [7:0] ADDR_SEG_SHIFT = 8'h41;
  localparam logic [7:0] ADDR_ATOM_COUNT = 8'h42;
  localparam logic [7:0] ADDR_START = 8'h43;
  localparam logic [7:0] ADDR_UNDEFINED = 8'h5A;
  localparam logic [7:0] ADDR_STATUS = 8'h80;

  localparam logic [NODES-1:0] ALL_NODES = '1;
  localparam logic [NODES-1:0] TOP_NODE = 1;
  localparam logic [NODES-1:0] TILE_NODES = ALL_NODES & ~TOP_NODE;
  localparam logic [NODES-1:0] NO_NODES = '0;

  // CLOCKS
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  // Holding the core clock low keeps a ring handshake pending for as long as the test needs.
  bit core_clock_held = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_clock_held)
        core_clk = ~core_clk;
    end
  end

  // The ring clock is offset from the core grid, so bench processes of the two domains never share a time step.
  initial begin
    #(RING_PERIOD * 0.37);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // DESIGN
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic atom_in_valid = 1'b0;
  logic [63:0] atom_in_data = '0;
  logic atom_in_ready;
  logic force_out_valid;
  logic [127:0] force_out_data;
  logic force_out_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_start;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  pia_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .atom_in_valid   (atom_in_valid),
    .atom_in_data    (atom_in_data),
    .atom_in_ready   (atom_in_ready),
    .force_out_valid (force_out_valid),
    .force_out_data  (force_out_data),
    .force_out_ready (force_out_ready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_start   (ring_in_start),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_start  (ring_out_start),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ERRORS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  always @(negedge core_clk)
    if (error_count > 200) begin
      $display("too many errors, stopping");
      finish_bench();
    end

  // CASE FILES
  localparam string FILE_KINDS [4] = '{"meta", "config", "atoms", "forces"};

  logic [63:0] case_atoms [MAX_ATOMS];
  logic [127:0] case_forces [MAX_ATOMS];
  logic [31:0] case_config [TABLE_WORDS + 2];
  logic [31:0] case_meta [4];
  string case_name = "";
  int case_size = 0;
  int case_injections = 0;
  int case_active_pairs = 0;
  logic [TILES-1:0] case_overflow = '0;

  function automatic int injections(int atoms);
    int total = 0;
    for (int base = 0; base < atoms; base += BLOCK_ATOMS)
      total += (atoms - base < TILES) ? TILES : atoms - base;
    return total;
  endfunction

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic do_load_case(string name);
    string prefix = {"tests/cases/", name};
    foreach (case_meta[i])
      case_meta[i] = '0;
    foreach (case_config[i])
      case_config[i] = '0;
    foreach (case_atoms[i]) begin
      case_atoms[i] = '0;
      case_forces[i] = '0;
    end
    foreach (FILE_KINDS[k])
      if (!file_exists({prefix, ".", FILE_KINDS[k], ".hex"})) begin
        fail($sformatf("case file %s.%s.hex cannot be read", prefix, FILE_KINDS[k]));
        finish_bench();
      end
    $readmemh({prefix, ".meta.hex"}, case_meta);
    $readmemh({prefix, ".config.hex"}, case_config);
    $readmemh({prefix, ".atoms.hex"}, case_atoms);
    $readmemh({prefix, ".forces.hex"}, case_forces);

    case_name = name;
    case_size = int'(case_meta[0]);
    case_injections = int'(case_meta[1]);
    case_active_pairs = int'(case_meta[2]);
    case_overflow = case_meta[3][TILES-1:0];
    if (case_size < 1 || case_size > MAX_ATOMS) begin
      fail($sformatf("case %s: atom count %0d out of range", name, case_size));
      finish_bench();
    end
    if (case_injections != injections(case_size))
      fail($sformatf("case %s: meta gives %0d injections, the schedule gives %0d", name, case_injections,
                     injections(case_size)));
    $display("case %s: N %0d, injections %0d, active pairs %0d, overflow mask %04h", name, case_size, case_injections,
             case_active_pairs, case_overflow);
  endtask

  // Busiest kernel segment among the active pairs of the loaded case whose stationary atom sits in the given tile
  // (any tile for -1), so that a wrong value written there shows in the forces.
  function automatic int busiest_segment(int tile);
    int counts [32];
    int best = 0;
    logic [31:0] rc2 = case_config[TABLE_WORDS];
    logic [4:0] shift = case_config[TABLE_WORDS + 1][4:0];
    foreach (counts[s])
      counts[s] = 0;
    for (int s = 0; s < case_size; s++) begin
      if (tile >= 0 && (s % BLOCK_ATOMS) / ENTRIES != tile)
        continue;
      for (int m = s + 1; m < case_size; m++) begin
        logic [31:0] r2 = 0;
        for (int axis = 0; axis < 3; axis++) begin
          logic signed [15:0] d = case_atoms[s][16*axis +: 16] - case_atoms[m][16*axis +: 16];
          r2 += 32'(int'(d) * int'(d));
        end
        if (r2 < rc2)
          counts[(r2 >> shift) & 31]++;
      end
    end
    foreach (counts[s])
      if (counts[s] > counts[best])
        best = s;
    if (counts[best] == 0)
      fail($sformatf("case %s has no active pair in tile %0d", case_name, tile));
    return best;
  endfunction

  // RING HOST
  typedef enum logic [1:0] {
    ITEM_PACKET,
    ITEM_IDLE,
    ITEM_RESET_ASSERT,
    ITEM_RESET_RELEASE
  } item_kind_t;

  typedef struct packed {
    item_kind_t kind;
    logic [NODES-1:0] write_nodes;               // nodes that handle the write
    logic urgent;                                // may break the write spacing
    logic start_command;
    logic [15:0] count;                          // packet ticket, or idle cycles
  } ring_item_t;

  ring_item_t ring_queue [$];
  logic [47:0] sent_packet [MAX_PACKETS];        // {data, address, head}
  logic [31:0] read_value [MAX_PACKETS];
  bit packet_returned [MAX_PACKETS];
  bit packet_lost [MAX_PACKETS];
  int packets_queued = 0;
  int packets_started = 0;
  int next_return = 0;
  bit ring_reset_asserted = 1'b1;
  longint last_write_start [NODES];
  bit start_issued = 1'b0;
  int node_total = NODES;                        // a variable bound keeps loops rolled

  initial
    foreach (last_write_start[n])
      last_write_start[n] = -1000;

  function automatic int ring_push(logic write, int node, logic [7:0] address, logic [31:0] data, logic urgent = 1'b0);
    ring_item_t item;
    logic [7:0] head;
    int ticket = packets_queued;
    if (ticket >= MAX_PACKETS) begin
      fail("ring packet log full");
      return 0;
    end
    item = '0;
    item.kind = ITEM_PACKET;
    item.urgent = urgent;
    item.count = 16'(ticket);
    item.start_command = write && node == 0 && address == ADDR_START;
    // A broadcast carries hop 1, so the top passes it whatever its hop rule, and tile 0 is the first to handle it.
    if (node == BROADCAST) begin
      head = {1'b0, write, 1'b1, 5'd1};
      item.write_nodes = write ? TILE_NODES : NO_NODES;
    end else begin
      head = {1'b0, write, 1'b0, 5'(node)};
      item.write_nodes = write ? NODES'(1) << node : NO_NODES;
    end
    sent_packet[ticket] = {data, address, head};
    packet_returned[ticket] = 1'b0;
    packet_lost[ticket] = 1'b0;
    ring_queue.push_back(item);
    packets_queued++;
    return ticket;
  endfunction

  function automatic void ring_push_control(item_kind_t kind, int count = 1);
    ring_item_t item;
    item = '0;
    item.kind = kind;
    item.count = 16'(count);
    ring_queue.push_back(item);
  endfunction

  function automatic bit write_spacing_met(logic [NODES-1:0] nodes);
    for (int n = 0; n < node_total; n++)
      if (nodes[n] && ring_cycle - last_write_start[n] < WRITE_SPACING)
        return 0;
    return 1;
  endfunction

  // transmitter
  int tx_byte = 0;                               // next byte of the packet on the wire, 0 between packets
  int tx_ticket = 0;
  bit tx_start_command = 1'b0;
  int idle_left = 0;
  ring_item_t tx_item = '0;
  int last_byte5_ticket = -1;
  real last_byte5_ns = 0.0;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_in_valid <= 1'b0;
    ring_in_start <= 1'b0;
    ring_in_data <= '0;

    if (tx_byte > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= sent_packet[tx_ticket][8*tx_byte +: 8];
      if (tx_byte == 5) begin
        tx_byte = 0;
        last_byte5_ticket = tx_ticket;
        last_byte5_ns = $realtime;
        if (tx_start_command)
          start_issued = 1'b1;
      end else
        tx_byte++;
    end else begin
      while (ring_queue.size() > 0 && (ring_queue[0].kind == ITEM_RESET_ASSERT || ring_queue[0].kind == ITEM_RESET_RELEASE)) begin
        if (ring_queue[0].kind == ITEM_RESET_ASSERT) begin
          ring_rst_n <= 1'b0;
          ring_reset_asserted = 1'b1;
          for (int t = next_return; t < packets_started; t++)
            packet_lost[t] = 1'b1;
        end else begin
          ring_rst_n <= 1'b1;
          ring_reset_asserted = 1'b0;
        end
        void'(ring_queue.pop_front());
      end

      if (ring_queue.size() > 0 && ring_queue[0].kind == ITEM_IDLE) begin
        if (idle_left == 0)
          idle_left = int'(ring_queue[0].count);
        idle_left--;
        if (idle_left <= 0) begin
          idle_left = 0;
          void'(ring_queue.pop_front());
        end
      end else if (ring_queue.size() > 0 && (ring_queue[0].urgent || write_spacing_met(ring_queue[0].write_nodes))) begin
        tx_item = ring_queue.pop_front();
        tx_ticket = int'(tx_item.count);
        tx_start_command = tx_item.start_command;
        tx_byte = 1;
        ring_in_valid <= 1'b1;
        ring_in_start <= 1'b1;
        ring_in_data <= sent_packet[tx_ticket][7:0];
        for (int n = 0; n < node_total; n++)
          if (tx_item.write_nodes[n])
            last_write_start[n] = ring_cycle;
        packet_lost[tx_ticket] = ring_reset_asserted;
        packets_started++;
      end
    end
  end

  // receiver
  int rx_length = 0;
  logic [47:0] rx_packet = '0;

  function automatic void ring_receive(logic [47:0] packet);
    logic [47:0] sent;
    if (ring_reset_asserted)
      return;
    while (next_return < packets_started && packet_lost[next_return])
      next_return++;
    if (next_return >= packets_started) begin
      fail($sformatf("ring_out carries a packet that was never sent (%012h)", packet));
      return;
    end
    sent = sent_packet[next_return];
    if (packet[7] !== 1'b1)
      fail($sformatf("ring packet %0d (head %02h, address %02h) returned unhandled", next_return, sent[7:0], sent[15:8]));
    if (packet[6:5] !== sent[6:5] || packet[15:8] !== sent[15:8])
      fail($sformatf("ring packet %0d returned with head %02h address %02h, sent %02h %02h", next_return, packet[7:0],
                     packet[15:8], sent[7:0], sent[15:8]));
    if (sent[6] && packet[47:16] !== sent[47:16])
      fail($sformatf("ring write packet %0d returned with data %08h, sent %08h", next_return, packet[47:16],
                     sent[47:16]));
    read_value[next_return] = packet[47:16];
    packet_returned[next_return] = 1'b1;
    next_return++;
  endfunction

  // Bit i is set when ring_rst_n was sampled low i + 1 ring edges before the current one. The internal ring reset
  // is asserted in the cycle before an edge when ring_rst_n was low RING_RESET_LATENCY edges earlier, and no byte
  // may leave ring_out at such an edge.
  logic [RING_RESET_LATENCY-1:0] ring_reset_sampled = '0;
  bit ring_reset_was_held = 1'b0;
  bit ring_out_was_valid = 1'b0;
  int ring_holds_met = 0;                        // internal ring resets that took hold right after a byte at ring_out
  bit ring_out_judged = 1'b0;                    // from the first internal ring reset on

  always @(posedge ring_clk)
    ring_reset_sampled <= {ring_reset_sampled[RING_RESET_LATENCY-2:0], !ring_rst_n};

  function automatic bit ring_reset_held();
    return ring_reset_sampled[RING_RESET_LATENCY-1];
  endfunction

  always @(posedge ring_clk) begin
    if (ring_reset_held() && !ring_reset_was_held && ring_out_was_valid)
      ring_holds_met++;
    ring_reset_was_held = ring_reset_held();
    ring_out_was_valid = ring_out_valid === 1'b1;

    // Bytes that leave before the internal reset takes hold still count, so a packet cut there is seen as cut.
    if (ring_reset_held()) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is high at an edge of the internal ring reset");
      rx_length = 0;
      ring_out_judged = 1'b1;
    end else if (ring_out_judged && ring_out_valid === 1'b1) begin
      if (ring_out_start === 1'b1) begin
        if (rx_length != 0)
          fail("ring_out packet cut short by a new start");
        rx_length = 0;
      end else if (rx_length == 0)
        fail("ring_out byte outside a packet");
      if (ring_out_start === 1'b1 || rx_length != 0) begin
        rx_packet[8*rx_length +: 8] = ring_out_data;
        rx_length++;
        if (rx_length == 6) begin
          ring_receive(rx_packet);
          rx_length = 0;
        end
      end
    end
  end

  // ring tasks
  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic hold_core_clock();
    @(negedge core_clk);
    core_clock_held = 1'b1;
  endtask

  task automatic wait_packet(int ticket, output bit returned);
    longint limit = ring_cycle + 20 * WRITE_SPACING * (ring_queue.size() + 6) + 400;
    while (packets_started <= ticket && ring_cycle < limit)
      @(negedge ring_clk);
    limit = ring_cycle + 150;
    while (!packet_returned[ticket] && !packet_lost[ticket] && ring_cycle < limit)
      @(negedge ring_clk);
    returned = packet_returned[ticket];
    // a packet given up is written off, so that the replies behind it still pair with their own packets
    if (!returned && !packet_lost[ticket]) begin
      fail($sformatf("ring packet %0d (head %02h, address %02h) did not return", ticket, sent_packet[ticket][7:0],
                     sent_packet[ticket][15:8]));
      packet_lost[ticket] = 1'b1;
    end
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [31:0] data);
    void'(ring_push(1'b1, node, address, data));
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [31:0] value, output bit returned);
    int ticket = ring_push(1'b0, node, address, '0);
    wait_packet(ticket, returned);
    value = read_value[ticket];
  endtask

  // Every queued packet has returned and the last handshake has had its 12 ring cycles.
  task automatic do_settle();
    bit returned;
    while (ring_queue.size() > 0 || tx_byte != 0)
      @(negedge ring_clk);
    if (packets_queued > 0)
      wait_packet(packets_queued - 1, returned);
    ring_wait(WRITE_SPACING);
  endtask

  // STATUS
  logic [31:0] status [NODES];
  bit status_read [NODES];

  function automatic string node_name(int node);
    return node == 0 ? "top" : $sformatf("tile %0d", node - 1);
  endfunction

  task automatic do_read_status();
    int ticket [NODES];
    bit returned;
    for (int n = 0; n < node_total; n++)
      ticket[n] = ring_push(1'b0, n, ADDR_STATUS, '0);
    for (int n = 0; n < node_total; n++) begin
      wait_packet(ticket[n], returned);
      status[n] = read_value[ticket[n]];
      status_read[n] = returned;
    end
  endtask

  task automatic do_check_status(string when, logic [NODES-1:0] refused, logic [NODES-1:0] refused_checked, int busy,
                              int in_reset, longint overflow);
    do_read_status();
    for (int n = 0; n < node_total; n++) begin
      if (!status_read[n])
        continue;
      if (refused_checked[n] && status[n][0] !== refused[n])
        fail($sformatf("%s: %s STATUS refused reads %b, expected %b (%08h)", when, node_name(n), status[n][0], refused[n],
                       status[n]));
      if (busy >= 0 && status[n][2] !== busy[0])
        fail($sformatf("%s: %s STATUS busy reads %b, expected %0d (%08h)", when, node_name(n), status[n][2], busy,
                       status[n]));
      if (in_reset >= 0 && status[n][3] !== in_reset[0])
        fail($sformatf("%s: %s STATUS core-in-reset reads %b, expected %0d (%08h)", when, node_name(n), status[n][3],
                       in_reset, status[n]));
      if (n > 0 && overflow >= 0 && status[n][1] !== overflow[n-1])
        fail($sformatf("%s: %s STATUS overflow reads %b, expected %b (%08h)", when, node_name(n), status[n][1],
                       overflow[n-1], status[n]));
    end
  endtask

  task automatic clear_refused();
    ring_write(0, ADDR_STATUS, 32'h1);
    ring_write(BROADCAST, ADDR_STATUS, 32'h1);
    ring_settle();
  endtask

  // Polls the top and the last tile until both report the core out of reset. Every tile leaves reset in the same cycle,
  // and a full status check follows wherever it matters.
  task automatic do_wait_core_ready();
    for (int poll = 0; poll < 60; poll++) begin
      int top_ticket = ring_push(1'b0, 0, ADDR_STATUS, '0);
      int tile_ticket = ring_push(1'b0, TILES, ADDR_STATUS, '0);
      bit top_returned;
      bit tile_returned;
      wait_packet(top_ticket, top_returned);
      wait_packet(tile_ticket, tile_returned);
      if (top_returned && tile_returned && read_value[top_ticket][3] === 1'b0 && read_value[tile_ticket][3] === 1'b0)
        return;
    end
    fail("the ring still reports the core in reset");
  endtask

  // CONFIGURATION
  logic [31:0] table_written [TABLE_WORDS];
  bit table_known [TABLE_WORDS];
  logic [31:0] rc2_written = '0;
  logic [31:0] shift_written = '0;
  int count_written = 0;                         // ATOM_COUNT register value, N - 1
  bit registers_known = 1'b0;

  initial
    foreach (table_known[a])
      table_known[a] = 1'b0;

  task automatic do_configure_case();
    int writes = 0;
    for (int a = 0; a < TABLE_WORDS; a++)
      if (!table_known[a] || table_written[a] !== case_config[a]) begin
        ring_write(BROADCAST, 8'(a), case_config[a]);
        table_written[a] = case_config[a];
        table_known[a] = 1'b1;
        writes++;
      end
    if (!registers_known || rc2_written !== case_config[TABLE_WORDS]) begin
      ring_write(BROADCAST, ADDR_RC2, case_config[TABLE_WORDS]);
      rc2_written = case_config[TABLE_WORDS];
      writes++;
    end
    if (!registers_known || shift_written !== case_config[TABLE_WORDS + 1]) begin
      ring_write(BROADCAST, ADDR_SEG_SHIFT, case_config[TABLE_WORDS + 1]);
      shift_written = case_config[TABLE_WORDS + 1];
      writes++;
    end
    if (writes > 0) begin
      do_settle();
      $display("configuration of %s written (%0d broadcast writes)", case_name, writes);
    end
  endtask

  task automatic write_atom_count(int atoms);
    if (!registers_known || count_written != atoms - 1) begin
      ring_write(0, ADDR_ATOM_COUNT, 32'(atoms - 1));
      count_written = atoms - 1;
    end
  endtask

  // A core reset returns RC2, SEG_SHIFT and ATOM_COUNT to 0 and keeps the table.
  function automatic void core_reset_registers();
    rc2_written = '0;
    shift_written = '0;
    count_written = 0;
    registers_known = 1'b1;
  endfunction

  // ATOM STREAM
  typedef enum logic [1:0] {
    OFFER_NONE,
    OFFER_FRAME,
    OFFER_SPARE
  } offer_t;

  offer_t offer = OFFER_NONE;
  bit offer_beyond = 1'b0;                       // keep offering a spare word once N atoms are taken
  bit offer_paused = 1'b0;
  int gap_percent = 0;
  bit reserved_noise = 1'b0;                     // random bits 63:48, which the design must ignore
  logic [63:0] frame_atoms [MAX_ATOMS];
  logic [127:0] frame_forces [MAX_ATOMS];
  int frame_size = 0;
  int atoms_accepted = 0;
  longint last_atom_cycle = 0;
  real    last_atom_ns = 0.0;
  int core_reset_age = 0;                        // core cycles since core_rst_n fell, 0 while it is high
  int core_release_age = 0;                      // core cycles since core_rst_n rose
  int reset_offers = 0;                          // atom_in offered while the core logic is in reset
  int release_offers = 0;                        // atom_in offered in the cycles after core_rst_n rises

  localparam logic [63:0] SPARE_WORD = 64'hA5A5_0F0F_F0F0_5A5A;

  // The design's assertions are judged from the first core reset's arrival in every tile on. Registers that start
  // at ones or at random, as in sign-off's gate-level runs, meet in the cycles before the top's reset pipeline
  // reaches the tiles (the tiles' drain record collision fired there in the fourth pass).
  initial begin
    $assertoff;
    wait (core_reset_age > RESET_SETTLE);
    $asserton;
  end

  // Bit i is set when core_rst_n was sampled low i + 1 edges before the current one. The internal reset is asserted
  // in the cycle before an edge when core_rst_n was low RESET_LATENCY edges earlier, and no transfer may take place
  // at such an edge. Transfers at the edges before it belong to the frame that the reset abandons and are not judged.
  logic [RESET_LATENCY-1:0] reset_sampled = '0;
  bit ports_closed = 1'b0;                       // from the internal reset to the next START
  int held_offers = 0;                           // atom_in offered at an edge of the internal reset
  int held_records = 0;                          // force_out_ready high at an edge of the internal reset in export

  always @(posedge core_clk)
    reset_sampled <= {reset_sampled[RESET_LATENCY-2:0], !core_rst_n};

  function automatic bit core_reset_held();
    return reset_sampled[RESET_LATENCY-1];
  endfunction

  function automatic bit core_reset_pending();
    return !core_reset_held() && (!core_rst_n || reset_sampled[RESET_LATENCY-2:0] != '0);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_age++;
      core_release_age = 0;
    end else begin
      if (core_reset_age > 0 || core_release_age > 0)
        core_release_age++;
      core_reset_age = 0;
    end

    // ports stay closed from the edge at which the internal reset takes hold until the next START
    if (core_reset_held()) begin
      if (atom_in_ready !== 1'b0)
        fail("atom_in_ready is high at an edge of the internal core reset");
      if (force_out_valid !== 1'b0)
        fail("force_out_valid is high at an edge of the internal core reset");
    end else if (ports_closed) begin
      if (atom_in_ready !== 1'b0)
        fail("atom_in_ready is high after a core reset and before START");
      if (force_out_valid !== 1'b0)
        fail("force_out_valid is high after a core reset and before START");
    end
    ports_closed = core_reset_held() || (ports_closed && !start_issued);

    if (core_reset_held() && atom_in_valid) begin
      held_offers++;
      if (!core_rst_n)
        reset_offers++;
    end
    if (core_rst_n && core_release_age >= 1 && core_release_age <= RESET_LATENCY + 2 && atom_in_valid)
      release_offers++;

    if (atom_in_valid && atom_in_ready && !core_reset_pending()) begin
      if (core_reset_held())
        fail("atom_in accepted a beat at an edge of the internal core reset");
      else if (!start_issued)
        fail("atom_in accepted a beat before START");
      else if (atoms_accepted >= frame_size)
        fail($sformatf("atom_in accepted a beat beyond N = %0d", frame_size));
      else if (atom_in_data[47:0] !== frame_atoms[atoms_accepted][47:0])
        fail("bench offered the wrong atom");
      else begin
        atoms_accepted++;
        last_atom_cycle = core_cycle;
        last_atom_ns = $realtime;
      end
    end

    if (offer == OFFER_SPARE) begin
      atom_in_valid <= 1'b1;
      atom_in_data <= SPARE_WORD;
    end else if (offer == OFFER_FRAME && atoms_accepted < frame_size) begin
      // a beat once offered is held until it is taken
      if (atom_in_valid && !atom_in_ready && atom_in_data[47:0] === frame_atoms[atoms_accepted][47:0])
        atom_in_valid <= 1'b1;
      else if (offer_paused || (gap_percent > 0 && $urandom_range(99) < gap_percent))
        atom_in_valid <= 1'b0;
      else begin
        atom_in_valid <= 1'b1;
        atom_in_data <= {reserved_noise ? 16'($urandom) : 16'h0000, frame_atoms[atoms_accepted][47:0]};
      end
    end else if (offer == OFFER_FRAME && offer_beyond) begin
      atom_in_valid <= 1'b1;
      atom_in_data <= SPARE_WORD;
    end else
      atom_in_valid <= 1'b0;
  end

  // FORCE STREAM
  typedef enum logic [1:0] {
    READY_ALWAYS,
    READY_RANDOM,
    READY_LONG_STALLS,
    READY_NEVER
  } ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_run = 0;
  int forces_received = 0;
  bit first_force_seen = 1'b0;
  longint first_force_cycle = 0;
  real    first_force_ns = 0.0;
  bit frame_done = 1'b0;
  int frame_mismatches = 0;
  int stray_valid_reports = 0;
  bit stalled = 1'b0;
  logic [127:0] stalled_data = '0;
  bit force_capture = 1'b0;                      // keep the records of a frame instead of judging them
  logic [127:0] captured_forces [MAX_ATOMS];

  function automatic string force_text(logic [127:0] word);
    return $sformatf("{%08b fz %0d fy %0d fx %0d}", word[127:120], $signed(word[119:80]), $signed(word[79:40]),
                     $signed(word[39:0]));
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(99) < 60;
      READY_NEVER: return 1'b0;
      default: begin
        if (ready_run == 0) begin
          if (force_out_ready)
            ready_run = -int'($urandom_range(400, 40));
          else
            ready_run = $urandom_range(12, 1);
        end
        if (ready_run > 0) begin
          ready_run--;
          return 1'b1;
        end
        ready_run++;
        return 1'b0;
      end
    endcase
  endfunction

  // valid stays high with its data while the consumer stalls, unless a core reset abandons the frame
  always @(posedge core_clk) begin
    if (stalled && !core_reset_pending() && !core_reset_held()) begin
      if (force_out_valid !== 1'b1)
        fail($sformatf("force_out_valid fell while force_out_ready was low (record %0d)", forces_received));
      else if (force_out_data !== stalled_data)
        fail($sformatf("force_out_data changed while stalled (record %0d)", forces_received));
    end

    if (core_reset_held() && force_out_ready && first_force_seen && !frame_done)
      held_records++;

    if (force_out_valid === 1'b1 && !core_reset_pending() && !core_reset_held()) begin
      if (atoms_accepted < frame_size || frame_done || !start_issued) begin
        stray_valid_reports++;
        if (stray_valid_reports <= 4)
          fail($sformatf("force_out_valid outside export (%0d of %0d atoms taken, %0d forces received)",
                         atoms_accepted, frame_size, forces_received));
      end else begin
        if (!first_force_seen) begin
          first_force_seen = 1'b1;
          first_force_cycle = core_cycle;
          first_force_ns = $realtime;
        end
        if (force_out_ready) begin
          if (force_capture)
            captured_forces[forces_received] = force_out_data;
          else if (force_out_data !== frame_forces[forces_received]) begin
            frame_mismatches++;
            if (frame_mismatches <= 6)
              fail($sformatf("%s atom %0d: force %s, expected %s", case_name, forces_received,
                             force_text(force_out_data), force_text(frame_forces[forces_received])));
          end
          forces_received++;
          if (forces_received == frame_size)
            frame_done = 1'b1;
        end
      end
    end

    stalled = force_out_valid === 1'b1 && !force_out_ready;
    stalled_data = force_out_data;
    force_out_ready <= next_ready();
  end

  // FRAMES
  int frame_count = 0;
  longint compute_cycles = 0;

  // Arms the atom stream with the first atoms of the loaded case; the forces are the case's or all zero.
  task automatic do_prepare_frame(int atoms, bit zero_forces = 1'b0);
    @(negedge core_clk);
    for (int i = 0; i < MAX_ATOMS; i++) begin
      frame_atoms[i] = case_atoms[i];
      frame_forces[i] = zero_forces ? '0 : case_forces[i];
    end
    frame_size = atoms;
    atoms_accepted = 0;
    forces_received = 0;
    first_force_seen = 1'b0;
    frame_done = 1'b0;
    frame_mismatches = 0;
    stray_valid_reports = 0;
    start_issued = 1'b0;
    offer = OFFER_FRAME;
  endtask

  task automatic start_frame();
    write_atom_count(frame_size);
    ring_write(0, ADDR_START, '0);
  endtask

  function automatic longint frame_budget(int atoms);
    longint cycles = 2 * (2 * atoms + ENTRIES * injections(atoms)) + 3000;
    if (ready_mode == READY_LONG_STALLS)
      cycles += 260 * atoms;
    if (ready_mode == READY_RANDOM)
      cycles += 2 * atoms;
    return cycles;
  endfunction

  task automatic wait_atoms(int count);
    longint limit;
    while (!start_issued)
      @(negedge ring_clk);
    limit = core_cycle + frame_budget(frame_size);
    while (atoms_accepted < count && core_cycle < limit)
      @(negedge core_clk);
    if (atoms_accepted < count) begin
      fail($sformatf("%s: only %0d of %0d atoms taken on atom_in", case_name, atoms_accepted, count));
      finish_bench();
    end
  endtask

  task automatic wait_forces(int count);
    longint limit;
    while (!start_issued)
      @(negedge ring_clk);
    limit = core_cycle + frame_budget(frame_size);
    while (forces_received < count && core_cycle < limit)
      @(negedge ring_clk);
    if (forces_received < count) begin
      fail($sformatf("%s: only %0d of %0d forces received on force_out (%0d atoms taken)", case_name, forces_received,
                     count, atoms_accepted));
      finish_bench();
    end
  endtask

  task automatic do_finish_frame(string tag);
    wait_forces(frame_size);
    @(negedge core_clk);
    if (!offer_beyond)
      offer = OFFER_NONE;
    compute_cycles = first_force_cycle - last_atom_cycle;
    frame_count++;
    $display("frame %0d (%s): N %0d, %0d forces checked, %0d mismatches, compute %0d cycles", frame_count, tag,
             frame_size, forces_received, frame_mismatches, compute_cycles);
  endtask

  // Status after a frame: nothing refused, idle, and the overflow bits of the case.
  task automatic check_after_frame(string tag, logic [NODES-1:0] refused = NO_NODES);
    ring_wait(4);
    check_status({"after ", tag}, refused, ALL_NODES, 0, 0, longint'(case_overflow));
  endtask

  task automatic run_case_frame(string tag, bit check_status_after = 1'b1);
    configure_case();
    prepare_frame(case_size);
    start_frame();
    finish_frame(tag);
    if (check_status_after)
      check_after_frame(tag);
  endtask

  // SERVICE
  // The long procedures run in this one process and the tests request them, because the simulator elaborates a task
  // again at every call site.
  typedef enum logic [3:0] {
    REQUEST_NONE,
    REQUEST_LOAD,
    REQUEST_CONFIGURE,
    REQUEST_STATUS,
    REQUEST_CORE_READY,
    REQUEST_SETTLE,
    REQUEST_PREPARE,
    REQUEST_FINISH
  } request_t;

  request_t request = REQUEST_NONE;
  string request_text = "";
  int request_atoms = 0;
  bit request_zero = 1'b0;
  logic [NODES-1:0] request_refused = '0;
  logic [NODES-1:0] request_refused_checked = '0;
  int request_busy = 0;
  int request_in_reset = 0;
  longint request_overflow = 0;

  task automatic serve(request_t kind);
    request = kind;
    wait (request == REQUEST_NONE);
  endtask

  initial
    forever begin
      wait (request != REQUEST_NONE);
      case (request)
        REQUEST_LOAD: do_load_case(request_text);
        REQUEST_CONFIGURE: do_configure_case();
        REQUEST_STATUS: do_check_status(request_text, request_refused, request_refused_checked, request_busy,
                                        request_in_reset, request_overflow);
        REQUEST_CORE_READY: do_wait_core_ready();
        REQUEST_SETTLE: do_settle();
        REQUEST_PREPARE: do_prepare_frame(request_atoms, request_zero);
        REQUEST_FINISH: do_finish_frame(request_text);
        default: ;
      endcase
      request = REQUEST_NONE;
    end

  task automatic load_case(string name);
    request_text = name;
    serve(REQUEST_LOAD);
  endtask

  task automatic configure_case();
    serve(REQUEST_CONFIGURE);
  endtask

  // busy, in_reset: 0 or 1 expected, -1 not checked; overflow: expected tile mask, or -1
  task automatic check_status(string when, logic [NODES-1:0] refused, logic [NODES-1:0] refused_checked, int busy,
                              int in_reset, longint overflow);
    request_text = when;
    request_refused = refused;
    request_refused_checked = refused_checked;
    request_busy = busy;
    request_in_reset = in_reset;
    request_overflow = overflow;
    serve(REQUEST_STATUS);
  endtask

  task automatic wait_core_ready();
    serve(REQUEST_CORE_READY);
  endtask

  task automatic ring_settle();
    serve(REQUEST_SETTLE);
  endtask

  task automatic prepare_frame(int atoms, bit zero_forces = 1'b0);
    request_atoms = atoms;
    request_zero = zero_forces;
    serve(REQUEST_PREPARE);
  endtask

  task automatic finish_frame(string tag);
    request_text = tag;
    serve(REQUEST_FINISH);
  endtask

  // CORE RESET
  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    start_issued = 1'b0;
    offer = OFFER_SPARE;
    ready_mode = READY_RANDOM;
    core_reset_registers();
    core_wait(cycles);
    core_rst_n = 1'b1;
  endtask

  // Core reset in the middle of traffic, then a ring read in the first ring cycle after it ends.
  task automatic core_reset_with_first_access(int cycles, bit check_all = 1'b0);
    int ticket;
    bit returned;
    core_reset_pulse(cycles);
    ticket = ring_push(1'b0, 0, ADDR_STATUS, '0);
    wait_packet(ticket, returned);
    if (!returned)
      fail("ring read in the first ring cycle after the core reset was lost");
    else if (read_value[ticket][2] !== 1'b0)
      fail($sformatf("top STATUS %08h right after the core reset shows a frame in progress", read_value[ticket]));
    ready_mode = READY_ALWAYS;
    wait_core_ready();
    if (check_all)
      check_status("after core reset", NO_NODES, ALL_NODES, 0, 0, 0);
  endtask

  // Core reset that reaches a tile the given number of core_clk edges after the edge at which its node's core side
  // takes a write. Byte 5 is held three ring cycles at the top, passes the top's node and the tiles before this one
  // in two cycles each, and the tile's node raises its request two cycles later. The core side takes the request at
  // the third core edge after that, through its two-flop synchronizer, and the reset acts at the fifth edge that
  // samples core_rst_n low. A held core clock moves the core edges against the ring's, so the take is counted from
  // a core edge.
  task automatic core_reset_at_take(int ticket, int tile, int cycles, int later);
    real request_ns;
    real edge_ns;
    real take_ns;
    while (last_byte5_ticket != ticket)
      @(negedge ring_clk);
    request_ns = last_byte5_ns + real'(3 + 2 + 2 * tile + 2) * RING_PERIOD;
    @(posedge core_clk);
    edge_ns = $realtime;
    take_ns = edge_ns + ($floor((request_ns - edge_ns) / core_period) + 3.0) * core_period;
    #(take_ns + (real'(later - RESET_LATENCY) - 0.75) * core_period - $realtime);
    core_reset_pulse(cycles);
  endtask

  // Core reset whose core_rst_n falls at the given time and stays low for the given number of core cycles. A START
  // sent before the fall may still be taken after the reset, and keep_start leaves it issued.
  task automatic core_reset_at(real fall_ns, int cycles, offer_t offer_during, bit keep_start, bit keep_ready);
    #(fall_ns - $realtime);
    core_rst_n = 1'b0;
    start_issued = start_issued && keep_start;
    offer = offer_during;
    ready_mode = keep_ready ? READY_ALWAYS : READY_RANDOM;
    core_reset_registers();
    #(real'(cycles) * core_period);
    core_rst_n = 1'b1;
  endtask

  // RING RESET
  task automatic ring_reset_then_packet(int cycles, logic write, int node, logic [7:0] address, logic [31:0] data,
                                        output int ticket);
    ring_push_control(ITEM_RESET_ASSERT);
    ring_push_control(ITEM_IDLE, cycles);
    ring_push_control(ITEM_RESET_RELEASE);
    ticket = ring_push(write, node, address, data, 1'b1);
  endtask

  // TESTS
  task automatic test_workload();
    longint cycles_512;
    longint cycles_1024;
    int injections_512;
    int active_512;
    real pairs_per_cycle;
    real active_per_cycle;

    load_case("work512");
    run_case_frame("work512", 1'b0);
    cycles_512 = compute_cycles;
    injections_512 = case_injections;
    active_512 = case_active_pairs;

    load_case("work1024");
    run_case_frame("work1024");
    cycles_1024 = compute_cycles;

    // the compute phase of N = 1024, 16 pair slots a cycle, is the window of sign-off's power check
    $display("FIGURE compute_start_ns %0.1f", last_atom_ns);
    $display("FIGURE compute_end_ns %0.1f", first_force_ns);

    if (cycles_1024 <= cycles_512) begin
      fail($sformatf("compute time of N = 1024 (%0d) is not above that of N = 512 (%0d)", cycles_1024, cycles_512));
      return;
    end
    pairs_per_cycle = real'(BLOCK_ATOMS * (case_injections - injections_512)) / real'(cycles_1024 - cycles_512);
    active_per_cycle = real'(case_active_pairs - active_512) / real'(cycles_1024 - cycles_512);
    $display("compute cycles: N = 512 %0d, N = 1024 %0d, injections %0d and %0d", cycles_512, cycles_1024,
             injections_512, case_injections);
    $display("FIGURE pairs_per_cycle %0.4f", pairs_per_cycle);
    $display("FIGURE active_pairs_per_cycle %0.4f", active_per_cycle);
    if (pairs_per_cycle < 16.0)
      fail($sformatf("pairs_per_cycle %0.4f is below 16", pairs_per_cycle));
  endtask

  // Drain at every short last block, and the same frame twice back to back. Atoms are offered long before the first
  // START and after every frame's N-th, and each new ATOM_COUNT must be used by the next START. Export runs under long
  // stalls with gaps and random reserved bits on atom_in for n102, and under random stalls for n111.
  task automatic test_sizes_part();
    string names [6] = '{"n98", "n99", "n99", "n102", "n111", "n256"};
    foreach (names[i]) begin
      load_case(names[i]);
      offer_beyond = 1'b1;
      gap_percent = names[i] == "n102" ? 30 : 0;
      reserved_noise = names[i] == "n102";
      ready_mode = names[i] == "n102" ? READY_LONG_STALLS : names[i] == "n111" ? READY_RANDOM : READY_ALWAYS;
      configure_case();
      prepare_frame(case_size);
      if (i == 0)
        core_wait(500);
      start_frame();
      finish_frame(names[i]);
    end
    core_wait(200);
    check_after_frame("n256");
  endtask

  // Core reset in import, early in the second block of a frame, and in export. After the second, RC2, SEG_SHIFT and
  // ATOM_COUNT are back at their reset values, so the next frame takes one atom and the one after has no active pair.
  // Every reset is followed by a full frame on the kept table.
  task automatic test_core_reset_part();
    load_case("n143");
    configure_case();
    prepare_frame(case_size);
    start_frame();
    wait_atoms(case_size / 2);
    core_reset_with_first_access(200);
    run_case_frame("n143 after a core reset in import");

    // a few slots into block 1, while block 0's totals drain
    configure_case();
    prepare_frame(case_size);
    start_frame();
    wait_atoms(case_size);
    core_wait(ENTRIES * (case_size + 6));
    if (frame_done || first_force_seen)
      fail("frame ended before the core reset in compute");
    core_reset_with_first_access(300, 1'b1);

    offer_beyond = 1'b1;
    prepare_frame(1, 1'b1);
    start_frame();
    finish_frame("one atom, ATOM_COUNT at its reset value");
    core_wait(200);

    load_case("small");
    prepare_frame(case_size, 1'b1);
    start_frame();
    finish_frame("small with RC2 at its reset value");

    load_case("n143");
    run_case_frame("n143 after a core reset in compute");

    ready_mode = READY_RANDOM;
    prepare_frame(case_size);
    start_frame();
    wait_forces(case_size / 2);
    core_reset_with_first_access(200);
    ready_mode = READY_RANDOM;
    run_case_frame("n143 after a core reset in export");
  endtask

  task automatic test_ring_reset_part();
    int garbage_segment;
    int tile5_segment;
    int ticket;
    bit returned;

    // reset while a refused write crosses the tiles, the core in its frame
    load_case("n143");
    garbage_segment = busiest_segment(-1);
    configure_case();
    ready_mode = READY_NEVER;
    prepare_frame(case_size);
    start_frame();
    wait_atoms(case_size);
    core_wait(300);
    ticket = ring_push(1'b1, BROADCAST, 8'(2 * garbage_segment), case_config[2 * garbage_segment] ^ 32'h0001_0000);
    while (packets_started <= ticket)
      @(negedge ring_clk);
    ring_wait(14);
    ring_reset_then_packet(20, 1'b0, 0, ADDR_STATUS, '0, ticket);
    wait_packet(ticket, returned);
    if (!returned)
      fail("ring read in the first ring cycle after the ring reset was lost");
    else if (read_value[ticket][2:0] !== 3'b100)
      fail($sformatf("top STATUS after the ring reset reads %08h, expected busy and nothing refused",
                     read_value[ticket]));
    ready_mode = READY_ALWAYS;
    finish_frame("n143 across a ring reset");
    clear_refused();
    check_after_frame("n143 across a ring reset");

    // Ring reset while a write to tile 5 waits for the held core clock: the request is dropped and nothing is written.
    load_case("n130");
    tile5_segment = busiest_segment(5);
    configure_case();
    hold_core_clock();
    ticket = ring_push(1'b1, 6, 8'(2 * tile5_segment), case_config[2 * tile5_segment] ^ 32'h0001_0000);
    wait_packet(ticket, returned);
    ring_push_control(ITEM_RESET_ASSERT);
    ring_push_control(ITEM_IDLE, 20);
    ring_push_control(ITEM_RESET_RELEASE);
    ring_push_control(ITEM_IDLE, 10);
    ring_settle();
    core_clock_held = 1'b0;
    ring_settle();
    check_status("after a ring reset dropped a pending write", NO_NODES, ALL_NODES, 0, 0, 0);

    // Ring reset with the core idle, then ATOM_COUNT in the first ring cycle. The frame also shows the dropped write.
    ring_reset_then_packet(20, 1'b1, 0, ADDR_ATOM_COUNT, 32'(case_size - 1), ticket);
    count_written = case_size - 1;
    ring_settle();
    prepare_frame(case_size);
    start_frame();
    finish_frame("n130 with ATOM_COUNT written in the first ring cycle");
    check_after_frame("n130 after the ring reset");
  endtask

  task automatic test_refused();
    int segment;
    int tile5_segment;
    logic [31:0] value;
    bit returned;
    int ticket;
    logic [NODES-1:0] tile5 = NODES'(1) << 6;

    load_case("n143");
    segment = busiest_segment(-1);
    tile5_segment = busiest_segment(5);
    configure_case();

    // undefined addresses
    ring_read(0, ADDR_UNDEFINED, value, returned);
    if (returned && value !== '0)
      fail($sformatf("top read of undefined address %02h returned %08h", ADDR_UNDEFINED, value));
    ring_read(9, ADDR_UNDEFINED, value, returned);
    if (returned && value !== '0)
      fail($sformatf("tile 8 read of undefined address %02h returned %08h", ADDR_UNDEFINED, value));
    ring_write(0, ADDR_UNDEFINED, 32'hFFFF_FFFF);
    ring_write(BROADCAST, 8'hBE, 32'hFFFF_FFFF);
    ring_settle();
    check_status("after writes to undefined addresses", NO_NODES, ALL_NODES, 0, 0, 0);

    // writes while the frame runs; export is held off so that the frame is still busy when the status is read
    ready_mode = READY_NEVER;
    prepare_frame(case_size);
    start_frame();
    wait_atoms(case_size - 24);
    ring_write(BROADCAST, ADDR_RC2, '0);
    ring_write(0, ADDR_ATOM_COUNT, 32'd4);
    wait_atoms(case_size);
    ring_write(BROADCAST, 8'(2 * segment), case_config[2 * segment] ^ 32'h0001_0000);
    ring_write(0, ADDR_START, '0);
    ring_settle();
    check_status("during the frame", ALL_NODES, ALL_NODES, 1, 0, -1);
    ready_mode = READY_ALWAYS;
    finish_frame("n143 with refused writes");
    clear_refused();
    run_case_frame("n143 again, no refused write landed late", 1'b0);
    check_status("after clearing refused and a clean frame", NO_NODES, ALL_NODES, 0, 0, 0);

    // Back to back to one node. A free-running handshake may finish within the 6 ring cycles between the two packets,
    // so the core clock is held and the first handshake is still pending when the second arrives. Only the first may
    // land once the clock runs again, and the last frame of this test shows which did.
    ring_write(6, 8'(2 * tile5_segment), case_config[2 * tile5_segment] ^ 32'h0001_0000);
    ring_settle();
    ring_read(6, ADDR_STATUS, value, returned);
    if (returned && value[0] !== 1'b0)
      fail("tile 5 refused a write while idle");
    hold_core_clock();
    void'(ring_push(1'b1, 6, 8'(2 * tile5_segment), case_config[2 * tile5_segment], 1'b1));
    ticket = ring_push(1'b1, 6, 8'(2 * tile5_segment), case_config[2 * tile5_segment] ^ 32'h0002_0000, 1'b1);
    wait_packet(ticket, returned);
    ring_wait(4);
    core_clock_held = 1'b0;
    ring_settle();
    check_status("after two writes back to back to tile 5", tile5, ALL_NODES, 0, 0, 0);
    clear_refused();

    // writes while the core is in reset
    fork
      core_reset_pulse(3000);
      begin
        core_wait(100);
        ring_write(BROADCAST, 8'(2 * segment + 1), case_config[2 * segment + 1] ^ 32'h0000_4000);
        void'(ring_push(1'b1, 6, 8'(2 * tile5_segment), case_config[2 * tile5_segment] ^ 32'h0004_0000, 1'b1));
        void'(ring_push(1'b1, 6, 8'(2 * tile5_segment + 1), case_config[2 * tile5_segment + 1] ^ 32'h0000_8000, 1'b1));
        ring_write(0, ADDR_ATOM_COUNT, 32'd7);
        ring_settle();
        check_status("during a core reset", ALL_NODES, ALL_NODES, -1, 1, -1);
      end
    join
    if (packets_started != packets_queued)
      fail("ring writes during the core reset did not all leave before it ended");
    wait_core_ready();
    check_status("after the core reset", ALL_NODES, ALL_NODES, 0, 0, 0);
    clear_refused();

    // accepted once idle; the kept table gives the exact forces
    run_case_frame("n143 after refused writes in reset");

    // A read of a table address returns 0 and writes nothing. Then a write to tile 11's word 44 (c0 of segment 22,
    // which four active pairs of tile 11 read in n143) meets a core reset at the edge after the take, at which the
    // word is written. A table word has no reset, so the write is performed and accepted. The word is written back
    // before the frame. The sweep below tells performed writes from refused ones at every offset at tile 0.
    ring_read(12, 8'd44, value, returned);
    if (returned && value !== '0)
      fail($sformatf("tile 11 read of table address 2c returned %08h", value));
    ticket = ring_push(1'b1, 12, 8'd44, case_config[44] ^ 32'h0001_0000, 1'b1);
    core_reset_at_take(ticket, 11, 200, 1);
    wait_core_ready();
    check_status("after a core reset met a write to tile 11 as it landed", '0, ALL_NODES, 0, 0, 0);
    ring_write(12, 8'd44, case_config[44]);
    ring_settle();
    check_status("after tile 11's word was written back", '0, ALL_NODES, 0, 0, 0);
    run_case_frame("n143 after a core reset in a tile write's handshake");
    test_write_reset_part();
  endtask

  // Overflow bits of the rule-breaking cases. In wrapmove every tile wraps a moving partial and no stationary total, in
  // wrapstat the reverse, tile k on axis k mod 3 in both. A core reset clears the bits, and so does the next START.
  task automatic test_wrap_part();
    load_case("wrap");
    if (case_overflow == '0)
      fail("case wrap sets no overflow bit");
    run_case_frame("wrap");
    core_reset_pulse(100);
    wait_core_ready();
    check_status("after a core reset", NO_NODES, ALL_NODES, 0, 0, 0);

    load_case("wrapmove");
    run_case_frame("wrapmove");
    load_case("wrapstat");
    run_case_frame("wrapstat");
    if (case_overflow != '1)
      fail("case wrapstat does not set every overflow bit");

    prepare_frame(case_size);
    offer_paused = 1'b1;
    start_frame();
    wait_atoms(0);
    core_wait(200);
    check_status("in the import of the next frame", NO_NODES, ALL_NODES, 1, 0, 0);
    core_reset_pulse(100);
    offer_paused = 1'b0;
  endtask

  // Core reset in import with atom_in_valid and atom_in_ready high, and in export with force_out_valid and
  // force_out_ready high. core_rst_n stays low for 2 to 6 cycles, falls at one of four points of the core_clk
  // period, and follows 1 to 20 transfers. The port checks fail on a transfer at an edge of the internal reset.
  localparam int PORT_RESET_CASES = 20;
  localparam int PORT_RESET_ATOMS = 32;

  task automatic test_port_reset_part();
    int failed [2] = '{0, 0};
    load_case("n143");
    gap_percent = 0;
    offer_beyond = 1'b0;
    for (int c = 0; c < 2 * PORT_RESET_CASES; c++) begin
      bit in_export = c >= PORT_RESET_CASES;
      int transfers = c % PORT_RESET_CASES + 1;
      int hold = 2 + c % 5;
      real phase = 0.15 + 0.25 * real'(c % 4);
      int offers = held_offers;
      int records = held_records;
      int errors = error_count;
      longint limit;

      // RC2 is 0 after every reset, so all forces are zero
      prepare_frame(PORT_RESET_ATOMS, 1'b1);
      ready_mode = READY_ALWAYS;
      start_frame();
      while (!start_issued)
        @(negedge ring_clk);
      limit = core_cycle + frame_budget(PORT_RESET_ATOMS);
      while ((in_export ? forces_received : atoms_accepted) < transfers && core_cycle < limit)
        @(negedge core_clk);

      @(posedge core_clk);
      #(phase * core_period);
      if (in_export ? !(force_out_valid === 1'b1 && force_out_ready) : !(atom_in_valid && atom_in_ready === 1'b1))
        fail($sformatf("port reset case %0d: no transfer under way when core_rst_n falls", c));
      core_reset_at($realtime, hold, in_export ? OFFER_NONE : OFFER_SPARE, 1'b0, 1'b1);
      core_wait(RESET_LATENCY + 2);
      if (in_export ? held_records == records : held_offers == offers)
        fail($sformatf("port reset case %0d: the internal reset met no ready transfer partner", c));
      if (error_count != errors)
        failed[in_export]++;
      ring_wait(4);
    end
    offer = OFFER_NONE;
    $display("core reset in import: %0d of %0d cases failed", failed[0], PORT_RESET_CASES);
    $display("core reset in export: %0d of %0d cases failed", failed[1], PORT_RESET_CASES);
    wait_core_ready();
    check_status("after the port reset cases", NO_NODES, ALL_NODES, 0, 0, 0);
  endtask

  // Ring reset while a STATUS read leaves ring_out. ring_rst_n falls so that the internal ring reset takes hold at the
  // edge that would carry byte 0 to 5 of the packet, at four points of the ring_clk period, and stays low for 2 to 8
  // cycles. The receiver fails on a byte at ring_out at an edge of the internal ring reset.
  localparam int RING_OUT_RESET_CASES = 24;

  task automatic test_ring_out_reset_part();
    int ticket;
    bit returned;
    longint sent_cycle;
    longint limit;
    int latency;
    int failed = 0;

    // ring cycles from a packet's start at ring_in to its byte 0 at ring_out, both seen at a falling edge
    ring_settle();
    ticket = ring_push(1'b0, 0, ADDR_STATUS, '0);
    while (packets_started <= ticket)
      @(negedge ring_clk);
    sent_cycle = ring_cycle;
    limit = ring_cycle + 100;
    while (!(ring_out_valid === 1'b1 && ring_out_start === 1'b1) && ring_cycle < limit)
      @(negedge ring_clk);
    latency = int'(ring_cycle - sent_cycle);
    wait_packet(ticket, returned);
    if (!returned || latency <= RING_RESET_LATENCY) begin
      fail("ring_out reset cases: no packet returned to measure the ring's latency");
      return;
    end

    for (int c = 0; c < RING_OUT_RESET_CASES; c++) begin
      int cut = c % 6;
      real phase = 0.1 + 0.25 * real'((c / 6) % 4);
      int hold = 2 + c % 7;
      int met = ring_holds_met;
      int errors = error_count;

      ticket = ring_push(1'b0, 0, ADDR_STATUS, '0);
      while (packets_started <= ticket)
        @(negedge ring_clk);
      repeat (latency + cut - RING_RESET_LATENCY)
        @(posedge ring_clk);
      #(phase * RING_PERIOD);
      ring_rst_n = 1'b0;
      ring_reset_asserted = 1'b1;
      for (int t = next_return; t < packets_started; t++)
        packet_lost[t] = 1'b1;
      #(real'(hold) * RING_PERIOD);
      ring_rst_n = 1'b1;
      ring_reset_asserted = 1'b0;
      ring_wait(RING_RESET_LATENCY + 2);

      if (cut > 0 && ring_holds_met == met)
        fail($sformatf("ring_out reset case %0d: no byte at ring_out in the cycle before the internal reset", c));
      if (error_count != errors)
        failed++;
    end
    $display("ring reset at ring_out: %0d of %0d cases failed", failed, RING_OUT_RESET_CASES);
    check_status("after the ring_out reset cases", NO_NODES, ALL_NODES, 0, 0, 0);
  endtask

  // CORE RESET AGAINST A WRITE
  // A TABLE write to tile 0 and a START to the top each meet a core reset whose core_rst_n falls k core cycles after
  // byte 5 reaches the node's input register, for k = 0 to 65, held 2 to 4 cycles. At the nominal clocks the
  // handshake ends 6 ring cycles after byte 5 there, so the offsets run beyond it. Points alternate between the two
  // nodes, and every 6 TABLE points a frame of 12 atoms shows which table words were written: atom j of tile 0 and
  // atom 6 + j form the only active pair, at r2 = 2^16 * |u_j|^2 with SEG_SHIFT 16, so frac is 0 and f is c0 of
  // segment |u_j|^2. With c0 a multiple of 256, F = -c0 * u_j / 256 exactly.
  localparam int SWEEP_OFFSETS = 66;
  localparam int SWEEP_SLOTS = 6;
  localparam logic [31:0] SWEEP_RC2 = 32'h0020_0000;
  localparam logic [31:0] SWEEP_SHIFT = 32'd16;
  localparam logic [31:0] SWEEP_TOGGLE = 32'h0000_4000;
  localparam logic [SWEEP_SLOTS-1:0][2:0][1:0] SWEEP_UNITS = {
    {2'd1, 2'd1, 2'd2}, {2'd0, 2'd1, 2'd2}, {2'd0, 2'd0, 2'd2}, {2'd1, 2'd1, 2'd1}, {2'd0, 2'd1, 2'd1},
    {2'd0, 2'd0, 2'd1}};                         // {z, y, x} of the pair's offset in units of 256

  logic [31:0] sweep_word [SWEEP_SLOTS];         // c0 of each probe segment in tile 0, as last seen in a frame
  int sweep_status [2][SWEEP_OFFSETS];           // ticket of the STATUS read after each point
  bit sweep_started [SWEEP_OFFSETS];             // atom_in_ready seen high after a START point

  function automatic int sweep_segment(int slot);
    int segment = 0;
    for (int axis = 0; axis < 3; axis++)
      segment += int'(SWEEP_UNITS[slot][axis]) * int'(SWEEP_UNITS[slot][axis]);
    return segment;
  endfunction

  function automatic logic [127:0] sweep_force(int slot, logic [31:0] c0, bit moving);
    logic [127:0] word = '0;
    for (int axis = 0; axis < 3; axis++) begin
      longint total = longint'($signed(c0)) / 256 * longint'(SWEEP_UNITS[slot][axis]);
      word[40*axis +: 40] = 40'(moving ? total : -total);
    end
    return word;
  endfunction

  // One write, the core reset against it, and the STATUS read and clear that follow it on the ring.
  task automatic sweep_point(bit table_write, int k);
    int slot = k % SWEEP_SLOTS;
    int node = table_write ? 1 : 0;
    int ticket;
    real node_ns;
    bit started = 1'b0;
    if (table_write)
      ticket = ring_push(1'b1, 1, 8'(2 * sweep_segment(slot)), sweep_word[slot] ^ SWEEP_TOGGLE);
    else
      ticket = ring_push(1'b1, 0, ADDR_START, '0);
    // the STATUS read passes the node after the latest outcome, a refusal 10 ring cycles after the reset
    ring_push_control(ITEM_IDLE, 8);
    sweep_status[node][k] = ring_push(1'b0, node, ADDR_STATUS, '0);
    void'(ring_push(1'b1, node, ADDR_STATUS, 32'h1));
    while (last_byte5_ticket != ticket)
      @(negedge ring_clk);

    // three alignment flip-flops and two cycles for each node ahead
    node_ns = last_byte5_ns + real'(4 + 2 * node) * RING_PERIOD;
    fork
      core_reset_at(node_ns + real'(k) * core_period, 2 + k % 3, OFFER_NONE, 1'b1, 1'b0);
      while ($realtime < node_ns + 12.0 * RING_PERIOD) begin
        @(posedge core_clk);
        started |= atom_in_ready === 1'b1;
      end
    join

    // a START taken after the reset leaves a frame waiting for its atom
    if (!table_write) begin
      sweep_started[k] = started;
      core_reset_at($realtime, 2, OFFER_NONE, 1'b0, 1'b0);
    end else if (started)
      fail($sformatf("atom_in_ready rose after a TABLE write met a core reset at offset %0d", k));
  endtask

  task automatic sweep_configure();
    ring_write(BROADCAST, ADDR_RC2, SWEEP_RC2);
    ring_write(BROADCAST, ADDR_SEG_SHIFT, SWEEP_SHIFT);
    ring_settle();
  endtask

  // Frame of 12 atoms whose forces show the probe words of tile 0. The points of the batch wrote slots 0 to
  // points - 1, from offset first on.
  task automatic sweep_frame(int first, int points, inout string outcome);
    bit returned;
    for (int j = 0; j < SWEEP_SLOTS; j++) begin
      logic [47:0] stationary = {16'd8192, 16'd8192, 16'(4096 + 8192 * j)};
      logic [47:0] moving = stationary;
      for (int axis = 0; axis < 3; axis++)
        moving[16*axis +: 16] += 16'(256 * int'(SWEEP_UNITS[j][axis]));
      case_atoms[j] = {16'd0, stationary};
      case_atoms[SWEEP_SLOTS + j] = {16'd0, moving};
    end
    sweep_configure();
    prepare_frame(2 * SWEEP_SLOTS, 1'b1);
    force_capture = 1'b1;
    start_frame();
    finish_frame("probe words of tile 0");
    force_capture = 1'b0;

    for (int j = 0; j < SWEEP_SLOTS; j++) begin
      logic [31:0] written = sweep_word[j] ^ SWEEP_TOGGLE;
      bit performed;
      bit refused = 1'b0;
      if (captured_forces[SWEEP_SLOTS + j] === sweep_force(j, written, 1'b1) && j < points)
        performed = 1'b1;
      else if (captured_forces[SWEEP_SLOTS + j] === sweep_force(j, sweep_word[j], 1'b1))
        performed = 1'b0;
      else begin
        fail($sformatf("probe frame: atom %0d has force %s, expected %s or %s", SWEEP_SLOTS + j,
                       force_text(captured_forces[SWEEP_SLOTS + j]), force_text(sweep_force(j, sweep_word[j], 1'b1)),
                       force_text(sweep_force(j, written, 1'b1))));
        continue;
      end
      if (captured_forces[j] !== sweep_force(j, performed ? written : sweep_word[j], 1'b0))
        fail($sformatf("probe frame: atom %0d has force %s", j, force_text(captured_forces[j])));
      if (performed)
        sweep_word[j] = written;
      if (j >= points)
        continue;

      wait_packet(sweep_status[1][first + j], returned);
      refused = read_value[sweep_status[1][first + j]][0];
      outcome = {outcome, performed ? (refused ? "!" : "w") : (refused ? "r" : "?")};
      if (refused && performed)
        fail($sformatf("TABLE write to tile 0, core_rst_n falling %0d cycles after byte 5: performed, refused reads 1",
                       first + j));
      else if (!refused && !performed)
        fail($sformatf("TABLE write to tile 0, core_rst_n falling %0d cycles after byte 5: lost, refused reads 0",
                       first + j));
    end
  endtask

  task automatic test_write_reset_part();
    string table_outcome = "";
    string start_outcome = "";
    bit returned;

    // probe words, then a frame that checks the force model before any reset
    for (int j = 0; j < SWEEP_SLOTS; j++) begin
      sweep_word[j] = 32'(256 * (32 + 8 * j));
      ring_write(1, 8'(2 * sweep_segment(j)), sweep_word[j]);
      table_known[2 * sweep_segment(j)] = 1'b0;
    end
    sweep_frame(0, 0, table_outcome);

    for (int first = 0; first < SWEEP_OFFSETS; first += SWEEP_SLOTS) begin
      for (int k = first; k < first + SWEEP_SLOTS; k++) begin
        sweep_point(1'b1, k);
        sweep_point(1'b0, k);
      end
      sweep_frame(first, SWEEP_SLOTS, table_outcome);
    end

    // A START is taken if its frame started, except that one accepted in the two cycles before the internal reset
    // takes hold starts a frame that never raises atom_in_ready. The frame then starts at offset k + 2.
    for (int k = 0; k < SWEEP_OFFSETS; k++) begin
      bit refused;
      wait_packet(sweep_status[0][k], returned);
      refused = read_value[sweep_status[0][k]][0];
      start_outcome = {start_outcome, sweep_started[k] ? (refused ? "!" : "s") : (refused ? "r" : "w")};
      if (sweep_started[k] && refused)
        fail($sformatf("START with core_rst_n falling %0d cycles after byte 5: the frame started, refused reads 1", k));
      else if (!sweep_started[k] && !refused && (k + 2 >= SWEEP_OFFSETS || !sweep_started[k + 2]))
        fail($sformatf("START with core_rst_n falling %0d cycles after byte 5: no frame started, refused reads 0", k));
    end
    $display("TABLE to tile 0 against a core reset, offsets 0 to %0d: %s", SWEEP_OFFSETS - 1, table_outcome);
    $display("START to the top against a core reset, offsets 0 to %0d: %s", SWEEP_OFFSETS - 1, start_outcome);
    $display("(w written, s frame started, r refused and not performed, ! refused and performed, ? neither)");
  endtask

  task automatic test_frames();
    test_sizes_part();
    test_wrap_part();
  endtask

  task automatic test_resets();
    test_port_reset_part();
    test_core_reset_part();
    test_ring_reset_part();
    test_ring_out_reset_part();
    $display("atom_in offered in %0d cycles of core reset and %0d cycles after its release", reset_offers,
             release_offers);
    if (reset_offers == 0 || release_offers == 0)
      fail("no atom was offered in a core reset or in the cycles after it");
  endtask

  task automatic test_widef();
    load_case("widef");
    run_case_frame("widef");
  endtask

  // MAIN
  string test_name = "workload";

  initial begin
    real watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    // about twice the simulated time of a passing run
    case (test_name)
      "workload": watchdog_us = 130.0;
      "widef": watchdog_us = 40.0;
      "resets": watchdog_us = 130.0;
      "refused": watchdog_us = 190.0;
      default: watchdog_us = 100.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    ring_push_control(ITEM_IDLE, 20);
    ring_push_control(ITEM_RESET_RELEASE);
    core_wait(300);
    core_rst_n = 1'b1;
    core_reset_registers();
    wait_core_ready();

    $display("test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "resets": test_resets();
      "refused": test_refused();
      "widef": test_widef();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
