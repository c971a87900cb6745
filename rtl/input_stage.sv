// The input stage writes the positions of a block into their posterior slots in
// order, from -2 to N+1. A key_in word becomes a posterior word with +M for a
// received 0, -M for a 1 and 0 where the puncture map marks the bit, pin flags
// clear, while positions -2, -1, N and N+1 are written as pinned zeros. A
// position is written only once its slot is free, that is once the position
// eight before it has been output and no step reads it as a final column.
module input_stage #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               key_in_valid,
  output logic               key_in_ready,
  input  logic [31:0]        key_in_data,

  input  logic               block_start,
  input  logic [15:0]        block_length,
  input  logic [4:0]         magnitude,
  input  logic               map_ready,
  input  logic [15:0]        released_count,
  input  logic [15:0]        step_count,
  output logic [16:0]        loaded_count,

  output logic               load_request,
  output logic               load_zero,
  output logic [8:0]         load_address,
  input  logic               load_grant,
  output logic [LANES*8-1:0] load_word,

  output logic               map_request,
  output logic [5:0]         map_column,
  input  logic               map_grant,
  input  logic               map_valid,
  input  logic [31:0]        window_state_data
);

  // Position being written, counted from -2
  logic [16:0] position;
  logic [5:0]  column;
  logic        active;
  logic        key_valid;
  logic [1:0]  map_count;
  logic [1:0]  map_inflight;
  logic [5:0]  map_next_column;

  logic [16:0] end_position;
  logic [16:0] released_limit;
  logic [16:0] step_limit;
  logic        zero_position;
  logic        slot_free;
  logic [2:0]  slot;

  // Positions -2 and -1 are never output, but they stay final columns until
  // steps 0 and 1 are done, so a slot also waits for the step five before
  // its position. The limits are registered and run a cycle late. Both only
  // grow during a block, so a late value can hold a write back but never let
  // one through.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_position <= 17'd0;
      released_limit <= 17'd0;
      step_limit <= 17'd0;
    end else begin
      if (block_start) begin
        end_position <= {1'b0, block_length} + 17'd2;
      end
      released_limit <= {1'b0, released_count} + 17'd10;
      step_limit <= {1'b0, step_count} + 17'd8;
    end
  end

  assign slot = position[2:0] - 3'd2;
  assign loaded_count = position;

  // Posterior writes
  logic written;
  logic key_accept;

  assign load_request = active && slot_free && (zero_position || (key_valid && (map_count != 2'd0)));
  assign load_zero = zero_position;
  assign load_address = {slot, column};
  assign written = load_request && load_grant;
  assign key_accept = key_in_valid && key_in_ready;

  // Puncture map words
  // Every position has the same map, so the words are fetched in column order,
  // wrapping from 63 to 0, up to two ahead of the write.
  logic map_fetch;
  logic map_take;

  assign map_request = active && map_ready && ({1'b0, map_count} + {1'b0, map_inflight} < 3'd2);
  assign map_column = map_next_column;
  assign map_fetch = map_request && map_grant;
  assign map_take = written && !zero_position;

  // Next position and column
  logic [16:0] position_next;
  logic [5:0]  column_next;
  logic        active_next;
  logic        key_valid_next;
  logic        zero_next;
  logic        free_next;

  always_comb begin
    position_next = position;
    column_next = column;
    active_next = active;
    if (written) begin
      column_next = column + 6'd1;
      if (column == 6'd63) begin
        position_next = position + 17'd1;
        if (position + 17'd1 == end_position + 17'd2) begin
          active_next = 1'b0;
        end
      end
    end
  end

  assign key_valid_next = key_accept || (key_valid && !(written && !zero_position));
  assign zero_next = (position_next < 17'd2) || (position_next >= end_position);
  assign free_next = (position_next < released_limit) && (position_next < step_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 17'd0;
      column <= 6'd0;
      active <= 1'b0;
      key_valid <= 1'b0;
      map_count <= 2'd0;
      map_inflight <= 2'd0;
      map_next_column <= 6'd0;
      key_in_ready <= 1'b0;
      zero_position <= 1'b1;
      slot_free <= 1'b0;
    end else if (block_start) begin
      position <= 17'd0;
      column <= 6'd0;
      active <= 1'b1;
      key_valid <= 1'b0;
      map_count <= 2'd0;
      map_inflight <= 2'd0;
      map_next_column <= 6'd0;
      key_in_ready <= 1'b0;
      zero_position <= 1'b1;
      slot_free <= 1'b0;
    end else begin
      position <= position_next;
      column <= column_next;
      active <= active_next;
      key_valid <= key_valid_next;
      key_in_ready <= active_next && !zero_next && free_next && !key_valid_next;
      zero_position <= zero_next;
      slot_free <= free_next;
      map_inflight <= map_inflight + {1'b0, map_fetch} - {1'b0, map_valid};
      map_count <= map_count + {1'b0, map_valid} - {1'b0, map_take};
      if (map_fetch) begin
        map_next_column <= map_next_column + 6'd1;
      end
    end
  end

  // Key and map words, gated
  logic [LANES-1:0] key_word;
  logic [LANES-1:0] map_word;
  logic [LANES-1:0] map_second;
  logic             key_clk;
  logic             map_clk;
  logic             second_clk;
  logic             map_load;
  logic             second_load;

  assign map_load = (map_valid && ((map_count == 2'd0) || ((map_count == 2'd1) && map_take))) || (map_take && (map_count == 2'd2));
  assign second_load = map_valid && (((map_count == 2'd1) && !map_take) || ((map_count == 2'd2) && map_take));

  clock_gate key_gate (
    .clk         (clk),
    .enable      (key_accept),
    .test_enable (test_enable),
    .gated_clk   (key_clk)
  );

  clock_gate map_gate (
    .clk         (clk),
    .enable      (map_load),
    .test_enable (test_enable),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge key_clk) begin
    key_word <= key_in_data[LANES-1:0];
  end

  clock_gate second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge map_clk) begin
    map_word <= (map_take && (map_count == 2'd2)) ? map_second : window_state_data[LANES-1:0];
  end

  always_ff @(posedge second_clk) begin
    map_second <= window_state_data[LANES-1:0];
  end

  // Channel values
  logic [7:0] plus_byte;
  logic [7:0] minus_byte;

  assign plus_byte = {3'd0, magnitude};
  assign minus_byte = {1'b0, 7'(-{2'd0, magnitude})};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign load_word[lane*8 +: 8] = map_word[lane] ? 8'd0 : (key_word[lane] ? minus_byte : plus_byte);
  end

endmodule
