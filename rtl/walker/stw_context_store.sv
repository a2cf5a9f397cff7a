// ============================================================================
// stw_context_store.sv
// Walk context state, tables and waits
// ============================================================================

module stw_context_store
  import stw_pkg::*;
#(
  localparam int CONTEXT_WIDTH = $clog2(CONTEXT_COUNT),
  localparam int DEPTH_WIDTH   = $clog2(MAX_TABLES)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Free context for a new walk
  input  logic                        allocate,
  output logic                        free_valid,
  output logic [CONTEXT_WIDTH-1:0]    free_context,

  // Woken walks
  input  logic                        take_wake,
  output logic                        wake_valid,
  output logic [CONTEXT_WIDTH-1:0]    wake_context,
  output logic                        wake_replay,
  output logic [LINE_INDEX_WIDTH-1:0] wake_line,

  // Idle issue slot, which wakes one blocked walk to try again
  input  logic                        retry,

  // Picked walk
  input  logic [CONTEXT_WIDTH-1:0]    read_context,
  output logic [TABLE_WIDTH-1:0]      read_table,
  output logic [DEPTH_WIDTH-1:0]      read_depth,

  // Step outcome from S8
  input  logic                        step_valid,
  input  logic [CONTEXT_WIDTH-1:0]    step_context,
  input  logic                        step_release,
  input  logic                        step_overflow,
  input  logic                        step_wait,
  input  logic                        step_block,
  input  logic [TABLE_WIDTH-1:0]      step_table,
  input  logic [DEPTH_WIDTH-1:0]      step_depth,
  input  logic                        step_replay,
  input  logic [LINE_INDEX_WIDTH-1:0] step_line,

  // Landings and freed miss resources
  input  logic                        landing_valid,
  input  logic [LINE_INDEX_WIDTH-1:0] landing_line,
  input  logic                        resource_freed
);

  logic [CONTEXT_COUNT-1:0]    busy_q;
  logic [CONTEXT_COUNT-1:0]    waiting_q;
  logic [CONTEXT_COUNT-1:0]    blocked_q;
  logic [CONTEXT_COUNT-1:0]    wake_q;
  logic                        freed_q;
  logic [TABLE_WIDTH-1:0]      table_q [CONTEXT_COUNT];
  logic [DEPTH_WIDTH-1:0]      depth_q [CONTEXT_COUNT];
  logic                        replay_q [CONTEXT_COUNT];
  logic [LINE_INDEX_WIDTH-1:0] line_q [CONTEXT_COUNT];

  logic [CONTEXT_COUNT-1:0]    step_select;
  logic [CONTEXT_COUNT-1:0]    allocate_select;
  logic [CONTEXT_COUNT-1:0]    wake_select;
  logic [CONTEXT_COUNT-1:0]    landed;
  logic [CONTEXT_COUNT-1:0]    blocked_next;
  logic [CONTEXT_COUNT-1:0]    retry_first;
  logic [CONTEXT_COUNT-1:0]    retry_select;
  logic [CONTEXT_WIDTH-1:0]    retry_index;
  logic                        retry_found;
  logic [CONTEXT_WIDTH-1:0]    retry_last_q;

  stw_decoder #(.WIDTH(CONTEXT_COUNT)) u_step_select (
    .enable (step_valid),
    .index  (step_context),
    .select (step_select)
  );

  stw_decoder #(.WIDTH(CONTEXT_COUNT)) u_allocate_select (
    .enable (allocate),
    .index  (free_context),
    .select (allocate_select)
  );

  stw_decoder #(.WIDTH(CONTEXT_COUNT)) u_wake_select (
    .enable (take_wake),
    .index  (wake_context),
    .select (wake_select)
  );

  // Waiters on the landing line
  for (genvar walk = 0; walk < CONTEXT_COUNT; walk++) begin : g_landed
    assign landed[walk] = landing_valid && waiting_q[walk] && line_q[walk] == landing_line;
  end

  // A blocked walk waits for a freed read slot or line buffer. An issue slot
  // that nothing else takes sends one blocked walk to try again, so that a
  // step is on its way to S8 when the next slot frees. The blocked walks
  // take these slots in turn, since the lowest alone could starve the rest.
  stw_round_robin_first #(.WIDTH(CONTEXT_COUNT)) u_retry (
    .vector (blocked_q),
    .last   (retry_last_q),
    .first  (retry_first),
    .index  (retry_index),
    .found  (retry_found)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_last_q <= CONTEXT_WIDTH'(CONTEXT_COUNT - 1);
    end else if (retry && retry_found) begin
      retry_last_q <= retry_index;
    end
  end

  assign retry_select = retry_first & {CONTEXT_COUNT{retry}};
  assign blocked_next = (blocked_q & ~retry_select) | (step_select & {CONTEXT_COUNT{step_block}});

  // State bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q    <= '0;
      waiting_q <= '0;
      blocked_q <= '0;
      wake_q    <= '0;
      freed_q   <= 1'b0;
    end else begin
      busy_q    <= (busy_q | allocate_select) & ~(step_select & {CONTEXT_COUNT{step_release}});
      waiting_q <= (waiting_q & ~landed) | (step_select & {CONTEXT_COUNT{step_wait}});
      freed_q   <= resource_freed;

      // A block decided in the cycle of a wake is woken with the rest
      if (freed_q) begin
        blocked_q <= '0;
        wake_q    <= (wake_q & ~wake_select) | landed | blocked_next | retry_select | (step_select & {CONTEXT_COUNT{step_overflow}});
      end else begin
        blocked_q <= blocked_next;
        wake_q    <= (wake_q & ~wake_select) | landed | retry_select | (step_select & {CONTEXT_COUNT{step_overflow}});
      end
    end
  end

  // Per-walk fields, written in S8
  always_ff @(posedge clk) begin
    if (step_valid) begin
      table_q[step_context]  <= step_table;
      depth_q[step_context]  <= step_depth;
      replay_q[step_context] <= step_replay;
      line_q[step_context]   <= step_line;
    end
  end

  assign read_table  = table_q[read_context];
  assign read_depth  = depth_q[read_context];
  assign wake_replay = replay_q[wake_context];
  assign wake_line   = line_q[wake_context];

  // Candidates
  stw_first_candidate #(.WIDTH(CONTEXT_COUNT)) u_free (
    .clk     (clk),
    .rst_n   (rst_n),
    .vector  (~busy_q),
    .take    (allocate),
    .valid_q (free_valid),
    .index_q (free_context)
  );

  // Woken walks in turn, for the same reason as the retry
  stw_round_robin_candidate #(.WIDTH(CONTEXT_COUNT)) u_wake (
    .clk     (clk),
    .rst_n   (rst_n),
    .vector  (wake_q),
    .take    (take_wake),
    .valid_q (wake_valid),
    .index_q (wake_context)
  );

endmodule
