// ============================================================================
// stw_picker.sv
// Issue slot picker, stage S0
// ============================================================================

module stw_picker
  import stw_pkg::*;
#(
  localparam int CONTEXT_WIDTH = $clog2(CONTEXT_COUNT),
  localparam int DEPTH_WIDTH   = $clog2(MAX_TABLES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // Configuration slots
  input  logic                        walks_enabled,
  input  logic                        sweep_request,
  input  logic                        sweep_descriptor,
  input  logic [TABLE_WIDTH-1:0]      sweep_row,
  input  logic                        write_request,
  input  logic                        write_miss,
  input  logic [TABLE_WIDTH-1:0]      write_index,
  input  logic                        write_valid_bit,
  output logic                        config_grant,

  // New-walk queue head
  input  logic                        queue_valid,
  input  logic [KEY_WIDTH-1:0]        queue_key,
  input  logic [TAG_WIDTH-1:0]        queue_tag,
  input  logic [TABLE_WIDTH-1:0]      queue_table,
  output logic                        queue_pop,

  // Cache fills
  input  logic [LINE_COUNT-1:0]       fill_pending,
  output logic                        fill_grant,
  output logic [LINE_INDEX_WIDTH-1:0] fill_line,

  // Step outcome from S8
  input  logic                        step_valid,
  input  logic [CONTEXT_WIDTH-1:0]    step_context,
  input  logic                        step_release,
  input  logic                        step_ready,
  input  logic                        step_wait,
  input  logic                        step_block,
  input  logic [TABLE_WIDTH-1:0]      step_table,
  input  logic [DEPTH_WIDTH-1:0]      step_depth,
  input  logic                        step_replay,
  input  logic [LINE_INDEX_WIDTH-1:0] step_line,

  // Landings and freed miss resources
  input  logic                        landing_valid,
  input  logic [LINE_INDEX_WIDTH-1:0] landing_line,
  input  logic                        resource_freed,

  // S1 issue registers
  output logic                        s1_valid_q,
  output logic                        s1_new_q,
  output logic                        s1_replay_q,
  output logic                        s1_fill_q,
  output logic                        s1_sweep_q,
  output logic [CONTEXT_WIDTH-1:0]    s1_context_q,
  output logic [TABLE_WIDTH-1:0]      s1_table_q,
  output logic [DEPTH_WIDTH-1:0]      s1_depth_q,
  output logic [LINE_INDEX_WIDTH-1:0] s1_line_q,
  output logic [TAG_WIDTH-1:0]        s1_packet_tag_q,
  output logic [KEY_WIDTH-1:0]        s1_key_q,
  output logic                        s1_descriptor_enable_q,
  output logic                        s1_descriptor_write_q,
  output logic [TABLE_WIDTH-1:0]      s1_descriptor_address_q,
  output logic                        s1_descriptor_valid_bit_q,
  output logic                        s1_write_applied_q,
  output logic                        s1_miss_write_q
);

  localparam int READY_DEPTH = 8;
  localparam int READY_WIDTH = CONTEXT_WIDTH + 1 + LINE_INDEX_WIDTH;

  logic                        config_slot;
  logic                        sweep_slot;
  logic                        write_slot;
  logic                        walk_slot;
  logic                        issue_ready;
  logic                        issue_wake;
  logic                        issue_new;
  logic                        issue_walk;
  logic                        issue_idle;

  logic                        ready_push;
  logic                        ready_overflow;
  logic                        ready_not_empty;
  logic                        ready_full;
  logic [READY_WIDTH-1:0]      ready_head;
  logic [CONTEXT_WIDTH-1:0]    ready_context;
  logic                        ready_replay;
  logic [LINE_INDEX_WIDTH-1:0] ready_line;

  logic                        free_valid;
  logic [CONTEXT_WIDTH-1:0]    free_context;
  logic                        wake_valid;
  logic [CONTEXT_WIDTH-1:0]    wake_context;
  logic                        wake_replay;
  logic [LINE_INDEX_WIDTH-1:0] wake_line;
  logic [CONTEXT_WIDTH-1:0]    read_context;
  logic [TABLE_WIDTH-1:0]      read_table;
  logic [DEPTH_WIDTH-1:0]      read_depth;

  logic [CONTEXT_WIDTH-1:0]    pick_context;
  logic                        pick_replay;
  logic [LINE_INDEX_WIDTH-1:0] pick_line;
  logic                        pick_fill;
  logic [TABLE_WIDTH-1:0]      pick_table;

  // Walks whose step ended in S8, oldest first
  assign ready_push     = step_valid && step_ready && !ready_full;
  assign ready_overflow = step_valid && step_ready && ready_full;

  stw_fifo #(.WIDTH(READY_WIDTH), .DEPTH(READY_DEPTH)) u_ready (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (ready_push),
    .push_data   ({step_context, step_replay, step_line}),
    .pop         (issue_ready),
    .not_empty   (ready_not_empty),
    .full        (ready_full),
    .head        (ready_head)
  );

  assign {ready_context, ready_replay, ready_line} = ready_head;

  // Contexts
  stw_context_store u_contexts (
    .clk            (clk),
    .rst_n          (rst_n),
    .allocate       (issue_new),
    .free_valid     (free_valid),
    .free_context   (free_context),
    .take_wake      (issue_wake),
    .wake_valid     (wake_valid),
    .wake_context   (wake_context),
    .wake_replay    (wake_replay),
    .wake_line      (wake_line),
    .retry          (issue_idle),
    .read_context   (read_context),
    .read_table     (read_table),
    .read_depth     (read_depth),
    .step_valid     (step_valid),
    .step_context   (step_context),
    .step_release   (step_release),
    .step_overflow  (ready_overflow),
    .step_wait      (step_wait),
    .step_block     (step_block),
    .step_table     (step_table),
    .step_depth     (step_depth),
    .step_replay    (step_replay),
    .step_line      (step_line),
    .landing_valid  (landing_valid),
    .landing_line   (landing_line),
    .resource_freed (resource_freed)
  );

  // Slot priority: kept slot, configuration, ready walk, woken walk, new walk.
  // The kept slot follows its fill replay directly, so it also goes before
  // a configuration request that arrived in between.
  assign config_slot = !s1_fill_q && (sweep_request || write_request);
  assign sweep_slot  = config_slot && sweep_request;
  assign write_slot  = config_slot && !sweep_request;
  assign walk_slot   = !s1_fill_q && !sweep_request && !write_request && walks_enabled;
  assign issue_ready = walk_slot && ready_not_empty;
  assign issue_wake  = walk_slot && !ready_not_empty && wake_valid;
  assign issue_new   = walk_slot && !ready_not_empty && !wake_valid && queue_valid && free_valid;
  assign issue_walk  = issue_ready || issue_wake || issue_new;
  assign issue_idle  = walk_slot && !issue_walk;

  assign config_grant = config_slot;
  assign queue_pop    = issue_new;

  // Picked walk
  assign read_context = ready_not_empty ? ready_context : wake_context;
  assign pick_context = issue_new ? free_context : read_context;
  assign pick_replay  = ready_not_empty ? ready_replay : wake_replay;
  assign pick_line    = ready_not_empty ? ready_line : wake_line;
  assign pick_table   = issue_new ? queue_table : read_table;

  // First replay of a landed line claims the cache write
  assign pick_fill  = (issue_ready || issue_wake) && pick_replay && fill_pending[pick_line];
  assign fill_grant = pick_fill;
  assign fill_line  = pick_line;

  // S1 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q             <= 1'b0;
      s1_new_q               <= 1'b0;
      s1_replay_q            <= 1'b0;
      s1_fill_q              <= 1'b0;
      s1_sweep_q             <= 1'b0;
      s1_descriptor_enable_q <= 1'b0;
      s1_descriptor_write_q  <= 1'b0;
      s1_write_applied_q     <= 1'b0;
      s1_miss_write_q        <= 1'b0;
    end else begin
      s1_valid_q             <= issue_walk;
      s1_new_q               <= issue_new;
      s1_replay_q            <= (issue_ready || issue_wake) && pick_replay;
      s1_fill_q              <= pick_fill;
      s1_sweep_q             <= sweep_slot;
      s1_descriptor_enable_q <= issue_walk || (sweep_slot && sweep_descriptor) || (write_slot && !write_miss);
      s1_descriptor_write_q  <= (sweep_slot && sweep_descriptor) || (write_slot && !write_miss);
      s1_write_applied_q     <= write_slot;
      s1_miss_write_q        <= write_slot && write_miss;
    end
  end

  // S1 fields, with a sweep row in the table field
  always_ff @(posedge clk) begin
    s1_context_q              <= pick_context;
    s1_table_q                <= sweep_slot ? sweep_row : pick_table;
    s1_depth_q                <= issue_new ? '0 : read_depth;
    s1_line_q                 <= pick_line;
    s1_packet_tag_q           <= queue_tag;
    s1_descriptor_address_q   <= sweep_slot ? sweep_row : write_slot ? write_index : pick_table;
    s1_descriptor_valid_bit_q <= write_slot && write_valid_bit;
  end

  // Key of a new walk, written to the key store in S1
  stw_gated_register #(.WIDTH(KEY_WIDTH)) u_s1_key (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (issue_new),
    .d           (queue_key),
    .q           (s1_key_q)
  );

endmodule
