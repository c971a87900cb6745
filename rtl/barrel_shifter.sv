// Rotates the lanes of a word by a shift amount, modulo LANES, in two pipeline
// stages. Shift bit k moves every lane by 2**k mod LANES, so any LANES works.
// The low shift bits act in front of the middle register and the high bits
// after it. The amount comes in one cycle ahead of its word and is registered
// here, once for each group of GROUP_LANES output lanes.
module barrel_shifter #(
  parameter int LANES = 32,
  parameter int WIDTH = 8,
  parameter bit INVERSE = 1'b0,
  parameter int GROUP_LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [$clog2(LANES)-1:0] shift_next,
  input  logic [LANES*WIDTH-1:0]   in_data,
  output logic                     out_valid,
  output logic [LANES*WIDTH-1:0]   out_data
);

  localparam int SHIFT_BITS = $clog2(LANES);
  localparam int EARLY_BITS = (SHIFT_BITS + 1) / 2;
  localparam int LATE_BITS = SHIFT_BITS - EARLY_BITS;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  logic [LANES*WIDTH-1:0] early [EARLY_BITS+1];
  logic [LANES*WIDTH-1:0] late [LATE_BITS+1];
  logic [LANES*WIDTH-1:0] middle_data;
  logic                   middle_valid;

  // Shift copies
  // Each shift bit selects one mux in every bit of the word, so every group of
  // lanes gets its own copy of the amount at both stages. The copies are equal
  // logic, and keep stops synthesis from merging them back into one flop.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [SHIFT_BITS-1:0] shift;
    logic [LATE_BITS-1:0]  middle_shift;

    (* keep *)
    always_ff @(posedge clk) begin
      shift <= shift_next;
      middle_shift <= shift[SHIFT_BITS-1:EARLY_BITS];
    end
  end

  // First steps
  assign early[0] = in_data;

  for (genvar step = 0; step < EARLY_BITS; step++) begin : g_early
    localparam int DISTANCE = (1 << step) % LANES;
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int SOURCE = INVERSE ? (lane + LANES - DISTANCE) % LANES : (lane + DISTANCE) % LANES;
      assign early[step+1][lane*WIDTH +: WIDTH] = g_group[lane/GROUP_LANES].shift[step] ? early[step][SOURCE*WIDTH +: WIDTH] : early[step][lane*WIDTH +: WIDTH];
    end
  end

  // Middle register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
      out_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_data <= early[EARLY_BITS];
  end

  // Last steps
  assign late[0] = middle_data;

  for (genvar step = 0; step < LATE_BITS; step++) begin : g_late
    localparam int DISTANCE = (1 << (step + EARLY_BITS)) % LANES;
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int SOURCE = INVERSE ? (lane + LANES - DISTANCE) % LANES : (lane + DISTANCE) % LANES;
      assign late[step+1][lane*WIDTH +: WIDTH] = g_group[lane/GROUP_LANES].middle_shift[step] ? late[step][SOURCE*WIDTH +: WIDTH] : late[step][lane*WIDTH +: WIDTH];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    out_data <= late[LATE_BITS];
  end

endmodule
