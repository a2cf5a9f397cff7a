// ============================================================================
// stw_tb_result.sv
// Result port driver, monitor and scoreboard
// ============================================================================

module stw_tb_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lookup_valid,
  input  logic         lookup_ready,
  input  logic [15:0]  lookup_tag,
  input  logic         result_valid,
  output logic         result_ready,
  input  logic [15:0]  result_tag,
  input  logic [127:0] result_action
);

  // --------------------------------------------------------------------------
  // Expectations by tag
  // --------------------------------------------------------------------------

  localparam int STATE_DEFINED  = 0;
  localparam int STATE_PENDING  = 1;
  localparam int STATE_RETURNED = 2;
  localparam int STATE_DROPPED  = 3;

  // A read of a missing key creates it in some simulators, so new_action is
  // read only where has_new is set.
  logic [127:0] expect_action [int];
  logic [127:0] new_action [int];
  bit           has_new [int];
  logic [127:0] alternative [longint];
  int           alternative_count [int];
  int           tag_state [int];
  int           tag_phase [int];
  longint       accepted_cycle [int];
  realtime      accepted_time [int];
  longint       seen_cycle [int];

  // Event window of each phase: start and end times, end 0 while open
  realtime      window_start [int];
  realtime      window_end [int];

  // Lookups under a wait bound, oldest first
  typedef struct {
    int     tag;
    longint accepted;
    longint limit;
  } waiter_t;

  waiter_t      waiters [$];
  longint       wait_limit = 0;
  longint       longest_wait = -1;
  int           longest_tag = 0;

  // --------------------------------------------------------------------------
  // Counts and errors
  // --------------------------------------------------------------------------

  longint cycle = 0;
  int     pending = 0;
  int     dropped = 0;
  longint accepted_total = 0;
  longint results_total = 0;
  longint lookups_since_reset = 0;
  longint results_since_reset = 0;
  longint errors_since_reset = 0;
  longint read_errors_since_reset = 0;
  int     errors = 0;
  string  first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("CHECK FAILED at cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Setup from the sequencer
  // --------------------------------------------------------------------------

  task automatic define(input int tag, input int phase, input logic [127:0] action);
    if (tag_state.exists(tag) && tag_state[tag] != STATE_RETURNED && tag_state[tag] != STATE_DROPPED) begin
      fail($sformatf("case file: tag %04x defined again while in use", tag));
    end
    expect_action[tag] = action;
    tag_state[tag] = STATE_DEFINED;
    tag_phase[tag] = phase;
    alternative_count[tag] = 0;
    has_new[tag] = 0;
    if (seen_cycle.exists(tag)) begin
      seen_cycle.delete(tag);
    end
  endtask

  task automatic define_new(input int tag, input logic [127:0] action);
    new_action[tag] = action;
    has_new[tag] = 1;
  endtask

  task automatic define_alternative(input int tag, input logic [127:0] action);
    alternative[{32'(tag), 32'(alternative_count[tag])}] = action;
    alternative_count[tag]++;
  endtask

  task automatic open_window(input int phase);
    window_start[phase] = $realtime;
    window_end[phase] = 0.0;
  endtask

  task automatic close_window(input int phase);
    window_end[phase] = $realtime;
  endtask

  // Every lookup accepted from now on must return within limit cycles, 0
  // for no bound
  task automatic bound_waits(input longint limit);
    wait_limit = limit;
    longest_wait = -1;
  endtask

  function automatic longint latency_of(input int tag);
    if (!seen_cycle.exists(tag) || !accepted_cycle.exists(tag)) begin
      return -1;
    end
    return seen_cycle[tag] - accepted_cycle[tag];
  endfunction

  // --------------------------------------------------------------------------
  // result_ready patterns
  // --------------------------------------------------------------------------

  int          drop_percent = 0;
  bit          wait_valid = 0;
  int          low_cycles = 0;
  int          high_cycles = 0;
  int          stretch_count = 0;
  bit          stretch_low = 0;
  bit          single_stretch_done = 0;
  bit          hold = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic configure(input int drop, input int low, input int high, input bit wait_first,
                           input bit held, input int unsigned seed);
    hold = held;
    drop_percent = drop;
    wait_valid = wait_first;
    low_cycles = low;
    high_cycles = high;
    stretch_low = (low > 0);
    stretch_count = low;
    single_stretch_done = 0;
    random_state = seed | 1;
  endtask

  function automatic bit next_ready();
    bit ready;
    ready = 1'b1;
    if (low_cycles > 0 && !single_stretch_done) begin
      if (stretch_count == 0) begin
        if (stretch_low && high_cycles == 0) begin
          single_stretch_done = 1;
          stretch_low = 0;
        end else begin
          stretch_low = !stretch_low;
          stretch_count = stretch_low ? low_cycles : high_cycles;
        end
      end
      if (!single_stretch_done) begin
        stretch_count--;
        if (stretch_low) begin
          ready = 1'b0;
        end
      end
    end
    if (drop_percent > 0 && (next_random() % 100) < drop_percent) begin
      ready = 1'b0;
    end

    // Ready only for a waiting result, which the block must offer unprompted
    if (wait_valid) begin
      ready = result_valid && !result_ready;
    end
    if (hold) begin
      ready = 1'b0;
    end
    return ready;
  endfunction

  task automatic release_hold();
    hold = 0;
  endtask

  // --------------------------------------------------------------------------
  // Result check
  // --------------------------------------------------------------------------

  function automatic bit allowed(input int tag, input logic [127:0] action, output string reason);
    bit in_list;
    int phase;
    bit has_window;
    phase = tag_phase[tag];
    in_list = (action == expect_action[tag]);
    if (has_new[tag]) begin
      if (action == new_action[tag]) begin
        in_list = 1;
      end
    end
    for (int index = 0; index < alternative_count[tag]; index++) begin
      if (action == alternative[{32'(tag), 32'(index)}]) begin
        in_list = 1;
      end
    end
    reason = "";
    if (!has_new[tag]) begin
      if (!in_list) begin
        reason = "not the expected action nor an accepted alternative";
      end
      return in_list;
    end
    has_window = window_start.exists(phase);
    if (has_window) begin
      if ($realtime < window_start[phase]) begin
        has_window = 0;
      end
    end
    if (!has_window) begin
      if (action != expect_action[tag]) begin
        reason = "returned before the configuration write started, so the old outcome is due";
        return 0;
      end
      return 1;
    end
    if (window_end[phase] > 0.0 && accepted_time[tag] > window_end[phase]) begin
      if (action != new_action[tag]) begin
        reason = "accepted after the configuration write ended, so the new outcome is due";
        return 0;
      end
      return 1;
    end
    if (!in_list) begin
      reason = "neither the old, the new nor a mixed outcome";
    end
    return in_list;
  endfunction

  // --------------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------------

  logic         held_valid = 0;
  logic [15:0]  held_tag;
  logic [127:0] held_action;

  initial begin
    result_ready = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Lookup accepted
    if (lookup_valid && lookup_ready) begin
      int tag;
      tag = int'(lookup_tag);
      if (!rst_n) begin
        fail($sformatf("lookup %04x accepted while rst_n is low", tag));
      end
      accepted_total++;
      lookups_since_reset++;
      if (!tag_state.exists(tag)) begin
        fail($sformatf("case file: lookup tag %04x has no expected action", tag));
      end else if (tag_state[tag] != STATE_DEFINED) begin
        fail($sformatf("case file: lookup tag %04x offered again before it was defined again", tag));
      end else begin
        tag_state[tag] = STATE_PENDING;
        accepted_cycle[tag] = cycle;
        accepted_time[tag] = $realtime;
        pending++;
        if (wait_limit > 0) begin
          waiters.push_back('{tag, cycle, wait_limit});
        end
      end
    end

    // First cycle a result is seen, for latency
    if (result_valid && rst_n) begin
      int tag;
      tag = int'(result_tag);
      if (tag_state.exists(tag)) begin
        if (tag_state[tag] == STATE_PENDING && !seen_cycle.exists(tag)) begin
          seen_cycle[tag] = cycle;
        end
      end
    end

    // Valid held with its data until the transfer
    if (held_valid && rst_n) begin
      if (!result_valid) begin
        fail($sformatf("result_valid fell before the transfer of tag %04x", held_tag));
      end else if (result_tag != held_tag || result_action != held_action) begin
        fail($sformatf("result data changed before the transfer of tag %04x", held_tag));
      end
    end
    held_valid <= result_valid && !result_ready && rst_n;
    held_tag <= result_tag;
    held_action <= result_action;

    // Result transfer
    // The ports are defined from the first rising edge on, so the first edge
    // of the simulation, before any edge has reached the reset synchronizers,
    // is not counted.
    if (result_valid && result_ready && cycle > 0) begin
      int tag;
      string reason;
      tag = int'(result_tag);
      results_total++;
      results_since_reset++;
      if (result_action[1:0] == 2'd3) begin
        errors_since_reset++;
        if (result_action[11:8] == 4'd2) begin
          read_errors_since_reset++;
        end
      end
      if (!rst_n) begin
        fail($sformatf("result %04x transferred while rst_n is low", tag));
      end else if (!tag_state.exists(tag)) begin
        fail($sformatf("result with unknown tag %04x, action %032x", tag, result_action));
      end else if (tag_state[tag] == STATE_DEFINED) begin
        fail($sformatf("result with tag %04x before its lookup was accepted", tag));
      end else if (tag_state[tag] == STATE_RETURNED) begin
        fail($sformatf("second result for tag %04x, action %032x", tag, result_action));
      end else if (tag_state[tag] == STATE_DROPPED) begin
        fail($sformatf("result for tag %04x, whose walk a core reset ended", tag));
      end else begin
        if (!allowed(tag, result_action, reason)) begin
          string after;
          after = "";
          if (has_new[tag]) begin
            after = $sformatf(" (new %032x)", new_action[tag]);
          end
          fail($sformatf("tag %04x returned %032x, expected %032x%s: %s", tag, result_action,
                         expect_action[tag], after, reason));
        end
        if (wait_limit > 0 && cycle - accepted_cycle[tag] > longest_wait) begin
          longest_wait = cycle - accepted_cycle[tag];
          longest_tag = tag;
        end
        tag_state[tag] = STATE_RETURNED;
        pending--;
      end
    end

    // Wait bound, checked every cycle so that a starved lookup is caught
    // while the load still runs. A waiter whose tag was accepted again has
    // returned in between.
    while (waiters.size() > 0 && (tag_state[waiters[0].tag] != STATE_PENDING
                                  || accepted_cycle[waiters[0].tag] != waiters[0].accepted)) begin
      void'(waiters.pop_front());
    end
    if (waiters.size() > 0 && cycle - waiters[0].accepted > waiters[0].limit) begin
      fail($sformatf("tag %04x accepted at cycle %0d still has no result after %0d cycles, max_wait %0d",
                     waiters[0].tag, waiters[0].accepted, cycle - waiters[0].accepted, waiters[0].limit));
      void'(waiters.pop_front());
    end

    // Core reset ends every walk without a result
    if (!rst_n) begin
      dropped += pending;
      foreach (tag_state[tag]) begin
        if (tag_state[tag] == STATE_PENDING) begin
          tag_state[tag] = STATE_DROPPED;
        end
      end
      pending = 0;
      lookups_since_reset = 0;
      results_since_reset = 0;
      errors_since_reset = 0;
      read_errors_since_reset = 0;
    end

    result_ready <= next_ready();
  end

endmodule
