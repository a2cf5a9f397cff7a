// ============================================================================
// stw_register_file.sv
// Core-side registers, counters and configuration bus
// ============================================================================

module stw_register_file
  import stw_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,

  // Handshake from the APB side
  input  logic                                   request,
  input  logic                                   request_write,
  input  logic [11:2]                            request_address,
  input  logic [31:0]                            request_data,
  output logic                                   acknowledge,
  output logic [31:0]                            response_data,
  output logic                                   response_error,
  output logic                                   core_ready,

  // Walker status
  input  logic [WALKER_COUNT-1:0]                config_ready,
  input  logic [WALKER_COUNT-1:0]                config_done,
  output logic                                   walkers_ready,

  // Configuration bus
  output logic                                   config_valid,
  output logic [1:0]                             config_command,
  output logic [TABLE_WIDTH-1:0]                 config_index,
  output logic [63:0]                            config_data,

  // Profiles
  output logic [PROFILE_COUNT*FIELD_COUNT*5-1:0] profile_select,
  output logic [PROFILE_COUNT*FIELD_COUNT-1:0]   profile_enable,

  // Counter events
  input  logic                                   lookup_event,
  input  logic                                   result_event,
  input  logic                                   read_event,
  input  logic                                   error_event
);

  localparam logic [31:0] ID_VALUE = 32'h5354_5701;

  // ==========================================================================
  // Walker status
  // ==========================================================================

  logic [WALKER_COUNT-1:0] config_ready_q;
  logic [WALKER_COUNT-1:0] config_done_q;
  logic                    core_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ready_q <= '0;
      config_done_q  <= '0;
      core_ready_q   <= 1'b0;
    end else begin
      config_ready_q <= config_ready;
      config_done_q  <= config_done;
      core_ready_q   <= walkers_ready;
    end
  end

  assign walkers_ready = &config_ready_q;
  assign core_ready    = core_ready_q;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    APPLY,
    WAIT_DONE,
    ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  logic        request_sync;
  logic        write_q;
  logic [11:2] address_q;
  logic [31:0] data_q;
  logic        take;
  logic        withdrawn_q;

  stw_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // A request is taken only after it has been seen low since the last take or
  // the core reset. A request still raised from before a core reset is then
  // never decoded, so the response that the APB side may be sampling holds.
  assign take = state_q == IDLE && request_sync && withdrawn_q;

  // The request fields are held stable by the APB side while the request is
  // high, so they are sampled here only after the synchronized request.
  always_ff @(posedge clk) begin
    if (take) begin
      write_q   <= request_write;
      address_q <= request_address;
      data_q    <= request_data;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       is_id;
  logic       is_control;
  logic       is_counter;
  logic       is_profile;
  logic       is_miss;
  logic       is_descriptor;
  logic       is_high;
  logic       mapped;
  logic [2:0] profile_index;
  logic [1:0] profile_word;
  logic [1:0] counter_index;

  assign is_id         = address_q[11:2] == 10'h000;
  assign is_control    = address_q[11:2] == 10'h001;
  assign is_counter    = address_q[11:4] == 8'h01;
  assign is_profile    = address_q[11:7] == 5'b00010;
  assign is_miss       = address_q[11:7] == 5'b00100;
  assign is_descriptor = address_q[11:10] == 2'b01;
  assign is_high       = address_q[2];
  assign mapped        = is_id | is_control | is_counter | is_profile | is_miss | is_descriptor;
  assign profile_index = address_q[6:4];
  assign profile_word  = address_q[3:2];
  assign counter_index = address_q[3:2];

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] counter_q [4];
  logic [6:0]  profile_field;
  logic [31:0] profile_value;
  logic [31:0] read_value;
  logic        command_busy_q;
  logic        flush_running;
  logic [31:0] response_data_q;
  logic        response_error_q;

  // Field 4q + f of a profile is byte f of its word q
  assign profile_field = {profile_index, profile_word, 2'b00};

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      profile_value[8*byte_index +: 8] = {
        profile_enable[profile_field + 7'(byte_index)],
        2'b00,
        profile_select[5*(profile_field + 7'(byte_index)) +: 5]
      };
    end
  end

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_control) begin
      read_value = {31'b0, flush_running};
    end
    if (is_counter) begin
      read_value = counter_q[counter_index];
    end
    if (is_profile) begin
      read_value = profile_value;
    end
  end

  // The response has no reset, so that a core reset cannot change it while
  // the APB side may be sampling it under a late acknowledge.
  always_ff @(posedge clk) begin
    if (state_q == DECODE) begin
      response_data_q  <= write_q || !mapped || !walkers_ready ? '0 : read_value;
      response_error_q <= !mapped || !walkers_ready;
    end
  end

  assign response_data  = response_data_q;
  assign response_error = response_error_q;

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  logic apply_write;
  logic command_write;
  logic send_command;
  logic send_flush;
  logic acknowledge_q;
  logic request_lost;
  logic finish;

  assign apply_write   = state_q == APPLY && write_q && !response_error_q;
  assign command_write = (is_miss || is_descriptor) && is_high;
  assign send_command  = apply_write && command_write && !command_busy_q;
  assign send_flush    = apply_write && is_control && data_q[0] && !command_busy_q;

  // A request that fell before it was acknowledged was dropped by an APB
  // reset or abort. It is finished here but never acknowledged, so that its
  // acknowledge cannot complete a later access.
  assign request_lost = withdrawn_q || !request_sync;

  always_comb begin
    finish = 1'b0;
    if (state_q == APPLY) begin
      finish = !apply_write || !command_write;
    end
    if (state_q == WAIT_DONE) begin
      finish = !command_busy_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      acknowledge_q <= 1'b0;
      withdrawn_q   <= 1'b0;
    end else begin
      if (take) begin
        withdrawn_q <= 1'b0;
      end else if (!request_sync) begin
        withdrawn_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (take) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          state_q <= APPLY;
        end
        APPLY: begin
          if (send_command) begin
            state_q <= WAIT_DONE;
          end else if (finish && request_lost) begin
            state_q <= IDLE;
          end else if (finish) begin
            state_q       <= ACKNOWLEDGE;
            acknowledge_q <= 1'b1;
          end
        end
        WAIT_DONE: begin
          if (finish && request_lost) begin
            state_q <= IDLE;
          end else if (finish) begin
            state_q       <= ACKNOWLEDGE;
            acknowledge_q <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state_q       <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign acknowledge = acknowledge_q;

  // ==========================================================================
  // Staging register
  // ==========================================================================

  logic [31:0] staging_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_q <= '0;
    end else if (apply_write && (is_miss || is_descriptor) && !is_high) begin
      staging_q <= data_q;
    end
  end

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  logic                    config_valid_q;
  logic [1:0]              config_command_q;
  logic [TABLE_WIDTH-1:0]  config_index_q;
  logic [63:0]             config_data_q;
  logic [WALKER_COUNT-1:0] done_seen_q;
  logic [WALKER_COUNT-1:0] done_seen;

  assign done_seen = done_seen_q | config_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid_q   <= 1'b0;
      config_command_q <= CONFIG_DESCRIPTOR;
      command_busy_q   <= 1'b0;
      done_seen_q      <= '0;
    end else begin
      config_valid_q <= send_command | send_flush;
      if (send_command || send_flush) begin
        command_busy_q <= 1'b1;
        done_seen_q    <= '0;
      end else begin
        done_seen_q <= done_seen;
        if (&done_seen) begin
          command_busy_q <= 1'b0;
        end
      end
      if (send_command) begin
        config_command_q <= is_miss ? CONFIG_MISS : CONFIG_DESCRIPTOR;
      end
      if (send_flush) begin
        config_command_q <= CONFIG_FLUSH;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_command) begin
      config_index_q <= is_miss ? TABLE_WIDTH'(address_q[6:3]) : address_q[9:3];
      config_data_q  <= {data_q, staging_q};
    end
  end

  assign flush_running  = command_busy_q && config_command_q == CONFIG_FLUSH;
  assign config_valid   = config_valid_q;
  assign config_command = config_command_q;
  assign config_index   = config_index_q;
  assign config_data    = config_data_q;

  // ==========================================================================
  // Profiles
  // ==========================================================================

  logic [31:0] profile_data;

  // Reset clears through the gated clocks, which run during reset
  assign profile_data = rst_n ? data_q : '0;

  for (genvar profile = 0; profile < PROFILE_COUNT; profile++) begin : gen_profile
    for (genvar word = 0; word < 4; word++) begin : gen_word
      logic        word_clk;
      logic        word_write;
      logic [19:0] select_q;
      logic [3:0]  enable_q;

      assign word_write = apply_write && is_profile && profile_index == 3'(profile) && profile_word == 2'(word);

      stw_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_write | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          select_q[5*byte_index +: 5] <= profile_data[8*byte_index +: 5];
          enable_q[byte_index]        <= profile_data[8*byte_index + 7];
        end
      end

      assign profile_select[5*(FIELD_COUNT*profile + 4*word) +: 20] = select_q;
      assign profile_enable[FIELD_COUNT*profile + 4*word +: 4]      = enable_q;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [3:0] counter_event;

  assign counter_event = {error_event, read_event, result_event, lookup_event};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (!rst_n) begin
        counter_q[index] <= '0;
      end else begin
        counter_q[index] <= counter_q[index] + 32'(counter_event[index]);
      end
    end
  end

endmodule
