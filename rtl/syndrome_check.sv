// Checks every row of the row groups read in a check pass against the syndrome.
// Each lane accumulates the parity of its hard decisions over the group's edges
// and XORs its syndrome bit at the last edge. The lanes are ORed in groups of
// eight into a register, and the final OR clears a sticky pass flag. pass and
// verdict_valid are valid two cycles after finish and hold until start.
module syndrome_check #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [LANES-1:0] hard_decisions,
  input  logic [LANES-1:0] syndrome,
  input  logic             finish,
  output logic             verdict_valid,
  output logic             pass
);

  localparam int GROUPS = (LANES + 7) / 8;

  // Row parity
  logic [LANES-1:0] parity;
  logic [LANES-1:0] parity_next;
  logic [LANES-1:0] residual;

  assign parity_next = (in_first ? '0 : parity) ^ hard_decisions;
  assign residual = parity_next ^ syndrome;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= '0;
    end else if (in_valid) begin
      parity <= parity_next;
    end
  end

  // First OR level, registered
  logic [GROUPS-1:0] group_error;
  logic              group_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= in_valid && in_last;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = 8 * group;
    localparam int HIGH = (8 * group + 7 < LANES) ? 8 * group + 7 : LANES - 1;
    always_ff @(posedge clk) begin
      group_error[group] <= |residual[HIGH:LOW];
    end
  end

  // Verdict
  // finish is delayed one cycle, so it may come with the last edge itself
  logic finish_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_delayed <= 1'b0;
      verdict_valid <= 1'b0;
      pass <= 1'b0;
    end else begin
      finish_delayed <= finish;
      if (start) begin
        verdict_valid <= 1'b0;
        pass <= 1'b1;
      end else begin
        if (finish_delayed) begin
          verdict_valid <= 1'b1;
        end
        if (group_valid && (group_error != '0)) begin
          pass <= 1'b0;
        end
      end
    end
  end

endmodule
