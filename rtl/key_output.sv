// Once a position's verdict is complete, its 64 key words (the hard decision of
// every lane) are read from its posterior slot and its status word from the window state
// memory, and they leave on key_out through a short FIFO. Reads are issued only
// while the FIFO has room for their data, and both ports return data three
// cycles after the grant, so the words arrive in order.
module key_output #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             block_start,
  input  logic [15:0]      block_length,
  input  logic [15:0]      complete_count,

  output logic             output_request,
  output logic [8:0]       output_address,
  input  logic             output_grant,
  input  logic [LANES-1:0] posterior_hard,

  output logic             status_request,
  output logic [2:0]       status_slot,
  input  logic             status_grant,
  input  logic             status_valid,
  input  logic [31:0]      window_state_data,

  output logic             key_out_valid,
  input  logic             key_out_ready,
  output logic             key_out_last,
  output logic [31:0]      key_out_data,

  output logic [15:0]      positions_output,
  output logic [19:0]      reveal_rounds,
  output logic [15:0]      positions_passed,
  output logic             block_done
);

  localparam int DEPTH = 4;

  logic [15:0] out_position;
  logic [2:0]  out_slot;
  logic [6:0]  out_column;
  logic [2:0]  reserved;
  logic [2:0]  returning;
  logic        room;
  logic        pending;

  assign room = (reserved < 3'(DEPTH));
  assign output_request = pending && room && !out_column[6];
  assign output_address = {out_slot, out_column[5:0]};
  assign status_request = pending && room && out_column[6];
  assign status_slot = out_slot;

  // FIFO, head in entry 0
  logic [32:0] entry [DEPTH];
  logic [2:0]  count;
  logic        push;
  logic [32:0] push_word;
  logic        pop;
  logic [1:0]  push_index;

  assign push = returning[2] || status_valid;
  assign push_word = returning[2] ? {1'b0, 32'(posterior_hard)} : {1'b1, window_state_data};
  assign pop = key_out_valid && key_out_ready;
  assign push_index = pop ? 2'(count - 3'd1) : count[1:0];

  assign key_out_valid = (count != 3'd0);
  assign key_out_last = entry[0][32];
  assign key_out_data = entry[0][31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      for (int index = 0; index < DEPTH; index++) begin
        entry[index] <= '0;
      end
    end else begin
      if (pop) begin
        for (int index = 0; index < DEPTH - 1; index++) begin
          entry[index] <= entry[index+1];
        end
      end
      if (push) begin
        entry[push_index] <= push_word;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Read issue
  // We register pending from the next position. Because complete_count only
  // grows, its one-cycle lag can only delay a read.
  logic [15:0] out_position_next;

  assign out_position_next = block_start ? 16'd0 : (status_request && status_grant) ? out_position + 16'd1 : out_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position <= 16'd0;
      out_slot <= 3'd0;
      out_column <= 7'd0;
      reserved <= 3'd0;
      returning <= 3'd0;
      pending <= 1'b0;
    end else begin
      pending <= !block_start && (out_position_next < complete_count);
      returning <= {returning[1:0], output_request && output_grant};
      reserved <= reserved + {2'd0, (output_request && output_grant) || (status_request && status_grant)} - {2'd0, pop};
      if (block_start) begin
        out_position <= 16'd0;
        out_slot <= 3'd0;
        out_column <= 7'd0;
      end else if (output_request && output_grant) begin
        out_column <= out_column + 7'd1;
      end else if (status_request && status_grant) begin
        out_position <= out_position + 16'd1;
        out_slot <= out_slot + 3'd1;
        out_column <= 7'd0;
      end
    end
  end

  // Accepted positions
  logic status_accepted;

  assign status_accepted = pop && key_out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      positions_output <= 16'd0;
      block_done <= 1'b0;
    end else begin
      block_done <= status_accepted && (positions_output + 16'd1 == block_length);
      if (block_start) begin
        positions_output <= 16'd0;
      end else if (status_accepted) begin
        positions_output <= positions_output + 16'd1;
      end
    end
  end

  // Block counts for software
  // The accepted status word is registered first, because key_out_ready comes
  // late in the cycle, and the counts move in the next cycle. A 20-bit add in
  // one cycle is too deep for the slow corner, so the upper 16 bits of
  // REVEAL_ROUNDS take an increment that is registered a cycle ahead. It is
  // current at every count, because 64 key words come between two status
  // words and none comes in the cycle after block start.
  logic        count_pending;
  logic [3:0]  count_rounds;
  logic        count_passed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pending <= 1'b0;
    end else begin
      count_pending <= status_accepted && !block_start;
    end
  end

  always_ff @(posedge clk) begin
    count_rounds <= key_out_data[19:16];
    count_passed <= !key_out_data[31];
  end

  logic [3:0]  rounds_low;
  logic [15:0] rounds_high;
  logic [15:0] rounds_high_next;
  logic [4:0]  rounds_low_sum;

  assign rounds_low_sum = {1'b0, rounds_low} + {1'b0, count_rounds};
  assign reveal_rounds = {rounds_high, rounds_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounds_low <= 4'd0;
      rounds_high <= 16'd0;
      positions_passed <= 16'd0;
    end else if (block_start) begin
      rounds_low <= 4'd0;
      rounds_high <= 16'd0;
      positions_passed <= 16'd0;
    end else if (count_pending) begin
      rounds_low <= rounds_low_sum[3:0];
      if (rounds_low_sum[4]) begin
        rounds_high <= rounds_high_next;
      end
      positions_passed <= positions_passed + 16'(count_passed);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounds_high_next <= 16'd1;
    end else begin
      rounds_high_next <= rounds_high + 16'd1;
    end
  end

  // A count never follows a count or a block start in the next cycle. The
  // check takes unknown values before the first reset as no count.
  logic count_recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_recent <= 1'b0;
    end else begin
      count_recent <= count_pending || block_start;
      next_increment_current: assert (!(count_recent === 1'b1 && count_pending === 1'b1));
    end
  end

endmodule
