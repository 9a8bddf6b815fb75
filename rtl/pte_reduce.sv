module pte_reduce
  import pte_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,

  input  logic                              dr_valid,
  input  logic [LANES-1:0][SUM_WIDTH-1:0]   dr_data,

  output logic                              sum_valid,
  output logic signed [RESULT_WIDTH-1:0]    sum
);

  logic lane_valid;
  logic level1_valid;
  logic level2_valid;
  logic level1_clk;
  logic level2_clk;
  logic level3_clk;

  logic signed [SUM_WIDTH:0]   level1 [4];
  logic signed [SUM_WIDTH+1:0] level2 [2];

  // word valid at the lane outputs, a cycle after dr_valid
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_valid <= 1'b0;
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      lane_valid <= dr_valid;
      level1_valid <= lane_valid;
      level2_valid <= level1_valid;
      sum_valid <= level2_valid;
    end
  end

  // level 1, lane i with the facing lane i + 4
  pte_clock_gate u_level1_gate (
    .clk(clk),
    .enable(lane_valid),
    .test_enable(scan_en),
    .gclk(level1_clk)
  );

  always_ff @(posedge level1_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      level1[pair] <= signed'(dr_data[pair]) + signed'(dr_data[pair + 4]);
    end
  end

  // level 2, west and east halves
  pte_clock_gate u_level2_gate (
    .clk(clk),
    .enable(level1_valid),
    .test_enable(scan_en),
    .gclk(level2_clk)
  );

  always_ff @(posedge level2_clk) begin
    level2[0] <= level1[0] + level1[1];
    level2[1] <= level1[2] + level1[3];
  end

  // level 3 at the centre
  pte_clock_gate u_level3_gate (
    .clk(clk),
    .enable(level2_valid),
    .test_enable(scan_en),
    .gclk(level3_clk)
  );

  always_ff @(posedge level3_clk) begin
    sum <= level2[0] + level2[1];
  end

endmodule
