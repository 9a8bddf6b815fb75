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
  output logic [5:0][15:0]         jac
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

  logic [9:0][24:0] cross_a;
  logic [9:0][19:0] cross_b;
  logic [9:0][44:0] cross_p;
  logic             cross_valid;

  assign cross_a = {ga, gb, gb, ga, gb, ga, gb, ga, gb, ga};
  assign cross_b = {yn_wide, xn_wide, xy, xx_wide, yy_wide, xy, yn_wide, xn_wide, iz_wide, iz_wide};

  pte_mult_shared #(
    .N(10),
    .AW(25),
    .BW(20),
    .SIGNED_A(1'b1),
    .SIGNED_B(1'b1),
    .STAGES(2)
  ) u_cross_mult (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(gain_valid),
    .a(cross_a),
    .b(cross_b),
    .out_valid(cross_valid),
    .p(cross_p)
  );

  // rnd(p, 12) of each product
  logic [9:0][32:0] term;

  for (genvar k = 0; k < 10; k++) begin : g_cross_round
    logic signed [44:0] rounded;

    assign rounded = signed'(cross_p[k]) + 45'sd2048;
    assign term[k] = rounded[44:12];
  end

  // depth product of the j2 term
  logic signed [28:0] tilt;
  logic [0:0][28:0]   tilt_a;
  logic [0:0][15:0]   tilt_b;
  logic [0:0][44:0]   tilt_p;
  logic               tilt_valid;

  assign tilt = 29'(signed'(term[2])) + 29'(signed'(term[3]));
  assign tilt_a[0] = tilt;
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
    .in_valid(cross_valid),
    .a(tilt_a),
    .b(tilt_b),
    .out_valid(tilt_valid),
    .p(tilt_p)
  );

  // unshifted terms
  logic               raw_clk;
  logic signed [28:0] j0;
  logic signed [28:0] j1;
  logic signed [32:0] j3;
  logic signed [32:0] j4;
  logic signed [28:0] j5;

  pte_clock_gate u_raw_gate (
    .clk(clk),
    .enable(cross_valid),
    .test_enable(scan_en),
    .gclk(raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    j0 <= 29'(signed'(term[0]));
    j1 <= 29'(signed'(term[1]));
    j3 <= -(signed'(term[4]) + signed'(term[5]));
    j4 <= signed'(term[6]) + signed'(term[7]);
    j5 <= 29'(signed'(term[8]) - signed'(term[9]));
  end

  logic               tilt_clk;
  logic signed [32:0] j2;
  logic signed [44:0] tilt_round;

  assign tilt_round = signed'(tilt_p[0]) + 45'sd2048;

  pte_clock_gate u_tilt_gate (
    .clk(clk),
    .enable(tilt_valid),
    .test_enable(scan_en),
    .gclk(tilt_clk)
  );

  always_ff @(posedge tilt_clk) begin
    j2 <= -tilt_round[44:12];
  end

  // rnd(j, j_shift), saturated to 16 bits
  logic [5:0][32:0] raw;
  logic [5:0][15:0] jac_next;
  logic [33:0]      half;

  assign raw[0] = 33'(j0);
  assign raw[1] = 33'(j1);
  assign raw[2] = j2;
  assign raw[3] = j3;
  assign raw[4] = j4;
  assign raw[5] = 33'(j5);
  assign half = (34'd1 << j_shift) >> 1;

  for (genvar k = 0; k < 6; k++) begin : g_shift
    logic signed [33:0] biased;
    logic signed [33:0] shifted;
    logic               high;
    logic               low;

    assign biased = 34'(signed'(raw[k])) + signed'(half);
    assign shifted = biased >>> j_shift;
    assign high = !shifted[33] && shifted[32:15] != '0;
    assign low = shifted[33] && shifted[32:15] != '1;
    assign jac_next[k] = high ? 16'h7fff : (low ? 16'h8000 : shifted[15:0]);
  end

  logic jac_load;
  logic jac_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jac_load <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      jac_load <= tilt_valid;
      out_valid <= jac_load;
    end
  end

  pte_clock_gate u_jac_gate (
    .clk(clk),
    .enable(jac_load),
    .test_enable(scan_en),
    .gclk(jac_clk)
  );

  always_ff @(posedge jac_clk) begin
    jac <= jac_next;
  end

endmodule
