module pte_jacobian (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     geo_valid,
  input  logic signed [15:0]       xn,
  input  logic signed [15:0]       yn,
  input  logic [15:0]              iz,
  input  logic                     grad_valid,
  input  logic signed [15:0]       gxs,
  input  logic signed [15:0]       gys,
  input  logic [15:0]              fx,
  input  logic [15:0]              fy,
  input  logic [3:0]               j_shift,
  output logic                     out_valid,
  output logic [15:0]              jac
);

  // the gradients arrive four cycles after the geometry, and the geometry is
  // registered two cycles after its squares so that it still holds when the
  // depth product starts
  localparam int GEOMETRY_LOAD = 6;

  logic [GEOMETRY_LOAD-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[GEOMETRY_LOAD-2:0], geo_valid};
    end
  end

  // squares and cross term
  logic [2:0][15:0] square_a;
  logic [2:0][15:0] square_b;
  logic [2:0][31:0] square_p;
  logic             square_valid;

  assign square_a = {xn, yn, xn};
  assign square_b = {yn, yn, xn};

  pte_mult_shared #(
    .N(3),
    .AW(16),
    .BW(16),
    .SIGNED_A(1'b1),
    .SIGNED_B(1'b1),
    .STAGES(1)
  ) u_square_mult (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(geo_valid),
    .a(square_a),
    .b(square_b),
    .out_valid(square_valid),
    .p(square_p)
  );

  logic signed [31:0] xx_full;
  logic signed [31:0] yy_full;
  logic signed [31:0] xy_full;

  assign xx_full = signed'(square_p[0]) + 32'sd2048;
  assign yy_full = signed'(square_p[1]) + 32'sd2048;
  assign xy_full = signed'(square_p[2]) + 32'sd2048;

  // geometry hold
  logic               geometry_clk;
  logic signed [15:0] xn_hold;
  logic signed [15:0] yn_hold;
  logic [15:0]        iz_hold;
  logic signed [19:0] xy;
  logic [18:0]        xx_plus;
  logic [18:0]        yy_plus;

  pte_clock_gate u_geometry_gate (
    .clk(clk),
    .enable(stage[GEOMETRY_LOAD-1]),
    .test_enable(scan_en),
    .gclk(geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    xn_hold <= xn;
    yn_hold <= yn;
    iz_hold <= iz;
    xy <= xy_full[31:12];
    xx_plus <= 19'(xx_full[31:12]) + 19'd4096;
    yy_plus <= 19'(yy_full[31:12]) + 19'd4096;
  end

  // ga and gb
  logic [1:0][15:0] gain_a;
  logic [1:0][15:0] gain_b;
  logic [1:0][31:0] gain_p;
  logic             gain_valid;

  assign gain_a = {fy, fx};
  assign gain_b = {gys, gxs};

  pte_mult_shared #(
    .N(2),
    .AW(16),
    .BW(16),
    .SIGNED_A(1'b0),
    .SIGNED_B(1'b1),
    .STAGES(1)
  ) u_gain_mult (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(grad_valid),
    .a(gain_a),
    .b(gain_b),
    .out_valid(gain_valid),
    .p(gain_p)
  );

  logic signed [31:0] ga_full;
  logic signed [31:0] gb_full;
  logic signed [24:0] ga;
  logic signed [24:0] gb;

  assign ga_full = signed'(gain_p[0]) + 32'sd32;
  assign gb_full = signed'(gain_p[1]) + 32'sd32;
  assign ga = ga_full[30:6];
  assign gb = gb_full[30:6];

  // gradient times geometry
  logic signed [19:0] iz_wide;
  logic signed [19:0] xn_wide;
  logic signed [19:0] yn_wide;
  logic signed [19:0] xx_wide;
  logic signed [19:0] yy_wide;

  assign iz_wide = signed'({4'd0, iz_hold});
  assign xn_wide = 20'(xn_hold);
  assign yn_wide = 20'(yn_hold);
  assign xx_wide = signed'({1'b0, xx_plus});
  assign yy_wide = signed'({1'b0, yy_plus});

  // two products a cycle for five cycles, ga on one multiplier and gb on the other
  logic [6:0]       cross_track;
  logic [4:0]       cross_phase;
  logic [4:0]       cross_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_track <= '0;
    end else begin
      cross_track <= {cross_track[5:0], gain_valid};
    end
  end

  assign cross_phase = {cross_track[3:0], gain_valid};
  assign cross_done = cross_track[6:2];

  logic [1:0][4:0][19:0] cross_table;
  logic [1:0][0:0][24:0] cross_a;
  logic [1:0][0:0][19:0] cross_b;
  logic [1:0][0:0][44:0] cross_p;
  logic [1:0]            cross_valid;

  assign cross_table[0] = {yn_wide, xx_wide, xy, xn_wide, iz_wide};
  assign cross_table[1] = {xn_wide, xy, yy_wide, yn_wide, iz_wide};
  assign cross_a[0][0] = ga;
  assign cross_a[1][0] = gb;

  always_comb begin
    cross_b = '0;
    for (int k = 0; k < 5; k++) begin
      for (int m = 0; m < 2; m++) begin
        cross_b[m][0] |= {20{cross_phase[k]}} & cross_table[m][k];
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_cross
    pte_mult_shared #(
      .N(1),
      .AW(25),
      .BW(20),
      .SIGNED_A(1'b1),
      .SIGNED_B(1'b1),
      .STAGES(2)
    ) u_cross_mult (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(|cross_phase),
      .a(cross_a[m]),
      .b(cross_b[m]),
      .out_valid(cross_valid[m]),
      .p(cross_p[m])
    );
  end

  // rnd(p, 12) of each product, then their sum or difference
  logic signed [32:0] ga_term;
  logic signed [32:0] gb_term;
  logic signed [44:0] ga_round;
  logic signed [44:0] gb_round;
  logic signed [32:0] term_sum;

  assign ga_round = signed'(cross_p[0][0]) + 45'sd2048;
  assign gb_round = signed'(cross_p[1][0]) + 45'sd2048;
  assign ga_term = ga_round[44:12];
  assign gb_term = gb_round[44:12];
  assign term_sum = ga_term + gb_term;

  // depth product of the j2 term
  logic [0:0][28:0] tilt_a;
  logic [0:0][15:0] tilt_b;
  logic [0:0][44:0] tilt_p;
  logic             tilt_valid;

  assign tilt_a[0] = 29'(term_sum);
  assign tilt_b[0] = iz_hold;

  pte_mult_shared #(
    .N(1),
    .AW(29),
    .BW(16),
    .SIGNED_A(1'b1),
    .SIGNED_B(1'b0),
    .STAGES(2)
  ) u_tilt_mult (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(cross_done[1]),
    .a(tilt_a),
    .b(tilt_b),
    .out_valid(tilt_valid),
    .p(tilt_p)
  );

  // unshifted terms, each taken in its own cycle
  logic [4:0]         raw_load;
  logic [4:0]         raw_clk;
  logic signed [28:0] j0;
  logic signed [28:0] j1;
  logic signed [32:0] j2;
  logic signed [32:0] j3;
  logic signed [32:0] j4;
  logic signed [28:0] j5;
  logic signed [44:0] tilt_round;

  assign raw_load = {tilt_valid, cross_done[4:2], cross_done[0]};
  assign tilt_round = signed'(tilt_p[0]) + 45'sd2048;

  for (genvar k = 0; k < 5; k++) begin : g_raw_gate
    pte_clock_gate u_gate (
      .clk(clk),
      .enable(raw_load[k]),
      .test_enable(scan_en),
      .gclk(raw_clk[k])
    );
  end

  always_ff @(posedge raw_clk[0]) begin
    j0 <= 29'(ga_term);
    j1 <= 29'(gb_term);
  end

  always_ff @(posedge raw_clk[1]) begin
    j3 <= -term_sum;
  end

  always_ff @(posedge raw_clk[2]) begin
    j4 <= term_sum;
  end

  always_ff @(posedge raw_clk[3]) begin
    j5 <= 29'(gb_term - ga_term);
  end

  always_ff @(posedge raw_clk[4]) begin
    j2 <= -tilt_round[44:12];
  end

  // rnd(j, j_shift), saturated to 16 bits, one term a cycle from j0 to j5
  logic [5:0]         stream;
  logic [5:0][32:0]   raw;
  logic [32:0]        raw_pick;
  logic [33:0]        half;
  logic signed [33:0] biased;
  logic signed [33:0] shifted;
  logic               high;
  logic               low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream <= '0;
      out_valid <= 1'b0;
    end else begin
      stream <= {stream[4:0], tilt_valid};
      out_valid <= stream[0];
    end
  end

  assign raw[0] = 33'(j0);
  assign raw[1] = 33'(j1);
  assign raw[2] = j2;
  assign raw[3] = j3;
  assign raw[4] = j4;
  assign raw[5] = 33'(j5);

  always_comb begin
    raw_pick = '0;
    for (int k = 0; k < 6; k++) begin
      raw_pick |= {33{stream[k]}} & raw[k];
    end
  end

  assign half = (34'd1 << j_shift) >> 1;
  assign biased = 34'(signed'(raw_pick)) + signed'(half);
  assign shifted = biased >>> j_shift;
  assign high = !shifted[33] && shifted[32:15] != '0;
  assign low = shifted[33] && shifted[32:15] != '1;

  logic jac_clk;

  pte_clock_gate u_jac_gate (
    .clk(clk),
    .enable(|stream),
    .test_enable(scan_en),
    .gclk(jac_clk)
  );

  always_ff @(posedge jac_clk) begin
    jac <= high ? 16'h7fff : (low ? 16'h8000 : shifted[15:0]);
  end

endmodule
