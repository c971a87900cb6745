// The sequencer steps through the positions of a block. Each step waits for its
// window to be loaded and its syndromes to arrive, runs the layered iterations
// and the check pass through the edge pipeline, runs the reveal rounds with their
// pin writes if the check fails, and writes the position's status word, which
// becomes final two steps later, when the position is released for output. Row
// groups are issued through two lookup stages (code table, then addresses), and
// their control travels down a delay line that matches the datapath stages.
module sequencer #(
  parameter int LANES = 32,
  localparam int SHIFT_BITS = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  block_start,
  input  logic [15:0]           block_length,
  input  logic [9:0]            punctured,
  input  logic [5:0]            reveal_size,
  input  logic [3:0]            iterations,
  input  logic [3:0]            reveal_iterations,
  input  logic [3:0]            round_limit,

  input  logic [16:0]           loaded_count,
  input  logic [7:0]            syndrome_received,
  output logic [15:0]           step_count,
  output logic [15:0]           complete_count,
  output logic                  position_checked,
  output logic                  block_failed,
  output logic                  block_failed_event,
  input  logic                  syndrome_abort,

  output logic                  reveal_request,
  output logic [15:0]           reveal_position,
  output logic [3:0]            reveal_round,
  input  logic                  reveal_answer_valid,
  input  logic [31:0]           reveal_answer_data,
  input  logic                  reveal_timeout,

  output logic                  pipeline_request,
  output logic                  pipeline_request_next,
  output logic                  pipeline_write,
  output logic [8:0]            pipeline_address,
  output logic                  pin_request,
  output logic [8:0]            pin_address,
  output logic [SHIFT_BITS-1:0] pin_lane,
  output logic                  pin_value,
  input  logic                  pin_grant,

  output logic                  message_enable,
  output logic                  message_write,
  output logic [9:0]            message_address,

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

  output logic                  syndrome_fetch_request,
  output logic [6:0]            syndrome_fetch_address,
  input  logic                  syndrome_fetch_grant,
  input  logic                  syndrome_fetch_valid,
  output logic                  status_request,
  output logic [2:0]            status_slot,
  output logic [31:0]           status_data,
  input  logic                  status_grant,
  input  logic [31:0]           window_state_data,

  output logic                  schedule_read,
  output logic [8:0]            schedule_address,
  input  logic                  schedule_valid,
  input  logic [10:0]           schedule_data
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    RUN,
    VERDICT,
    ROUND,
    ASK,
    PIN_READ,
    PIN_LOOKUP,
    PIN_WRITE,
    DRAIN,
    STATUS,
    REWRITE,
    ADVANCE
  } state_t;

  state_t state;

  // Step registers
  logic [15:0] step_position;
  logic [2:0]  step_slot;
  logic [2:0]  step_block;
  logic [15:0] step_remaining;
  logic [2:0]  last_offset;
  logic        wait_settled;
  logic        window_ready;
  logic [1:0]  cause;
  logic [3:0]  rounds_pinned;
  logic [4:0]  round;
  logic [9:0]  entry_base;
  logic [9:0]  entry_left;
  logic [5:0]  pin_index;
  logic [5:0]  pin_count;
  logic [3:0]  run_limit;
  logic [59:0] fresh;
  logic [2:0]  check_last_offset;

  // Verdicts waiting for the checks of the next two positions
  logic [3:0]  rounds_previous;
  logic [3:0]  rounds_before;
  logic [15:0] complete_target;
  logic        failure_written;
  logic [15:0] rewrite_position;
  logic [3:0]  rewrite_rounds;

  assign entry_left = punctured - entry_base;
  assign step_count = step_position;

  // Next row group to issue
  logic [2:0] next_offset;
  logic [2:0] next_slot;
  logic [3:0] next_row;
  logic [5:0] next_index;
  logic       next_check;
  logic [3:0] next_iteration;
  logic       next_valid;
  logic       next_end;

  // Group being issued
  logic [2:0] group_offset;
  logic [2:0] group_slot;
  logic [3:0] group_row;
  logic [5:0] group_index;
  logic       group_fresh;
  logic       group_check;
  logic       group_end;
  logic [5:0] group_cycle;

  // Syndrome words fetched, issued and in the lanes
  logic             fetched_valid;
  logic             fetch_pending;
  logic [LANES-1:0] fetched_syndrome;
  logic [LANES-1:0] issued_syndrome;

  // Window readiness
  logic [4:0]  needed_offsets;
  logic [15:0] needed_rotated;
  logic [7:0]  needed_slots;
  logic [16:0] load_target;

  assign needed_offsets = 5'((6'd2 << last_offset) - 6'd1);
  assign needed_rotated = {8'd0, 3'd0, needed_offsets} << step_slot;
  assign needed_slots = needed_rotated[7:0] | needed_rotated[15:8];
  assign load_target = {1'b0, step_position} + {14'd0, last_offset} + 17'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
    end else begin
      window_ready <= (loaded_count >= load_target) && ((syndrome_received & needed_slots) == needed_slots);
    end
  end

  // Group issue
  // Cycles count from the lookup of a group's first edge. A read edge reaches
  // the lanes seven cycles after its lookup, the last one at 22, so the write
  // pass looks up its edges from 21 on and reaches the lanes from 23 on. Its
  // last posterior write-back is requested at 41, so the next group may be
  // looked up at 40 and read at 42. Check groups only read and follow at 16.
  localparam logic [5:0] WRITE_FIRST = 6'd21;
  localparam logic [5:0] ITERATION_PERIOD = 6'd40;
  localparam logic [5:0] CHECK_PERIOD = 6'd16;
  localparam logic [5:0] DRAIN_CYCLES = 6'd45;

  logic launch;
  logic launch_gap;
  logic read_launch;
  logic write_launch;
  logic [3:0] launch_edge;
  logic [3:0] write_cycle;

  assign launch_gap = group_check ? (group_cycle >= CHECK_PERIOD - 6'd1) : (group_cycle >= ITERATION_PERIOD - 6'd1);
  assign launch = (state == RUN) && next_valid && fetched_valid && launch_gap && !block_failed;
  assign write_cycle = group_cycle[3:0] - WRITE_FIRST[3:0];
  assign read_launch = (group_cycle < 6'd16);
  assign write_launch = !group_check && (group_cycle >= WRITE_FIRST) && (group_cycle < WRITE_FIRST + 6'd16);
  assign launch_edge = read_launch ? group_cycle[3:0] : write_cycle;

  // Successor of the next group
  logic       pass_last;
  logic [5:0] index_step;
  logic [5:0] block_index;

  assign pass_last = next_check ? (next_offset == check_last_offset) : (next_offset == last_offset);
  assign index_step = (next_index == 6'd59) ? 6'd0 : next_index + 6'd1;
  assign block_index = {step_block, 3'd0} + {1'b0, step_block, 2'd0};

  // Step control
  logic run_init;
  logic decide;
  logic pin_done;
  logic drained;

  assign drained = (group_cycle >= DRAIN_CYCLES) && !fetch_pending;
  assign pin_done = (pin_index == pin_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step_position <= 16'd0;
      step_slot <= 3'd0;
      step_block <= 3'd0;
      step_remaining <= 16'd0;
      last_offset <= 3'd0;
      wait_settled <= 1'b0;
      cause <= 2'd0;
      rounds_pinned <= 4'd0;
      round <= 5'd1;
      entry_base <= 10'd0;
      pin_index <= 6'd0;
      pin_count <= 6'd0;
      run_limit <= 4'd0;
      block_failed <= 1'b0;
      block_failed_event <= 1'b0;
      reveal_request <= 1'b0;
      schedule_read <= 1'b0;
      check_start <= 1'b0;
      check_last_offset <= 3'd0;
      complete_count <= 16'd0;
      complete_target <= 16'd0;
      position_checked <= 1'b0;
      rounds_previous <= 4'd0;
      rounds_before <= 4'd0;
      failure_written <= 1'b0;
      rewrite_position <= 16'd0;
    end else begin
      block_failed_event <= 1'b0;
      reveal_request <= 1'b0;
      schedule_read <= 1'b0;
      check_start <= 1'b0;
      position_checked <= 1'b0;

      if (syndrome_abort && !block_failed && (state != IDLE)) begin
        block_failed <= 1'b1;
        block_failed_event <= 1'b1;
      end

      if (block_start) begin
        if (block_length == 16'd0) begin
          state <= IDLE;
        end else begin
          state <= WAIT;
        end
        step_position <= 16'd0;
        step_slot <= 3'd0;
        step_block <= 3'd0;
        step_remaining <= block_length;
        last_offset <= (block_length >= 16'd3) ? 3'd4 : 3'(block_length + 16'd1);
        check_last_offset <= (block_length == 16'd1) ? 3'd2 : 3'd0;
        complete_count <= 16'd0;
        rounds_previous <= 4'd0;
        rounds_before <= 4'd0;
        failure_written <= 1'b0;
        wait_settled <= 1'b0;
        rounds_pinned <= 4'd0;
        round <= 5'd1;
        entry_base <= 10'd0;
        block_failed <= 1'b0;
      end else begin
        case (state)
          WAIT: begin
            wait_settled <= 1'b1;
            if (wait_settled && !fetch_pending) begin
              if (block_failed) begin
                if (loaded_count > {1'b0, step_position} + 17'd2) begin
                  cause <= 2'd3;
                  state <= STATUS;
                end
              end else if (window_ready) begin
                run_limit <= iterations;
                check_start <= 1'b1;
                state <= RUN;
              end
            end
          end

          RUN: begin
            if (block_failed) begin
              state <= DRAIN;
            end else if (!next_valid && !run_init) begin
              state <= VERDICT;
            end
          end

          VERDICT: begin
            if (check_verdict_valid) begin
              if (block_failed) begin
                cause <= 2'd3;
                state <= STATUS;
              end else if (check_pass) begin
                cause <= 2'd0;
                state <= STATUS;
              end else begin
                state <= ROUND;
              end
            end
          end

          ROUND: begin
            if (block_failed) begin
              cause <= 2'd3;
              state <= STATUS;
            end else if ((round > {1'b0, round_limit}) || (entry_base >= punctured)) begin
              cause <= 2'd1;
              state <= STATUS;
            end else begin
              reveal_request <= 1'b1;
              state <= ASK;
            end
          end

          ASK: begin
            if (reveal_answer_valid) begin
              pin_index <= 6'd0;
              pin_count <= (entry_left > {4'd0, reveal_size}) ? reveal_size : entry_left[5:0];
              state <= PIN_READ;
            end else if (reveal_timeout) begin
              cause <= 2'd2;
              state <= STATUS;
            end else if (block_failed) begin
              cause <= 2'd3;
              state <= STATUS;
            end
          end

          PIN_READ: begin
            if (pin_done) begin
              rounds_pinned <= round[3:0];
              round <= round + 5'd1;
              entry_base <= entry_base + {4'd0, reveal_size};
              if (block_failed) begin
                cause <= 2'd3;
                state <= STATUS;
              end else begin
                run_limit <= reveal_iterations;
                check_start <= 1'b1;
                state <= RUN;
              end
            end else begin
              schedule_read <= 1'b1;
              state <= PIN_LOOKUP;
            end
          end

          PIN_LOOKUP: begin
            if (schedule_valid) begin
              state <= PIN_WRITE;
            end
          end

          PIN_WRITE: begin
            if (pin_grant) begin
              pin_index <= pin_index + 6'd1;
              state <= PIN_READ;
            end
          end

          DRAIN: begin
            if (drained) begin
              cause <= 2'd3;
              state <= STATUS;
            end
          end

          // Status word of the step's position. The first failure of the
          // block also fails the two positions still waiting for their verdict.
          STATUS: begin
            if (status_grant) begin
              position_checked <= 1'b1;
              if ((cause != 2'd0) && !failure_written) begin
                failure_written <= 1'b1;
                if (!block_failed) begin
                  block_failed <= 1'b1;
                  block_failed_event <= 1'b1;
                end
                rewrite_position <= complete_count;
                complete_target <= step_position + 16'd1;
                if (complete_count != step_position) begin
                  state <= REWRITE;
                end else begin
                  state <= ADVANCE;
                end
              end else begin
                if (cause != 2'd0) begin
                  complete_target <= step_position + 16'd1;
                end else if (step_remaining == 16'd1) begin
                  complete_target <= block_length;
                end else begin
                  complete_target <= (step_position == 16'd0) ? 16'd0 : step_position - 16'd1;
                end
                state <= ADVANCE;
              end
            end
          end

          REWRITE: begin
            if (status_grant) begin
              rewrite_position <= rewrite_position + 16'd1;
              if (rewrite_position + 16'd1 == step_position) begin
                state <= ADVANCE;
              end
            end
          end

          ADVANCE: begin
            complete_count <= complete_target;
            step_position <= step_position + 16'd1;
            step_slot <= step_slot + 3'd1;
            step_block <= (step_block == 3'd4) ? 3'd0 : step_block + 3'd1;
            step_remaining <= step_remaining - 16'd1;
            last_offset <= (step_remaining >= 16'd4) ? 3'd4 : 3'(step_remaining);
            check_last_offset <= (step_remaining == 16'd2) ? 3'd2 : 3'd0;
            rounds_before <= rounds_previous;
            rounds_previous <= rounds_pinned;
            wait_settled <= 1'b0;
            rounds_pinned <= 4'd0;
            round <= 5'd1;
            entry_base <= 10'd0;
            if (step_remaining == 16'd1) begin
              state <= IDLE;
            end else begin
              state <= WAIT;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign run_init = check_start;
  assign decide = (state == ADVANCE);

  // Reveal request and status word
  assign reveal_position = step_position;
  assign reveal_round = round[3:0];

  assign rewrite_rounds = (rewrite_position + 16'd1 == step_position) ? rounds_previous : rounds_before;
  assign status_request = (state == STATUS) || (state == REWRITE);
  assign status_slot = (state == REWRITE) ? rewrite_position[2:0] : step_slot;
  assign status_data = (state == REWRITE) ? {1'b1, 5'd0, 2'd3, 4'd0, rewrite_rounds, rewrite_position}
                                          : {(cause != 2'd0), 5'd0, cause, 4'd0, rounds_pinned, step_position};

  // Pin writes
  logic [LANES-1:0] answer;
  logic             answer_clk;

  clock_gate answer_gate (
    .clk         (clk),
    .enable      (reveal_answer_valid && (state == ASK)),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer <= reveal_answer_data[LANES-1:0];
  end

  logic [5:0]            pin_column;
  logic [SHIFT_BITS-1:0] pin_entry_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_column <= 6'd0;
      pin_entry_lane <= '0;
    end else if ((state == PIN_LOOKUP) && schedule_valid) begin
      pin_column <= schedule_data[10:5];
      pin_entry_lane <= schedule_data[SHIFT_BITS-1:0];
    end
  end

  assign schedule_address = 9'(entry_base + {4'd0, pin_index});
  assign pin_request = (state == PIN_WRITE);
  assign pin_address = {step_slot, pin_column};
  assign pin_lane = pin_entry_lane;
  assign pin_value = answer[pin_index[SHIFT_BITS-1:0]];

  // Group generator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_offset <= 3'd0;
      next_slot <= 3'd0;
      next_row <= 4'd0;
      next_index <= 6'd0;
      next_check <= 1'b0;
      next_iteration <= 4'd0;
      next_valid <= 1'b0;
      next_end <= 1'b0;
    end else if (run_init) begin
      next_offset <= 3'd0;
      next_slot <= step_slot;
      next_row <= 4'd0;
      next_index <= block_index;
      next_check <= 1'b0;
      next_iteration <= 4'd0;
      next_valid <= 1'b1;
      next_end <= 1'b0;
    end else if (block_failed || block_start) begin
      next_valid <= 1'b0;
    end else if (launch) begin
      if (next_row != 4'd11) begin
        next_row <= next_row + 4'd1;
        next_index <= next_index + 6'd1;
        next_end <= next_check && (next_offset == check_last_offset) && (next_row == 4'd10);
      end else begin
        next_row <= 4'd0;
        next_end <= 1'b0;
        if (!pass_last) begin
          next_offset <= next_offset + 3'd1;
          next_slot <= next_slot + 3'd1;
          next_index <= index_step;
        end else begin
          next_offset <= 3'd0;
          next_slot <= step_slot;
          next_index <= block_index;
          if (next_check) begin
            next_valid <= 1'b0;
          end else if (next_iteration + 4'd1 == run_limit) begin
            next_check <= 1'b1;
            next_iteration <= 4'd0;
          end else begin
            next_iteration <= next_iteration + 4'd1;
          end
        end
      end
    end
  end

  // Issued group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_offset <= 3'd0;
      group_slot <= 3'd0;
      group_row <= 4'd0;
      group_index <= 6'd0;
      group_fresh <= 1'b0;
      group_check <= 1'b0;
      group_end <= 1'b0;
      group_cycle <= 6'd63;
    end else if (launch) begin
      group_offset <= next_offset;
      group_slot <= next_slot;
      group_row <= next_row;
      group_index <= next_index;
      group_fresh <= fresh[next_index];
      group_check <= next_check;
      group_end <= next_end;
      group_cycle <= 6'd0;
    end else if (group_cycle != 6'd63) begin
      group_cycle <= group_cycle + 6'd1;
    end
  end

  // Syndrome prefetch for the next group
  assign syndrome_fetch_request = (state == RUN) && next_valid && !fetched_valid && !fetch_pending && !block_failed;
  assign syndrome_fetch_address = {next_slot, next_row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      if (syndrome_fetch_request && syndrome_fetch_grant) begin
        fetch_pending <= 1'b1;
      end else if (syndrome_fetch_valid) begin
        fetch_pending <= 1'b0;
      end
      if (syndrome_fetch_valid) begin
        fetched_valid <= 1'b1;
      end else if (launch || block_failed || block_start) begin
        fetched_valid <= 1'b0;
      end
    end
  end

  logic fetched_clk;
  logic issued_clk;
  logic lane_syndrome_clk;
  logic lane_syndrome_load;

  clock_gate fetched_gate (
    .clk         (clk),
    .enable      (syndrome_fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (fetched_clk)
  );

  clock_gate issued_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (issued_clk)
  );

  clock_gate lane_syndrome_gate (
    .clk         (clk),
    .enable      (lane_syndrome_load),
    .test_enable (test_enable),
    .gated_clk   (lane_syndrome_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched_syndrome <= window_state_data[LANES-1:0];
  end

  always_ff @(posedge issued_clk) begin
    issued_syndrome <= fetched_syndrome;
  end

  always_ff @(posedge lane_syndrome_clk) begin
    syndrome_word <= issued_syndrome;
  end

  // Lookup stage 1, code table
  logic [1:0]            table_component;
  logic [5:0]            table_column;
  logic [4:0]            table_shift;

  code_table table_rom (
    .row        (group_row),
    .edge_index (launch_edge),
    .component  (table_component),
    .column     (table_column),
    .shift      (table_shift)
  );

  logic                  read_q1;
  logic                  write_q1;
  logic                  check_q1;
  logic [1:0]            component_q1;
  logic [5:0]            column_q1;
  logic [SHIFT_BITS-1:0] shift_q1;
  logic [3:0]            edge_q1;
  logic [2:0]            slot_q1;
  logic [2:0]            offset_q1;
  logic [5:0]            index_q1;
  logic                  fresh_q1;
  logic                  end_q1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      write_q1 <= 1'b0;
      check_q1 <= 1'b0;
      component_q1 <= 2'd0;
      column_q1 <= 6'd0;
      shift_q1 <= '0;
      edge_q1 <= 4'd0;
      slot_q1 <= 3'd0;
      offset_q1 <= 3'd0;
      index_q1 <= 6'd0;
      fresh_q1 <= 1'b0;
      end_q1 <= 1'b0;
    end else begin
      read_q1 <= read_launch && !group_check;
      write_q1 <= write_launch;
      check_q1 <= read_launch && group_check;
      component_q1 <= table_component;
      column_q1 <= table_column;
      shift_q1 <= table_shift[SHIFT_BITS-1:0];
      edge_q1 <= launch_edge;
      slot_q1 <= group_slot;
      offset_q1 <= group_offset;
      index_q1 <= group_index;
      fresh_q1 <= group_fresh;
      end_q1 <= group_end;
    end
  end

  // Lookup stage 2, addresses and final-column flag
  typedef struct packed {
    logic                  read;
    logic                  write;
    logic                  check;
    logic [8:0]            address;
    logic [9:0]            message;
    logic [SHIFT_BITS-1:0] shift;
    logic [3:0]            edge_index;
    logic                  first;
    logic                  last;
    logic                  end_of_run;
    logic                  fresh;
    logic                  fixed;
  } issue_t;

  issue_t issue_q2;
  issue_t issue_q3;
  issue_t issue_q4;
  issue_t issue_q5;
  issue_t issue_q6;
  // Only the check fields reach the last stage, the rest is trimmed in synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  issue_t issue_q7;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q2 <= '0;
    end else begin
      issue_q2.read <= read_q1;
      issue_q2.write <= write_q1;
      issue_q2.check <= check_q1;
      issue_q2.address <= {slot_q1 - {1'b0, component_q1}, column_q1};
      issue_q2.message <= {index_q1, edge_q1};
      issue_q2.shift <= shift_q1;
      issue_q2.edge_index <= edge_q1;
      issue_q2.first <= (edge_q1 == 4'd0);
      issue_q2.last <= (edge_q1 == 4'd15);
      issue_q2.end_of_run <= end_q1;
      issue_q2.fresh <= fresh_q1;
      issue_q2.fixed <= ({1'b0, component_q1} > offset_q1);
    end
  end


  // Fresh flags
  logic [59:0] admit_mask;

  // A shift rather than a part-select with a variable base. Yosys writes such a
  // part-select back out as a select with a negative base, and the bench run on
  // that Verilog lost the admission.
  assign admit_mask = 60'hfff << block_index;

  logic fresh_clear;

  assign fresh_clear = issue_q2.write && issue_q2.first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '1;
    end else if (block_start) begin
      fresh <= '1;
    end else if (decide) begin
      fresh <= fresh | admit_mask;
    end else if (fresh_clear) begin
      fresh[issue_q2.message[9:4]] <= 1'b0;
    end
  end

  // Delay line, one entry a datapath stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q3 <= '0;
      issue_q4 <= '0;
      issue_q5 <= '0;
      issue_q6 <= '0;
      issue_q7 <= '0;
    end else begin
      issue_q3 <= issue_q2;
      issue_q4 <= issue_q3;
      issue_q5 <= issue_q4;
      issue_q6 <= issue_q5;
      issue_q7 <= issue_q6;
    end
  end

  // Posterior port
  logic write_back;

  assign write_back = issue_q5.write && !issue_q5.fixed;
  assign pipeline_request = issue_q2.read || issue_q2.check || write_back;
  assign pipeline_write = write_back;
  assign pipeline_address = write_back ? issue_q5.address : issue_q2.address;

  // pipeline_request a cycle ahead, registered at the top as the data select
  assign pipeline_request_next = read_q1 || check_q1 || (issue_q4.write && !issue_q4.fixed);

  // Message port
  // The message read goes out two cycles after the posterior read, so that c2v
  // reaches the lanes together with the shifted posterior and needs no delay
  // registers of its own.
  logic message_read;
  logic message_store;

  assign message_read = issue_q4.read && !issue_q4.fresh && !issue_q4.fixed;
  assign message_store = issue_q3.write && !issue_q3.fixed;
  assign message_enable = message_read || message_store;
  assign message_write = message_store;
  assign message_address = message_store ? issue_q3.message : issue_q4.message;

  // Shifters and lanes
  // These controls leave one stage early. A copy is registered for every group
  // of lanes, in the shifters and at the top, and lines up with issue_q5
  // (forward), issue_q3 (inverse), issue_q7 (read pass) or issue_q2 (write pass).
  assign forward_valid = issue_q5.read || issue_q5.check;
  assign forward_shift_next = issue_q4.shift;
  assign inverse_valid = issue_q3.write;
  assign inverse_shift_next = issue_q2.shift;

  assign lane_read_valid_next = issue_q6.read;
  assign lane_read_first_next = issue_q6.first;
  assign lane_read_edge_next = issue_q6.edge_index;
  assign lane_fresh_next = issue_q6.fresh;
  assign lane_fixed_next = issue_q6.fixed;
  assign lane_write_valid_next = write_q1;
  assign lane_write_edge_next = edge_q1;
  assign lane_syndrome_load = (issue_q6.read || issue_q6.check) && issue_q6.first;

  // Check pass
  assign check_valid = issue_q7.check;
  assign check_first = issue_q7.first;
  assign check_last = issue_q7.last;
  assign check_finish = issue_q7.check && issue_q7.last && issue_q7.end_of_run;

endmodule
