// ============================================================================
// stw_tb.sv
// Top-level testbench of hagfish_stw
// ============================================================================

module stw_tb;

  import stw_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The APB clock starts at an odd offset so that its edges do not meet
  // the core clock's.
  initial begin
    #3.3;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         lookup_valid;
  logic         lookup_ready;
  logic [511:0] lookup_header;
  logic [2:0]   lookup_profile;
  logic [15:0]  lookup_tag;
  logic [6:0]   lookup_table;
  logic         result_valid;
  logic         result_ready;
  logic [15:0]  result_tag;
  logic [127:0] result_action;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [7:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [35:0]  scan_out;

  hagfish_stw dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_header  (lookup_header),
    .lookup_profile (lookup_profile),
    .lookup_tag     (lookup_tag),
    .lookup_table   (lookup_table),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_tag     (result_tag),
    .result_action  (result_action),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  logic core_ready = 1'b0;

  stw_tb_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_header  (lookup_header),
    .lookup_profile (lookup_profile),
    .lookup_tag     (lookup_tag),
    .lookup_table   (lookup_table),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_tag     (result_tag)
  );

  stw_tb_result u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_tag    (lookup_tag),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_tag    (result_tag),
    .result_action (result_action)
  );

  stw_tb_host u_host (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_ready  (core_ready),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  stw_tb_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Failure handling
  // ==========================================================================

  int     errors = 0;
  string  first_error = "";
  longint cycle = 0;

  string phase_name = "start";
  string failed_phase = "";

  function automatic void fail(input string message);
    errors++;
    if (error_total() == 1) begin
      failed_phase = phase_name;
    end
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("CHECK FAILED at cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endfunction

  function automatic int error_total();
    return errors + u_result.errors + u_host.errors + u_apb.errors;
  endfunction

  function automatic string error_text();
    if (errors > 0) begin
      return first_error;
    end
    if (u_result.errors > 0) begin
      return u_result.first_error;
    end
    if (u_host.errors > 0) begin
      return u_host.first_error;
    end
    return u_apb.first_error;
  endfunction

  task automatic finish_run();
    if (error_total() > 0) begin
      $display("BENCH FAIL in phase %s: %s", failed_phase, error_text());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================

  longint  released_cycles = 0;
  longint  startup_edges = 0;
  bit      powered_up = 0;
  realtime reset_time = 0.0;
  realtime release_time = 0.0;
  realtime ready_time = 0.0;
  longint  ready_cycle = 0;
  longint  first_accept_cycle = -1;
  bit      first_offered = 0;

  // The core's ports are idle from the edge on which rst_n is seen low until
  // the 128-cycle sweep can have ended.
  localparam int SWEEP_CYCLES = 128;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    startup_edges <= startup_edges + 1;
    if (!rst_n) begin
      released_cycles <= 0;
      core_ready <= 1'b0;
    end else begin
      released_cycles <= released_cycles + 1;
      if (lookup_ready && !core_ready) begin
        core_ready <= 1'b1;
        ready_time = $realtime;
        ready_cycle = cycle;
        first_offered = lookup_valid;
        if (lookup_valid) begin
          first_accept_cycle = cycle;
        end
      end
    end
    if ((!rst_n || released_cycles < SWEEP_CYCLES) && startup_edges >= 3) begin
      if (lookup_ready || axi_arvalid || axi_rready || result_valid) begin
        fail($sformatf("port active in reset or sweep (%0d cycles after release): lookup_ready %b axi_arvalid %b axi_rready %b result_valid %b",
                       released_cycles, lookup_ready, axi_arvalid, axi_rready, result_valid));
      end
    end
    if (powered_up && rst_n) begin
      if ($isunknown({lookup_ready, result_valid, axi_arvalid, axi_rready})) begin
        fail("control output unknown after reset");
      end
      if (result_valid && $isunknown({result_tag, result_action})) begin
        fail("result_tag or result_action unknown while result_valid");
      end
      if (axi_arvalid && $isunknown({axi_arid, axi_araddr})) begin
        fail("axi_arid or axi_araddr unknown while axi_arvalid");
      end
    end
  end

  always @(negedge apb_clk) begin
    if (powered_up && apb_rst_n && $isunknown({apb_pready, apb_pslverr})) begin
      fail("apb_pready or apb_pslverr unknown after reset");
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  localparam longint STALL_CYCLES = 30000;

  longint max_cycles = 3000000;
  longint last_activity = 0;
  longint last_count = -1;

  always @(negedge clk) begin
    longint count;
    count = u_lookup.accepted_total + u_result.results_total + u_host.reads_total;
    if (count != last_count) begin
      last_count = count;
      last_activity = cycle;
    end
    if (u_lookup.outstanding() > 0 || u_result.pending > 0) begin
      if (cycle - last_activity > STALL_CYCLES) begin
        fail($sformatf("watchdog: no lookup, result or host read for %0d cycles, %0d lookups waiting, %0d results pending",
                       STALL_CYCLES, u_lookup.outstanding(), u_result.pending));
      end
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    end
    if (error_total() > 0) begin
      if (failed_phase == "") begin
        failed_phase = phase_name;
      end
      finish_run();
    end
  end

  // ==========================================================================
  // Case file
  // ==========================================================================

  typedef struct {
    byte          kind;
    string        word;
    string        text;
    longint       number [4];
    logic [511:0] wide;
    int           line;
    int           count;
  } record_t;

  record_t      records [$];
  logic [2:0]   flow_profile [longint];
  logic [6:0]   flow_table [longint];
  logic [511:0] flow_header [longint];
  string        case_path;

  function automatic void split(input string line, ref string tokens[$]);
    int start;
    start = -1;
    tokens.delete();
    for (int index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] == "#" || line[index] == " " || line[index] == "\t"
          || line[index] == "\n" || line[index] == "\r") begin
        if (start >= 0) begin
          tokens.push_back(line.substr(start, index - 1));
        end
        start = -1;
        if (index < line.len() && line[index] == "#") begin
          break;
        end
      end else if (start < 0) begin
        start = index;
      end
    end
  endfunction

  function automatic bit parse_hex(input string token, output logic [511:0] value);
    value = '0;
    if (token.len() == 0 || token.len() > 128) begin
      return 0;
    end
    for (int index = 0; index < token.len(); index++) begin
      byte character;
      logic [3:0] digit;
      character = token[index];
      if (character >= "0" && character <= "9") begin
        digit = 4'(character - "0");
      end else if (character >= "a" && character <= "f") begin
        digit = 4'(character - "a" + 10);
      end else if (character >= "A" && character <= "F") begin
        digit = 4'(character - "A" + 10);
      end else begin
        return 0;
      end
      value = {value[507:0], digit};
    end
    return 1;
  endfunction

  function automatic bit parse_decimal(input string token, output longint value);
    value = 0;
    if (token.len() == 0) begin
      return 0;
    end
    for (int index = 0; index < token.len(); index++) begin
      if (token[index] < "0" || token[index] > "9") begin
        return 0;
      end
      value = value * 10 + longint'(token[index] - "0");
    end
    return 1;
  endfunction

  // Field layout of each record: h hexadecimal, d decimal, w word
  function automatic string layout(input string kind, input int count);
    case (kind)
      "P": return "w";
      "S": return "wd";
      "M": return "hh";
      "X": return "hd";
      "W": return "hh";
      "R": return "hh";
      "U": return "hh";
      "V": return "h";
      "C": return "";
      "F": return "hhhh";
      "L": begin
        if (count == 3) begin
          return "hh";
        end
        return "hhhh";
      end
      "E": return "hh";
      "N": return "hh";
      "A": return "hh";
      "H": return "wdw";
      "Q": return "hdhh";
      default: return "?";
    endcase
  endfunction

  task automatic read_case_file();
    int    handle;
    int    line_number;
    string line;
    string tokens[$];
    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open case file %s", case_path));
      return;
    end
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      record_t record;
      string   fields;
      line_number++;
      split(line, tokens);
      if (tokens.size() == 0) begin
        continue;
      end
      record.kind = tokens[0][0];
      record.line = line_number;
      record.count = tokens.size() - 1;
      record.word = "";
      record.text = "";
      record.wide = '0;
      foreach (record.number[index]) begin
        record.number[index] = 0;
      end
      if (tokens[0].len() != 1) begin
        fail($sformatf("%s:%0d: unknown record %s", case_path, line_number, tokens[0]));
        break;
      end
      if (tokens[0] == "T") begin
        // T index kind args: the arguments are parsed when the event runs
        longint index;
        if (tokens.size() < 3 || !parse_decimal(tokens[1], index)) begin
          fail($sformatf("%s:%0d: bad event", case_path, line_number));
          break;
        end
        record.number[0] = index;
        record.word = tokens[2];
        for (int position = 3; position < tokens.size(); position++) begin
          record.text = {record.text, tokens[position], " "};
        end
        records.push_back(record);
        continue;
      end
      fields = layout(tokens[0], tokens.size());
      if (fields == "?" || tokens.size() != fields.len() + 1) begin
        fail($sformatf("%s:%0d: cannot parse '%s'", case_path, line_number, tokens[0]));
        break;
      end
      for (int position = 0; position < fields.len(); position++) begin
        logic [511:0] value;
        longint       number;
        bit           good;
        string        token;
        token = tokens[position + 1];
        good = 1;
        if (fields[position] == "w") begin
          if (position == 0) begin
            record.word = token;
          end else begin
            record.text = token;
          end
        end else if (fields[position] == "d") begin
          good = parse_decimal(token, number);
          record.number[position] = number;
        end else begin
          good = parse_hex(token, value);
          record.number[position] = longint'(value[63:0]);
          if (position == fields.len() - 1) begin
            record.wide = value;
          end
        end
        if (!good) begin
          fail($sformatf("%s:%0d: bad number '%s'", case_path, line_number, token));
        end
      end
      if (record.kind == "F") begin
        flow_profile[record.number[0]] = 3'(record.number[1]);
        flow_table[record.number[0]] = 7'(record.number[2]);
        flow_header[record.number[0]] = record.wide;
      end
      records.push_back(record);
    end
    $fclose(handle);
    if (records.size() == 0 || records[0].kind != "P") begin
      fail($sformatf("%s: no phase at the start", case_path));
    end
  endtask

  // ==========================================================================
  // APB accesses
  // ==========================================================================

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit          error;
    realtime     started;
    realtime     ended;
    u_apb.access(1'b1, address, data, read_data, error, started, ended);
    if (error != expect_error) begin
      fail($sformatf("write of %08x to %03x ended with apb_pslverr %b", data, address, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    bit      error;
    realtime started;
    realtime ended;
    u_apb.access(1'b0, address, '0, data, error, started, ended);
    if (error != expect_error) begin
      fail($sformatf("read of %03x ended with apb_pslverr %b", address, error));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if (data !== expected) begin
      fail($sformatf("read of %03x gave %08x, expected %08x", address, data, expected));
    end
  endtask

  task automatic check_counters();
    apb_check(12'h010, 32'(u_result.lookups_since_reset));
    apb_check(12'h014, 32'(u_result.results_since_reset));
    apb_check(12'h018, 32'(u_host.reads_since_reset));
    apb_check(12'h01C, 32'(u_result.errors_since_reset));
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================

  function automatic longint argument(input string text, input int position, input bit decimal);
    string        tokens[$];
    logic [511:0] value;
    longint       number;
    split(text, tokens);
    if (position >= tokens.size()) begin
      fail($sformatf("event argument %0d missing in '%s'", position, text));
      return 0;
    end
    if (decimal) begin
      if (!parse_decimal(tokens[position], number)) begin
        fail($sformatf("bad decimal event argument '%s'", tokens[position]));
      end
      return number;
    end
    if (!parse_hex(tokens[position], value)) begin
      fail($sformatf("bad hexadecimal event argument '%s'", tokens[position]));
    end
    return longint'(value[63:0]);
  endfunction

  task automatic flush_event(input longint limit);
    logic [31:0] data;
    realtime     started;
    bit          sent_before [256];
    int unsigned answered [256];
    sent_before = u_host.id_busy;
    answered = u_host.answers;
    apb_write(12'h004, 32'h1, 1'b0);
    started = $realtime;
    apb_read(12'h004, data, 1'b0);
    if (data[0] !== 1'b1) begin
      fail("CONTROL.FLUSH read 0 right after the flush was started");
    end
    apb_write(12'h004, 32'h1, 1'b0);
    while (data[0] === 1'b1) begin
      if (($realtime - started) / period_ns > real'(limit)) begin
        fail($sformatf("CONTROL.FLUSH still 1 %0d cycles after the flush started", limit));
        return;
      end
      apb_read(12'h004, data, 1'b0);
    end

    // Every read sent before the flush must have landed by its end
    for (int id = 0; id < 256; id++) begin
      if (sent_before[id] && u_host.id_busy[id] && u_host.answers[id] == answered[id]) begin
        fail($sformatf("CONTROL.FLUSH read 0 while read %02x, sent before the flush, is unanswered", id));
      end
    end
    $display("phase %s: flush ended after %0d cycles", phase_name, longint'(($realtime - started) / period_ns));
  endtask

  // Reads of ID and writes of a profile word run from the reset until well
  // after the sweep. Only accesses that end before the sweep can have ended
  // must fail, and only those that start later than three APB cycles after
  // lookup_ready rose must succeed.
  task automatic core_reset_event(input longint hold);
    logic [11:0] probe;
    int          refused;
    bit          write_taken;
    int          settled;
    int          number;
    logic [31:0] flight_data;
    bit          flight_error;
    realtime     flight_started;
    realtime     flight_ended;
    probe = 12'h17C;
    write_taken = 0;
    refused = 0;
    settled = 0;
    number = 0;

    // The reset falls 15 ns into an ID read, before its request can have
    // been acknowledged, so the APB side sees the core leave while it waits.
    fork
      u_apb.access(1'b0, 12'h000, '0, flight_data, flight_error, flight_started, flight_ended);
    join_none
    @(posedge apb_psel);
    #15.0;
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    reset_time = $realtime;
    $display("phase %s: core reset at cycle %0d for %0d cycles with %0d walks in flight and %0d host reads outstanding",
             phase_name, cycle, hold, u_result.pending, u_host.outstanding.size());
    fork
      begin
        repeat (hold) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        while (settled < 3 && number < 200) begin
          logic [31:0] data;
          bit          error;
          bit          write;
          realtime     started;
          realtime     ended;
          write = (number % 2 == 1) && !core_ready;
          u_apb.access(write, write ? probe : 12'h000, 32'hFFFF_FFFF, data, error, started, ended);
          number++;
          if (started > reset_time + 30.0 && release_time < reset_time
              || started > reset_time + 30.0 && ended < release_time + SWEEP_CYCLES * period_ns) begin
            if (!error) begin
              fail($sformatf("APB access (write %0d) during core reset or sweep ended without apb_pslverr",
                             write));
            end
          end
          if (core_ready && started > ready_time + 30.0) begin
            settled++;
            if (error) begin
              fail("APB access starting three cycles after the sweep ended gave apb_pslverr");
            end else if (!write && data !== 32'h5354_5701) begin
              fail($sformatf("ID read %08x right after the sweep", data));
            end
          end
          if (write && !error) begin
            write_taken = 1;
          end
          if (error) begin
            refused++;
          end
        end
      end
    join
    wait fork;
    $display("phase %s: ID read in flight at the reset ended with apb_pslverr %0d", phase_name, flight_error);
    if (!flight_error && flight_data !== 32'h5354_5701) begin
      fail($sformatf("ID read in flight at the core reset gave %08x without apb_pslverr", flight_data));
    end
    $display("phase %s: %0d APB accesses around the reset, %0d ended with apb_pslverr, first lookup after it accepted at cycle %0d with lookup_ready first high at %0d",
             phase_name, number, refused, first_accept_cycle, ready_cycle);
    if (!first_offered) begin
      fail("case file: no lookup was offered in the first cycle lookup_ready was high");
    end
    apb_check(probe, write_taken ? 32'h9F9F_9F9F : 32'h0);
    apb_write(probe, 32'h0, 1'b0);
  endtask

  task automatic apb_reset_event(input string text);
    logic [31:0] data;
    logic [31:0] expect_first;
    logic [31:0] expect_second;
    bit          error;
    bit          completed;
    int          delay;
    delay = int'(argument(text, 2, 1));
    expect_first = 32'(argument(text, 4, 0));
    expect_second = 32'(argument(text, 5, 0));
    u_apb.reset_in_write(12'(argument(text, 0, 0)), 32'(argument(text, 1, 0)), delay,
                         12'(argument(text, 3, 0)), data, error, completed);
    if (completed) begin
      $display("phase %s: APB reset %0d cycles into a write that had already ended, then read %08x",
               phase_name, delay, data);
    end else begin
      $display("phase %s: APB reset %0d cycles into a write, then read %08x", phase_name, delay, data);
    end
    if (error) begin
      fail("first access after the APB reset ended with apb_pslverr");
    end else if (data !== expect_first && data !== expect_second) begin
      fail($sformatf("first read after the APB reset gave %08x, expected %08x or %08x", data,
                     expect_first, expect_second));
    end
  endtask

  // A configuration write is applied between two steps, so traffic must
  // not hold it back for long. The bound runs in clk cycles from the rising
  // edge of apb_psel that starts the setup phase.
  localparam int EVENT_WRITE_CYCLES = 1000;

  logic [11:0] last_write_address = '0;
  logic [31:0] last_write_data = '0;

  task automatic bounded_write(input logic [11:0] address, input logic [31:0] data, input longint limit);
    longint setup_cycle;
    bit     ended;
    bit     late;
    ended = 0;
    late = 0;
    setup_cycle = -1;
    fork
      begin
        apb_write(address, data, 1'b0);
        ended = 1;
      end
      begin
        @(posedge apb_psel);
        setup_cycle = cycle;
        while (!ended && !late) begin
          @(posedge clk);
          if (!ended && cycle - setup_cycle > limit) begin
            late = 1;
            fail($sformatf("write of %08x to %03x still waiting %0d clk cycles after its setup phase",
                           data, address, limit));
          end
        end
      end
    join
    last_write_address = address;
    last_write_data = data;
    $display("phase %s: write of %08x to %03x ended %0d clk cycles after its setup phase, %0d results waiting",
             phase_name, data, address, cycle - setup_cycle, u_result.pending);
  endtask

  function automatic string register_name(input logic [11:0] address);
    string word;
    word = address[2] ? "high" : "low";
    if (address >= 12'h400) begin
      return $sformatf("descriptor %0d, %s word", address[9:3], word);
    end
    if (address >= 12'h200 && address < 12'h280) begin
      return $sformatf("miss action %0d, %s word", address[6:3], word);
    end
    return "register";
  endfunction

  // Lookups accepted in a window that opens delay cycles after the end of
  // the event before, normally a configuration write
  task automatic rate_event(input longint delay, input longint length, input longint least);
    longint end_cycle;
    longint start_count;
    longint count;
    string  write_text;
    end_cycle = cycle;
    write_text = $sformatf("the write of %08x to %03x (%s), which ended at cycle %0d", last_write_data,
                           last_write_address, register_name(last_write_address), end_cycle);
    repeat (delay) @(negedge clk);
    start_count = u_lookup.accepted_total;
    repeat (length) @(negedge clk);
    count = u_lookup.accepted_total - start_count;
    if (u_lookup.outstanding() == 0) begin
      fail("case file: the lookups ran out before the rate window ended");
    end
    $display("phase %s: %0d lookups accepted in %0d cycles from %0d cycles after %s", phase_name, count,
             length, delay, write_text);
    if (count < least) begin
      fail($sformatf("%0d lookups accepted in %0d cycles from %0d cycles after %s, at least %0d due", count,
                     length, delay, write_text, least));
    end
  endtask

  function automatic int argument_count(input string text);
    string tokens[$];
    split(text, tokens);
    return tokens.size();
  endfunction

  task automatic run_events(input int phase, input int first, input int last, input int lookups);
    bit opened;
    opened = 0;
    for (int index = first; index <= last; index++) begin
      longint trigger;
      if (records[index].kind != "T") begin
        continue;
      end
      trigger = records[index].number[0] + 1;
      if (trigger > lookups) begin
        trigger = lookups;
      end
      while (u_lookup.accepted < trigger) begin
        @(negedge clk);
      end
      if (!opened) begin
        u_result.open_window(phase);
        opened = 1;
      end
      case (records[index].word)
        "write": begin
          longint limit;
          limit = EVENT_WRITE_CYCLES;
          if (argument_count(records[index].text) > 2) begin
            limit = argument(records[index].text, 2, 1);
          end
          bounded_write(12'(argument(records[index].text, 0, 0)), 32'(argument(records[index].text, 1, 0)),
                        limit);
        end
        "idle": repeat (argument(records[index].text, 0, 1)) @(negedge clk);
        "rate": rate_event(argument(records[index].text, 0, 1), argument(records[index].text, 1, 1),
                           argument(records[index].text, 2, 1));
        "read": apb_check(12'(argument(records[index].text, 0, 0)),
                          32'(argument(records[index].text, 1, 0)));
        "flush": flush_event(argument(records[index].text, 0, 1));
        "flushstart": apb_write(12'h004, 32'h1, 1'b0);
        "corereset": core_reset_event(argument(records[index].text, 0, 1));
        "apbreset": apb_reset_event(records[index].text);
        default: fail($sformatf("%s:%0d: unknown event %s", case_path, records[index].line,
                                records[index].word));
      endcase
    end
    if (opened) begin
      u_result.close_window(phase);
    end
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  int     base_seed = 1;
  int     default_latency = 20;
  longint figure_one_table = -1;
  longint figure_two_tables = -1;

  function automatic bit known_setting(input string key);
    case (key)
      "latency", "jitter", "ooo", "arready_pct", "arready_low", "arready_high",
      "result_drop_pct", "result_low", "result_high", "gap", "gap_random", "serial",
      "drain", "measure", "measure_skip", "measure_warm", "measure_cycles", "measure_tenths",
      "measure_least_tenths",
      "latency_figure", "batch", "held", "result_wait", "result_hold", "max_wait": return 1;
      default: return 0;
    endcase
  endfunction

  task automatic measure_window(input int kind, input int skip, input int warm, input int length,
                                input int latency, input int stated_tenths, input int least_tenths);
    longint start_count;
    longint start_reads;
    longint end_count;
    longint end_reads;
    longint reads;
    realtime start_time;

    // Warm-up from the first lookup accepted in the phase
    while (u_lookup.accepted < 1 || u_lookup.accepted < skip) begin
      @(negedge clk);
    end
    repeat (warm) @(negedge clk);

    start_count = u_lookup.accepted_total;
    start_reads = u_host.reads_total;
    start_time = $realtime;
    repeat (length) @(negedge clk);
    end_count = u_lookup.accepted_total;
    end_reads = u_host.reads_total;
    reads = end_reads - start_reads;
    if (u_lookup.outstanding() == 0) begin
      fail("case file: the lookups ran out before the measurement window ended");
    end
    $display("phase %s: window of %0d cycles: %0d lookups accepted, %0d host reads", phase_name,
             length, end_count - start_count, reads);
    if (kind == 1) begin
      $display("FIGURE lookups_per_kcycle %0d", ((end_count - start_count) * 1000 + length / 2) / length);
      $display("FIGURE steady_start_ns %0d", longint'(start_time));
      $display("FIGURE steady_end_ns %0d", longint'($realtime));
    end else begin
      $display("FIGURE fetches_per_latency %0d", (reads * latency + length / 2) / length);
      $display("FIGURE fetches_per_latency_tenths %0d", (reads * latency * 10 + length / 2) / length);
      $display("FIGURE fetch_bound %0d", 4 * MSHR_COUNT);

      // A read slot held until the last replay, about 16 cycles after the
      // landing, gives 4 x MSHR_COUNT fetches per L + 16 cycles at best.
      if (reads * (latency + 16) <= 4 * MSHR_COUNT * longint'(length)) begin
        fail($sformatf("%0d host reads in %0d cycles, no more than with read slots held 16 cycles past the landing",
                       reads, length));
      end

      // The figure that the specification requires at least
      if (least_tenths > 0 && reads * latency * 10 < longint'(least_tenths) * length) begin
        fail($sformatf("%0d host reads in %0d cycles give less than the required %0d.%0d per latency of %0d",
                       reads, length, least_tenths / 10, least_tenths % 10, latency));
      end

      // The measured figure may lie at most 0.1 from the stated one
      if (stated_tenths > 0) begin
        longint excess;
        longint hundredths;
        excess = reads * latency * 10 - longint'(stated_tenths) * length;
        hundredths = (reads * latency * 100 + length / 2) / length;
        if (excess > length || -excess > length) begin
          fail($sformatf("%0d host reads in %0d cycles give %0d.%02d per latency of %0d, more than 0.1 away from the stated %0d.%0d",
                         reads, length, hundredths / 100, hundredths % 100, latency, stated_tenths / 10,
                         stated_tenths % 10));
        end
      end
    end
  endtask

  task automatic run_phase(input int phase, input int first, input int last);
    int           setting [string];
    int           lookups;
    int           tags[$];
    longint       reads_at_accept[$];
    longint       phase_start;
    longint       reads_start;
    longint       responses_start;
    int           held;
    logic [31:0]  data;

    phase_name = records[first].word;
    phase_start = cycle;
    reads_start = u_host.reads_total;
    responses_start = u_host.responses_total;
    held = -1;

    // Settings
    setting["latency"] = default_latency;
    setting["jitter"] = 0;
    setting["ooo"] = 1;
    setting["arready_pct"] = 100;
    setting["arready_low"] = 0;
    setting["arready_high"] = 0;
    setting["result_drop_pct"] = 0;
    setting["result_low"] = 0;
    setting["result_high"] = 0;
    setting["result_wait"] = 0;
    setting["result_hold"] = 0;
    setting["gap"] = 0;
    setting["gap_random"] = 0;
    setting["serial"] = 0;
    setting["drain"] = 1;
    setting["measure"] = 0;
    setting["measure_skip"] = 0;
    setting["measure_warm"] = 0;
    setting["measure_cycles"] = 0;
    setting["measure_tenths"] = 0;
    setting["measure_least_tenths"] = 0;
    setting["latency_figure"] = 0;
    setting["batch"] = 0;
    setting["held"] = 0;
    setting["max_wait"] = 0;
    for (int index = first + 1; index <= last; index++) begin
      if (records[index].kind == "S") begin
        if (!known_setting(records[index].word)) begin
          fail($sformatf("%s:%0d: unknown setting %s", case_path, records[index].line, records[index].word));
        end
        setting[records[index].word] = int'(records[index].number[1]);
      end
    end
    u_host.configure(setting["latency"], setting["jitter"], setting["ooo"] != 0, setting["arready_pct"],
                     setting["arready_low"], setting["arready_high"], 32'(base_seed * 7919 + phase * 31 + 1));
    u_result.configure(setting["result_drop_pct"], setting["result_low"], setting["result_high"],
                       setting["result_wait"] != 0, setting["result_hold"] != 0,
                       32'(base_seed * 104729 + phase * 17 + 3));
    u_result.bound_waits(setting["max_wait"]);
    u_lookup.configure(setting["gap"], setting["gap_random"], setting["serial"] != 0, setting["batch"],
                       32'(base_seed * 1299709 + phase * 13 + 5));

    // Host memory and APB accesses before the lookups
    u_host.clear_phase();
    for (int index = first + 1; index <= last; index++) begin
      case (records[index].kind)
        "M": u_host.set_line(records[index].number[0], records[index].wide);
        "X": u_host.set_errors(records[index].number[0], int'(records[index].number[1]));
        default: ;
      endcase
    end
    for (int index = first + 1; index <= last; index++) begin
      case (records[index].kind)
        "W": apb_write(12'(records[index].number[0]), 32'(records[index].number[1]), 1'b0);
        "U": apb_write(12'(records[index].number[0]), 32'(records[index].number[1]), 1'b1);
        "R": apb_check(12'(records[index].number[0]), 32'(records[index].number[1]));
        "V": apb_read(12'(records[index].number[0]), data, 1'b1);
        "C": check_counters();
        default: ;
      endcase
    end

    // Expectations, then lookups
    for (int index = first + 1; index <= last; index++) begin
      int tag;
      tag = int'(records[index].number[0]);
      case (records[index].kind)
        "E": u_result.define(tag, phase, records[index].wide[127:0]);
        "N": u_result.define_new(tag, records[index].wide[127:0]);
        "A": u_result.define_alternative(tag, records[index].wide[127:0]);
        "Q": begin
          if (tag + records[index].number[1] > 32'h10000) begin
            fail($sformatf("%s:%0d: tags run past ffff", case_path, records[index].line));
          end
          for (int offset = 0; offset < records[index].number[1]; offset++) begin
            u_result.define(tag + offset, phase, records[index].wide[127:0]);
          end
        end
        default: ;
      endcase
    end
    lookups = 0;
    u_lookup.start_phase();
    for (int index = first + 1; index <= last; index++) begin
      if (records[index].kind == "L") begin
        longint flow;
        flow = records[index].number[1];
        tags.push_back(int'(records[index].number[0]));
        if (records[index].count == 2) begin
          if (!flow_header.exists(flow)) begin
            fail($sformatf("%s:%0d: flow %0x not defined", case_path, records[index].line, flow));
          end
          u_lookup.push(16'(records[index].number[0]), flow_profile[flow], flow_table[flow], flow_header[flow]);
        end else begin
          u_lookup.push(16'(records[index].number[0]), 3'(records[index].number[1]),
                        7'(records[index].number[2]), records[index].wide);
        end
        lookups++;
      end
      if (records[index].kind == "Q") begin
        longint flow;
        flow = records[index].number[2];
        if (!flow_header.exists(flow)) begin
          fail($sformatf("%s:%0d: flow %0x not defined", case_path, records[index].line, flow));
        end
        for (int offset = 0; offset < records[index].number[1]; offset++) begin
          tags.push_back(int'(records[index].number[0]) + offset);
          u_lookup.push(16'(records[index].number[0] + offset), flow_profile[flow], flow_table[flow],
                        flow_header[flow]);
          lookups++;
        end
      end
    end

    // Lookups flow while the events run. Host reads are counted at each
    // acceptance, so that a serial lookup that caused none is known to hit.
    fork
      run_events(phase, first + 1, last, lookups);
      begin
        if (setting["measure"] != 0) begin
          measure_window(setting["measure"], setting["measure_skip"], setting["measure_warm"],
                         setting["measure_cycles"], setting["latency"], setting["measure_tenths"],
                         setting["measure_least_tenths"]);
        end
        while (u_lookup.accepted < lookups) begin
          if (u_lookup.accepted > reads_at_accept.size()) begin
            reads_at_accept.push_back(u_host.reads_total);
          end
          if (held < 0 && u_host.responses_total > responses_start) begin
            held = u_lookup.accepted;
          end
          @(negedge clk);
        end
        reads_at_accept.push_back(u_host.reads_total);
      end
    join
    u_result.release_hold();

    // Lookups taken in before the first read response of the phase
    if (setting["held"] != 0) begin
      if (held < 0) begin
        held = u_lookup.accepted;
      end
      $display("phase %s: %0d lookups accepted before the first read response", phase_name, held);
      if (held < setting["held"]) begin
        fail($sformatf("only %0d lookups accepted before the first read response, at least %0d due",
                       held, setting["held"]));
      end
    end

    // Every error response ends at least the walk that sent its read
    if (setting["drain"] != 0) begin
      while (u_result.pending > 0) begin
        @(negedge clk);
      end
      if (u_result.read_errors_since_reset < u_host.errors_delivered_since_reset) begin
        fail($sformatf("%0d error responses but only %0d host read error actions since reset",
                       u_host.errors_delivered_since_reset, u_result.read_errors_since_reset));
      end
    end

    // Longest wait under the bound
    if (setting["max_wait"] != 0 && u_result.longest_wait >= 0) begin
      $display("phase %s: longest wait %0d cycles (tag %04x), max_wait %0d", phase_name,
               u_result.longest_wait, u_result.longest_tag, setting["max_wait"]);
    end

    // Host read counts
    for (int index = first + 1; index <= last; index++) begin
      if (records[index].kind == "H") begin
        longint       count;
        longint       high;
        logic [511:0] line;
        if (records[index].word == "*") begin
          count = u_host.reads_total - reads_start;
        end else begin
          if (!parse_hex(records[index].word, line)) begin
            fail($sformatf("%s:%0d: bad line", case_path, records[index].line));
          end
          count = u_host.reads_of(longint'(line[63:0]));
        end
        if (count < records[index].number[1]) begin
          fail($sformatf("host line %s read %0d times in the phase, at least %0d due", records[index].word,
                         count, records[index].number[1]));
        end
        if (records[index].text != "-" && parse_decimal(records[index].text, high) && count > high) begin
          fail($sformatf("host line %s read %0d times in the phase, at most %0d allowed", records[index].word,
                         count, high));
        end
      end
    end

    // Hit latency from an idle block
    if (setting["latency_figure"] != 0) begin
      longint worst;
      worst = -1;
      reads_at_accept.push_back(u_host.reads_total);
      foreach (tags[index]) begin
        longint latency;
        bit     hit;
        latency = u_result.latency_of(tags[index]);
        hit = setting["serial"] != 0 && reads_at_accept[index + 1] == reads_at_accept[index];
        if (hit) begin
          $display("phase %s: tag %04x latency %0d cycles, a hit", phase_name, tags[index], latency);
        end else begin
          $display("phase %s: tag %04x latency %0d cycles, not a hit", phase_name, tags[index], latency);
        end
        if (hit && latency > worst) begin
          worst = latency;
        end
      end
      if (worst < 0) begin
        fail("case file: no lookup of the latency phase was a hit");
      end
      if (setting["latency_figure"] == 1) begin
        figure_one_table = worst;
      end else begin
        figure_two_tables = worst;
      end
    end

    $display("phase %s: %0d lookups, %0d host reads, %0d cycles", phase_name, lookups,
             u_host.reads_total - reads_start, cycle - phase_start);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // A run may name several case files, separated by commas. Each further
  // file starts from a core reset, so it finds the block as after power-up.
  function automatic void split_names(input string text, ref string names[$]);
    int start;
    names.delete();
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (index > start) begin
          names.push_back(text.substr(start, index - 1));
        end
        start = index + 1;
      end
    end
  endfunction

  function automatic string path_of(input string name);
    return (name == "random") ? $sformatf("tests/cases/random_%0d.txt", base_seed)
                              : $sformatf("tests/cases/%s.txt", name);
  endfunction

  task automatic fresh_start();
    while (u_result.pending > 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    reset_time = $realtime;
    repeat (20) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_time = $realtime;
    while (!core_ready) begin
      @(negedge clk);
    end
    repeat (5) @(posedge apb_clk);
    records.delete();
    flow_profile.delete();
    flow_table.delete();
    flow_header.delete();
    u_host.clear_memory();
  endtask

  initial begin
    string test;
    string names[$];
    int    first;
    int    phase;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", base_seed));
    void'($value$plusargs("latency=%d", default_latency));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    split_names(test, names);
    if (names.size() == 0) begin
      names.push_back("workload");
    end
    case_path = path_of(names[0]);
    if (names.size() == 1) begin
      void'($value$plusargs("case=%s", case_path));
    end
    $display("test %s, case file %s, seed %0d, clk period %0.3f ns", test, case_path, base_seed, period_ns);
    read_case_file();

    // Power-up: both resets low, then released apart
    #(period_ns * 20.3);
    rst_n = 1'b1;
    release_time = $realtime;
    #45.4;
    u_apb.release_reset();
    powered_up = 1;
    while (!core_ready) begin
      @(negedge clk);
    end
    repeat (5) @(posedge apb_clk);

    phase = 0;
    foreach (names[number]) begin
      if (number > 0) begin
        fresh_start();
        case_path = path_of(names[number]);
        $display("case file %s after a core reset", case_path);
        read_case_file();
      end
      first = 0;
      for (int index = 1; index <= records.size(); index++) begin
        if (index == records.size() || records[index].kind == "P") begin
          run_phase(phase, first, index - 1);
          phase++;
          first = index;
        end
      end
    end
    while (u_result.pending > 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (figure_one_table >= 0) begin
      $display("FIGURE hit_lookup_cycles %0d", figure_one_table);
      if (figure_two_tables >= 0) begin
        $display("FIGURE hit_step_cycles %0d", figure_two_tables - figure_one_table);
      end
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
