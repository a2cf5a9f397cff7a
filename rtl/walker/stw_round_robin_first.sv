// ============================================================================
// stw_round_robin_first.sv
// First set bit after a given position, wrapping
// ============================================================================

module stw_round_robin_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         vector,
  input  logic [$clog2(WIDTH)-1:0] last,
  output logic [WIDTH-1:0]         first,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic                     found
);

  localparam int INDEX_WIDTH = $clog2(WIDTH);

  logic [WIDTH-1:0]       after_last;
  logic [WIDTH-1:0]       upper_first;
  logic [WIDTH-1:0]       lower_first;
  logic [INDEX_WIDTH-1:0] upper_index;
  logic [INDEX_WIDTH-1:0] lower_index;
  logic                   upper_found;
  logic                   lower_found;

  // Positions above last
  assign after_last = {WIDTH{1'b1}} << last << 1;

  stw_find_first #(.WIDTH(WIDTH)) u_upper (
    .vector (vector & after_last),
    .first  (upper_first),
    .index  (upper_index),
    .found  (upper_found)
  );

  stw_find_first #(.WIDTH(WIDTH)) u_lower (
    .vector (vector),
    .first  (lower_first),
    .index  (lower_index),
    .found  (lower_found)
  );

  // Wrap to the lowest set bit when none lies above last
  assign first = upper_found ? upper_first : lower_first;
  assign index = upper_found ? upper_index : lower_index;
  assign found = lower_found;

endmodule
