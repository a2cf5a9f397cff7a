// ============================================================================
// stw_fill_router.sv
// AXI read data register and shared fill bus
// ============================================================================

module stw_fill_router
  import stw_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        walkers_ready,

  // AXI read data channel
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  // Bit 7 of the ID is always 0, and line bits above the walker's count too
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ID_WIDTH-1:0]     axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  // Entry bits 511:385 are ignored by the entry format
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_WIDTH-1:0]      axi_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                  axi_rresp,

  // Fill bus
  output logic [WALKER_COUNT-1:0]     fill_valid,
  output logic [LINE_INDEX_WIDTH-1:0] fill_id,
  output logic                        fill_error,
  output logic [LINE_WIDTH-1:0]       fill_data
);

  logic                        ready_q;
  logic [WALKER_COUNT-1:0]     fill_valid_q;
  logic [LINE_INDEX_WIDTH-1:0] fill_id_q;
  logic                        fill_error_q;
  logic [LINE_WIDTH-1:0]       fill_data_q;
  logic [1:0]                  walker_id;
  logic [WALKER_COUNT-1:0]     target;

  // Ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= walkers_ready;
    end
  end

  // Reset drops ready at once, ahead of the synchronous clear
  assign axi_rready = ready_q & rst_n;

  // Walker select from the ID
  assign walker_id = axi_rid[AXI_ID_WIDTH-2:ID_LINE_WIDTH];

  always_comb begin
    for (int walker = 0; walker < WALKER_COUNT; walker++) begin
      target[walker] = walker_id == 2'(walker);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
    end else begin
      fill_valid_q <= target & {WALKER_COUNT{axi_rvalid & ready_q}};
    end
  end

  // Port register, which also drives the fill bus
  // The enable is a data mux, not a clock gate: a gate's clock arrives some
  // 280 ps before the registers' mean, which leaves axi_rvalid no time after
  // its port budget and the gate's setup.
  always_ff @(posedge clk) begin
    if (axi_rvalid || !rst_n) begin
      fill_id_q    <= axi_rid[LINE_INDEX_WIDTH-1:0];
      fill_error_q <= axi_rresp != 2'b00;
    end
  end

  // The line loads in every cycle, because a walker takes it only with its
  // fill_valid. An enable would fan axi_rvalid out to all 385 bits inside
  // the port budget.
  always_ff @(posedge clk) begin
    fill_data_q <= axi_rdata[LINE_WIDTH-1:0];
  end

  assign fill_valid = fill_valid_q;
  assign fill_id    = fill_id_q;
  assign fill_error = fill_error_q;
  assign fill_data  = fill_data_q;

endmodule
