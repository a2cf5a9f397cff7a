// ============================================================================
// stw_register_reset_tb.sv
// Register handshake across short core resets
// ============================================================================

`timescale 1ns/100fs

module stw_register_reset_tb;

  import stw_pkg::*;

  localparam logic [31:0] ID_VALUE     = 32'h5354_5701;
  localparam int          SWEEP_CYCLES = 128;
  localparam int          SHORTEST     = 8;
  localparam int          LONGEST      = 20;
  localparam int          REPEATS      = 30;
  localparam int          WAIT_LIMIT   = 400;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The APB clock runs 100 ppm slow, as a separate oscillator may. Its phase
  // against clk then walks by 1 ps each APB cycle, about 35 ps a trial.
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      #5.0005;
      apb_clk = ~apb_clk;
    end
  end

  logic core_rst_n;
  logic apb_sync_rst_n;

  stw_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (core_rst_n)
  );

  stw_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (apb_sync_rst_n)
  );

  // ==========================================================================
  // Walker status
  // ==========================================================================

  // Each walker takes the reset two cycles after the top and then sweeps
  // its 128 rows before it raises config_ready.
  int                      sweep_count = 0;
  logic [WALKER_COUNT-1:0] config_ready;
  logic [WALKER_COUNT-1:0] config_done = '0;
  logic                    config_valid;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_count <= 0;
    end else if (sweep_count < SWEEP_CYCLES + 2) begin
      sweep_count <= sweep_count + 1;
    end
    config_done <= {WALKER_COUNT{config_valid && core_rst_n}};
  end

  assign config_ready = {WALKER_COUNT{sweep_count == SWEEP_CYCLES + 2}};

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                                   apb_psel = 1'b0;
  logic                                   apb_penable = 1'b0;
  logic [31:0]                            apb_prdata;
  logic                                   apb_pready;
  logic                                   apb_pslverr;
  logic                                   walkers_ready;
  logic [1:0]                             config_command;
  logic [TABLE_WIDTH-1:0]                 config_index;
  logic [63:0]                            config_data;
  logic [PROFILE_COUNT*FIELD_COUNT*5-1:0] profile_select;
  logic [PROFILE_COUNT*FIELD_COUNT-1:0]   profile_enable;

  stw_registers dut (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_sync_rst_n),
    .test_enable    (1'b0),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'h000),
    .apb_pwdata     (32'h0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .config_ready   (config_ready),
    .config_done    (config_done),
    .walkers_ready  (walkers_ready),
    .config_valid   (config_valid),
    .config_command (config_command),
    .config_index   (config_index),
    .config_data    (config_data),
    .profile_select (profile_select),
    .profile_enable (profile_enable),
    .lookup_event   (1'b0),
    .result_event   (1'b0),
    .read_event     (1'b0),
    .error_event    (1'b0)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int    errors = 0;
  string first_error = "";
  int    trial = -1;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 10) begin
      $display("CHECK FAILED in trial %0d at %0.3f ns: %s", trial, $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Handshake assertions
  // ==========================================================================

  // Request seen low by the core side since its reset. The state and the
  // synchronized request are sampled between clk edges.
  bit seen_low = 0;
  bit taken_early = 0;

  always @(negedge clk) begin
    if (!core_rst_n) begin
      seen_low = 0;
      taken_early = 0;
    end else begin
      if (dut.u_register_file.state_q != 3'd0 && !seen_low && !taken_early) begin
        taken_early = 1;
        fail("core side left IDLE after its reset before it saw the request low");
      end
      if (!dut.u_register_file.request_sync) begin
        seen_low = 1;
      end
    end
  end

  // Response held from the rise of the acknowledge until the request falls
  bit          holding = 0;
  logic [31:0] held_data;
  logic        held_error;

  always @(posedge dut.acknowledge) begin
    holding = 1;
    held_data = dut.response_data;
    held_error = dut.response_error;
  end

  always @(negedge dut.request) begin
    holding = 0;
  end

  always @(dut.response_data or dut.response_error) begin
    if (holding) begin
      fail($sformatf("response changed from %08x error %b to %08x error %b while the request is high",
                     held_data, held_error, dut.response_data, dut.response_error));
    end
  end

  // ==========================================================================
  // APB reads of ID
  // ==========================================================================

  task automatic read_id(output logic [31:0] data, output bit error, output bit timed_out);
    int cycles;
    timed_out = 0;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    cycles = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready) begin
        break;
      end
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        timed_out = 1;
        break;
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (walkers_ready !== 1'b1 && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (5) @(posedge apb_clk);
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  int found_id = 0;
  int refused = 0;

  initial begin
    logic [31:0] data;
    bit          error;
    bit          timed_out;

    repeat (4) @(posedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_ready();

    for (int length = SHORTEST; length <= LONGEST && errors == 0; length++) begin
      for (int repeat_index = 0; repeat_index < REPEATS && errors == 0; repeat_index++) begin
        realtime delay;
        trial++;

        // The core reset falls 0.2 to 9.3 ns after the acknowledge rises, so
        // the APB side sees the acknowledge in some trials and not in others
        delay = 0.2 + 1.3 * (trial % 8);
        repeat (trial % 3) @(posedge apb_clk);
        fork
          read_id(data, error, timed_out);
          begin
            @(posedge dut.acknowledge);
            #(delay);
            rst_n = 1'b0;
            repeat (length) @(posedge clk);
            #0.3;
            rst_n = 1'b1;
          end
        join

        if (timed_out) begin
          fail($sformatf("ID read across a %0d-cycle core reset never ended", length));
        end else if (error) begin
          refused++;
        end else if (data !== ID_VALUE) begin
          fail($sformatf("ID read across a %0d-cycle core reset gave %08x without apb_pslverr", length, data));
        end else begin
          found_id++;
        end

        // Once the core is ready again, an ID read must succeed
        wait_ready();
        read_id(data, error, timed_out);
        if (timed_out || error || data !== ID_VALUE) begin
          fail($sformatf("ID read after the core reset gave %08x, apb_pslverr %b, timed out %b",
                         data, error, timed_out));
        end
      end
    end

    $display("%0d trials, core resets of %0d to %0d cycles: %0d reads gave the ID, %0d ended with apb_pslverr",
             trial + 1, SHORTEST, LONGEST, found_id, refused);
    if (errors == 0) begin
      $display("REGISTER RESET PASS");
    end else begin
      $display("REGISTER RESET FAIL: %s", first_error);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("REGISTER RESET FAIL: time-out");
    $finish;
  end

endmodule
