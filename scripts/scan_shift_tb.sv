`timescale 1ns / 1ps

// Scan shift through all 16 chains of the layout netlist at once
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 40.0;
  localparam int WALK = 32;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire key_in_ready, syn_in_ready, rvl_out_valid, key_out_valid, key_out_last;
  wire hreadyout, hresp, irq;
  wire [31:0] rvl_out_data, key_out_data, hrdata;

  jaufen_ldpc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .key_in_valid  (1'b0),
    .key_in_ready  (key_in_ready),
    .key_in_data   (32'd0),
    .syn_in_valid  (1'b0),
    .syn_in_ready  (syn_in_ready),
    .syn_in_data   (32'd0),
    .rvl_out_valid (rvl_out_valid),
    .rvl_out_ready (1'b0),
    .rvl_out_data  (rvl_out_data),
    .key_out_valid (key_out_valid),
    .key_out_ready (1'b0),
    .key_out_last  (key_out_last),
    .key_out_data  (key_out_data),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;

  // Pattern of each chain: a walking 1 at a place of its own, alternating bits over more
  // than the longest chain, then a pseudo-random tail
  localparam int MAX_CYCLES = 8192;
  logic stream [CHAINS][MAX_CYCLES];
  int total_cycles;

  task automatic fill_streams();
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ chain;
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        if (cycle < WALK)
          stream[chain][cycle] = cycle == 4 + chain;
        else if (cycle < WALK + longest + 8)
          stream[chain][cycle] = (cycle + chain) % 2;
        else begin
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
          stream[chain][cycle] = state[0];
        end
      end
    end
  endtask

  int checked [CHAINS];
  int errors [CHAINS];
  int first_one [CHAINS];
  int total_errors = 0;

  initial begin
    string path;
    int file, index, bits, flips, count;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = 0;
    count = 0;
    while ($fscanf(file, "%d %d %d", index, bits, flips) == 3) begin
      length[index] = bits;
      inverted[index] = flips;
      if (bits > longest)
        longest = bits;
      count++;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("FAIL %s gives no length for chain %0d", path, chain);
        $finish;
      end
    end
    if (count != CHAINS) begin
      $display("FAIL %s lists %0d chains, expected %0d", path, count, CHAINS);
      $finish;
    end

    total_cycles = 3 * longest + WALK + 64;
    if (total_cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    fill_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
      first_one[chain] = -1;
    end
  end

  // Scan data changes and is strobed on the falling edge. The strobe before rising edge k
  // holds the bit that went in before edge k - length.
  initial begin
    #1;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = stream[chain][cycle - length[chain]] ^ inverted[chain][0];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          if (scan_out[chain] === ~inverted[chain][0] && first_one[chain] < 0)
            first_one[chain] = cycle;
          checked[chain]++;
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %4d flops  %5d bits checked  %3d errors  walking 1 out after %0d cycles",
               chain, length[chain], checked[chain], errors[chain], first_one[chain] - 4 - chain);
      total_errors += errors[chain];
    end
    if (total_errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL %0d errors", total_errors);
    $finish;
  end

endmodule
