// ============================================================================
// stw_mshr.sv
// Miss status, line buffers and host reads
// ============================================================================

module stw_mshr
  import stw_pkg::*;
#(
  localparam int BUCKET_WIDTH = MAX_LOG2_SIZE,
  localparam int GEN_WIDTH    = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // Fill port registers
  input  logic                        fill_valid,
  input  logic [LINE_INDEX_WIDTH-1:0] fill_id,
  input  logic                        fill_error,
  input  logic [LINE_WIDTH-1:0]       fill_data,

  // Host reads
  input  logic                        fetch_credit,
  output logic                        fetch_valid_q,
  output logic [LINE_INDEX_WIDTH-1:0] fetch_id_q,
  output logic [LINE_ADDR_WIDTH-1:0]  fetch_addr_q,

  // Flush
  input  logic                        flush_start,
  output logic                        flush_drained,

  // S0 cache write claim by the first replay
  output logic [LINE_COUNT-1:0]       fill_pending,
  input  logic                        fill_grant,
  input  logic [LINE_INDEX_WIDTH-1:0] fill_line,

  // S1 line key of a replay
  input  logic [LINE_INDEX_WIDTH-1:0] meta_line,
  output logic [BUCKET_WIDTH-1:0]     meta_bucket,
  output logic [GEN_WIDTH-1:0]        meta_gen,

  // S5 line data of a replay
  input  logic [LINE_COUNT-1:0]       data_select,
  output logic [LINE_WIDTH-1:0]       data,

  // S7 open line search and replay error flag
  input  logic [TABLE_WIDTH-1:0]      search_table,
  input  logic [BUCKET_WIDTH-1:0]     search_bucket,
  input  logic [LINE_INDEX_WIDTH-1:0] error_line,
  output logic                        error_flag,

  // S8 miss request and replay completion
  input  logic                        request,
  input  logic [TABLE_WIDTH-1:0]      request_table,
  input  logic [BUCKET_WIDTH-1:0]     request_bucket,
  input  logic [LINE_ADDR_WIDTH-1:0]  request_address,
  input  logic [GEN_WIDTH-1:0]        request_gen,
  output logic                        join_found,
  output logic                        allocated,
  output logic [LINE_INDEX_WIDTH-1:0] target_line,
  output logic                        target_landed,
  input  logic                        complete,
  input  logic [LINE_INDEX_WIDTH-1:0] complete_line,

  // A read slot or a line buffer was freed
  output logic                        resource_freed
);

  localparam int KEY_BITS      = TABLE_WIDTH + BUCKET_WIDTH;
  localparam int META_WIDTH    = KEY_BITS + GEN_WIDTH;
  localparam int WAITER_WIDTH  = $clog2(CONTEXT_COUNT + 1);
  localparam int SLOT_WIDTH    = $clog2(MSHR_COUNT + 1);
  localparam int CREDIT_WIDTH  = $clog2(FETCH_DEPTH + 1);
  localparam int REQUEST_WIDTH = LINE_ADDR_WIDTH + LINE_INDEX_WIDTH;

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  logic [LINE_COUNT-1:0]   busy_q;
  logic [LINE_COUNT-1:0]   open_q;
  logic [LINE_COUNT-1:0]   landed_q;
  logic [LINE_COUNT-1:0]   error_q;
  logic [LINE_COUNT-1:0]   skip_fill_q;
  logic [LINE_COUNT-1:0]   pending_q;
  logic [LINE_COUNT-1:0]   flush_wait_q;
  // Packed, so that synthesis keeps one counter per line and does not merge
  // the counters into a widened memory whose words lose their line names
  logic [LINE_COUNT-1:0][WAITER_WIDTH-1:0] waiters_q;
  logic [META_WIDTH-1:0]   meta_q [LINE_COUNT];
  logic [LINE_WIDTH-1:0]   line_q [LINE_COUNT];

  logic [LINE_COUNT-1:0]   landing_select;
  logic [LINE_COUNT-1:0]   allocate_select;
  logic [LINE_COUNT-1:0]   join_select;
  logic [LINE_COUNT-1:0]   complete_select;
  logic [LINE_COUNT-1:0]   free_select;
  logic [LINE_COUNT-1:0]   grant_select;
  logic [LINE_COUNT-1:0]   landed_now;

  stw_decoder #(.WIDTH(LINE_COUNT)) u_landing_select (
    .enable (fill_valid),
    .index  (fill_id),
    .select (landing_select)
  );

  stw_decoder #(.WIDTH(LINE_COUNT)) u_complete_select (
    .enable (complete),
    .index  (complete_line),
    .select (complete_select)
  );

  stw_decoder #(.WIDTH(LINE_COUNT)) u_grant_select (
    .enable (fill_grant),
    .index  (fill_line),
    .select (grant_select)
  );

  assign landed_now = landed_q | landing_select;

  for (genvar line = 0; line < LINE_COUNT; line++) begin : g_line
    assign free_select[line] = complete_select[line] && waiters_q[line] == WAITER_WIDTH'(1);

    // Table, bucket and generation, loaded when the line is allocated
    stw_gated_register #(.WIDTH(META_WIDTH)) u_meta (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .enable      (allocate_select[line]),
      .d           ({request_table, request_bucket, request_gen}),
      .q           (meta_q[line])
    );

    // Entry, loaded when the line lands
    stw_gated_register #(.WIDTH(LINE_WIDTH)) u_data (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .enable      (landing_select[line]),
      .d           (fill_data),
      .q           (line_q[line])
    );
  end

  // Line state. An error response or the start of a flush closes a line to
  // new joins, so that a later miss sends a new read. A flush waits only for
  // the lines that had not landed at its start. A landed line already skips
  // the cache and takes no joins, and its replays can wait on result credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q       <= '0;
      open_q       <= '0;
      landed_q     <= '0;
      error_q      <= '0;
      skip_fill_q  <= '0;
      pending_q    <= '0;
      flush_wait_q <= '0;
    end else begin
      busy_q       <= allocate_select | (busy_q & ~free_select);
      landed_q     <= ~allocate_select & ~free_select & landed_now;
      error_q      <= ~allocate_select & (error_q | (landing_select & {LINE_COUNT{fill_error}}));
      skip_fill_q  <= flush_start ? (skip_fill_q | busy_q | allocate_select) : (skip_fill_q & ~allocate_select);
      flush_wait_q <= flush_start ? ((busy_q & ~landed_now) | allocate_select) : (flush_wait_q & ~landing_select);
      if (flush_start) begin
        open_q    <= '0;
        pending_q <= '0;
      end else begin
        open_q    <= allocate_select | (open_q & ~free_select & ~(landing_select & {LINE_COUNT{fill_error}}));
        pending_q <= (pending_q & ~grant_select & ~free_select) | (landing_select & ~skip_fill_q & {LINE_COUNT{!fill_error}});
      end
    end
  end

  // The allocating miss counts as one waiter and each join adds one. Only a
  // replay that retires or jumps removes one.
  always_ff @(posedge clk) begin
    for (int line = 0; line < LINE_COUNT; line++) begin
      if (!rst_n) begin
        waiters_q[line] <= '0;
      end else if (allocate_select[line]) begin
        waiters_q[line] <= WAITER_WIDTH'(1);
      end else if (join_select[line]) begin
        waiters_q[line] <= waiters_q[line] + 1'b1;
      end else if (complete_select[line]) begin
        waiters_q[line] <= waiters_q[line] - 1'b1;
      end
    end
  end

  assign fill_pending  = pending_q;
  assign flush_drained = !(|flush_wait_q);
  assign error_flag    = error_q[error_line];

  // Line key of a replay
  assign {meta_bucket, meta_gen} = meta_q[meta_line][BUCKET_WIDTH+GEN_WIDTH-1:0];

  // Line data of a replay, one-hot select registered in S4
  always_comb begin
    data = '0;
    for (int line = 0; line < LINE_COUNT; line++) begin
      data = data | (line_q[line] & {LINE_WIDTH{data_select[line]}});
    end
  end

  // ==========================================================================
  // Joins and allocation
  // ==========================================================================

  logic [LINE_COUNT-1:0]       search_match;
  logic [LINE_COUNT-1:0]       match_q;
  logic                        same_key_q;
  logic                        allocated_q;
  logic [LINE_INDEX_WIDTH-1:0] allocated_line_q;
  logic [LINE_COUNT-1:0]       forward;
  logic [LINE_COUNT-1:0]       candidates;
  logic [LINE_COUNT-1:0]       candidate_first;
  logic [LINE_INDEX_WIDTH-1:0] join_line;
  logic [LINE_COUNT-1:0]       free_first;
  logic [LINE_INDEX_WIDTH-1:0] free_line;
  logic                        free_found;
  logic [SLOT_WIDTH-1:0]       slots_busy_q;
  logic                        slot_available;

  // S7 search of open lines by table and bucket
  for (genvar line = 0; line < LINE_COUNT; line++) begin : g_search
    assign search_match[line] = open_q[line] && meta_q[line][META_WIDTH-1:GEN_WIDTH] == {search_table, search_bucket};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q     <= '0;
      same_key_q  <= 1'b0;
      allocated_q <= 1'b0;
    end else begin
      match_q     <= search_match;
      same_key_q  <= {search_table, search_bucket} == {request_table, request_bucket};
      allocated_q <= allocated;
    end
  end

  always_ff @(posedge clk) begin
    allocated_line_q <= free_line;
  end

  // A line allocated by the step just ahead was missed by the S7 search, so
  // it is forwarded. Lines closed or freed since the search drop out.
  stw_decoder #(.WIDTH(LINE_COUNT)) u_forward (
    .enable (allocated_q && same_key_q),
    .index  (allocated_line_q),
    .select (forward)
  );

  assign candidates = (match_q | forward) & open_q;

  stw_find_first #(.WIDTH(LINE_COUNT)) u_join (
    .vector (candidates),
    .first  (candidate_first),
    .index  (join_line),
    .found  (join_found)
  );

  stw_find_first #(.WIDTH(LINE_COUNT)) u_free (
    .vector (~busy_q),
    .first  (free_first),
    .index  (free_line),
    .found  (free_found)
  );

  assign slot_available  = slots_busy_q != SLOT_WIDTH'(MSHR_COUNT);
  assign allocated       = request && !join_found && free_found && slot_available;
  assign allocate_select = free_first & {LINE_COUNT{allocated}};
  assign join_select     = candidate_first & {LINE_COUNT{request}};
  assign target_line     = join_found ? join_line : free_line;
  assign target_landed   = |(candidate_first & landed_now);
  assign resource_freed  = fill_valid || (|free_select);

  // Read slots, held from the miss to the landing of the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_busy_q <= '0;
    end else begin
      slots_busy_q <= slots_busy_q + SLOT_WIDTH'(allocated) - SLOT_WIDTH'(fill_valid);
    end
  end

  // ==========================================================================
  // Host read requests
  // ==========================================================================

  logic                     request_not_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     request_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REQUEST_WIDTH-1:0] request_head;
  logic                     send;
  logic [CREDIT_WIDTH-1:0]  fetch_credit_q;

  // Holds one entry per busy read slot, so it cannot overflow
  stw_fifo #(.WIDTH(REQUEST_WIDTH), .DEPTH(MSHR_COUNT)) u_requests (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (allocated),
    .push_data   ({request_address, free_line}),
    .pop         (send),
    .not_empty   (request_not_empty),
    .full        (request_full),
    .head        (request_head)
  );

  assign send = request_not_empty && fetch_credit_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_credit_q <= CREDIT_WIDTH'(FETCH_DEPTH);
      fetch_valid_q  <= 1'b0;
    end else begin
      fetch_credit_q <= fetch_credit_q - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(fetch_credit);
      fetch_valid_q  <= send;
    end
  end

  stw_gated_register #(.WIDTH(REQUEST_WIDTH)) u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (send),
    .d           (request_head),
    .q           ({fetch_addr_q, fetch_id_q})
  );

endmodule
