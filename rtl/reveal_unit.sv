// Link protocol unit. It sends a syndrome request for each position whose slot
// is free, in ascending order, and a reveal request on the sequencer's demand
// once no syndrome request is outstanding. Answers are matched against the
// oldest outstanding request only, syndrome payloads go to the window state
// memory, and a timeout either ends a reveal round or sends the outstanding
// syndrome requests again, up to the retry limit. A request counts as sent
// from the cycle it moves on rvl_out, not from the cycle it is offered.
module reveal_unit (
  input  logic        clk,
  input  logic        rst_n,

  output logic        rvl_out_valid,
  input  logic        rvl_out_ready,
  output logic [31:0] rvl_out_data,

  input  logic        syn_in_valid,
  output logic        syn_in_ready,
  input  logic [31:0] syn_in_data,

  input  logic        block_start,
  input  logic [15:0] block_length,
  input  logic [6:0]  session,
  input  logic [23:0] timeout,
  input  logic [3:0]  retry_limit,
  input  logic        block_failed,

  input  logic        position_released,
  output logic [7:0]  syndrome_received,

  output logic        syndrome_write_valid,
  output logic [6:0]  syndrome_write_address,
  output logic [31:0] syndrome_write_data,
  input  logic        syndrome_write_ready,

  input  logic        reveal_request,
  input  logic [15:0] reveal_position,
  input  logic [3:0]  reveal_round,
  output logic        reveal_answer_valid,
  output logic [31:0] reveal_answer_data,
  output logic        reveal_timeout,

  output logic        word_dropped,
  output logic        syndrome_abort
);

  localparam int SYNDROME_WORDS = 12;
  localparam int SLOTS = 8;

  // Request queue
  // Outstanding syndrome requests are the positions from head_position up to
  // send_position, each in slot position mod 8 with the tag it was sent with.
  // A retry moves send_position back to head_position, and positions below
  // limit_position are then sent again before any new one.
  logic        running;
  logic        halted;
  logic [16:0] head_position;
  logic [16:0] send_position;
  logic [16:0] limit_position;
  logic [16:0] released;
  logic [3:0]  slot_tag [SLOTS];
  logic [3:0]  tag;
  logic [3:0]  block_number;
  logic        reveal_pending;
  logic        reveal_outstanding;
  logic [3:0]  reveal_tag;
  logic [3:0]  retries;
  logic [23:0] wait_count;

  assign halted = !running || block_failed;

  // Request launch
  logic        syndrome_outstanding;
  logic        resend;
  logic        window_open;
  logic        position_in_block;
  logic        fresh_ready;
  logic        launch_reveal;
  logic        launch_syndrome;
  logic        launch;
  logic [31:0] request_word;
  logic        expired;

  assign syndrome_outstanding = send_position != head_position;
  assign resend = send_position != limit_position;
  assign window_open = send_position < (released + 17'd8);
  assign position_in_block = send_position < ({1'b0, block_length} + 17'd2);
  assign fresh_ready = window_open && position_in_block && !reveal_pending && !reveal_outstanding;

  // Nothing is sent in the block_start cycle, because the working block length
  // is already new while the positions still belong to the previous block.
  assign launch_reveal = !rvl_out_valid && !halted && !block_start && reveal_pending && !syndrome_outstanding && !resend;
  assign launch_syndrome = !rvl_out_valid && !halted && !block_start && !expired && (resend || fresh_ready);
  assign launch = launch_reveal || launch_syndrome;

  logic [31:0] reveal_word;
  logic [31:0] syndrome_word;

  // A syndrome request carries the block number where a reveal request has its
  // round, so that a late answer from an earlier block matches no request of
  // the next 15 blocks.
  assign reveal_word = {1'b1, session, tag, reveal_round, reveal_position};
  assign syndrome_word = {1'b0, session, tag, block_number, send_position[15:0]};
  assign request_word = launch_reveal ? reveal_word : syndrome_word;

  // A request goes only into an empty output register. rvl_out_ready then
  // reaches nothing but the valid flop, at the cost of one idle cycle between
  // requests.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvl_out_valid <= 1'b0;
      rvl_out_data <= '0;
    end else if (launch) begin
      rvl_out_valid <= 1'b1;
      rvl_out_data <= request_word;
    end else if (rvl_out_ready) begin
      rvl_out_valid <= 1'b0;
    end
  end

  // Tag and block number, reset only by rst_n
  // The first block after the reset is block 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      block_number <= 4'hf;
    end else begin
      if (launch) begin
        tag <= tag + 4'd1;
      end
      if (block_start) begin
        block_number <= block_number + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_syndrome) begin
      slot_tag[send_position[2:0]] <= tag;
    end
  end

  // Answer input
  // A second register takes the next word while a payload write waits, so
  // syn_in_ready can come from a flop and drop only behind a waiting write.
  logic        input_valid;
  logic [31:0] input_word;
  logic        spare_valid;
  logic [31:0] spare_word;
  logic        input_done;
  logic        input_free;
  logic        input_taken;
  logic        spare_valid_next;

  assign input_free = !input_valid || input_done;
  assign input_taken = syn_in_valid && syn_in_ready;
  assign spare_valid_next = !input_free && (spare_valid || input_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      spare_valid <= 1'b0;
      syn_in_ready <= 1'b0;
    end else begin
      if (input_free) begin
        input_valid <= spare_valid || input_taken;
      end
      spare_valid <= spare_valid_next;
      syn_in_ready <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_free && spare_valid) begin
      input_word <= spare_word;
    end else if (input_free && input_taken) begin
      input_word <= syn_in_data;
    end
    if (!input_free && input_taken) begin
      spare_word <= syn_in_data;
    end
  end

  // Header matching
  logic        receiving_syndrome;
  logic        receiving_reveal;
  logic [2:0]  payload_slot;
  logic [3:0]  payload_row;
  logic [31:0] expected_header;
  logic        header_expected;
  logic        header_accepted;
  logic        syndrome_accepted;
  logic        reveal_accepted;
  logic        drop;
  logic        last_row_written;

  logic [31:0] reveal_header;
  logic [31:0] syndrome_header;

  assign reveal_header = {1'b1, session, reveal_tag, reveal_round, reveal_position};
  assign syndrome_header = {1'b0, session, slot_tag[head_position[2:0]], block_number, head_position[15:0]};
  assign expected_header = reveal_outstanding ? reveal_header : syndrome_header;

  // Sent requests
  // A request still in the output register has not been sent. While any
  // request is outstanding, that register can hold only the newest one.
  logic        syndrome_sent;
  logic        reveal_sent;

  assign syndrome_sent = syndrome_outstanding && !(rvl_out_valid && send_position == head_position + 17'd1);
  assign reveal_sent = reveal_outstanding && !rvl_out_valid;

  assign header_expected = !receiving_syndrome && !receiving_reveal;
  assign header_accepted = input_valid && !halted && header_expected && (reveal_outstanding ? reveal_sent : syndrome_sent) && (input_word == expected_header);
  assign reveal_accepted = header_accepted && reveal_outstanding;
  assign syndrome_accepted = header_accepted && !reveal_outstanding;
  assign drop = input_valid && (halted || (header_expected && !header_accepted));

  // Payload routing
  assign syndrome_write_valid = input_valid && !halted && receiving_syndrome;
  assign syndrome_write_address = {payload_slot, payload_row};
  assign syndrome_write_data = input_word;
  assign reveal_answer_valid = input_valid && !halted && receiving_reveal;
  assign reveal_answer_data = input_word;
  assign input_done = !syndrome_write_valid || syndrome_write_ready;
  assign last_row_written = syndrome_write_valid && syndrome_write_ready && (payload_row == 4'(SYNDROME_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving_syndrome <= 1'b0;
      receiving_reveal <= 1'b0;
      payload_slot <= '0;
      payload_row <= '0;
    end else if (block_start || halted) begin
      receiving_syndrome <= 1'b0;
      receiving_reveal <= 1'b0;
    end else if (syndrome_accepted) begin
      receiving_syndrome <= 1'b1;
      payload_slot <= head_position[2:0];
      payload_row <= '0;
    end else if (reveal_accepted) begin
      receiving_reveal <= 1'b1;
    end else if (reveal_answer_valid) begin
      receiving_reveal <= 1'b0;
    end else if (syndrome_write_valid && syndrome_write_ready) begin
      payload_row <= payload_row + 4'd1;
      if (last_row_written) begin
        receiving_syndrome <= 1'b0;
      end
    end
  end

  // Received syndromes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_received <= '0;
    end else if (block_start) begin
      syndrome_received <= '0;
    end else begin
      if (position_released) begin
        syndrome_received[released[2:0]] <= 1'b0;
      end
      if (last_row_written) begin
        syndrome_received[payload_slot] <= 1'b1;
      end
    end
  end

  // Timeout
  // The count restarts whenever no sent request is outstanding, so a request
  // that moves to an empty queue, an accepted header and a retry all start it
  // from zero.
  logic waiting;

  assign waiting = !halted && (syndrome_sent || reveal_sent);
  assign expired = waiting && !header_accepted && (wait_count == timeout);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!waiting || header_accepted || expired) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 24'd1;
    end
  end

  // Queue and block state
  logic retries_spent;

  assign retries_spent = retries == retry_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      head_position <= '0;
      send_position <= '0;
      limit_position <= '0;
      released <= '0;
      reveal_pending <= 1'b0;
      reveal_outstanding <= 1'b0;
      reveal_tag <= '0;
      retries <= '0;
    end else if (block_start) begin
      running <= 1'b1;
      head_position <= '0;
      send_position <= '0;
      limit_position <= '0;
      released <= '0;
      reveal_pending <= 1'b0;
      reveal_outstanding <= 1'b0;
      retries <= '0;
    end else begin
      if (position_released) begin
        released <= released + 17'd1;
      end

      if (halted) begin
        reveal_pending <= 1'b0;
        reveal_outstanding <= 1'b0;
      end else if (reveal_request) begin
        reveal_pending <= 1'b1;
      end

      if (launch_reveal) begin
        reveal_pending <= 1'b0;
        reveal_outstanding <= 1'b1;
        reveal_tag <= tag;
      end

      if (launch_syndrome) begin
        send_position <= send_position + 17'd1;
        if (!resend) begin
          limit_position <= limit_position + 17'd1;
        end
      end

      if (header_accepted) begin
        retries <= '0;
      end
      if (syndrome_accepted) begin
        head_position <= head_position + 17'd1;
      end
      if (reveal_accepted) begin
        reveal_outstanding <= 1'b0;
      end

      if (expired && reveal_outstanding) begin
        reveal_outstanding <= 1'b0;
      end else if (expired && retries_spent) begin
        running <= 1'b0;
      end else if (expired) begin
        retries <= retries + 4'd1;
        send_position <= head_position;
      end
    end
  end

  // Event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_dropped <= 1'b0;
      reveal_timeout <= 1'b0;
      syndrome_abort <= 1'b0;
    end else begin
      word_dropped <= drop;
      reveal_timeout <= expired && reveal_outstanding;
      syndrome_abort <= expired && !reveal_outstanding && retries_spent;
    end
  end

endmodule
