// ============================================================================
// stw_round_robin_candidate.sv
// Registered round-robin pick of a set bit
// ============================================================================

module stw_round_robin_candidate #(
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [WIDTH-1:0]         vector,
  input  logic                     take,
  output logic                     valid_q,
  output logic [$clog2(WIDTH)-1:0] index_q
);

  localparam int INDEX_WIDTH = $clog2(WIDTH);

  logic [INDEX_WIDTH-1:0] last_q;
  logic [WIDTH-1:0]       taken;
  logic [WIDTH-1:0]       remaining;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]       hold_onehot;
  logic [WIDTH-1:0]       next_onehot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [INDEX_WIDTH-1:0] hold_index;
  logic [INDEX_WIDTH-1:0] next_index;
  logic                   hold_found;
  logic                   next_found;

  // Both outcomes are searched in parallel so that take arrives late. The
  // search starts after the last bit taken. A bit set this cycle is seen
  // one cycle later.
  assign taken     = WIDTH'(valid_q) << index_q;
  assign remaining = vector & ~taken;

  stw_round_robin_first #(.WIDTH(WIDTH)) u_hold (
    .vector (vector),
    .last   (last_q),
    .first  (hold_onehot),
    .index  (hold_index),
    .found  (hold_found)
  );

  stw_round_robin_first #(.WIDTH(WIDTH)) u_next (
    .vector (remaining),
    .last   (index_q),
    .first  (next_onehot),
    .index  (next_index),
    .found  (next_found)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      index_q <= '0;
      last_q  <= INDEX_WIDTH'(WIDTH - 1);
    end else if (take) begin
      valid_q <= next_found;
      index_q <= next_index;
      last_q  <= index_q;
    end else begin
      valid_q <= hold_found;
      index_q <= hold_index;
    end
  end

endmodule
