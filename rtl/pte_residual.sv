module pte_residual
  import pte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               point_ok,
  input  logic [13:0]        sample,
  input  logic [9:0]         iref,
  input  logic [5:0]         pw,
  input  logic [15:0]        huber,
  output logic               out_valid,
  output logic               out_ok,
  output logic signed [15:0] res,
  output logic [13:0]        sw,
  output logic signed [21:0] pr
);

  // the results must meet the jacobian 16 cycles after the geometry, so the
  // input waits here and the arithmetic ends just in time
  localparam int LATENCY = 12;
  localparam int DIVIDE = 4;
  localparam int COMPUTE = LATENCY - DIVIDE - 2;

  // the held input lasts one interval, and the next point's arithmetic must
  // not start before these results are taken
  if (COMPUTE > POINT_INTERVAL || COMPUTE + POINT_INTERVAL < LATENCY - 1) begin : g_interval_check
    $error("pte_residual: the arithmetic does not fit POINT_INTERVAL %0d", POINT_INTERVAL);
  end

  logic [LATENCY-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = stage[LATENCY-1];

  // input hold
  logic        input_clk;
  logic [13:0] sample_hold;
  logic [9:0]  iref_hold;
  logic [5:0]  pw_hold;
  logic        ok_hold;

  pte_clock_gate u_input_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample_hold <= sample;
    iref_hold <= iref;
    pw_hold <= pw;
    ok_hold <= point_ok;
  end

  // residual, magnitude and huber influence
  logic signed [15:0] diff;
  logic [13:0]        diff_mag;
  logic               diff_inlier;
  logic signed [15:0] diff_psi;

  assign diff = signed'({2'b00, sample_hold}) - signed'({2'b00, iref_hold, 4'd0});
  assign diff_mag = diff[15] ? 14'(-diff) : diff[13:0];
  assign diff_inlier = {2'b00, diff_mag} <= huber;
  assign diff_psi = diff_inlier ? diff : (diff[15] ? -signed'(huber) : signed'(huber));

  logic               compute_clk;
  logic signed [15:0] res_mid;
  logic [13:0]        mag;
  logic               inlier;
  logic signed [15:0] psi;
  logic [5:0]         pw_mid;
  logic               ok_mid;

  pte_clock_gate u_compute_gate (
    .clk(clk),
    .enable(stage[COMPUTE-1]),
    .test_enable(scan_en),
    .gclk(compute_clk)
  );

  always_ff @(posedge compute_clk) begin
    res_mid <= diff;
    mag <= diff_mag;
    inlier <= diff_inlier;
    psi <= diff_psi;
    pw_mid <= pw_hold;
    ok_mid <= ok_hold;
  end

  // huber weight, floor(256 * huber / mag) two bits a cycle
  // an outlier of the huber function has huber < mag, so the quotient is below 256
  logic        divide_clk;
  logic        divide_step;
  logic [13:0] remainder;
  logic [7:0]  quotient;
  logic [14:0] trial_high;
  logic [13:0] remainder_high;
  logic        bit_high;
  logic [14:0] trial_low;
  logic [13:0] remainder_low;
  logic        bit_low;

  assign divide_step = |stage[COMPUTE+DIVIDE-1:COMPUTE];

  assign trial_high = {remainder, 1'b0};
  assign bit_high = trial_high >= {1'b0, mag};
  assign remainder_high = bit_high ? 14'(trial_high - {1'b0, mag}) : trial_high[13:0];
  assign trial_low = {remainder_high, 1'b0};
  assign bit_low = trial_low >= {1'b0, mag};
  assign remainder_low = bit_low ? 14'(trial_low - {1'b0, mag}) : trial_low[13:0];

  pte_clock_gate u_divide_gate (
    .clk(clk),
    .enable(stage[COMPUTE-1] || divide_step),
    .test_enable(scan_en),
    .gclk(divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (divide_step) begin
      remainder <= remainder_low;
      quotient <= {quotient[5:0], bit_high, bit_low};
    end else begin
      remainder <= huber[13:0];
      quotient <= '0;
    end
  end

  // weighted influence and weight
  logic        result_clk;
  logic [8:0]  wh;

  assign wh = inlier ? 9'd256 : {1'b0, quotient};

  pte_clock_gate u_result_gate (
    .clk(clk),
    .enable(stage[LATENCY-2]),
    .test_enable(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    sw <= pw_mid * wh;
    pr <= signed'({1'b0, pw_mid}) * psi;
    res <= res_mid;
    out_ok <= ok_mid;
  end

endmodule
