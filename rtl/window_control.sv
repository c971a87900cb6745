// This unit holds the host interface, the window sequencer and the key output,
// builds the puncture map at block start and arbitrates the shared ports. The
// posterior port serves the edge pipeline first, then pin writes, then loads and
// output reads in turns. The window state port serves answer payloads first, then
// syndrome fetches, puncture map reads, status words and the map build.
module window_control #(
  parameter int LANES = 32,
  parameter int GROUP_LANES = 4,
  localparam int SHIFT_BITS = $clog2(LANES),
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES
) (
  input  logic                  clk,
  // The AHB slave also samples the core reset through its own synchronizer on hclk
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  test_enable,

  // AHB
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  test_mode,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic                  irq,

  // Working registers
  output logic                  block_start,
  output logic [15:0]           block_length,
  output logic [4:0]            magnitude,
  output logic [GROUPS-1:0][2:0] offset,
  output logic [23:0]           timeout,
  output logic [3:0]            retry_limit,
  output logic [6:0]            session,
  output logic                  block_failed,

  // Reveal unit
  output logic                  position_released,
  input  logic [7:0]            syndrome_received,
  input  logic                  syndrome_write_valid,
  input  logic [6:0]            syndrome_write_address,
  input  logic [31:0]           syndrome_write_data,
  output logic                  syndrome_write_ready,
  output logic                  reveal_request,
  output logic [15:0]           reveal_position,
  output logic [3:0]            reveal_round,
  input  logic                  reveal_answer_valid,
  input  logic [31:0]           reveal_answer_data,
  input  logic                  reveal_timeout,
  input  logic                  word_dropped,
  input  logic                  syndrome_abort,

  // Input stage
  output logic                  map_ready,
  output logic [15:0]           released_count,
  output logic [15:0]           step_count,
  input  logic [16:0]           loaded_count,
  input  logic                  load_request,
  input  logic                  load_zero,
  input  logic [8:0]            load_address,
  output logic                  load_grant,
  input  logic                  map_request,
  input  logic [5:0]            map_column,
  output logic                  map_grant,
  output logic                  map_valid,
  output logic [31:0]           window_state_data,

  // Key output
  output logic                  key_out_valid,
  input  logic                  key_out_ready,
  output logic                  key_out_last,
  output logic [31:0]           key_out_data,

  // Posterior port, registered at the top
  output logic                  posterior_enable,
  output logic                  posterior_write,
  output logic [8:0]            posterior_address,
  output logic [LANES-1:0]      posterior_lanes,
  output logic [1:0]            posterior_source,
  output logic                  posterior_pipeline_next,
  output logic                  posterior_pin_value,
  input  logic [LANES-1:0]      posterior_hard,

  // Message port, registered at the top
  output logic                  message_enable,
  output logic                  message_write,
  output logic [9:0]            message_address,

  // Shifters, lanes and check
  output logic                  forward_valid,
  output logic [SHIFT_BITS-1:0] forward_shift_next,
  output logic                  inverse_valid,
  output logic [SHIFT_BITS-1:0] inverse_shift_next,
  output logic                  lane_read_valid_next,
  output logic                  lane_read_first_next,
  output logic [3:0]            lane_read_edge_next,
  output logic                  lane_fresh_next,
  output logic                  lane_fixed_next,
  output logic                  lane_write_valid_next,
  output logic [3:0]            lane_write_edge_next,
  output logic [LANES-1:0]      syndrome_word,
  output logic                  check_start,
  output logic                  check_valid,
  output logic                  check_first,
  output logic                  check_last,
  output logic                  check_finish,
  input  logic                  check_verdict_valid,
  input  logic                  check_pass,

  // Window state and schedule memories
  output logic                  window_state_enable,
  output logic                  window_state_write,
  output logic [8:0]            window_state_address,
  output logic [31:0]           window_state_write_data,
  input  logic [31:0]           window_state_read_data,
  output logic                  schedule_enable,
  output logic                  schedule_write,
  output logic [8:0]            schedule_address,
  output logic [31:0]           schedule_write_data,
  input  logic [31:0]           schedule_read_data
);

  // Posterior port sources
  localparam logic [1:0] SOURCE_PIPELINE = 2'd0;
  localparam logic [1:0] SOURCE_LOAD = 2'd1;
  localparam logic [1:0] SOURCE_PATTERN = 2'd2;

  // Host interface
  logic        bridge_request;
  logic        bridge_write;
  logic [11:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic        bridge_error;
  logic [31:0] bridge_read_data;
  logic        interrupt;

  logic [9:0]  punctured;
  logic [5:0]  reveal_size;
  logic [3:0]  iterations;
  logic [3:0]  reveal_iterations;
  logic [3:0]  round_limit;
  logic        block_active;
  logic        block_failed_event;
  logic        block_done;
  logic [15:0] positions_output;
  logic [19:0] reveal_rounds;
  logic [15:0] positions_passed;

  logic        host_schedule_request;
  logic        host_schedule_write;
  logic [8:0]  host_schedule_address;
  logic [31:0] host_schedule_write_data;
  logic        host_schedule_grant;

  ahb_slave host_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_error       (bridge_error),
    .bridge_read_data   (bridge_read_data),
    .core_reset_n       (rst_n),
    .interrupt          (interrupt),
    .irq                (irq)
  );

  register_file #(
    .OFFSET_COPIES (GROUPS)
  ) registers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bridge_request      (bridge_request),
    .bridge_write        (bridge_write),
    .bridge_address      (bridge_address),
    .bridge_write_data   (bridge_write_data),
    .bridge_acknowledge  (bridge_acknowledge),
    .bridge_error        (bridge_error),
    .bridge_read_data    (bridge_read_data),
    .block_length        (block_length),
    .punctured           (punctured),
    .reveal_size         (reveal_size),
    .magnitude           (magnitude),
    .offset              (offset),
    .iterations          (iterations),
    .reveal_iterations   (reveal_iterations),
    .round_limit         (round_limit),
    .timeout             (timeout),
    .retry_limit         (retry_limit),
    .session             (session),
    .block_start         (block_start),
    .block_active        (block_active),
    .block_failed        (block_failed),
    .positions_output    (positions_output),
    .reveal_rounds       (reveal_rounds),
    .positions_passed    (positions_passed),
    .word_dropped        (word_dropped),
    .block_done          (block_done),
    .block_failed_event  (block_failed_event),
    .interrupt           (interrupt),
    .schedule_request    (host_schedule_request),
    .schedule_write      (host_schedule_write),
    .schedule_address    (host_schedule_address),
    .schedule_write_data (host_schedule_write_data),
    .schedule_grant      (host_schedule_grant),
    .schedule_read_data  (schedule_read_data)
  );

  // Block activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
    end else if (block_start) begin
      block_active <= 1'b1;
    end else if (block_done) begin
      block_active <= 1'b0;
    end
  end

  // Sequencer
  logic                  pipeline_request;
  logic                  pipeline_write;
  logic [8:0]            pipeline_address;
  logic                  pin_request;
  logic [8:0]            pin_address;
  logic [SHIFT_BITS-1:0] pin_lane;
  logic                  pin_value;
  logic                  pin_grant;
  logic                  syndrome_fetch_request;
  logic [6:0]            syndrome_fetch_address;
  logic                  syndrome_fetch_grant;
  logic                  syndrome_fetch_valid;
  logic                  status_write_request;
  logic [2:0]            status_write_slot;
  logic [31:0]           status_write_data;
  logic                  status_write_grant;
  logic                  pin_schedule_read;
  logic [8:0]            pin_schedule_address;
  logic                  schedule_valid;
  logic [10:0]           schedule_data;
  logic [15:0]           complete_count;

  sequencer #(
    .LANES (LANES)
  ) window_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (test_enable),
    .block_start            (block_start),
    .block_length           (block_length),
    .punctured              (punctured),
    .reveal_size            (reveal_size),
    .iterations             (iterations),
    .reveal_iterations      (reveal_iterations),
    .round_limit            (round_limit),
    .loaded_count           (loaded_count),
    .syndrome_received      (syndrome_received),
    .step_count             (step_count),
    .complete_count         (complete_count),
    .position_checked       (position_released),
    .block_failed           (block_failed),
    .block_failed_event     (block_failed_event),
    .syndrome_abort         (syndrome_abort),
    .reveal_request         (reveal_request),
    .reveal_position        (reveal_position),
    .reveal_round           (reveal_round),
    .reveal_answer_valid    (reveal_answer_valid),
    .reveal_answer_data     (reveal_answer_data),
    .reveal_timeout         (reveal_timeout),
    .pipeline_request       (pipeline_request),
    .pipeline_request_next  (posterior_pipeline_next),
    .pipeline_write         (pipeline_write),
    .pipeline_address       (pipeline_address),
    .pin_request            (pin_request),
    .pin_address            (pin_address),
    .pin_lane               (pin_lane),
    .pin_value              (pin_value),
    .pin_grant              (pin_grant),
    .message_enable         (message_enable),
    .message_write          (message_write),
    .message_address        (message_address),
    .forward_valid          (forward_valid),
    .forward_shift_next     (forward_shift_next),
    .inverse_valid          (inverse_valid),
    .inverse_shift_next     (inverse_shift_next),
    .lane_read_valid_next   (lane_read_valid_next),
    .lane_read_first_next   (lane_read_first_next),
    .lane_read_edge_next    (lane_read_edge_next),
    .lane_fresh_next        (lane_fresh_next),
    .lane_fixed_next        (lane_fixed_next),
    .lane_write_valid_next  (lane_write_valid_next),
    .lane_write_edge_next   (lane_write_edge_next),
    .syndrome_word          (syndrome_word),
    .check_start            (check_start),
    .check_valid            (check_valid),
    .check_first            (check_first),
    .check_last             (check_last),
    .check_finish           (check_finish),
    .check_verdict_valid    (check_verdict_valid),
    .check_pass             (check_pass),
    .syndrome_fetch_request (syndrome_fetch_request),
    .syndrome_fetch_address (syndrome_fetch_address),
    .syndrome_fetch_grant   (syndrome_fetch_grant),
    .syndrome_fetch_valid   (syndrome_fetch_valid),
    .status_request         (status_write_request),
    .status_slot            (status_write_slot),
    .status_data            (status_write_data),
    .status_grant           (status_write_grant),
    .window_state_data      (window_state_data),
    .schedule_read          (pin_schedule_read),
    .schedule_address       (pin_schedule_address),
    .schedule_valid         (schedule_valid),
    .schedule_data          (schedule_data)
  );

  // Key output
  logic       output_request;
  logic [8:0] output_address;
  logic       output_grant;
  logic       status_read_request;
  logic [2:0] status_read_slot;
  logic       status_read_grant;
  logic       status_read_valid;

  key_output #(
    .LANES (LANES)
  ) key_outlet (
    .clk               (clk),
    .rst_n             (rst_n),
    .block_start       (block_start),
    .block_length      (block_length),
    .complete_count    (complete_count),
    .output_request    (output_request),
    .output_address    (output_address),
    .output_grant      (output_grant),
    .posterior_hard    (posterior_hard),
    .status_request    (status_read_request),
    .status_slot       (status_read_slot),
    .status_grant      (status_read_grant),
    .status_valid      (status_read_valid),
    .window_state_data (window_state_data),
    .key_out_valid     (key_out_valid),
    .key_out_ready     (key_out_ready),
    .key_out_last      (key_out_last),
    .key_out_data      (key_out_data),
    .positions_output  (positions_output),
    .reveal_rounds     (reveal_rounds),
    .positions_passed  (positions_passed),
    .block_done        (block_done)
  );

  assign released_count = positions_output;

  // Posterior arbitration
  logic output_turn;
  logic side_request;

  assign side_request = !pipeline_request && !pin_request;
  assign pin_grant = pin_request && !pipeline_request;
  assign load_grant = side_request && load_request && (!output_request || !output_turn);
  assign output_grant = side_request && output_request && (!load_request || output_turn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_turn <= 1'b0;
    end else if (load_grant) begin
      output_turn <= 1'b1;
    end else if (output_grant) begin
      output_turn <= 1'b0;
    end
  end

  // The data and lane selects do not wait for the grants, to keep the wide
  // write data mux off the arbitration path.
  assign posterior_source = pipeline_request ? SOURCE_PIPELINE : (pin_request || load_zero) ? SOURCE_PATTERN : SOURCE_LOAD;
  assign posterior_pin_value = pin_request && pin_value;
  assign posterior_lanes = (!pipeline_request && pin_request) ? LANES'(1) << pin_lane : '1;

  always_comb begin
    posterior_enable = 1'b0;
    posterior_write = 1'b0;
    posterior_address = pipeline_address;
    if (pipeline_request) begin
      posterior_enable = 1'b1;
      posterior_write = pipeline_write;
    end else if (pin_request) begin
      posterior_enable = 1'b1;
      posterior_write = 1'b1;
      posterior_address = pin_address;
    end else if (load_grant) begin
      posterior_enable = 1'b1;
      posterior_write = 1'b1;
      posterior_address = load_address;
    end else if (output_grant) begin
      posterior_enable = 1'b1;
      posterior_address = output_address;
    end
  end

  // Puncture map build
  typedef enum logic [2:0] {
    MAP_IDLE,
    MAP_CLEAR,
    MAP_ENTRY,
    MAP_LOOKUP,
    MAP_READ,
    MAP_MERGE,
    MAP_WRITE
  } map_state_t;

  map_state_t            map_state;
  logic [5:0]            build_column;
  logic [9:0]            build_entry;
  logic [SHIFT_BITS-1:0] build_lane;
  logic [31:0]           build_word;
  logic                  build_request;
  logic                  build_write;
  logic                  build_grant;
  logic                  build_valid;
  logic                  build_schedule_read;

  assign build_request = (map_state == MAP_CLEAR) || (map_state == MAP_READ) || (map_state == MAP_WRITE);
  assign build_write = (map_state != MAP_READ);
  assign build_schedule_read = (map_state == MAP_ENTRY) && (build_entry != punctured);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_state <= MAP_IDLE;
      map_ready <= 1'b0;
      build_column <= 6'd0;
      build_entry <= 10'd0;
      build_lane <= '0;
      build_word <= 32'd0;
    end else if (block_start) begin
      map_state <= MAP_CLEAR;
      map_ready <= 1'b0;
      build_column <= 6'd0;
      build_entry <= 10'd0;
    end else begin
      case (map_state)
        MAP_CLEAR: begin
          if (build_grant) begin
            build_column <= build_column + 6'd1;
            if (build_column == 6'd63) begin
              map_state <= MAP_ENTRY;
            end
          end
        end
        MAP_ENTRY: begin
          if (build_entry == punctured) begin
            map_ready <= 1'b1;
            map_state <= MAP_IDLE;
          end else begin
            map_state <= MAP_LOOKUP;
          end
        end
        MAP_LOOKUP: begin
          if (schedule_valid) begin
            build_column <= schedule_data[10:5];
            build_lane <= schedule_data[SHIFT_BITS-1:0];
            map_state <= MAP_READ;
          end
        end
        MAP_READ: begin
          if (build_grant) begin
            map_state <= MAP_MERGE;
          end
        end
        MAP_MERGE: begin
          if (build_valid) begin
            build_word <= window_state_data | (32'd1 << build_lane);
            map_state <= MAP_WRITE;
          end
        end
        MAP_WRITE: begin
          if (build_grant) begin
            build_entry <= build_entry + 10'd1;
            map_state <= MAP_ENTRY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Window state arbitration
  localparam int USER_SYNDROME = 0;
  localparam int USER_MAP = 1;
  localparam int USER_STATUS = 2;
  localparam int USER_BUILD = 3;

  logic [1:0] read_user;

  assign syndrome_write_ready = 1'b1;
  assign syndrome_fetch_grant = syndrome_fetch_request && !syndrome_write_valid;
  assign map_grant = map_request && !syndrome_write_valid && !syndrome_fetch_request;
  assign status_write_grant = status_write_request && !syndrome_write_valid && !syndrome_fetch_request && !map_request;
  assign status_read_grant = status_read_request && !syndrome_write_valid && !syndrome_fetch_request && !map_request && !status_write_request;
  assign build_grant = build_request && !syndrome_write_valid && !syndrome_fetch_request && !map_request && !status_write_request && !status_read_request;

  logic        state_enable_next;
  logic        state_write_next;
  logic [8:0]  state_address_next;
  logic [31:0] state_data_next;

  always_comb begin
    state_enable_next = 1'b1;
    state_write_next = 1'b0;
    state_address_next = 9'd0;
    state_data_next = 32'd0;
    read_user = 2'(USER_SYNDROME);
    if (syndrome_write_valid) begin
      state_write_next = 1'b1;
      state_address_next = {2'd0, syndrome_write_address};
      state_data_next = syndrome_write_data;
    end else if (syndrome_fetch_request) begin
      state_address_next = {2'd0, syndrome_fetch_address};
    end else if (map_request) begin
      state_address_next = {3'b010, map_column};
      read_user = 2'(USER_MAP);
    end else if (status_write_request) begin
      state_write_next = 1'b1;
      state_address_next = {6'b011000, status_write_slot};
      state_data_next = status_write_data;
    end else if (status_read_request) begin
      state_address_next = {6'b011000, status_read_slot};
      read_user = 2'(USER_STATUS);
    end else if (build_request) begin
      state_write_next = build_write;
      state_address_next = {3'b010, build_column};
      state_data_next = (map_state == MAP_CLEAR) ? 32'd0 : build_word;
      read_user = 2'(USER_BUILD);
    end else begin
      state_enable_next = 1'b0;
    end
  end

  // Window state pins and read data, with the reader carried along
  logic [2:0] read_valid_stage;
  logic [1:0] read_user_stage [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state_enable <= 1'b0;
      window_state_write <= 1'b0;
      window_state_address <= 9'd0;
      read_valid_stage <= 3'd0;
      for (int stage = 0; stage < 3; stage++) begin
        read_user_stage[stage] <= 2'd0;
      end
    end else begin
      window_state_enable <= state_enable_next;
      window_state_write <= state_write_next;
      window_state_address <= state_address_next;
      read_valid_stage <= {read_valid_stage[1:0], state_enable_next && !state_write_next};
      read_user_stage[0] <= read_user;
      read_user_stage[1] <= read_user_stage[0];
      read_user_stage[2] <= read_user_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    window_state_write_data <= state_data_next;
    window_state_data <= window_state_read_data;
  end

  assign syndrome_fetch_valid = read_valid_stage[2] && (read_user_stage[2] == 2'(USER_SYNDROME));
  assign map_valid = read_valid_stage[2] && (read_user_stage[2] == 2'(USER_MAP));
  assign status_read_valid = read_valid_stage[2] && (read_user_stage[2] == 2'(USER_STATUS));
  assign build_valid = read_valid_stage[2] && (read_user_stage[2] == 2'(USER_BUILD));

  // The host owns the schedule pins between blocks and the block during one
  logic       schedule_read_next;
  logic [8:0] schedule_address_next;
  logic       internal_enable;
  logic [8:0] internal_address;
  logic [2:0] schedule_stage;

  assign schedule_read_next = build_schedule_read || pin_schedule_read;
  assign schedule_address_next = build_schedule_read ? build_entry[8:0] : pin_schedule_address;
  assign host_schedule_grant = host_schedule_request && !block_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      internal_enable <= 1'b0;
      internal_address <= 9'd0;
      schedule_stage <= 3'd0;
    end else begin
      internal_enable <= schedule_read_next;
      internal_address <= schedule_address_next;
      schedule_stage <= {schedule_stage[1:0], schedule_read_next};
    end
  end

  always_ff @(posedge clk) begin
    schedule_data <= schedule_read_data[10:0];
  end

  assign schedule_valid = schedule_stage[2];
  assign schedule_enable = block_active ? internal_enable : host_schedule_request;
  assign schedule_write = block_active ? 1'b0 : host_schedule_write;
  assign schedule_address = block_active ? internal_address : host_schedule_address;
  assign schedule_write_data = host_schedule_write_data;

endmodule
