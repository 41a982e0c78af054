`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  // SIZES
  // Each chain gets a walking one, a walking zero, a toggle run and then random bits, together longer
  // than the longest chain, so a chain that is one flop short or long cannot match.
  localparam int MAX_LENGTH = longest();
  localparam int WALK = 16;
  localparam int PATTERN = 4 * WALK + MAX_LENGTH + 64;
  localparam int CYCLES = PATTERN + MAX_LENGTH + 1;
  localparam real PERIOD = 10.0;

  logic clock = 1'b0;
  logic [PORT_WIDTH-1:0] scan_in_drive = '0;
  logic [PORT_WIDTH-1:0] scan_out_seen;

  bit [PORT_WIDTH-1:0] stimulus [PATTERN];
  bit [PORT_WIDTH-1:0] seen [CYCLES];

  `include "dut.svh"

  always #(PERIOD / 2) clock = ~clock;

  // PATTERNS
  function automatic bit pattern_bit(int chain, int position, ref int unsigned state);
    if (position < WALK) return position == chain % WALK;
    if (position < 2 * WALK) return position - WALK != chain % WALK;
    if (position < 4 * WALK) return position % 2 == 1;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    for (int chain = 0; chain < PORT_WIDTH; chain++) begin
      int unsigned state = 32'h9e3779b9 * (chain + 1);
      for (int position = 0; position < PATTERN; position++) begin
        stimulus[position][chain] = pattern_bit(chain, position, state);
      end
    end
  end

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge, half a period away from the shift edge.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out_seen;
      scan_in_drive = cycle < PATTERN ? stimulus[cycle] : '0;
    end
    check_chains();
    $finish;
  end

  // CHECK
  // The search for the observed delay stops at the first wrong bit, since a top's chains are many thousand
  // flops long and a full count at every delay would take most of the run.
  function automatic int mismatches(int chain, int delay, bit invert, int limit = PATTERN);
    int count = 0;
    for (int position = 0; position < PATTERN && count < limit; position++) begin
      if (seen[position + delay][chain] != (stimulus[position][chain] ^ invert)) count++;
    end
    return count;
  endfunction

  function automatic string observed_delay(int chain);
    for (int delay = 0; delay + PATTERN <= CYCLES; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (mismatches(chain, delay, invert[0], 1) == 0) begin
          return $sformatf("the pattern returns %0s after %0d shifts", invert ? "inverted" : "unchanged", delay);
        end
      end
    end
    return "the pattern never returns";
  endfunction

  task automatic check_chains();
    int passed = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity = INVERT[chain] ? "inverted" : "unchanged";
      int errors = LENGTH[chain] > 0 ? mismatches(chain, LENGTH[chain], INVERT[chain]) : PATTERN;
      if (!TRACED[chain]) begin
        $display("FAIL chain %0d: no complete path from scan input to scan output in the netlist, %0s", chain,
                 observed_delay(chain));
        failed++;
      end else if (errors > 0) begin
        $display("FAIL chain %0d: length %0d on %0s, %0d of %0d bits wrong, %0s", chain, LENGTH[chain], CLOCK[chain],
                 errors, PATTERN, observed_delay(chain));
        failed++;
      end else begin
        $display("PASS chain %0d: length %0d on %0s, %0d bits return %0s after exactly %0d shifts", chain,
                 LENGTH[chain], CLOCK[chain], PATTERN, polarity, LENGTH[chain]);
        passed++;
      end
    end
    $display("scan_tb: %0d passed, %0d failed", passed, failed);
  endtask

endmodule
