// Check node lane: one row of the row group in the edge pipeline. The read pass
// forms the variable-to-check message of each edge, keeps it with the pin flag
// in a 16-entry buffer and tracks the two smallest magnitudes, the edge of the
// smallest and the sign parity. The write pass reads the buffer back edge by
// edge and registers the new check-to-variable message and the new posterior.
module cn_lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic       read_valid,
  input  logic       read_first,
  input  logic [3:0] read_edge,
  input  logic [7:0] posterior,
  input  logic [3:0] c2v_old,
  input  logic       fresh,
  input  logic       fixed,

  input  logic       write_valid,
  input  logic [3:0] write_edge,
  input  logic       syndrome_bit,
  input  logic [2:0] offset,
  output logic [7:0] posterior_new,
  output logic [3:0] c2v_new
);

  // Read pass: variable-to-check message
  logic              read_pin;
  logic              read_fixed;
  logic signed [7:0] read_posterior;
  logic        [2:0] old_magnitude;
  logic signed [7:0] old_message;
  logic signed [7:0] difference;
  logic        [6:0] negated;
  logic        [6:0] distance;
  logic signed [6:0] v2c;
  logic        [5:0] v2c_magnitude;
  logic              v2c_sign;

  assign read_pin = posterior[7];
  assign read_fixed = fixed || read_pin;
  assign read_posterior = {posterior[6], posterior[6:0]};
  assign old_magnitude = fresh ? 3'd0 : c2v_old[2:0];
  assign old_message = c2v_old[3] ? -$signed({5'd0, old_magnitude}) : $signed({5'd0, old_magnitude});
  assign difference = read_posterior - old_message;

  always_comb begin
    if (read_fixed) begin
      v2c = posterior[6] ? -7'sd63 : 7'sd63;
    end else if (difference > 8'sd63) begin
      v2c = 7'sd63;
    end else if (difference < -8'sd63) begin
      v2c = -7'sd63;
    end else begin
      v2c = difference[6:0];
    end
  end

  // Tracker input
  // We take the magnitude from a second subtractor running in parallel instead
  // of negating v2c, which keeps the tracker compare early in the cycle.
  assign negated = 7'(old_message - read_posterior);
  assign distance = difference[7] ? negated : difference[6:0];
  assign v2c_sign = read_fixed ? posterior[6] : difference[7];
  assign v2c_magnitude = (read_fixed || distance[6]) ? 6'd63 : distance[5:0];

  // Tracker
  logic [5:0] min1;
  logic [5:0] min2;
  logic [3:0] min1_edge;
  logic       parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min1 <= 6'd63;
      min2 <= 6'd63;
      min1_edge <= 4'd0;
      parity <= 1'b0;
    end else if (read_valid) begin
      if (read_first) begin
        min1 <= v2c_magnitude;
        min2 <= 6'd63;
        min1_edge <= read_edge;
        parity <= v2c_sign;
      end else begin
        if (v2c_magnitude < min1) begin
          min2 <= min1;
          min1 <= v2c_magnitude;
          min1_edge <= read_edge;
        end else if (v2c_magnitude < min2) begin
          min2 <= v2c_magnitude;
        end
        parity <= parity ^ v2c_sign;
      end
    end
  end

  // Message buffer
  // Each entry has its own clock gate, which acts as its write enable, so the
  // entries need no hold muxes and only one entry is clocked in a read cycle.
  logic [7:0]   entry_value;
  logic [127:0] entries;

  assign entry_value = {read_pin, v2c};

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic       entry_clk;
    logic [7:0] stored;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (read_valid && (read_edge == 4'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_value;
    end

    assign entries[entry*8 +: 8] = stored;
  end

  // Write-pass read
  logic [7:0] entry_read;

  always_comb begin
    entry_read = 8'd0;
    for (int index = 0; index < 16; index++) begin
      entry_read = entry_read | (entries[index*8 +: 8] & {8{write_edge == 4'(index)}});
    end
  end

  // Write pass: new check-to-variable message
  logic              entry_pin;
  logic signed [6:0] entry_v2c;
  logic        [5:0] other;
  logic signed [6:0] reduced;
  logic        [2:0] magnitude;
  logic              sign;

  assign entry_pin = entry_read[7];
  assign entry_v2c = entry_read[6:0];
  assign other = (write_edge == min1_edge) ? min2 : min1;
  assign reduced = $signed({1'b0, other}) - $signed({4'd0, offset});

  always_comb begin
    if (reduced < 7'sd0) begin
      magnitude = 3'd0;
    end else if (reduced > 7'sd7) begin
      magnitude = 3'd7;
    end else begin
      magnitude = reduced[2:0];
    end
  end

  assign sign = (magnitude != 3'd0) && (parity ^ entry_v2c[6] ^ syndrome_bit);

  // New posterior
  logic signed [7:0] new_message;
  logic signed [7:0] sum;
  logic signed [6:0] saturated;

  assign new_message = sign ? -$signed({5'd0, magnitude}) : $signed({5'd0, magnitude});
  assign sum = $signed({entry_v2c[6], entry_v2c}) + new_message;

  always_comb begin
    if (sum > 8'sd63) begin
      saturated = 7'sd63;
    end else if (sum < -8'sd64) begin
      saturated = -7'sd64;
    end else begin
      saturated = sum[6:0];
    end
  end

  // Result registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posterior_new <= 8'd0;
      c2v_new <= 4'd0;
    end else if (write_valid) begin
      posterior_new <= entry_pin ? {1'b1, entry_v2c} : {1'b0, saturated};
      c2v_new <= {sign, magnitude};
    end
  end

endmodule
