module pia_tile_tb;

  // CONSTANTS
  localparam int STATIONARY_ENTRIES = 6;
  localparam int LANE_DEPTH = 16;
  localparam int SEGMENTS = 32;
  localparam int CHAIN_LATENCY = STATIONARY_ENTRIES + 2;
  localparam int FORCE_LATENCY = LANE_DEPTH + 1;
  localparam int DRAIN_LATENCY = LANE_DEPTH + 5;
  localparam int DRAIN_PASS_LATENCY = 2;
  localparam int RING_LATENCY = 2;
  localparam int WRITE_SPACING = 16;
  localparam int READ_AFTER_WRITE = 22;
  localparam real RING_PERIOD_NS = 10.0;
  localparam longint FORCE_LIMIT = 2099202;
  localparam longint INT_MAX = 64'sd2147483647;
  localparam longint INT_MIN = -64'sd2147483648;
  localparam logic [7:0] RC2_ADDRESS = 8'h40;
  localparam logic [7:0] SEG_SHIFT_ADDRESS = 8'h41;
  localparam logic [7:0] STATUS_ADDRESS = 8'h80;
  localparam int ERROR_LIMIT = 20;
  localparam real WATCHDOG_NS = 400000.0;

  localparam int LOAD_RANDOM = 0;
  localparam int LOAD_EARLIEST = 1;
  localparam int LOAD_LATEST = 2;
  localparam int LOAD_ALTERNATE = 3;

  localparam int OUTCOME_AUTO = 0;
  localparam int OUTCOME_ACCEPT = 1;
  localparam int OUTCOME_REFUSE = 2;
  localparam int OUTCOME_UNKNOWN = 3;

  // TYPES
  typedef struct packed {
    logic        valid;
    logic [9:0]  index;
    logic [47:0] position;
  } atom_t;

  typedef struct packed {
    atom_t       atom;
    logic        first;
    logic        last;
    logic [95:0] upstream;
  } slot_t;

  typedef struct packed {
    logic [3:0] entry;
    atom_t      atom;
  } load_t;

  typedef struct packed {
    logic [9:0]  index;
    logic [95:0] total;
  } drain_t;

  typedef struct packed {
    longint      cycle;
    slot_t       slot;
    logic [95:0] partial;
    int          reads;                    // entries read before a newer slot replaces it
  } flight_t;

  typedef struct packed {
    logic       reset;
    logic       valid;
    logic       start;
    logic [7:0] data;
    logic [7:0] expect_data;
    logic [7:0] expect_mask;
    logic [2:0] capture;
  } ring_beat_t;

  typedef struct packed {
    logic       start;
    logic [7:0] data;
    logic [7:0] mask;
    logic [2:0] capture;
  } ring_expect_t;

  class Block;
    atom_t stationary[STATIONARY_ENTRIES];
    bit    reload[STATIONARY_ENTRIES];
    int    load_policy;
    int    gap;                            // cycles beyond E after the previous block's last slot, down to 1 - E
    int    upstream_tiles;
    slot_t slots[$];
    int    spacing[int];                   // cycles after the slot before, where not E
    load_t stray_loads[int];               // loads of entries E and above, by cycle after the first slot
  endclass

  // CLOCKS
  real  core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   core_clock_hold = 1'b0;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    forever begin
      #(core_period_ns / 2.0);
      // a held clock stops low
      if (!core_clock_hold || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #2.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        chain_in_slot;
  logic        chain_in_valid;
  logic        chain_in_first;
  logic        chain_in_last;
  logic [9:0]  chain_in_index;
  logic [47:0] chain_in_position;
  logic [95:0] chain_in_force;
  logic        chain_out_slot;
  logic        chain_out_valid;
  logic        chain_out_first;
  logic        chain_out_last;
  logic [9:0]  chain_out_index;
  logic [47:0] chain_out_position;
  logic [95:0] chain_out_force;
  logic        load_valid;
  logic [3:0]  load_entry;
  logic        load_atom_valid;
  logic [9:0]  load_index;
  logic [47:0] load_position;
  logic        load_busy;
  logic        drain_in_valid;
  logic [9:0]  drain_in_index;
  logic [95:0] drain_in_force;
  logic        drain_out_valid;
  logic [9:0]  drain_out_index;
  logic [95:0] drain_out_force;
  logic        ring_in_valid;
  logic        ring_in_start;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  pia_tile dut (.*);

  // RANDOM NUMBERS
  longint unsigned random_state;
  longint unsigned noise_state;

  function automatic longint unsigned mix64(longint unsigned z);
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned next_random();
    random_state += 64'h9E3779B97F4A7C15;
    return mix64(random_state);
  endfunction

  // Idle-cycle filler has its own generator, so the stimulus does not depend on process order.
  function automatic longint unsigned next_noise();
    noise_state += 64'h9E3779B97F4A7C15;
    return mix64(noise_state);
  endfunction

  function automatic longint random_between(longint low, longint high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + longint'(next_random() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_between(0, 99) < percent;
  endfunction

  function automatic logic [95:0] noise96();
    return {next_noise(), next_noise()};
  endfunction

  function automatic logic [95:0] random_partial(longint magnitude);
    logic [95:0] value;
    for (int axis = 0; axis < 3; axis++)
      value[32*axis +: 32] = 32'(random_between(-magnitude, magnitude));
    return value;
  endfunction

  function automatic longint isqrt(longint value);
    longint root;
    root = 0;
    for (int bit_index = 31; bit_index >= 0; bit_index--)
      if ((root + (64'sd1 <<< bit_index)) * (root + (64'sd1 <<< bit_index)) <= value)
        root += 64'sd1 <<< bit_index;
    return root;
  endfunction

  function automatic logic [47:0] offset_position(logic [47:0] center, longint spread);
    logic [47:0] position;
    for (int axis = 0; axis < 3; axis++)
      position[16*axis +: 16] = center[16*axis +: 16] + 16'(random_between(-spread, spread));
    return position;
  endfunction

  function automatic logic [47:0] shifted_position(logic [47:0] center, longint dx, longint dy, longint dz);
    return {center[47:32] + 16'(dz), center[31:16] + 16'(dy), center[15:0] + 16'(dx)};
  endfunction

  function automatic atom_t make_atom(bit valid, longint index, logic [47:0] position);
    atom_t atom;
    atom.valid = valid;
    atom.index = 10'(index);
    atom.position = position;
    return atom;
  endfunction

  function automatic slot_t make_slot(atom_t atom, logic [95:0] upstream);
    slot_t slot;
    slot.atom = atom;
    slot.first = 1'b0;
    slot.last = 1'b0;
    slot.upstream = upstream;
    return slot;
  endfunction

  // BENCH STATE
  int errors = 0;
  int slot_checks;
  int force_checks;
  int drain_checks;
  int ring_checks;
  int idle_checks;
  int hold_checks;
  int active_pairs;
  string test_name;

  longint core_cycle = 0;
  longint core_check_start = 1 << 30;
  longint core_reset_end = 0;
  longint last_slot_cycle = -1000;
  bit     load_busy_level = 1'b0;
  bit     load_busy_previous = 1'b0;
  bit     core_reset_flag = 1'b0;
  // when clear, idle inputs hold their last beat, as a neighbour tile's registers do
  bit     idle_noise = 1'b1;

  // sustained phase of the workload
  longint sustained_first = 1 << 30;
  longint sustained_end = 1 << 30;
  real    sustained_start_ns = 0.0;
  real    sustained_end_ns = 0.0;
  int     sustained_slots = 0;
  int     sustained_active_start = 0;
  int     sustained_active_end = 0;

  slot_t       slot_plan[longint];
  load_t       load_plan[longint];
  drain_t      drain_plan[longint];
  bit          core_reset_plan[longint];
  logic [95:0] upstream_due[longint];

  flight_t flights[$];
  load_t   pending_load;
  bit      pending_load_valid = 1'b0;

  slot_t       expect_slot[longint];
  logic [95:0] expect_force[longint];
  drain_t      expect_drain[longint];

  // chain outputs as last presented, held until the next slot or partial
  bit          slot_held = 1'b0;
  logic [60:0] slot_held_fields;
  bit          force_held = 1'b0;
  logic [95:0] force_held_value;

  longint       ring_cycle = 0;
  bit           ring_reset_previous = 1'b0;
  bit           ring_reset_before_previous = 1'b0;
  int           ring_beats_since_write = 100;
  int           ring_gap_percent = 0;
  ring_beat_t   ring_queue[$];
  ring_expect_t ring_expect[longint];
  logic [7:0]   ring_capture[4];

  // REFERENCE MODEL STATE
  atom_t       model_entry[STATIONARY_ENTRIES];
  logic [95:0] model_total[STATIONARY_ENTRIES];
  logic [31:0] table_c0[SEGMENTS];
  logic [31:0] table_c1[SEGMENTS];
  logic [31:0] model_rc2;
  logic [4:0]  model_seg_shift;
  bit          model_overflow = 1'b0;
  bit          model_refused = 1'b0;

  // W0-to-R1 bypass and add-stage forward
  longint      last_read[STATIONARY_ENTRIES];
  bit          close_slots = 1'b0;
  int          bypass_meetings = 0;
  int          forward_meetings = 0;

  function automatic void mismatch(string message);
    errors++;
    $display("MISMATCH [%s] %s", test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d mismatches in test %s, stopping", errors, test_name);
      $finish;
    end
  endfunction

  // ARITHMETIC
  function automatic logic [95:0] pair_force(atom_t stationary, atom_t moving, output bit active);
    logic [95:0] result;
    logic [15:0] difference;
    longint d[3];
    longint r2;
    longint segment;
    longint fraction;
    longint c0;
    longint c1;
    longint f;
    longint product;
    longint quotient;
    longint remainder;

    result = '0;
    r2 = 0;
    for (int axis = 0; axis < 3; axis++) begin
      difference = stationary.position[16*axis +: 16] - moving.position[16*axis +: 16];
      d[axis] = longint'($signed(difference));
      r2 += d[axis] * d[axis];
    end
    active = stationary.valid && moving.valid && (moving.index > stationary.index) &&
             (r2 < longint'({32'b0, model_rc2}));
    if (!active)
      return result;

    segment = (r2 >> model_seg_shift) & 64'd31;
    fraction = ((r2 << 16) >> model_seg_shift) & 64'hFFFF;
    c0 = longint'($signed(table_c0[segment]));
    c1 = longint'($signed(table_c1[segment]));

    // f is 33 bits wide and must not be cut to 32
    f = c0 + ((c1 * fraction) >>> 16);

    for (int axis = 0; axis < 3; axis++) begin
      product = f * d[axis];
      quotient = product >>> 16;
      remainder = product - (quotient <<< 16);
      if (remainder > 32768)
        quotient += 1;
      else if (remainder == 32768)
        quotient += quotient & 64'sd1;
      result[32*axis +: 32] = quotient[31:0];
    end
    return result;
  endfunction

  function automatic logic [31:0] accumulate(logic [31:0] base, logic [31:0] addend, bit subtract);
    longint exact;
    if (subtract)
      exact = longint'($signed(base)) - longint'($signed(addend));
    else
      exact = longint'($signed(base)) + longint'($signed(addend));
    if (exact > INT_MAX || exact < INT_MIN)
      model_overflow = 1'b1;
    return exact[31:0];
  endfunction

  function automatic void model_config_write(logic [7:0] address, logic [31:0] data);
    if (address < 8'h40) begin
      if (address[0])
        table_c1[address[5:1]] = data;
      else
        table_c0[address[5:1]] = data;
    end else if (address == RC2_ADDRESS) begin
      model_rc2 = data;
    end else if (address == SEG_SHIFT_ADDRESS) begin
      model_seg_shift = data[4:0];
    end
  endfunction

  function automatic logic [31:0] status_expected();
    return {28'b0, core_reset_flag, load_busy_level, model_overflow, model_refused};
  endfunction

  // CORE SIDE: CHECK, MODEL, DRIVE
  function automatic void post_drain(longint cycle, drain_t record);
    if (expect_drain.exists(cycle))
      mismatch($sformatf("bench schedule: two drain records meet in cycle %0d", cycle));
    expect_drain[cycle] = record;
  endfunction

  function automatic void drop_core_expectations(longint after);
    longint keys[$];
    foreach (expect_slot[key])
      if (key > after)
        keys.push_back(key);
    foreach (keys[i])
      expect_slot.delete(keys[i]);
    keys.delete();
    foreach (expect_force[key])
      if (key > after)
        keys.push_back(key);
    foreach (keys[i])
      expect_force.delete(keys[i]);
    keys.delete();
    foreach (expect_drain[key])
      if (key > after)
        keys.push_back(key);
    foreach (keys[i])
      expect_drain.delete(keys[i]);
  endfunction

  function automatic void check_core_outputs();
    longint cycle;
    bit check_idle;
    slot_t slot;
    drain_t record;

    cycle = core_cycle;
    // The output registers may show one more beat in the first cycle after a reset edge.
    check_idle = cycle >= core_check_start &&
                 !(core_reset_plan.exists(cycle - 1) && !core_reset_plan.exists(cycle - 2));

    if (expect_slot.exists(cycle)) begin
      slot = expect_slot[cycle];
      expect_slot.delete(cycle);
      slot_checks++;
      slot_held = chain_out_slot === 1'b1;
      slot_held_fields = {chain_out_valid, chain_out_first, chain_out_last, chain_out_index, chain_out_position};
      if (chain_out_slot !== 1'b1)
        mismatch($sformatf("cycle %0d: chain_out_slot missing for atom %0d", cycle, slot.atom.index));
      else if (slot_held_fields !== {slot.atom.valid, slot.first, slot.last, slot.atom.index, slot.atom.position})
        mismatch($sformatf("cycle %0d: chain_out valid/first/last/index/position %b%b%b %0d %h, expected %b%b%b %0d %h",
                           cycle, chain_out_valid, chain_out_first, chain_out_last, chain_out_index,
                           chain_out_position, slot.atom.valid, slot.first, slot.last, slot.atom.index,
                           slot.atom.position));
    end else begin
      if (check_idle) begin
        idle_checks++;
        if (chain_out_slot !== 1'b0)
          mismatch($sformatf("cycle %0d: unexpected chain_out_slot (index %0d)", cycle, chain_out_index));
      end
      if (slot_held) begin
        hold_checks++;
        if ({chain_out_valid, chain_out_first, chain_out_last, chain_out_index, chain_out_position} !==
            slot_held_fields)
          mismatch($sformatf("cycle %0d: chain_out valid/first/last/index/position %b%b%b %0d %h between slots, held %b%b%b %0d %h",
                             cycle, chain_out_valid, chain_out_first, chain_out_last, chain_out_index,
                             chain_out_position, slot_held_fields[60], slot_held_fields[59], slot_held_fields[58],
                             slot_held_fields[57:48], slot_held_fields[47:0]));
      end
    end

    if (expect_force.exists(cycle)) begin
      force_checks++;
      if (chain_out_force !== expect_force[cycle])
        mismatch($sformatf("cycle %0d: chain_out_force %h, expected %h", cycle, chain_out_force,
                           expect_force[cycle]));
      expect_force.delete(cycle);
      force_held = 1'b1;
      force_held_value = chain_out_force;
    end else if (force_held) begin
      hold_checks++;
      if (chain_out_force !== force_held_value)
        mismatch($sformatf("cycle %0d: chain_out_force %h between partials, held %h", cycle, chain_out_force,
                           force_held_value));
    end

    if (expect_drain.exists(cycle)) begin
      record = expect_drain[cycle];
      expect_drain.delete(cycle);
      drain_checks++;
      if (drain_out_valid !== 1'b1)
        mismatch($sformatf("cycle %0d: drain record of atom %0d missing", cycle, record.index));
      else if ({drain_out_index, drain_out_force} !== {record.index, record.total})
        mismatch($sformatf("cycle %0d: drain_out index %0d force %h, expected index %0d force %h", cycle,
                           drain_out_index, drain_out_force, record.index, record.total));
    end else if (check_idle) begin
      if (drain_out_valid !== 1'b0)
        mismatch($sformatf("cycle %0d: unexpected drain record, index %0d force %h", cycle, drain_out_index,
                           drain_out_force));
    end
  endfunction

  function automatic void reset_core_model();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      model_entry[entry].valid = 1'b0;
      last_read[entry] = -1000;
    end
    model_rc2 = '0;
    model_seg_shift = '0;
    model_overflow = 1'b0;
    flights.delete();
    pending_load_valid = 1'b0;
    slot_held = 1'b0;
    force_held = 1'b0;
    drop_core_expectations(core_cycle);
  endfunction

  function automatic void drive_core_inputs(bit in_reset);
    longint cycle;
    slot_t slot;
    load_t load;
    drain_t record;
    flight_t flight;

    cycle = core_cycle;
    core_rst_n = !in_reset;

    if (slot_plan.exists(cycle)) begin
      slot = slot_plan[cycle];
      slot_plan.delete(cycle);
      chain_in_slot = 1'b1;
      chain_in_valid = slot.atom.valid;
      chain_in_first = slot.first;
      chain_in_last = slot.last;
      chain_in_index = slot.atom.index;
      chain_in_position = slot.atom.position;
      if (!in_reset) begin
        // a slot that comes sooner than E cycles replaces the resident one, which never reaches chain_out
        foreach (flights[i])
          if (cycle - flights[i].cycle < flights[i].reads) begin
            flight = flights[i];
            flight.reads = int'(cycle - flight.cycle);
            flights[i] = flight;
            expect_slot.delete(flight.cycle + CHAIN_LATENCY);
          end
        flight.cycle = cycle;
        flight.slot = slot;
        flight.partial = '0;
        flight.reads = STATIONARY_ENTRIES;
        flights.push_back(flight);
        expect_slot[cycle + CHAIN_LATENCY] = slot;
        upstream_due[cycle + FORCE_LATENCY] = slot.upstream;
      end
    end else begin
      chain_in_slot = 1'b0;
      if (idle_noise)
        {chain_in_valid, chain_in_first, chain_in_last, chain_in_index, chain_in_position} = 61'(next_noise());
    end

    // the upstream partial is driven in its own cycle only
    if (upstream_due.exists(cycle)) begin
      chain_in_force = upstream_due[cycle];
      upstream_due.delete(cycle);
    end else if (idle_noise) begin
      chain_in_force = noise96();
    end

    if (load_plan.exists(cycle)) begin
      load = load_plan[cycle];
      load_plan.delete(cycle);
      load_valid = 1'b1;
      load_entry = load.entry;
      load_atom_valid = load.atom.valid;
      load_index = load.atom.index;
      load_position = load.atom.position;
      if (!in_reset) begin
        pending_load = load;
        pending_load_valid = 1'b1;
      end
    end else begin
      load_valid = 1'b0;
      if (idle_noise)
        {load_entry, load_atom_valid, load_index, load_position} = 63'(next_noise());
    end

    if (drain_plan.exists(cycle)) begin
      record = drain_plan[cycle];
      drain_plan.delete(cycle);
      drain_in_valid = 1'b1;
      drain_in_index = record.index;
      drain_in_force = record.total;
      if (!in_reset)
        post_drain(cycle + DRAIN_PASS_LATENCY, record);
    end else begin
      drain_in_valid = 1'b0;
      if (idle_noise) begin
        drain_in_index = 10'(next_noise());
        drain_in_force = noise96();
      end
    end

    load_busy = load_busy_level;
    if (load_busy_level && !load_busy_previous)
      model_overflow = 1'b0;
    load_busy_previous = load_busy_level;
  endfunction

  function automatic void evaluate_pairs();
    longint offset;
    int entry;
    atom_t stationary;
    slot_t moving;
    logic [95:0] pair;
    logic [95:0] base;
    logic [95:0] total;
    logic [95:0] partial;
    flight_t flight;
    bit active;

    foreach (flights[i]) begin
      offset = core_cycle - flights[i].cycle - 2;
      if (offset >= 0 && offset < flights[i].reads) begin
        entry = int'(offset);

        // R1 reads in t + 15 and W0 writes in t + 17 for a pair read (R0) in t. An entry read two cycles apart
        // meets the W0-to-R1 bypass, and one read in consecutive cycles takes the sum from the add stage. Only
        // slots closer than E cycles do that.
        if (core_cycle - last_read[entry] <= 2) begin
          if (!close_slots)
            mismatch($sformatf("cycle %0d: entry %0d read %0d cycles after its last read", core_cycle, entry,
                               core_cycle - last_read[entry]));
          else if (core_cycle - last_read[entry] == 2)
            bypass_meetings++;
          else
            forward_meetings++;
        end
        last_read[entry] = core_cycle;

        stationary = model_entry[entry];
        moving = flights[i].slot;
        pair = pair_force(stationary, moving.atom, active);
        if (active)
          active_pairs++;
        base = (entry == 0) ? moving.upstream : flights[i].partial;
        total = model_total[entry];
        for (int axis = 0; axis < 3; axis++) begin
          if (moving.first)
            total[32*axis +: 32] = pair[32*axis +: 32];
          else
            total[32*axis +: 32] = accumulate(total[32*axis +: 32], pair[32*axis +: 32], 1'b0);
          partial[32*axis +: 32] = accumulate(base[32*axis +: 32], pair[32*axis +: 32], 1'b1);
        end
        model_total[entry] = total;
        flight = flights[i];
        flight.partial = partial;
        flights[i] = flight;
        if (moving.last && stationary.valid)
          post_drain(flight.cycle + DRAIN_LATENCY + entry, {stationary.index, total});
        if (entry == STATIONARY_ENTRIES - 1)
          expect_force[flight.cycle + CHAIN_LATENCY + FORCE_LATENCY] = partial;
      end
    end
    while (flights.size() > 0 && core_cycle - flights[0].cycle - 2 >= STATIONARY_ENTRIES - 1)
      void'(flights.pop_front());
  endfunction

  // Slots are counted where they leave at chain_out, and active pairs from the lane's first read of the phase.
  function automatic void measure_sustained();
    if (core_cycle == sustained_first)
      sustained_start_ns = $realtime;
    if (core_cycle == sustained_end)
      sustained_end_ns = $realtime;
    if (core_cycle >= sustained_first + CHAIN_LATENCY && core_cycle < sustained_end + CHAIN_LATENCY &&
        chain_out_slot === 1'b1)
      sustained_slots++;
    if (core_cycle == sustained_first + 2)
      sustained_active_start = active_pairs;
    if (core_cycle == sustained_end + 2)
      sustained_active_end = active_pairs;
  endfunction

  always @(negedge core_clk) begin
    bit in_reset;
    core_cycle++;
    in_reset = core_reset_plan.exists(core_cycle);
    check_core_outputs();
    measure_sustained();
    // a load seen last cycle is written now and serves this cycle's read through the bypass
    if (pending_load_valid) begin
      if (pending_load.entry < STATIONARY_ENTRIES)
        model_entry[pending_load.entry] = pending_load.atom;
      pending_load_valid = 1'b0;
    end
    if (in_reset)
      reset_core_model();
    drive_core_inputs(in_reset);
    if (!in_reset)
      evaluate_pairs();
  end

  // RING SIDE: CHECK AND DRIVE
  function automatic void check_ring_output();
    ring_expect_t expected;
    bit check_idle;

    check_idle = ring_cycle >= 3 && !(ring_reset_previous && !ring_reset_before_previous);
    if (ring_expect.exists(ring_cycle)) begin
      expected = ring_expect[ring_cycle];
      ring_expect.delete(ring_cycle);
      ring_checks++;
      if (ring_out_valid !== 1'b1 || ring_out_start !== expected.start ||
          ((ring_out_data ^ expected.data) & expected.mask) != 8'h00)
        mismatch($sformatf("ring cycle %0d: ring_out valid %b start %b data %h, expected start %b data %h mask %h",
                           ring_cycle, ring_out_valid, ring_out_start, ring_out_data, expected.start,
                           expected.data, expected.mask));
      if (expected.capture != 0)
        ring_capture[expected.capture - 1] = ring_out_data;
    end else if (check_idle && ring_out_valid !== 1'b0) begin
      mismatch($sformatf("ring cycle %0d: unexpected ring_out byte %h", ring_cycle, ring_out_data));
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_beat_t beat;
    ring_expect_t expected;
    longint keys[$];

    ring_cycle++;
    check_ring_output();
    if (ring_queue.size() > 0) begin
      beat = ring_queue.pop_front();
    end else begin
      beat = '0;
      beat.data = idle_noise ? 8'(next_noise()) : ring_in_data;
    end
    ring_rst_n = !beat.reset;
    ring_in_valid = beat.valid;
    ring_in_start = beat.start;
    ring_in_data = beat.data;
    if (beat.reset) begin
      foreach (ring_expect[key])
        if (key > ring_cycle)
          keys.push_back(key);
      foreach (keys[i])
        ring_expect.delete(keys[i]);
    end else if (beat.valid) begin
      expected.start = beat.start;
      expected.data = beat.expect_data;
      expected.mask = beat.expect_mask;
      expected.capture = beat.capture;
      ring_expect[ring_cycle + RING_LATENCY] = expected;
    end
    ring_reset_before_previous = ring_reset_previous;
    ring_reset_previous = beat.reset;
  end

  // RING PACKETS
  function automatic void ring_idle(int beats);
    ring_beat_t beat;
    for (int i = 0; i < beats; i++) begin
      beat = '0;
      beat.data = 8'(next_random());
      ring_queue.push_back(beat);
      ring_beats_since_write++;
    end
  endfunction

  function automatic void ring_reset_beats(int beats);
    ring_beat_t beat;
    for (int i = 0; i < beats; i++) begin
      beat = '0;
      beat.reset = 1'b1;
      beat.data = 8'(next_random());
      ring_queue.push_back(beat);
      ring_beats_since_write++;
    end
  endfunction

  // A length below 6 cuts the packet short, as a host that is reset in mid-packet would.
  function automatic void ring_packet(bit write, bit broadcast, bit hit, logic [4:0] hop, logic [7:0] address,
                                      logic [31:0] data, logic [31:0] read_value, logic [31:0] read_mask,
                                      int length = 6);
    ring_beat_t beats[6];
    ring_beat_t gap_beat;
    logic [7:0] head;
    bit handled;

    handled = (hop == 5'd0 && !hit) || broadcast;
    head = {hit, write, broadcast, hop};
    foreach (beats[i]) begin
      beats[i] = '0;
      beats[i].valid = 1'b1;
      beats[i].expect_mask = 8'hFF;
    end
    beats[0].start = 1'b1;
    beats[0].data = head;
    beats[0].expect_data = handled ? (head | 8'h80) : {hit, write, broadcast, hop - 5'd1};
    beats[1].data = address;
    beats[1].expect_data = address;
    for (int k = 0; k < 4; k++) begin
      beats[2 + k].data = data[8*k +: 8];
      if (handled && !write) begin
        beats[2 + k].expect_data = read_value[8*k +: 8];
        beats[2 + k].expect_mask = read_mask[8*k +: 8];
        beats[2 + k].capture = 3'(k + 1);
      end else begin
        beats[2 + k].expect_data = data[8*k +: 8];
      end
    end
    for (int i = 0; i < length; i++) begin
      // gaps inside the packet carry random data, which no node may take as a byte
      if (i > 0 && ring_gap_percent > 0 && chance(ring_gap_percent))
        for (int gap = int'(random_between(1, 3)); gap > 0; gap--) begin
          gap_beat = '0;
          gap_beat.data = 8'(next_random());
          ring_queue.push_back(gap_beat);
        end
      ring_queue.push_back(beats[i]);
      ring_beats_since_write++;
    end
  endfunction

  function automatic void ring_write(logic [7:0] address, logic [31:0] data, bit broadcast = 0, bit hit = 0,
                                     logic [4:0] hop = 0, int outcome = OUTCOME_AUTO,
                                     int spacing = WRITE_SPACING);
    bit handled;
    bit refuse;

    handled = (hop == 5'd0 && !hit) || broadcast;
    refuse = (outcome == OUTCOME_REFUSE) ||
             (outcome == OUTCOME_AUTO && (core_reset_flag || load_busy_level));
    if (handled) begin
      if (address == STATUS_ADDRESS) begin
        if (data[0])
          model_refused = 1'b0;
      end else if (refuse) begin
        model_refused = 1'b1;
      end else if (outcome != OUTCOME_UNKNOWN) begin
        model_config_write(address, data);
      end
    end
    ring_beats_since_write = 0;
    ring_packet(1'b1, broadcast, hit, hop, address, data, '0, '0);
    ring_idle(spacing - 6);
  endfunction

  task automatic ring_wait();
    while (ring_queue.size() != 0 || ring_expect.num() != 0)
      @(negedge ring_clk);
  endtask

  task automatic ring_wait_cycles(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_read(logic [7:0] address, logic [31:0] expected, logic [31:0] mask,
                           output logic [31:0] observed, input bit broadcast = 0, input bit hit = 0,
                           input logic [4:0] hop = 0, input bit immediate = 0);
    logic [31:0] filler;
    // a refusal is reported up to 12 ring cycles after the write's last byte
    if (!immediate && ring_beats_since_write < READ_AFTER_WRITE)
      ring_idle(READ_AFTER_WRITE - ring_beats_since_write);
    filler = 32'(next_random());
    ring_packet(1'b0, broadcast, hit, hop, address, filler, expected, mask);
    ring_idle(2);
    ring_wait();
    observed = {ring_capture[3], ring_capture[2], ring_capture[1], ring_capture[0]};
  endtask

  task automatic check_status(string step);
    logic [31:0] observed;
    logic [31:0] expected;
    int errors_before;
    expected = status_expected();
    errors_before = errors;
    ring_read(STATUS_ADDRESS, expected, 32'hFFFF_FFFF, observed);
    if (errors != errors_before)
      $display("  (STATUS read %s: %h, expected %h)", step, observed, expected);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic core_wait_until(longint cycle);
    while (core_cycle < cycle)
      @(negedge core_clk);
  endtask

  // Lets the synchronized status bits follow a change of load_busy or core reset.
  task automatic settle();
    ring_wait();
    ring_wait_cycles(8);
  endtask

  // BLOCK SCHEDULE
  function automatic bit drain_free(longint cycle, longint last_slots[$]);
    if (drain_plan.exists(cycle))
      return 1'b0;
    foreach (last_slots[i])
      if (cycle + DRAIN_PASS_LATENCY >= last_slots[i] + DRAIN_LATENCY &&
          cycle + DRAIN_PASS_LATENCY < last_slots[i] + DRAIN_LATENCY + STATIONARY_ENTRIES)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic drain_t random_drain();
    drain_t record;
    record.index = 10'(next_random());
    record.total = {next_random(), next_random()};
    return record;
  endfunction

  function automatic void schedule_loads(Block block, longint first_slot, longint previous_last, longint start);
    longint low;
    longint high;
    longint pick;
    int policy;
    load_t load;

    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      if (!block.reload[entry])
        continue;
      low = previous_last + 2 + entry;
      if (low < start)
        low = start;
      high = first_slot + 1 + entry;
      policy = block.load_policy;
      if (policy == LOAD_ALTERNATE)
        policy = (entry % 2 == 0) ? LOAD_EARLIEST : LOAD_LATEST;
      if (policy == LOAD_EARLIEST) begin
        pick = low;
        while (pick <= high && load_plan.exists(pick))
          pick++;
      end else if (policy == LOAD_LATEST) begin
        pick = high;
        while (pick >= low && load_plan.exists(pick))
          pick--;
      end else begin
        pick = random_between(low, high);
        for (longint tries = 0; tries <= high - low && load_plan.exists(pick); tries++)
          pick = (pick == high) ? low : pick + 1;
      end
      if (pick < low || pick > high || load_plan.exists(pick)) begin
        mismatch($sformatf("bench schedule: no load cycle for entry %0d in [%0d, %0d]", entry, low, high));
        continue;
      end
      load.entry = 4'(entry);
      load.atom = block.stationary[entry];
      load_plan[pick] = load;
    end
  endfunction

  // Plans the blocks from the next free cycle (or from first_cycle) and waits until their last output.
  task automatic run_blocks(Block blocks[$], longint first_cycle = -1, int extra_drain_percent = 0);
    longint start;
    longint first_slot;
    longint previous_last;
    longint finish;
    longint cycle;
    longint last_slots[$];
    longint slot_cycle;
    slot_t slot;
    Block block;

    start = core_cycle + 3;
    if (start < core_reset_end)
      start = core_reset_end;
    previous_last = last_slot_cycle;
    finish = start;

    foreach (blocks[b]) begin
      block = blocks[b];
      if (b == 0 && first_cycle >= 0)
        first_slot = first_cycle;
      else if (b == 0)
        first_slot = start + STATIONARY_ENTRIES + block.gap;
      else
        first_slot = previous_last + STATIONARY_ENTRIES + block.gap;
      // a negative gap brings the first slot closer than E cycles to the previous block's last slot
      if (first_slot < previous_last + STATIONARY_ENTRIES + ((block.gap < 0) ? block.gap : 0))
        first_slot = previous_last + STATIONARY_ENTRIES + ((block.gap < 0) ? block.gap : 0);
      schedule_loads(block, first_slot, previous_last, start);
      foreach (block.stray_loads[offset])
        if (!load_plan.exists(first_slot + offset))
          load_plan[first_slot + offset] = block.stray_loads[offset];
        else
          mismatch($sformatf("bench schedule: stray load at %0d meets a planned load", first_slot + offset));
      slot_cycle = first_slot;
      foreach (block.slots[i]) begin
        slot = block.slots[i];
        slot.first = (i == 0);
        slot.last = (i == block.slots.size() - 1);
        if (i > 0)
          slot_cycle += block.spacing.exists(i) ? block.spacing[i] : STATIONARY_ENTRIES;
        slot_plan[slot_cycle] = slot;
      end
      previous_last = slot_cycle;
      last_slots.push_back(previous_last);
      if (previous_last + CHAIN_LATENCY + FORCE_LATENCY > finish)
        finish = previous_last + CHAIN_LATENCY + FORCE_LATENCY;
      if (previous_last + DRAIN_LATENCY + STATIONARY_ENTRIES > finish)
        finish = previous_last + DRAIN_LATENCY + STATIONARY_ENTRIES;
    end
    last_slot_cycle = previous_last;

    // drain bursts of pretend upstream tiles, one window spacing apart
    foreach (blocks[b])
      for (int hop = 1; hop <= blocks[b].upstream_tiles; hop++)
        for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
          cycle = last_slots[b] + DRAIN_LATENCY - hop * STATIONARY_ENTRIES + entry - DRAIN_PASS_LATENCY;
          if (cycle >= start && drain_free(cycle, last_slots) && chance(90))
            drain_plan[cycle] = random_drain();
        end
    if (extra_drain_percent > 0)
      for (cycle = start; cycle < finish; cycle++)
        if (chance(extra_drain_percent) && drain_free(cycle, last_slots))
          drain_plan[cycle] = random_drain();

    core_wait_until(finish + 4);
  endtask

  // Plans a core reset of `length` cycles from `first`, with traffic inside it that must be ignored.
  function automatic void core_reset_at(longint first, longint length);
    longint keys[$];
    load_t load;
    slot_t slot;

    foreach (slot_plan[key])
      if (key >= first + length)
        keys.push_back(key);
    foreach (keys[i])
      slot_plan.delete(keys[i]);
    keys.delete();
    foreach (load_plan[key])
      if (key >= first + length)
        keys.push_back(key);
    foreach (keys[i])
      load_plan.delete(keys[i]);
    keys.delete();
    foreach (drain_plan[key])
      if (key >= first + length)
        keys.push_back(key);
    foreach (keys[i])
      drain_plan.delete(keys[i]);

    for (longint cycle = first; cycle < first + length; cycle++) begin
      core_reset_plan[cycle] = 1'b1;
      if (!load_plan.exists(cycle) && chance(30)) begin
        load.entry = 4'(random_between(0, STATIONARY_ENTRIES - 1));
        load.atom = make_atom(1'b1, random_between(0, 1023), 48'(next_random()));
        load_plan[cycle] = load;
      end
      if (!slot_plan.exists(cycle) && chance(15)) begin
        slot = make_slot(make_atom(1'b1, random_between(0, 1023), 48'(next_random())), random_partial(1000));
        slot.first = chance(50);
        slot.last = chance(50);
        slot_plan[cycle] = slot;
      end
      if (!drain_plan.exists(cycle) && chance(30))
        drain_plan[cycle] = random_drain();
    end
    core_reset_end = first + length;
    last_slot_cycle = -1000;
  endfunction

  // STIMULUS
  function automatic longint kernel_bound(longint max_difference);
    longint bound;
    if (max_difference < 1)
      max_difference = 1;
    bound = (FORCE_LIMIT - 2) * 32768 / max_difference;
    return (bound > INT_MAX) ? INT_MAX : bound;
  endfunction

  // Writes every table word, RC2 and SEG_SHIFT, mixing hop-addressed and broadcast packets with gaps.
  task automatic configure_kernel(logic [4:0] shift, logic [31:0] rc2, longint bound);
    logic [31:0] value;
    ring_gap_percent = 25;
    for (int address = 0; address < 2 * SEGMENTS; address++) begin
      value = 32'(random_between(-bound, bound));
      case (address % 4)
        0: ring_write(8'(address), value, 1'b1);
        1: ring_write(8'(address), value, 1'b1, 1'b1, 5'(random_between(0, 31)));
        default: ring_write(8'(address), value);
      endcase
    end
    ring_write(RC2_ADDRESS, rc2, 1'b1);
    ring_write(SEG_SHIFT_ADDRESS, {27'(next_random()), shift});
    ring_gap_percent = 0;
    ring_idle(6);
    ring_wait();
  endtask

  // A frame of `count` atoms as the sequencer streams it, seen from tile `tile`.
  function automatic void frame_blocks(ref Block blocks[$], input int tile, int count, logic [47:0] center,
                                       longint spread, int upstream_tiles, int load_policy);
    logic [47:0] positions[1024];
    Block block;
    int index;
    int slot_count;

    for (int i = 0; i < count; i++)
      positions[i] = offset_position(center, spread);
    for (int base = 0; base < count; base += 16 * STATIONARY_ENTRIES) begin
      block = new();
      for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
        index = base + tile * STATIONARY_ENTRIES + entry;
        block.stationary[entry] = make_atom(index < count, index,
                                            (index < count) ? positions[index] : 48'(next_random()));
        block.reload[entry] = 1'b1;
      end
      block.load_policy = load_policy;
      block.gap = 0;
      block.upstream_tiles = upstream_tiles;
      for (int i = base; i < count; i++)
        block.slots.push_back(make_slot(make_atom(1'b1, i, positions[i]), random_partial(1 << 30)));
      slot_count = block.slots.size();
      for (int i = slot_count; i < 16; i++)
        block.slots.push_back(make_slot(make_atom(1'b0, random_between(0, 1023), 48'(next_random())), '0));
      blocks.push_back(block);
    end
  endfunction

  // A block whose moving atoms put every segment of the table to use, with the fraction in mid-segment.
  function automatic Block sweep_block(logic [47:0] center, int stationary_base, int moving_base, int count);
    Block block;
    longint width;
    longint target;
    longint d[3];
    longint remainder;
    longint swap;
    int axis;

    block = new();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      block.stationary[entry] = make_atom(1'b1, stationary_base + entry, offset_position(center, 1));
      block.reload[entry] = 1'b1;
    end
    block.load_policy = LOAD_RANDOM;
    block.gap = 0;
    block.upstream_tiles = 1;
    width = 64'sd1 <<< model_seg_shift;
    for (int i = 0; i < count; i++) begin
      target = (longint'(i % SEGMENTS) <<< model_seg_shift) +
               ((width >= 8) ? random_between(width / 8, width - width / 8) : 0);
      remainder = target;
      for (int k = 0; k < 3; k++) begin
        d[k] = isqrt(remainder);
        if (d[k] > 32767)
          d[k] = 32767;
        remainder -= d[k] * d[k];
      end
      for (int k = 0; k < 3; k++) begin
        if (chance(50))
          d[k] = -d[k];
        axis = int'(random_between(0, 2));
        swap = d[k];
        d[k] = d[axis];
        d[axis] = swap;
      end
      block.slots.push_back(make_slot(make_atom(1'b1, moving_base + i,
                                                shifted_position(center, -d[0], -d[1], -d[2])),
                                      random_partial(1 << 30)));
    end
    return block;
  endfunction

  function automatic Block random_block(logic [47:0] center, longint spread, bit all_reload);
    Block block;
    int slot_count;
    bit valid;

    block = new();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      block.reload[entry] = all_reload || chance(85);
      block.stationary[entry] = make_atom(chance(90), random_between(0, 400),
                                          chance(90) ? offset_position(center, spread) : 48'(next_random()));
    end
    block.load_policy = int'(random_between(0, 3));
    block.gap = chance(50) ? 0 : int'(random_between(1, 40));
    block.upstream_tiles = int'(random_between(0, 4));
    slot_count = int'(random_between(2, 24));
    for (int i = 0; i < slot_count; i++) begin
      valid = chance(95);
      block.slots.push_back(make_slot(
          make_atom(valid, chance(80) ? random_between(200, 1023) : random_between(0, 1023),
                    chance(90) ? offset_position(center, spread) : 48'(next_random())),
          valid ? random_partial(1 << 30) : '0));
    end
    return block;
  endfunction

  // TESTS
  task automatic start_up();
    core_clock_hold = 1'b0;
    for (longint cycle = 1; cycle <= 24; cycle++)
      core_reset_plan[cycle] = 1'b1;
    core_reset_end = 25;
    core_check_start = 3;
    ring_reset_beats(3);
    ring_idle(10);
    ring_wait();
    core_wait_until(core_reset_end + 2);
  endtask

  task automatic test_blocks();
    Block blocks[$];
    logic [47:0] center;
    longint bound;

    start_up();
    bound = kernel_bound(isqrt(32 << 10));
    configure_kernel(5'd10, 32 << 10, bound);
    check_status("after configuration");

    // two blocks with a padded, partly empty last block, seen from tile 1
    center = 48'(next_random());
    load_busy_level = 1'b1;
    frame_blocks(blocks, 1, 140, center, 100, 1, LOAD_RANDOM);
    run_blocks(blocks);
    load_busy_level = 1'b0;
    settle();
    check_status("after frame of 140");

    // nothing from the last frame may drain again in the next one
    blocks.delete();
    load_busy_level = 1'b1;
    frame_blocks(blocks, 1, 20, center, 100, 1, LOAD_RANDOM);
    run_blocks(blocks);

    // tile 5 with four tiles upstream: its second block holds no atom and never drains
    blocks.delete();
    frame_blocks(blocks, 5, 150, 48'(next_random()), 100, 4, LOAD_RANDOM);
    run_blocks(blocks);
    load_busy_level = 1'b0;
    settle();
    check_status("after last frame");
  endtask

  task automatic test_window();
    Block blocks[$];
    Block block;
    logic [47:0] center;
    int policies[6];

    start_up();
    configure_kernel(5'd10, 32 << 10, kernel_bound(isqrt(32 << 10)));
    load_busy_level = 1'b1;

    // every pair is inside the cutoff, so a load one cycle off changes a force
    policies = '{LOAD_RANDOM, LOAD_EARLIEST, LOAD_LATEST, LOAD_ALTERNATE, LOAD_EARLIEST, LOAD_LATEST};
    center = 48'(next_random());
    for (int b = 0; b < 6; b++) begin
      block = new();
      for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
        block.stationary[entry] = make_atom(!(b == 3 && entry >= 6), b * STATIONARY_ENTRIES + entry,
                                            offset_position(center, 40));
        block.reload[entry] = 1'b1;
      end
      block.load_policy = policies[b];
      block.gap = (b == 4) ? 13 : (b == 5) ? 5 : 0;
      block.upstream_tiles = 2;
      for (int i = 0; i < 16; i++)
        block.slots.push_back(make_slot(make_atom(1'b1, 100 + 16 * b + i, offset_position(center, 40)),
                                        random_partial(1 << 30)));
      blocks.push_back(block);
    end
    run_blocks(blocks);

    // first block after an idle period, loaded at the latest cycle
    blocks.delete();
    block = new();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      block.stationary[entry] = make_atom(1'b1, 60 + entry, offset_position(center, 40));
      block.reload[entry] = 1'b1;
    end
    block.load_policy = LOAD_LATEST;
    block.gap = 30;
    block.upstream_tiles = 1;
    for (int i = 0; i < 16; i++)
      block.slots.push_back(make_slot(make_atom(1'b1, 300 + i, offset_position(center, 40)),
                                      random_partial(1 << 30)));
    blocks.push_back(block);
    run_blocks(blocks);

    // Slots closer than E cycles. Two cycles apart, the newer slot's pairs on entries 0 and 1 read their
    // accumulators in the cycle of the older pairs' write-back, through the W0-to-R1 bypass.
    blocks.delete();
    block = new();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      block.stationary[entry] = make_atom(1'b1, 70 + entry, offset_position(center, 40));
      block.reload[entry] = 1'b1;
    end
    block.load_policy = LOAD_RANDOM;
    block.gap = 0;
    block.upstream_tiles = 1;
    for (int i = 0; i < 16; i++)
      block.slots.push_back(make_slot(make_atom(1'b1, 400 + i, offset_position(center, 40)),
                                      random_partial(1 << 30)));
    block.spacing[1] = 2;
    block.spacing[3] = 2;
    block.spacing[4] = 2;
    block.spacing[6] = 3;
    block.spacing[8] = 4;
    block.spacing[10] = 5;
    block.spacing[13] = 2;

    // Loads of entries E to 15 write no entry. Entries 8 to 13 would land on entries 0 to 5 if bit 3 of the
    // entry number were lost.
    for (int n = STATIONARY_ENTRIES; n < 16; n++) begin
      load_t stray;
      stray.entry = 4'(n);
      stray.atom = make_atom(1'b1, 500 + n, offset_position(center, 40));
      block.stray_loads[10 + 4 * (n - STATIONARY_ENTRIES)] = stray;
    end
    blocks.push_back(block);
    close_slots = 1'b1;
    run_blocks(blocks);
    close_slots = 1'b0;
    if (bypass_meetings == 0)
      mismatch("slots two cycles apart did not meet the W0-to-R1 bypass");

    case_slots_one_cycle_apart(center);
    case_last_slot_then_first_slot(center);

    load_busy_level = 1'b0;
    settle();
    check_status("after window frames");
  endtask

  // A block of every pair active, with stationary indices from `stationary_base` and moving ones above them.
  function automatic Block active_block(logic [47:0] center, int stationary_base, int moving_base, int count);
    Block block;
    block = new();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      block.stationary[entry] = make_atom(1'b1, stationary_base + entry, offset_position(center, 40));
      block.reload[entry] = 1'b1;
    end
    block.load_policy = LOAD_RANDOM;
    block.gap = 0;
    block.upstream_tiles = 1;
    for (int i = 0; i < count; i++)
      block.slots.push_back(make_slot(make_atom(1'b1, moving_base + i, offset_position(center, 40)),
                                      random_partial(1 << 30)));
    return block;
  endfunction

  // After a normal block, six slots one cycle apart. The first five read only entry 0, each in the cycle
  // after the one before, so entry 0's drain record holds all six pairs only if every read takes the sum
  // of the pair one stage ahead.
  task automatic case_slots_one_cycle_apart(logic [47:0] center);
    Block blocks[$];
    Block block;

    blocks.push_back(active_block(center, 80, 420, 16));
    block = active_block(center, 86, 440, 6);
    for (int i = 1; i < 6; i++)
      block.spacing[i] = 1;
    blocks.push_back(block);
    run_close_case("slots_one_cycle_apart", blocks, 5);
  endtask

  // A block's last slot, then the next block's first slot one cycle later, with the new entry 0 loaded in
  // the last cycle of its window. The last slot drains entry 0 alone, with its own tag and total.
  task automatic case_last_slot_then_first_slot(logic [47:0] center);
    Block blocks[$];
    Block block;

    blocks.push_back(active_block(center, 92, 460, 16));
    block = active_block(center, 98, 480, 16);
    block.gap = 1 - STATIONARY_ENTRIES;
    blocks.push_back(block);
    run_close_case("last_slot_then_first_slot", blocks, 1);
  endtask

  // Runs blocks whose slots may come closer than E cycles, and checks how many accumulator reads came one
  // cycle after a pair on the same entry.
  task automatic run_close_case(string name, Block blocks[$], int expected_forwards);
    int errors_before;
    int forward_before;

    errors_before = errors;
    forward_before = forward_meetings;
    close_slots = 1'b1;
    run_blocks(blocks);
    close_slots = 1'b0;
    if (forward_meetings - forward_before != expected_forwards)
      mismatch($sformatf("bench schedule: %0d reads a cycle apart, expected %0d", forward_meetings - forward_before,
                         expected_forwards));
    $display("case %s: %0d mismatches", name, errors - errors_before);
  endtask

  // A frame that reads every table segment, then a random one, to confirm the table contents.
  task automatic verify_table(int tile);
    Block blocks[$];
    logic [47:0] center;

    center = 48'(next_random());
    load_busy_level = 1'b1;
    blocks.push_back(sweep_block(center, 8 * tile, 100, SEGMENTS));
    blocks.push_back(sweep_block(center, 8 * tile + 128, 200, SEGMENTS));
    run_blocks(blocks);
    blocks.delete();
    frame_blocks(blocks, tile, 60, center, 100, 2, LOAD_RANDOM);
    run_blocks(blocks);
    load_busy_level = 1'b0;
    settle();
  endtask

  task automatic test_ring();
    Block blocks[$];
    Block block;
    logic [47:0] center;
    logic [31:0] observed;
    logic [31:0] first_value;
    logic [31:0] second_value;
    longint reset_start;

    start_up();
    configure_kernel(5'd10, 32 << 10, kernel_bound(isqrt(32 << 10)));

    // packets for other nodes pass with the hop count decremented
    ring_write(8'd14, ~table_c0[7], 1'b0, 1'b0, 5'd1);
    ring_write(8'd19, ~table_c1[9], 1'b0, 1'b1, 5'd0);
    ring_write(8'd22, ~table_c0[11], 1'b0, 1'b0, 5'd31);
    ring_write(RC2_ADDRESS, 32'd0, 1'b0, 1'b0, 5'd4);

    // writes to undefined addresses are accepted and ignored
    ring_write(8'h42, 32'(next_random()));
    ring_write(8'h43, 32'(next_random()));
    ring_write(8'h7F, 32'(next_random()));
    ring_write(8'hC0, 32'(next_random()));

    // reads
    check_status("idle");
    ring_read(8'h90, 32'h0, 32'hFFFF_FFFF, observed);
    ring_read(8'h42, 32'h0, 32'hFFFF_FFFF, observed);
    ring_read(STATUS_ADDRESS, status_expected(), 32'hFFFF_FFFF, observed, 1'b1, 1'b1, 5'd7);
    ring_read(STATUS_ADDRESS, 32'h0, 32'h0, observed, 1'b0, 1'b0, 5'd2);
    ring_read(STATUS_ADDRESS, 32'h0, 32'h0, observed, 1'b0, 1'b1, 5'd0);

    // writes while the core is busy are refused and leave the table as it was
    load_busy_level = 1'b1;
    settle();
    check_status("busy");
    ring_write(8'd6, ~table_c0[3]);
    ring_write(RC2_ADDRESS, 32'd0);
    ring_write(8'd7, ~table_c1[3], 1'b1);
    check_status("busy, refused");
    ring_write(STATUS_ADDRESS, 32'hFFFF_FFFE);
    check_status("busy, refused kept by a write of 0");
    ring_write(STATUS_ADDRESS, 32'h0000_0001);
    check_status("busy, refused cleared");
    load_busy_level = 1'b0;
    settle();
    check_status("idle again");

    // writes during a core reset are refused
    reset_start = core_cycle + 5;
    core_reset_at(reset_start, 1500);
    core_wait_until(reset_start + 2);
    core_reset_flag = 1'b1;
    settle();
    check_status("core in reset");
    ring_write(SEG_SHIFT_ADDRESS, 32'd3);
    ring_write(8'd11, ~table_c1[5]);
    check_status("core in reset, refused");
    core_wait_until(core_reset_end);
    core_reset_flag = 1'b0;
    settle();
    check_status("after core reset");
    ring_write(STATUS_ADDRESS, 32'h1);
    ring_write(RC2_ADDRESS, 32 << 10);
    ring_write(SEG_SHIFT_ADDRESS, 32'd10);
    check_status("reconfigured");

    // of two writes too close together the second may be refused, and then the first must stand
    first_value = 32'(random_between(-1000000, 1000000));
    second_value = ~first_value;
    ring_write(8'd26, first_value, 1'b0, 1'b0, 5'd0, OUTCOME_ACCEPT, 6);
    ring_write(8'd26, second_value, 1'b0, 1'b0, 5'd0, OUTCOME_UNKNOWN);
    ring_read(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFE, observed);
    table_c0[13] = observed[0] ? first_value : second_value;
    $display("back-to-back writes: second one %s", observed[0] ? "refused" : "accepted");
    model_refused = 1'b0;
    ring_write(STATUS_ADDRESS, 32'h1);

    // with the core clock held, the first handshake stays pending and the next write is refused
    ring_wait();
    core_clock_hold = 1'b1;
    first_value = 32'(random_between(-1000000, 1000000));
    ring_write(8'd35, first_value, 1'b0, 1'b0, 5'd0, OUTCOME_ACCEPT);
    ring_write(8'd35, ~first_value, 1'b0, 1'b0, 5'd0, OUTCOME_REFUSE);
    ring_write(SEG_SHIFT_ADDRESS, 32'd2, 1'b1, 1'b0, 5'd0, OUTCOME_REFUSE);
    check_status("core clock held, refused");
    core_clock_hold = 1'b0;
    ring_idle(20);
    ring_write(STATUS_ADDRESS, 32'h1);
    check_status("core clock running");

    // A request raised while the core clock is held, then still up when a core reset ends, is refused. The
    // last write performed before it sets SEG_SHIFT, which the reset clears, so a refused write that repeats
    // the last one shows in the forces of the block after it.
    ring_write(SEG_SHIFT_ADDRESS, 32'd10);
    ring_wait();
    core_clock_hold = 1'b1;
    ring_write(8'd37, ~table_c1[18], 1'b0, 1'b0, 5'd0, OUTCOME_REFUSE);
    ring_wait();
    reset_start = core_cycle + 1;
    core_reset_at(reset_start, 40);
    core_clock_hold = 1'b0;
    core_wait_until(core_reset_end + 2);
    settle();
    check_status("request up across a core reset");
    ring_write(STATUS_ADDRESS, 32'h1);

    // with SEG_SHIFT at 0 and RC2 = 32 the segment is r2 itself
    ring_write(RC2_ADDRESS, 32'd32);
    ring_idle(6);
    ring_wait();
    center = 48'(next_random());
    block = new();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      block.stationary[entry] = make_atom(1'b1, entry, offset_position(center, 1));
      block.reload[entry] = 1'b1;
    end
    block.load_policy = LOAD_RANDOM;
    block.gap = 0;
    block.upstream_tiles = 0;
    for (int i = 0; i < 8; i++)
      block.slots.push_back(make_slot(make_atom(1'b1, 20 + i, offset_position(center, 3)),
                                      random_partial(1 << 30)));
    blocks.push_back(block);
    run_blocks(blocks);

    ring_write(RC2_ADDRESS, 32 << 10);
    ring_write(SEG_SHIFT_ADDRESS, 32'd10);
    check_status("reconfigured after the second reset");

    verify_table(2);
    check_status("after table check");
  endtask

  task automatic test_ring_reset();
    Block blocks[$];
    logic [31:0] observed;
    logic [31:0] value;

    start_up();
    configure_kernel(5'd10, 32 << 10, kernel_bound(isqrt(32 << 10)));

    // a refused write sets the bit that the ring reset must clear
    load_busy_level = 1'b1;
    settle();
    ring_write(8'd6, ~table_c0[3]);
    check_status("refused while busy");
    load_busy_level = 1'b0;
    settle();

    // the core keeps working on segments 0 to 15 while the ring is reset around writes to higher ones
    ring_write(RC2_ADDRESS, 16 << 10);
    ring_idle(6);
    ring_wait();
    frame_blocks(blocks, 2, 220, 48'(next_random()), 100, 2, LOAD_RANDOM);
    fork
      run_blocks(blocks);
      begin
        ring_wait_cycles(10);

        // a reset in mid-packet loses the write
        ring_packet(1'b1, 1'b0, 1'b0, 5'd0, 8'd40, ~table_c0[20], '0, '0, 4);
        ring_reset_beats(3);

        // a write in the first ring cycle after the reset
        ring_write(8'd43, 32'(random_between(-1000000, 1000000)));
        model_refused = 1'b0;
        check_status("after ring reset");

        // a reset during the handshake of a complete write lets the core side finish it
        value = ~table_c0[22];
        ring_write(8'd44, value, 1'b0, 1'b0, 5'd0, OUTCOME_ACCEPT, 12);
        ring_reset_beats(2);

        // a read in the first ring cycle after the reset
        ring_read(STATUS_ADDRESS, status_expected(), 32'hFFFF_FFFF, observed, 1'b0, 1'b0, 5'd0, 1'b1);
        ring_write(8'd45, ~table_c1[22]);
        ring_write(8'd46, 32'(random_between(-1000000, 1000000)), 1'b1);
        ring_wait();
      end
    join
    check_status("after ring resets");

    ring_write(RC2_ADDRESS, 32 << 10);
    ring_idle(6);
    ring_wait();
    verify_table(3);
    check_status("after table check");
  endtask

  task automatic test_core_reset();
    Block blocks[$];
    Block block;
    logic [47:0] center;
    longint reset_start;
    longint reset_length;

    start_up();
    configure_kernel(5'd10, 32 << 10, kernel_bound(isqrt(32 << 10)));
    center = 48'(next_random());

    // a long core reset in the middle of the first block
    load_busy_level = 1'b1;
    frame_blocks(blocks, 1, 140, center, 100, 1, LOAD_RANDOM);
    reset_length = 1500;
    fork
      run_blocks(blocks);
      begin
        core_wait(400);
        reset_start = core_cycle + 3;
        core_reset_at(reset_start, reset_length);
        core_wait_until(reset_start + 1);
        load_busy_level = 1'b0;
        core_reset_flag = 1'b1;
        settle();
        check_status("core in reset");
        ring_write(RC2_ADDRESS, 32 << 10);
        ring_write(8'd12, ~table_c0[6]);
        check_status("core in reset, writes refused");
        core_wait_until(reset_start + reset_length - 40);
      end
    join

    // slot and load in the first cycle after reset, with entries 5 to 7 left empty so that they never drain
    blocks.delete();
    block = new();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      block.stationary[entry] = make_atom(1'b1, entry, offset_position(center, 20));
      block.reload[entry] = entry < 5;
    end
    block.load_policy = LOAD_EARLIEST;
    block.gap = 0;
    block.upstream_tiles = 1;
    for (int i = 0; i < 16; i++)
      block.slots.push_back(make_slot(make_atom(1'b1, 20 + i, offset_position(center, 20)),
                                      random_partial(1 << 30)));
    blocks.push_back(block);
    run_blocks(blocks, reset_start + reset_length);
    core_reset_flag = 1'b0;
    settle();
    check_status("after core reset");
    ring_write(STATUS_ADDRESS, 32'h1);
    check_status("refused cleared");

    // SEG_SHIFT is back to 0, so with RC2 = 32 the segment is r2 itself and the fraction is 0
    ring_write(RC2_ADDRESS, 32'd32);
    ring_idle(6);
    ring_wait();
    blocks.delete();
    block = new();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      block.stationary[entry] = make_atom(1'b1, entry, offset_position(center, 1));
      block.reload[entry] = 1'b1;
    end
    block.load_policy = LOAD_RANDOM;
    block.gap = 0;
    block.upstream_tiles = 0;
    for (int i = 0; i < 24; i++)
      block.slots.push_back(make_slot(make_atom(1'b1, 20 + i, offset_position(center, 3)),
                                      random_partial(1 << 30)));
    blocks.push_back(block);
    run_blocks(blocks);

    // the table survived the reset
    ring_write(RC2_ADDRESS, 32 << 10);
    ring_write(SEG_SHIFT_ADDRESS, 32'd10);
    ring_idle(6);
    ring_wait();
    load_busy_level = 1'b1;
    blocks.delete();
    frame_blocks(blocks, 3, 150, center, 100, 3, LOAD_RANDOM);
    run_blocks(blocks);

    // a one-cycle reset pulse in mid-block, then a block starting in the next cycle
    blocks.delete();
    frame_blocks(blocks, 0, 40, center, 100, 0, LOAD_RANDOM);
    fork
      run_blocks(blocks);
      begin
        core_wait(150);
        reset_start = core_cycle + 20;
        core_reset_at(reset_start, 1);
        core_wait_until(reset_start - 5);
        blocks.delete();
        block = new();
        for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
          block.stationary[entry] = make_atom(entry != 2, 500 + entry, offset_position(center, 20));
          block.reload[entry] = 1'b1;
        end
        block.load_policy = LOAD_EARLIEST;
        block.gap = 0;
        block.upstream_tiles = 0;
        for (int i = 0; i < 16; i++)
          block.slots.push_back(make_slot(make_atom(1'b1, 600 + i, offset_position(center, 20)),
                                          random_partial(1 << 30)));
        blocks.push_back(block);
        run_blocks(blocks, reset_start + 1);
      end
    join
    load_busy_level = 1'b0;
    settle();
    check_status("after reset pulse");

    ring_write(RC2_ADDRESS, 32 << 10);
    ring_write(SEG_SHIFT_ADDRESS, 32'd10);
    ring_idle(6);
    ring_wait();
    verify_table(4);
    check_status("after table check");
  endtask

  task automatic test_overflow();
    Block blocks[$];
    Block block;
    logic [47:0] center;

    start_up();

    // f is close to 2^31 in every segment, and one pair gives about 6.5e8
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      ring_write(8'(2 * segment), 32'h7FFF_0000 + 32'(random_between(0, 65535)));
      ring_write(8'(2 * segment + 1), 32'(random_between(-(1 << 20), 1 << 20)));
    end
    ring_write(RC2_ADDRESS, 32'h8000_0000);
    ring_write(SEG_SHIFT_ADDRESS, 32'd26);
    ring_idle(6);
    ring_wait();
    center = 48'(next_random());

    // the stationary total of entry 0 overflows over six partners
    load_busy_level = 1'b1;
    block = new();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      block.stationary[entry] = make_atom(entry == 0, entry, center);
      block.reload[entry] = 1'b1;
    end
    block.load_policy = LOAD_RANDOM;
    block.gap = 0;
    block.upstream_tiles = 1;
    for (int i = 0; i < 6; i++)
      block.slots.push_back(make_slot(make_atom(1'b1, 10 + i,
                                                shifted_position(center, -20000 - random_between(0, 100),
                                                                 random_between(-50, 50), 0)), '0));
    for (int i = 0; i < 2; i++)
      block.slots.push_back(make_slot(make_atom(1'b0, 0, center), '0));
    blocks.push_back(block);
    run_blocks(blocks);
    if (!model_overflow)
      mismatch("bench: the stationary overflow case does not overflow");
    load_busy_level = 1'b0;
    settle();
    check_status("stationary overflow, kept after load_busy falls");
    load_busy_level = 1'b1;
    settle();
    check_status("cleared by the rising edge of load_busy");

    // the moving partial overflows: upstream near 2^31 less eight negative forces
    blocks.delete();
    block = new();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      block.stationary[entry] = make_atom(1'b1, entry, offset_position(center, 30));
      block.reload[entry] = 1'b1;
    end
    block.load_policy = LOAD_RANDOM;
    block.gap = 0;
    block.upstream_tiles = 0;
    block.slots.push_back(make_slot(make_atom(1'b1, 20, shifted_position(center, 16000, 0, 0)),
                                    {32'h7000_0000, 32'h7000_0000, 32'h7000_0000}));
    for (int i = 0; i < 3; i++)
      block.slots.push_back(make_slot(make_atom(1'b1, 21 + i, offset_position(center, 100)),
                                      random_partial(1 << 28)));
    blocks.push_back(block);
    run_blocks(blocks);
    if (!model_overflow)
      mismatch("bench: the moving overflow case does not overflow");
    settle();
    check_status("moving overflow while busy");
    load_busy_level = 1'b0;
    settle();
    load_busy_level = 1'b1;
    settle();
    check_status("cleared again");
    load_busy_level = 1'b0;

    // within the force rule nothing overflows
    configure_kernel(5'd10, 32 << 10, kernel_bound(isqrt(32 << 10)));
    load_busy_level = 1'b1;
    blocks.delete();
    frame_blocks(blocks, 2, 150, center, 100, 2, LOAD_RANDOM);
    run_blocks(blocks);
    load_busy_level = 1'b0;
    settle();
    check_status("frame within the force rule");
  endtask

  task automatic test_widef();
    Block blocks[$];
    Block block;
    logic [47:0] center;
    logic [95:0] pair;
    bit active;
    longint offsets[12][3];

    start_up();
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      ring_write(8'(2 * segment), 32'(random_between(-(1 << 20), 1 << 20)));
      ring_write(8'(2 * segment + 1), 32'(random_between(-(1 << 20), 1 << 20)));
    end
    ring_write(8'd62, 32'h7FFF_FFFF);
    ring_write(8'd63, 32'h0001_0000);
    ring_write(8'd60, 32'h8000_0000);
    ring_write(8'd61, 32'hFFFF_0000);
    ring_write(RC2_ADDRESS, 32'd512);
    ring_write(SEG_SHIFT_ADDRESS, 32'd4);
    ring_idle(6);
    ring_wait();

    // r2 = 500 lands in segment 31 with fraction 16384 (d is stationary less moving)
    offsets = '{'{22, 4, 0}, '{-22, -4, 0}, '{4, 0, 22}, '{20, 9, 3}, '{-20, -9, -3}, '{0, 22, 0},
                '{3, 4, 0}, '{23, 0, 0}, '{5, 12, 0}, '{-23, 0, 0}, '{0, 0, -22}, '{12, 5, 0}};
    center = 48'(next_random());
    block = new();
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      block.stationary[entry] = make_atom(1'b1, entry + 1, shifted_position(center, offsets[entry][0],
                                                                             offsets[entry][1], offsets[entry][2]));
      block.reload[entry] = 1'b1;
    end
    block.load_policy = LOAD_RANDOM;
    block.gap = 0;
    block.upstream_tiles = 1;
    block.slots.push_back(make_slot(make_atom(1'b1, 100, center), '0));
    block.slots.push_back(make_slot(make_atom(1'b1, 101, shifted_position(center, 1000, 0, 0)),
                                    random_partial(1 << 20)));
    block.slots.push_back(make_slot(make_atom(1'b1, 0, center), random_partial(1 << 20)));
    block.slots.push_back(make_slot(make_atom(1'b1, 102, shifted_position(center, 1, -1, 0)),
                                    random_partial(1 << 20)));
    block.slots.push_back(make_slot(make_atom(1'b0, 103, center), '0));
    blocks.push_back(block);

    // bench arithmetic against the worked case (+720901 and +131073)
    pair = pair_force(block.stationary[0], block.slots[0].atom, active);
    if (!active || pair !== {32'd0, 32'd131073, 32'd720901})
      mismatch($sformatf("bench arithmetic: 33-bit case gives %h", pair));
    pair = pair_force(block.stationary[1], block.slots[0].atom, active);
    if (!active || pair !== {32'd0, -32'sd131073, -32'sd720901})
      mismatch($sformatf("bench arithmetic: mirrored 33-bit case gives %h", pair));

    load_busy_level = 1'b1;
    run_blocks(blocks);
    load_busy_level = 1'b0;
    settle();
    check_status("after the 33-bit case");
  endtask

  task automatic test_random();
    Block blocks[$];
    logic [47:0] center;
    logic [4:0] shift;
    logic [31:0] rc2;
    longint spread;
    longint bound;
    int block_count;

    start_up();
    for (int frame = 0; frame < 3; frame++) begin
      shift = 5'(random_between(2, 24));
      rc2 = 32'(longint'(32) <<< shift);
      if (chance(30))
        rc2 = 32'(random_between(rc2 / 2, rc2));
      spread = isqrt(rc2) * random_between(30, 70) / 100 + 1;
      bound = kernel_bound(isqrt(rc2));
      if (frame == 0) begin
        configure_kernel(shift, rc2, bound);
      end else begin
        for (int i = 0; i < 12; i++)
          ring_write(8'(random_between(0, 63)), 32'(random_between(-bound, bound)), chance(50));
        ring_write(RC2_ADDRESS, rc2, chance(50));
        ring_write(SEG_SHIFT_ADDRESS, shift, chance(50));
        ring_idle(6);
        ring_wait();
      end
      $display("frame %0d: seg_shift %0d, rc2 %0d, spread %0d", frame, shift, rc2, spread);

      center = 48'(next_random());
      load_busy_level = 1'b1;
      blocks.delete();
      block_count = int'(random_between(3, 5));
      for (int b = 0; b < block_count; b++)
        blocks.push_back(random_block(center, spread, b == 0 && frame == 0));
      run_blocks(blocks, -1, 10);
      load_busy_level = 1'b0;
      settle();
      check_status($sformatf("after random frame %0d", frame));
    end
  endtask

  // Two frames streamed back to back into tile 7, with the top workload's kernel range and atom density.
  task automatic test_workload();
    Block blocks[$];
    logic [31:0] rc2;
    longint spread;
    longint first_slot;
    longint cycles;
    int frame_atoms[2];
    int slots;
    real pairs_per_cycle;
    real active_per_cycle;

    idle_noise = 1'b0;
    start_up();
    rc2 = (32'd32 << 24) - 32'd12345;
    configure_kernel(5'd24, rc2, kernel_bound(isqrt(rc2)));
    check_status("after configuration");

    // atoms in a cube 2.5 cutoff radii wide, as in the top's 1,024-atom case
    spread = isqrt(rc2) * 5 / 4;
    frame_atoms = '{1024, 970};
    foreach (frame_atoms[frame])
      frame_blocks(blocks, 7, frame_atoms[frame], 48'(next_random()), spread, 7, LOAD_RANDOM);
    slots = 0;
    foreach (blocks[b])
      slots += blocks[b].slots.size();

    load_busy_level = 1'b1;
    first_slot = core_cycle + 3 + STATIONARY_ENTRIES;
    sustained_first = first_slot;
    sustained_end = first_slot + longint'(slots) * STATIONARY_ENTRIES;
    run_blocks(blocks, first_slot);
    if (last_slot_cycle != sustained_end - STATIONARY_ENTRIES)
      mismatch($sformatf("bench schedule: last slot in cycle %0d, expected %0d", last_slot_cycle,
                         sustained_end - STATIONARY_ENTRIES));
    load_busy_level = 1'b0;
    settle();
    check_status("after the workload");

    cycles = sustained_end - sustained_first;
    pairs_per_cycle = real'(STATIONARY_ENTRIES * sustained_slots) / real'(cycles);
    active_per_cycle = real'(sustained_active_end - sustained_active_start) / real'(cycles);
    $display("sustained phase: cycles %0d to %0d, %0d slots in, %0d out", sustained_first, sustained_end, slots,
             sustained_slots);
    $display("FIGURE sustained_start_ns %0.1f", sustained_start_ns);
    $display("FIGURE sustained_end_ns %0.1f", sustained_end_ns);
    $display("FIGURE pairs_per_cycle %0.4f", pairs_per_cycle);
    $display("FIGURE active_pairs_per_cycle %0.4f", active_per_cycle);
    if (pairs_per_cycle < 1.0)
      mismatch($sformatf("pairs_per_cycle %0.4f is below 1", pairs_per_cycle));
  endtask

  // RUN
  initial begin
    longint unsigned seed;
    longint unsigned trial;

    errors = 0;
    core_cycle = 0;
    ring_cycle = 0;
    core_check_start = 1 << 30;
    core_reset_end = 0;
    last_slot_cycle = -1000;
    load_busy_level = 1'b0;
    load_busy_previous = 1'b0;
    core_reset_flag = 1'b0;
    idle_noise = 1'b1;
    sustained_first = 1 << 30;
    sustained_end = 1 << 30;
    sustained_start_ns = 0.0;
    sustained_end_ns = 0.0;
    sustained_slots = 0;
    sustained_active_start = 0;
    sustained_active_end = 0;
    pending_load_valid = 1'b0;
    ring_reset_previous = 1'b0;
    ring_reset_before_previous = 1'b0;
    ring_beats_since_write = 100;
    ring_gap_percent = 0;
    slot_held = 1'b0;
    force_held = 1'b0;
    model_rc2 = '0;
    model_seg_shift = '0;
    model_overflow = 1'b0;
    model_refused = 1'b0;
    for (int entry = 0; entry < STATIONARY_ENTRIES; entry++) begin
      model_entry[entry] = '0;
      model_total[entry] = '0;
      last_read[entry] = -1000;
    end
    close_slots = 1'b0;
    bypass_meetings = 0;
    forward_meetings = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      table_c0[segment] = '0;
      table_c1[segment] = '0;
    end
    slot_checks = 0;
    force_checks = 0;
    drain_checks = 0;
    ring_checks = 0;
    idle_checks = 0;
    hold_checks = 0;
    active_pairs = 0;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    chain_in_slot = 1'b0;
    chain_in_valid = 1'b0;
    chain_in_first = 1'b0;
    chain_in_last = 1'b0;
    chain_in_index = '0;
    chain_in_position = '0;
    chain_in_force = '0;
    load_valid = 1'b0;
    load_entry = '0;
    load_atom_valid = 1'b0;
    load_index = '0;
    load_position = '0;
    load_busy = 1'b0;
    drain_in_valid = 1'b0;
    drain_in_index = '0;
    drain_in_force = '0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "blocks";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = mix64(seed ^ 64'h5EED_0000_0000_0000);
    foreach (test_name[i])
      random_state = mix64(random_state ^ longint'(test_name[i]));
    noise_state = mix64(random_state ^ 64'hA5A5_A5A5_A5A5_A5A5);
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns);

    case (test_name)
      "blocks": test_blocks();
      "window": test_window();
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "overflow": test_overflow();
      "widef": test_widef();
      "random": test_random();
      "workload": test_workload();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase

    ring_wait();
    core_wait(40);
    if (expect_slot.num() != 0 || expect_force.num() != 0 || expect_drain.num() != 0)
      mismatch($sformatf("%0d slot, %0d force and %0d drain expectations left over", expect_slot.num(),
                         expect_force.num(), expect_drain.num()));
    $display("checked %0d slots, %0d partials, %0d drain records, %0d ring bytes, %0d idle cycles, %0d held outputs; %0d active pairs",
             slot_checks, force_checks, drain_checks, ring_checks, idle_checks, hold_checks, active_pairs);
    $display("W0 and R1 met on one entry in %0d cycles, and R1 took the add stage's sum in %0d", bypass_meetings,
             forward_meetings);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog after %0.0f ns in test %s", WATCHDOG_NS, test_name);
    $finish;
  end

endmodule
