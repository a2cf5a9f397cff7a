// ============================================================================
// stw_tb_host.sv
// AXI4 read host memory model
// ============================================================================

module stw_tb_host (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [7:0]   axi_rid,
  output logic [511:0] axi_rdata,
  output logic [1:0]   axi_rresp
);

  // --------------------------------------------------------------------------
  // Memory, injected errors and read counts
  // --------------------------------------------------------------------------

  logic [511:0] memory [longint];
  int           error_count [longint];
  int           line_reads [longint];

  longint cycle = 0;
  longint reads_total = 0;
  longint responses_total = 0;
  longint reads_since_reset = 0;
  longint errors_sent = 0;
  longint errors_delivered_since_reset = 0;
  int     errors = 0;
  string  first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("CHECK FAILED at cycle %0d (%0t): host: %s", cycle, $realtime, message);
    end
  endfunction

  task automatic set_line(input longint line, input logic [511:0] entry);
    memory[line] = entry;
  endtask

  task automatic set_errors(input longint line, input int count);
    error_count[line] = count;
  endtask

  task automatic clear_phase();
    line_reads.delete();
  endtask

  task automatic clear_memory();
    memory.delete();
    error_count.delete();
  endtask

  function automatic int reads_of(input longint line);
    return line_reads.exists(line) ? line_reads[line] : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  int          latency = 20;
  int          jitter = 0;
  bit          out_of_order = 1;
  int          arready_percent = 100;
  int          arready_low = 0;
  int          arready_high = 0;
  int          stretch_count = 0;
  bit          stretch_low = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic configure(input int read_latency, input int read_jitter, input bit any_order,
                           input int ready_percent, input int ready_low, input int ready_high,
                           input int unsigned seed);
    latency = read_latency < 2 ? 2 : read_latency;
    jitter = read_jitter;
    out_of_order = any_order;
    arready_percent = ready_percent;
    arready_low = ready_low;
    arready_high = ready_high;
    stretch_low = (ready_low > 0);
    stretch_count = ready_low;
    random_state = seed | 1;
  endtask

  function automatic bit next_arready();
    bit ready;
    ready = 1'b1;
    if (arready_low > 0 && arready_high > 0) begin
      if (stretch_count == 0) begin
        stretch_low = !stretch_low;
        stretch_count = stretch_low ? arready_low : arready_high;
      end
      stretch_count--;
      ready = !stretch_low;
    end
    if (arready_percent < 100 && (next_random() % 100) >= arready_percent) begin
      ready = 1'b0;
    end
    return ready;
  endfunction

  // --------------------------------------------------------------------------
  // Outstanding reads
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]   id;
    logic [1:0]   resp;
    logic [63:0]  due;
    logic [511:0] data;
  } read_t;

  read_t       outstanding [$];
  bit          id_busy [256];
  int unsigned answers [256];

  // An error answer carries the entry with its valid bit set and its action
  // inverted, so a line cached in spite of the error gives a wrong action.
  function automatic logic [511:0] poisoned(input logic [511:0] entry);
    logic [511:0] value;
    value = entry;
    value[383:256] = ~entry[383:256];
    value[384] = 1'b1;
    return value;
  endfunction

  function automatic int pick_due();
    int chosen;
    int count;
    chosen = -1;
    count = 0;
    foreach (outstanding[index]) begin
      if (longint'(outstanding[index].due) <= cycle) begin
        count++;
        if (chosen < 0) begin
          chosen = index;
        end else if (out_of_order) begin
          if ((next_random() % count) == 0) begin
            chosen = index;
          end
        end else if (outstanding[index].due < outstanding[chosen].due) begin
          chosen = index;
        end
      end
    end
    return chosen;
  endfunction

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  bit          address_held = 0;
  logic [7:0]  held_id;
  logic [47:0] held_address;

  initial begin
    axi_arready = 1'b1;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    foreach (id_busy[index]) begin
      id_busy[index] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The host is reset with the core: every read in flight is dropped and
  // rvalid falls at once.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding.delete();
      foreach (id_busy[index]) begin
        id_busy[index] = 0;
      end
      address_held = 0;
      reads_since_reset = 0;
      errors_delivered_since_reset = 0;
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b1;
    end else begin

      // Data channel
      if (core_ready && !axi_rready) begin
        fail("axi_rready low after the reset sweep ended");
      end
      if (axi_rvalid && axi_rready) begin
        id_busy[axi_rid] = 0;
        answers[axi_rid]++;
        responses_total++;
        if (axi_rresp != 2'b00) begin
          errors_delivered_since_reset++;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        int chosen;
        chosen = pick_due();
        if (chosen >= 0) begin
          axi_rvalid <= 1'b1;
          axi_rid <= outstanding[chosen].id;
          axi_rdata <= outstanding[chosen].data;
          axi_rresp <= outstanding[chosen].resp;
          outstanding.delete(chosen);
        end else begin
          axi_rvalid <= 1'b0;
        end
      end

      // Address channel
      if (address_held && (!axi_arvalid || axi_arid != held_id || axi_araddr != held_address)) begin
        fail($sformatf("axi_arvalid fell or the address changed before axi_arready (ID %02x)", held_id));
      end
      address_held = axi_arvalid && !axi_arready;
      held_id = axi_arid;
      held_address = axi_araddr;
      if (axi_arvalid && axi_arready) begin
        read_t request;
        longint line;
        line = longint'(axi_araddr[47:6]);
        if (axi_araddr[5:0] != 6'd0) begin
          fail($sformatf("axi_araddr %012x is not aligned to 64 bytes", axi_araddr));
        end
        if (axi_arid[7]) begin
          fail($sformatf("axi_arid %02x has bit 7 set", axi_arid));
        end
        if (id_busy[axi_arid]) begin
          fail($sformatf("axi_arid %02x sent again while its read is outstanding", axi_arid));
        end
        id_busy[axi_arid] = 1;
        reads_total++;
        reads_since_reset++;
        line_reads[line] = reads_of(line) + 1;
        request.id = axi_arid;
        request.data = memory.exists(line) ? memory[line] : '0;
        request.resp = 2'b00;
        if (error_count.exists(line) && error_count[line] > 0) begin
          error_count[line]--;
          errors_sent++;
          request.resp = 2'b10;
          request.data = poisoned(request.data);
        end
        // The response transfer comes latency cycles after the address transfer
        request.due = 64'(cycle + latency - 1 + (jitter > 0 ? longint'(next_random() % (jitter + 1)) : 0));
        outstanding.push_back(request);
      end

      axi_arready <= next_arready();
    end
  end

endmodule
