// Registers and the core half of the AHB bridge. A request from the hclk side
// is synchronized, its address, write flag and data are captured once, and the
// access is done on the core's registers or the schedule memory. The result
// goes back on a four-phase acknowledge that is dropped once the request has
// been seen low. Block start copies the shadow registers into the working set.
module register_file #(
  parameter int OFFSET_COPIES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [11:0] bridge_address,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic        bridge_error,
  output logic [31:0] bridge_read_data,

  output logic [15:0] block_length,
  output logic [9:0]  punctured,
  output logic [5:0]  reveal_size,
  output logic [4:0]  magnitude,
  output logic [OFFSET_COPIES-1:0][2:0] offset,
  output logic [3:0]  iterations,
  output logic [3:0]  reveal_iterations,
  output logic [3:0]  round_limit,
  output logic [23:0] timeout,
  output logic [3:0]  retry_limit,
  output logic [6:0]  session,
  output logic        block_start,

  input  logic        block_active,
  input  logic        block_failed,
  input  logic [15:0] positions_output,
  input  logic [19:0] reveal_rounds,
  input  logic [15:0] positions_passed,
  input  logic        word_dropped,
  input  logic        block_done,
  input  logic        block_failed_event,
  /* verilator lint_off SYMRSVDWORD */
  output logic        interrupt,
  /* verilator lint_on SYMRSVDWORD */

  output logic        schedule_request,
  output logic        schedule_write,
  output logic [8:0]  schedule_address,
  output logic [31:0] schedule_write_data,
  input  logic        schedule_grant,
  input  logic [31:0] schedule_read_data
);

  // Register offsets, in words
  localparam logic [5:0] ID_INDEX = 6'h00;
  localparam logic [5:0] CONTROL_INDEX = 6'h01;
  localparam logic [5:0] STATUS_INDEX = 6'h02;
  localparam logic [5:0] IRQ_STATUS_INDEX = 6'h03;
  localparam logic [5:0] IRQ_ENABLE_INDEX = 6'h04;
  localparam logic [5:0] DROPPED_INDEX = 6'h05;
  localparam logic [5:0] REVEAL_ROUNDS_INDEX = 6'h06;
  localparam logic [5:0] PASSED_INDEX = 6'h07;
  localparam logic [5:0] BLOCK_LENGTH_INDEX = 6'h08;
  localparam logic [5:0] PUNCTURED_INDEX = 6'h09;
  localparam logic [5:0] REVEAL_SIZE_INDEX = 6'h0A;
  localparam logic [5:0] MAGNITUDE_INDEX = 6'h0B;
  localparam logic [5:0] OFFSET_INDEX = 6'h0C;
  localparam logic [5:0] ITERATIONS_INDEX = 6'h0D;
  localparam logic [5:0] REVEAL_ITERATIONS_INDEX = 6'h0E;
  localparam logic [5:0] ROUND_LIMIT_INDEX = 6'h0F;
  localparam logic [5:0] TIMEOUT_INDEX = 6'h10;
  localparam logic [5:0] RETRY_LIMIT_INDEX = 6'h11;
  localparam logic [5:0] SESSION_INDEX = 6'h12;

  localparam logic [31:0] IDENTIFIER = 32'h4A4C4450;

  // Reset values of the shadow and working copies
  localparam logic [15:0] BLOCK_LENGTH_RESET = 16'd1;
  localparam logic [9:0]  PUNCTURED_RESET = 10'd0;
  localparam logic [5:0]  REVEAL_SIZE_RESET = 6'd8;
  localparam logic [4:0]  MAGNITUDE_RESET = 5'd8;
  localparam logic [2:0]  OFFSET_RESET = 3'd1;
  localparam logic [3:0]  ITERATIONS_RESET = 4'd10;
  localparam logic [3:0]  REVEAL_ITERATIONS_RESET = 4'd10;
  localparam logic [3:0]  ROUND_LIMIT_RESET = 4'd4;
  localparam logic [23:0] TIMEOUT_RESET = 24'h100000;
  localparam logic [3:0]  RETRY_LIMIT_RESET = 4'd3;
  localparam logic [6:0]  SESSION_RESET = 7'd0;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    EXECUTE,
    SCHEDULE_ACCESS,
    SCHEDULE_READ,
    SCHEDULE_RETURN,
    DONE
  } bridge_state_t;

  bridge_state_t state;

  // Request synchronizer
  // It resets to 1, so after a core reset the request must be seen low
  // through both stages before a new one is taken.
  logic request_synced;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_request),
    .q     (request_synced)
  );

  // Request capture
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        take_request;

  assign take_request = (state == IDLE) && request_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
    end else if (take_request) begin
      request_write <= bridge_write;
      request_address <= bridge_address;
    end
  end

  always_ff @(posedge clk) begin
    if (take_request) begin
      request_data <= bridge_write_data;
    end
  end

  // Address decode
  logic [5:0] index;
  logic       schedule_selected;
  logic       register_page;
  logic       register_index;
  logic       register_mapped;
  logic       read_only;
  logic       control_write;
  logic       start_requested;

  assign index = request_address[7:2];
  assign schedule_selected = request_address[11];
  assign register_page = (request_address[10:8] == 3'd0) && (request_address[1:0] == 2'd0);
  assign register_mapped = register_page && register_index;

  always_comb begin
    case (index)
      ID_INDEX,
      CONTROL_INDEX,
      STATUS_INDEX,
      IRQ_STATUS_INDEX,
      IRQ_ENABLE_INDEX,
      DROPPED_INDEX,
      REVEAL_ROUNDS_INDEX,
      PASSED_INDEX,
      BLOCK_LENGTH_INDEX,
      PUNCTURED_INDEX,
      REVEAL_SIZE_INDEX,
      MAGNITUDE_INDEX,
      OFFSET_INDEX,
      ITERATIONS_INDEX,
      REVEAL_ITERATIONS_INDEX,
      ROUND_LIMIT_INDEX,
      TIMEOUT_INDEX,
      RETRY_LIMIT_INDEX,
      SESSION_INDEX: register_index = 1'b1;
      default: register_index = 1'b0;
    endcase
  end

  assign read_only = (index == ID_INDEX) || (index == STATUS_INDEX) || (index == REVEAL_ROUNDS_INDEX) || (index == PASSED_INDEX);
  assign control_write = request_write && (index == CONTROL_INDEX);
  assign start_requested = control_write && request_data[0];

  // Access outcome
  logic register_access;
  logic register_error;
  logic schedule_error;
  logic finish;
  logic finish_error;
  logic register_write;

  assign register_access = (state == EXECUTE) && !schedule_selected;
  assign register_error = !register_mapped || (request_write && read_only) || (start_requested && block_active);
  assign schedule_error = block_active;
  assign register_write = register_access && request_write && !register_error;

  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    case (state)
      EXECUTE: begin
        if (!schedule_selected) begin
          finish = 1'b1;
          finish_error = register_error;
        end else if (schedule_error) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end
      SCHEDULE_ACCESS: begin
        if (schedule_error) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (schedule_grant && request_write) begin
          finish = 1'b1;
        end
      end
      SCHEDULE_RETURN: begin
        finish = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Schedule port
  // The request is a flop of its own, set for the SCHEDULE_ACCESS cycle, so
  // that every SRAM pin comes from a register through the host mux alone. The
  // SRAM needs about 1 ns of hold on its inputs, and the hold buffers fit only
  // on a short path.
  assign schedule_write = request_write;
  assign schedule_address = request_address[10:2];
  assign schedule_write_data = request_data;

  // SRAM read data, registered before the read data mux and returned a cycle
  // later, in SCHEDULE_RETURN
  logic [31:0] schedule_read_q;

  always_ff @(posedge clk) begin
    schedule_read_q <= schedule_read_data;
  end

  // Withdrawn request
  // hresetn can drop the request while the access is still running, and the
  // hclk side may raise its next request before the access ends. An access
  // whose request was seen low at any time ends without an acknowledge, so a
  // late acknowledge never answers the next request.
  logic request_withdrawn;
  logic still_requested;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_withdrawn <= 1'b0;
    end else if (take_request) begin
      request_withdrawn <= 1'b0;
    end else if (!request_synced) begin
      request_withdrawn <= 1'b1;
    end
  end

  assign still_requested = request_synced && !request_withdrawn;

  // Bridge state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      bridge_acknowledge <= 1'b0;
      schedule_request <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_synced) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_synced) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (finish && still_requested) begin
            state <= DONE;
            bridge_acknowledge <= 1'b1;
          end else if (finish) begin
            state <= IDLE;
          end else begin
            state <= SCHEDULE_ACCESS;
            schedule_request <= 1'b1;
          end
        end
        SCHEDULE_ACCESS: begin
          if (finish || schedule_grant) begin
            schedule_request <= 1'b0;
          end
          if (finish && still_requested) begin
            state <= DONE;
            bridge_acknowledge <= 1'b1;
          end else if (finish) begin
            state <= IDLE;
          end else if (schedule_grant) begin
            state <= SCHEDULE_READ;
          end
        end
        SCHEDULE_READ: begin
          state <= SCHEDULE_RETURN;
        end
        SCHEDULE_RETURN: begin
          if (still_requested) begin
            state <= DONE;
            bridge_acknowledge <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        DONE: begin
          if (!request_synced) begin
            state <= IDLE;
            bridge_acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= WAIT_LOW;
          bridge_acknowledge <= 1'b0;
          schedule_request <= 1'b0;
        end
      endcase
    end
  end

  // Shadow registers
  logic [15:0] shadow_block_length;
  logic [9:0]  shadow_punctured;
  logic [5:0]  shadow_reveal_size;
  logic [4:0]  shadow_magnitude;
  logic [2:0]  shadow_offset;
  logic [3:0]  shadow_iterations;
  logic [3:0]  shadow_reveal_iterations;
  logic [3:0]  shadow_round_limit;
  logic [23:0] shadow_timeout;
  logic [3:0]  shadow_retry_limit;
  logic [6:0]  shadow_session;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_block_length <= BLOCK_LENGTH_RESET;
      shadow_punctured <= PUNCTURED_RESET;
      shadow_reveal_size <= REVEAL_SIZE_RESET;
      shadow_magnitude <= MAGNITUDE_RESET;
      shadow_offset <= OFFSET_RESET;
      shadow_iterations <= ITERATIONS_RESET;
      shadow_reveal_iterations <= REVEAL_ITERATIONS_RESET;
      shadow_round_limit <= ROUND_LIMIT_RESET;
      shadow_timeout <= TIMEOUT_RESET;
      shadow_retry_limit <= RETRY_LIMIT_RESET;
      shadow_session <= SESSION_RESET;
    end else if (register_write) begin
      case (index)
        BLOCK_LENGTH_INDEX: shadow_block_length <= request_data[15:0];
        PUNCTURED_INDEX: shadow_punctured <= request_data[9:0];
        REVEAL_SIZE_INDEX: shadow_reveal_size <= request_data[5:0];
        MAGNITUDE_INDEX: shadow_magnitude <= request_data[4:0];
        OFFSET_INDEX: shadow_offset <= request_data[2:0];
        ITERATIONS_INDEX: shadow_iterations <= request_data[3:0];
        REVEAL_ITERATIONS_INDEX: shadow_reveal_iterations <= request_data[3:0];
        ROUND_LIMIT_INDEX: shadow_round_limit <= request_data[3:0];
        TIMEOUT_INDEX: shadow_timeout <= request_data[23:0];
        RETRY_LIMIT_INDEX: shadow_retry_limit <= request_data[3:0];
        SESSION_INDEX: shadow_session <= request_data[6:0];
        default: begin
        end
      endcase
    end
  end

  // Block start and working registers
  logic start_block;

  assign start_block = register_write && start_requested;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start <= 1'b0;
      block_length <= BLOCK_LENGTH_RESET;
      punctured <= PUNCTURED_RESET;
      reveal_size <= REVEAL_SIZE_RESET;
      magnitude <= MAGNITUDE_RESET;
      iterations <= ITERATIONS_RESET;
      reveal_iterations <= REVEAL_ITERATIONS_RESET;
      round_limit <= ROUND_LIMIT_RESET;
      timeout <= TIMEOUT_RESET;
      retry_limit <= RETRY_LIMIT_RESET;
      session <= SESSION_RESET;
    end else begin
      block_start <= start_block;
      if (start_block) begin
        block_length <= shadow_block_length;
        punctured <= shadow_punctured;
        reveal_size <= shadow_reveal_size;
        magnitude <= shadow_magnitude;
        iterations <= shadow_iterations;
        reveal_iterations <= shadow_reveal_iterations;
        round_limit <= shadow_round_limit;
        timeout <= shadow_timeout;
        retry_limit <= shadow_retry_limit;
        session <= shadow_session;
      end
    end
  end

  // Offset copies
  // OFFSET reaches every check node lane, so its working register is kept once
  // for every group of lanes and the placer can set each copy beside its
  // lanes. keep stops synthesis from merging the copies, which are equal logic.
  for (genvar copy = 0; copy < OFFSET_COPIES; copy++) begin : g_offset
    logic [2:0] value;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= OFFSET_RESET;
      end else if (start_block) begin
        value <= shadow_offset;
      end
    end

    assign offset[copy] = value;
  end

  // Interrupt status, enable and dropped-word count
  // An event in the same cycle as a write-1-to-clear leaves its bit set, and a
  // drop in the same cycle as a clear of DROPPED counts after the clear.
  logic [2:0]  irq_status;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_enable_next;
  logic [15:0] dropped;
  logic [15:0] dropped_base;
  logic [15:0] dropped_next;
  logic [2:0]  irq_events;
  logic [2:0]  irq_clear;

  assign irq_events = {block_failed_event, block_done, word_dropped};
  assign irq_clear = (register_write && (index == IRQ_STATUS_INDEX)) ? request_data[2:0] : 3'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
  assign irq_enable_next = (register_write && (index == IRQ_ENABLE_INDEX)) ? request_data[2:0] : irq_enable;

  assign dropped_base = (register_write && (index == DROPPED_INDEX)) ? 16'd0 : dropped;
  assign dropped_next = (word_dropped && (dropped_base != 16'hFFFF)) ? dropped_base + 16'd1 : dropped_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      dropped <= '0;
      interrupt <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      dropped <= dropped_next;
      interrupt <= |(irq_status_next & irq_enable_next);
    end
  end

  // Read data
  logic [31:0] register_value;

  always_comb begin
    case (index)
      ID_INDEX: register_value = IDENTIFIER;
      STATUS_INDEX: register_value = {positions_output, 14'd0, block_failed, block_active};
      IRQ_STATUS_INDEX: register_value = {29'd0, irq_status};
      IRQ_ENABLE_INDEX: register_value = {29'd0, irq_enable};
      DROPPED_INDEX: register_value = {16'd0, dropped};
      REVEAL_ROUNDS_INDEX: register_value = {12'd0, reveal_rounds};
      PASSED_INDEX: register_value = {16'd0, positions_passed};
      BLOCK_LENGTH_INDEX: register_value = {16'd0, shadow_block_length};
      PUNCTURED_INDEX: register_value = {22'd0, shadow_punctured};
      REVEAL_SIZE_INDEX: register_value = {26'd0, shadow_reveal_size};
      MAGNITUDE_INDEX: register_value = {27'd0, shadow_magnitude};
      OFFSET_INDEX: register_value = {29'd0, shadow_offset};
      ITERATIONS_INDEX: register_value = {28'd0, shadow_iterations};
      REVEAL_ITERATIONS_INDEX: register_value = {28'd0, shadow_reveal_iterations};
      ROUND_LIMIT_INDEX: register_value = {28'd0, shadow_round_limit};
      TIMEOUT_INDEX: register_value = {8'd0, shadow_timeout};
      RETRY_LIMIT_INDEX: register_value = {28'd0, shadow_retry_limit};
      SESSION_INDEX: register_value = {25'd0, shadow_session};
      default: register_value = 32'd0;
    endcase
  end

  // Response to the hclk side
  // Neither flop has a reset. The hclk side may still take them after a core
  // reset has begun, for a transfer whose acknowledge it has already seen.
  always_ff @(posedge clk) begin
    if (register_access && !request_write) begin
      bridge_read_data <= register_value;
    end else if (state == SCHEDULE_RETURN) begin
      bridge_read_data <= schedule_read_q;
    end
    if (finish) begin
      bridge_error <= finish_error;
    end
  end

endmodule
