// The top of the SC-LDPC key reconciliation decoder holds the edge pipeline: the
// posterior and message memories with their address, read data and write
// registers, the forward and inverse barrel shifters and the check node lanes.
// Control, host interface and key output sit in window_control, the key input in
// input_stage and the link protocol in reveal_unit.
module jaufen_ldpc #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        key_in_valid,
  output logic        key_in_ready,
  input  logic [31:0] key_in_data,

  input  logic        syn_in_valid,
  output logic        syn_in_ready,
  input  logic [31:0] syn_in_data,

  output logic        rvl_out_valid,
  input  logic        rvl_out_ready,
  output logic [31:0] rvl_out_data,

  output logic        key_out_valid,
  input  logic        key_out_ready,
  output logic        key_out_last,
  output logic [31:0] key_out_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains are stitched in the flow
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int SHIFT_BITS = $clog2(LANES);
  localparam int WORD_BITS = LANES * 8;
  localparam int GROUP_LANES = 4;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  // Posterior sources
  localparam logic [1:0] SOURCE_LOAD = 2'd1;

  assign scan_out = '0;

  // Core reset
  // The AHB slave also samples the core reset through its own synchronizer on hclk
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Control
  logic                  block_start;
  logic [15:0]           block_length;
  logic [4:0]            magnitude;
  logic [GROUPS-1:0][2:0] offset;
  logic [23:0]           timeout;
  logic [3:0]            retry_limit;
  logic [6:0]            session;
  logic                  block_failed;

  logic                  position_released;
  logic [7:0]            syndrome_received;
  logic                  syndrome_write_valid;
  logic [6:0]            syndrome_write_address;
  logic [31:0]           syndrome_write_data;
  logic                  syndrome_write_ready;
  logic                  reveal_request;
  logic [15:0]           reveal_position;
  logic [3:0]            reveal_round;
  logic                  reveal_answer_valid;
  logic [31:0]           reveal_answer_data;
  logic                  reveal_timeout;
  logic                  word_dropped;
  logic                  syndrome_abort;

  logic                  map_ready;
  logic [15:0]           released_count;
  logic [15:0]           step_count;
  logic [16:0]           loaded_count;
  logic                  load_request;
  logic                  load_zero;
  logic [8:0]            load_address;
  logic                  load_grant;
  logic [WORD_BITS-1:0]  load_word;
  logic                  map_request;
  logic [5:0]            map_column;
  logic                  map_grant;
  logic                  map_valid;
  logic [31:0]           window_state_data;

  logic                  posterior_enable;
  logic                  posterior_write;
  logic [8:0]            posterior_address;
  logic [LANES-1:0]      posterior_lanes;
  logic [1:0]            posterior_source;
  logic                  posterior_pipeline_next;
  logic                  posterior_pin_value;
  logic [LANES-1:0]      posterior_hard;

  logic                  message_enable;
  logic                  message_write;
  logic [9:0]            message_address;

  logic                  forward_valid;
  logic [SHIFT_BITS-1:0] forward_shift_next;
  logic                  inverse_valid;
  logic [SHIFT_BITS-1:0] inverse_shift_next;
  logic                  lane_read_valid_next;
  logic                  lane_read_first_next;
  logic [3:0]            lane_read_edge_next;
  logic                  lane_fresh_next;
  logic                  lane_fixed_next;
  logic                  lane_write_valid_next;
  logic [3:0]            lane_write_edge_next;
  logic [LANES-1:0]      syndrome_word;
  logic                  check_start;
  logic                  check_valid;
  logic                  check_first;
  logic                  check_last;
  logic                  check_finish;
  logic                  check_verdict_valid;
  logic                  check_pass;

  logic                  window_state_enable;
  logic                  window_state_write;
  logic [8:0]            window_state_address;
  logic [31:0]           window_state_write_data;
  logic [31:0]           window_state_read_data;
  logic                  schedule_enable;
  logic                  schedule_write;
  logic [8:0]            schedule_address;
  logic [31:0]           schedule_write_data;
  logic [31:0]           schedule_read_data;

  window_control #(
    .LANES       (LANES),
    .GROUP_LANES (GROUP_LANES)
  ) control (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .test_enable             (scan_en),
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .test_mode               (test_mode),
    .hsel                    (hsel),
    .haddr                   (haddr),
    .htrans                  (htrans),
    .hwrite                  (hwrite),
    .hsize                   (hsize),
    .hwdata                  (hwdata),
    .hready                  (hready),
    .hrdata                  (hrdata),
    .hreadyout               (hreadyout),
    .hresp                   (hresp),
    .irq                     (irq),
    .block_start             (block_start),
    .block_length            (block_length),
    .magnitude               (magnitude),
    .offset                  (offset),
    .timeout                 (timeout),
    .retry_limit             (retry_limit),
    .session                 (session),
    .block_failed            (block_failed),
    .position_released       (position_released),
    .syndrome_received       (syndrome_received),
    .syndrome_write_valid    (syndrome_write_valid),
    .syndrome_write_address  (syndrome_write_address),
    .syndrome_write_data     (syndrome_write_data),
    .syndrome_write_ready    (syndrome_write_ready),
    .reveal_request          (reveal_request),
    .reveal_position         (reveal_position),
    .reveal_round            (reveal_round),
    .reveal_answer_valid     (reveal_answer_valid),
    .reveal_answer_data      (reveal_answer_data),
    .reveal_timeout          (reveal_timeout),
    .word_dropped            (word_dropped),
    .syndrome_abort          (syndrome_abort),
    .map_ready               (map_ready),
    .released_count          (released_count),
    .step_count              (step_count),
    .loaded_count            (loaded_count),
    .load_request            (load_request),
    .load_zero               (load_zero),
    .load_address            (load_address),
    .load_grant              (load_grant),
    .map_request             (map_request),
    .map_column              (map_column),
    .map_grant               (map_grant),
    .map_valid               (map_valid),
    .window_state_data       (window_state_data),
    .key_out_valid           (key_out_valid),
    .key_out_ready           (key_out_ready),
    .key_out_last            (key_out_last),
    .key_out_data            (key_out_data),
    .posterior_enable        (posterior_enable),
    .posterior_write         (posterior_write),
    .posterior_address       (posterior_address),
    .posterior_lanes         (posterior_lanes),
    .posterior_source        (posterior_source),
    .posterior_pipeline_next (posterior_pipeline_next),
    .posterior_pin_value     (posterior_pin_value),
    .posterior_hard          (posterior_hard),
    .message_enable          (message_enable),
    .message_write           (message_write),
    .message_address         (message_address),
    .forward_valid           (forward_valid),
    .forward_shift_next      (forward_shift_next),
    .inverse_valid           (inverse_valid),
    .inverse_shift_next      (inverse_shift_next),
    .lane_read_valid_next    (lane_read_valid_next),
    .lane_read_first_next    (lane_read_first_next),
    .lane_read_edge_next     (lane_read_edge_next),
    .lane_fresh_next         (lane_fresh_next),
    .lane_fixed_next         (lane_fixed_next),
    .lane_write_valid_next   (lane_write_valid_next),
    .lane_write_edge_next    (lane_write_edge_next),
    .syndrome_word           (syndrome_word),
    .check_start             (check_start),
    .check_valid             (check_valid),
    .check_first             (check_first),
    .check_last              (check_last),
    .check_finish            (check_finish),
    .check_verdict_valid     (check_verdict_valid),
    .check_pass              (check_pass),
    .window_state_enable     (window_state_enable),
    .window_state_write      (window_state_write),
    .window_state_address    (window_state_address),
    .window_state_write_data (window_state_write_data),
    .window_state_read_data  (window_state_read_data),
    .schedule_enable         (schedule_enable),
    .schedule_write          (schedule_write),
    .schedule_address        (schedule_address),
    .schedule_write_data     (schedule_write_data),
    .schedule_read_data      (schedule_read_data)
  );

  // Key input
  input_stage #(
    .LANES (LANES)
  ) key_loader (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .key_in_valid      (key_in_valid),
    .key_in_ready      (key_in_ready),
    .key_in_data       (key_in_data),
    .block_start       (block_start),
    .block_length      (block_length),
    .magnitude         (magnitude),
    .map_ready         (map_ready),
    .released_count    (released_count),
    .step_count        (step_count),
    .loaded_count      (loaded_count),
    .load_request      (load_request),
    .load_zero         (load_zero),
    .load_address      (load_address),
    .load_grant        (load_grant),
    .load_word         (load_word),
    .map_request       (map_request),
    .map_column        (map_column),
    .map_grant         (map_grant),
    .map_valid         (map_valid),
    .window_state_data (window_state_data)
  );

  // Link protocol
  reveal_unit link (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .rvl_out_valid          (rvl_out_valid),
    .rvl_out_ready          (rvl_out_ready),
    .rvl_out_data           (rvl_out_data),
    .syn_in_valid           (syn_in_valid),
    .syn_in_ready           (syn_in_ready),
    .syn_in_data            (syn_in_data),
    .block_start            (block_start),
    .block_length           (block_length),
    .session                (session),
    .timeout                (timeout),
    .retry_limit            (retry_limit),
    .block_failed           (block_failed),
    .position_released      (position_released),
    .syndrome_received      (syndrome_received),
    .syndrome_write_valid   (syndrome_write_valid),
    .syndrome_write_address (syndrome_write_address),
    .syndrome_write_data    (syndrome_write_data),
    .syndrome_write_ready   (syndrome_write_ready),
    .reveal_request         (reveal_request),
    .reveal_position        (reveal_position),
    .reveal_round           (reveal_round),
    .reveal_answer_valid    (reveal_answer_valid),
    .reveal_answer_data     (reveal_answer_data),
    .reveal_timeout         (reveal_timeout),
    .word_dropped           (word_dropped),
    .syndrome_abort         (syndrome_abort)
  );

  // Stage 1: posterior address and write registers
  logic [LANES-1:0]     posterior_lanes_q;
  logic [255:0]         posterior_data_q;
  logic [255:0]         posterior_mask;
  logic [255:0]         posterior_read_raw;
  logic [255:0]         posterior_read_q;
  logic [WORD_BITS-1:0] inverse_out;
  logic [WORD_BITS-1:0] pattern_word;
  logic [WORD_BITS-1:0] posterior_data_next;

  assign pattern_word = {LANES{posterior_pin_value ? 8'hc1 : 8'hbf}};

  // Write data, with the pipeline's share of posterior_source from the group copies
  for (genvar lane = 0; lane < LANES; lane++) begin : g_source
    assign posterior_data_next[lane*8 +: 8] = g_group[lane/GROUP_LANES].pipeline_select ? inverse_out[lane*8 +: 8]
                                            : (posterior_source == SOURCE_LOAD) ? load_word[lane*8 +: 8]
                                            : pattern_word[lane*8 +: 8];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      posterior_lanes_q <= '0;
    end else begin
      posterior_lanes_q <= posterior_lanes;
    end
  end

  always_ff @(posedge clk) begin
    posterior_data_q <= 256'(posterior_data_next);
  end

  // Enable, write and address are registered once for each posterior macro. The four macros
  // stand about a millimetre apart, and one shared register failed the slow corner's slew and
  // capacitance limits at their pins. The copies are equal logic; keep stops synthesis from
  // merging them back into one flop.
  for (genvar macro = 0; macro < 4; macro++) begin : g_posterior_port
    logic       enable;
    logic       write;
    logic [8:0] address;

    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        address <= 9'd0;
      end else begin
        enable <= posterior_enable;
        write <= posterior_write;
        address <= posterior_address;
      end
    end
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_mask
    if (lane < LANES) begin : g_used
      assign posterior_mask[lane*8 +: 8] = {8{posterior_lanes_q[lane]}};
    end else begin : g_unused
      assign posterior_mask[lane*8 +: 8] = 8'd0;
    end
  end

  // Stage 2: posterior memories
  sram_512x64 u_posterior_0 (
    .clk        (clk),
    .enable     (g_posterior_port[0].enable),
    .write      (g_posterior_port[0].write),
    .address    (g_posterior_port[0].address),
    .write_data (posterior_data_q[63:0]),
    .write_mask (posterior_mask[63:0]),
    .read_data  (posterior_read_raw[63:0])
  );

  sram_512x64 u_posterior_1 (
    .clk        (clk),
    .enable     (g_posterior_port[1].enable),
    .write      (g_posterior_port[1].write),
    .address    (g_posterior_port[1].address),
    .write_data (posterior_data_q[127:64]),
    .write_mask (posterior_mask[127:64]),
    .read_data  (posterior_read_raw[127:64])
  );

  sram_512x64 u_posterior_2 (
    .clk        (clk),
    .enable     (g_posterior_port[2].enable),
    .write      (g_posterior_port[2].write),
    .address    (g_posterior_port[2].address),
    .write_data (posterior_data_q[191:128]),
    .write_mask (posterior_mask[191:128]),
    .read_data  (posterior_read_raw[191:128])
  );

  sram_512x64 u_posterior_3 (
    .clk        (clk),
    .enable     (g_posterior_port[3].enable),
    .write      (g_posterior_port[3].write),
    .address    (g_posterior_port[3].address),
    .write_data (posterior_data_q[255:192]),
    .write_mask (posterior_mask[255:192]),
    .read_data  (posterior_read_raw[255:192])
  );

  // Stage 3: posterior read data
  always_ff @(posedge clk) begin
    posterior_read_q <= posterior_read_raw;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hard
    assign posterior_hard[lane] = posterior_read_q[lane*8+6];
  end

  // Stages 4 and 5: forward shifter
  logic [WORD_BITS-1:0] forward_out;
  logic [LANES-1:0]     forward_hard;

  barrel_shifter #(
    .LANES       (LANES),
    .WIDTH       (8),
    .INVERSE     (1'b0),
    .GROUP_LANES (GROUP_LANES)
  ) forward_shifter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (forward_valid),
    .shift_next (forward_shift_next),
    .in_data    (posterior_read_q[WORD_BITS-1:0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_data   (forward_out)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_forward_hard
    assign forward_hard[lane] = forward_out[lane*8+6];
  end

  // Message memories: bank 0 holds words 0 to 511 and bank 1 words 512 to 1023; lo and hi are
  // the two 64-bit halves of a word.
  logic         message_bank_q;
  logic [127:0] message_read_0;
  logic [127:0] message_read_1;
  logic [127:0] message_read_q;
  logic [LANES*4-1:0] c2v_new;
  logic [127:0] message_data_next;

  assign message_data_next = 128'(c2v_new);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      message_bank_q <= 1'b0;
    end else begin
      message_bank_q <= message_address[9];
    end
  end

  // Enable, write, address and write data are registered once for each message macro, in the
  // order lo_0, hi_0, lo_1, hi_1. The banks face each other across a channel, and one shared
  // write data register failed the slow corner's slew and capacitance limits at both banks'
  // pins. The copies are equal logic; keep stops synthesis from merging them back into one flop.
  for (genvar macro = 0; macro < 4; macro++) begin : g_message_port
    localparam logic BANK = 1'(macro / 2);
    localparam int   HALF = macro % 2;
    logic        enable;
    logic        write;
    logic [8:0]  address;
    logic [63:0] write_data;

    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        address <= 9'd0;
      end else begin
        enable <= message_enable && (message_address[9] == BANK);
        write <= message_write;
        address <= message_address[8:0];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      write_data <= message_data_next[HALF*64 +: 64];
    end
  end

  sram_512x64 u_message_lo_0 (
    .clk        (clk),
    .enable     (g_message_port[0].enable),
    .write      (g_message_port[0].write),
    .address    (g_message_port[0].address),
    .write_data (g_message_port[0].write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (message_read_0[63:0])
  );

  sram_512x64 u_message_hi_0 (
    .clk        (clk),
    .enable     (g_message_port[1].enable),
    .write      (g_message_port[1].write),
    .address    (g_message_port[1].address),
    .write_data (g_message_port[1].write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (message_read_0[127:64])
  );

  sram_512x64 u_message_lo_1 (
    .clk        (clk),
    .enable     (g_message_port[2].enable),
    .write      (g_message_port[2].write),
    .address    (g_message_port[2].address),
    .write_data (g_message_port[2].write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (message_read_1[63:0])
  );

  sram_512x64 u_message_hi_1 (
    .clk        (clk),
    .enable     (g_message_port[3].enable),
    .write      (g_message_port[3].write),
    .address    (g_message_port[3].address),
    .write_data (g_message_port[3].write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (message_read_1[127:64])
  );

  // Group copies
  // The lane controls, the bank select of the message read data and the
  // pipeline's share of the posterior data select are registered once for
  // every group of four lanes, so that the placer can set each copy beside its
  // lanes and no flop drives the whole row. The copies are equal logic, and
  // keep stops synthesis from merging them back into one flop.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic       read_valid;
    logic       read_first;
    logic [3:0] read_edge;
    logic       fresh;
    logic       fixed;
    logic       write_valid;
    logic [3:0] write_edge;
    logic       bank_read;
    logic       pipeline_select;

    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_valid <= 1'b0;
        read_first <= 1'b0;
        read_edge <= 4'd0;
        fresh <= 1'b0;
        fixed <= 1'b0;
        write_valid <= 1'b0;
        write_edge <= 4'd0;
        bank_read <= 1'b0;
        pipeline_select <= 1'b0;
      end else begin
        read_valid <= lane_read_valid_next;
        read_first <= lane_read_first_next;
        read_edge <= lane_read_edge_next;
        fresh <= lane_fresh_next;
        fixed <= lane_fixed_next;
        write_valid <= lane_write_valid_next;
        write_edge <= lane_write_edge_next;
        bank_read <= message_bank_q;
        pipeline_select <= posterior_pipeline_next;
      end
    end
  end

  // Bank mux in front of the message read data register
  logic [127:0] message_read_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    assign message_read_next[lane*4 +: 4] = g_group[lane/GROUP_LANES].bank_read ? message_read_1[lane*4 +: 4]
                                                                               : message_read_0[lane*4 +: 4];
  end

  always_ff @(posedge clk) begin
    message_read_q <= message_read_next;
  end

  // Stages 6 and 7: check node lanes
  logic [WORD_BITS-1:0] posterior_new;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cn_lane lane_unit (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .test_enable   (scan_en),
      .read_valid    (g_group[lane/GROUP_LANES].read_valid),
      .read_first    (g_group[lane/GROUP_LANES].read_first),
      .read_edge     (g_group[lane/GROUP_LANES].read_edge),
      .posterior     (forward_out[lane*8 +: 8]),
      .c2v_old       (message_read_q[lane*4 +: 4]),
      .fresh         (g_group[lane/GROUP_LANES].fresh),
      .fixed         (g_group[lane/GROUP_LANES].fixed),
      .write_valid   (g_group[lane/GROUP_LANES].write_valid),
      .write_edge    (g_group[lane/GROUP_LANES].write_edge),
      .syndrome_bit  (syndrome_word[lane]),
      .offset        (offset[lane/GROUP_LANES]),
      .posterior_new (posterior_new[lane*8 +: 8]),
      .c2v_new       (c2v_new[lane*4 +: 4])
    );
  end

  // Stages 8 and 9: inverse shifter
  barrel_shifter #(
    .LANES       (LANES),
    .WIDTH       (8),
    .INVERSE     (1'b1),
    .GROUP_LANES (GROUP_LANES)
  ) inverse_shifter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (inverse_valid),
    .shift_next (inverse_shift_next),
    .in_data    (posterior_new),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_data   (inverse_out)
  );

  // Syndrome check
  syndrome_check #(
    .LANES (LANES)
  ) parity_checker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (check_start),
    .in_valid       (check_valid),
    .in_first       (check_first),
    .in_last        (check_last),
    .hard_decisions (forward_hard),
    .syndrome       (syndrome_word),
    .finish         (check_finish),
    .verdict_valid  (check_verdict_valid),
    .pass           (check_pass)
  );

  // Schedule and window state memories
  sram_512x32 u_schedule (
    .clk        (clk),
    .enable     (schedule_enable),
    .write      (schedule_write),
    .address    (schedule_address),
    .write_data (schedule_write_data),
    .read_data  (schedule_read_data)
  );

  sram_512x32 u_window_state (
    .clk        (clk),
    .enable     (window_state_enable),
    .write      (window_state_write),
    .address    (window_state_address),
    .write_data (window_state_write_data),
    .read_data  (window_state_read_data)
  );

endmodule
