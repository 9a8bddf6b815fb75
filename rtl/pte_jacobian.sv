module pte_jacobian
  import pte_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     geo_valid,
  input  logic signed [15:0]       xn,
  input  logic signed [15:0]       yn,
  input  logic [15:0]              iz,
  input  logic signed [15:0]       gxs,
  input  logic signed [15:0]       gys,
  input  logic [15:0]              fx,
  input  logic [15:0]              fy,
  input  logic [3:0]               j_shift,
  output logic                     out_valid,
  output logic [15:0]              jac
);

  // cycles after geo_valid
  localparam int GRADIENT_DELAY = 4;
  localparam int SQUARE_LATENCY = 5;
  localparam int CROSS_START = GRADIENT_DELAY + 3;
  localparam int LATENCY = 16;

  // cross word 2p + g is pair p of ga (g = 0) or gb (g = 1), taken at step
  // w / CROSS_UNITS of multiplier w % CROSS_UNITS
  localparam int CROSS_WORDS = 10;
  localparam int CROSS_UNITS = (CROSS_WORDS + POINT_INTERVAL - 1) / POINT_INTERVAL;
  localparam int CROSS_STEPS = (CROSS_WORDS + CROSS_UNITS - 1) / CROSS_UNITS;
  localparam int PRODUCT_LATENCY = 3;

  // cycles after gain_valid
  function automatic int pair_done(input int pair);
    return PRODUCT_LATENCY + (2 * pair + 1) / CROSS_UNITS;
  endfunction

  localparam int TILT_DONE = pair_done(1) + PRODUCT_LATENCY;
  localparam int STREAM = LATENCY - 1 - CROSS_START;

  // j0 .. j5 are read one a cycle from STREAM on, each after it is loaded
  // and before the next point loads it again
  function automatic int term_done(input int term);
    case (term)
      0, 1: return pair_done(0);
      2: return TILT_DONE;
      default: return pair_done(term - 1);
    endcase
  endfunction

  function automatic bit stream_fits();
    for (int k = 0; k < 6; k++) begin
      if (term_done(k) >= STREAM + k || term_done(k) + POINT_INTERVAL < STREAM + k) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // the geometry is held from here until its last product, and is loaded as
  // late as the perspective outputs allow
  localparam int GEOMETRY_LOAD = POINT_INTERVAL - 1 < CROSS_START - 1 ? POINT_INTERVAL - 1 : CROSS_START - 1;
  localparam int GEOMETRY_LAST = CROSS_START + (CROSS_STEPS - 1 > pair_done(1) ? CROSS_STEPS - 1 : pair_done(1));

  // ga of the next point lands one interval after this one, gb a cycle later
  localparam int GA_LAST = (CROSS_WORDS - 2) / CROSS_UNITS;
  localparam int GB_LAST = (CROSS_WORDS - 1) / CROSS_UNITS;

  if (!stream_fits() || GEOMETRY_LOAD < SQUARE_LATENCY || GEOMETRY_LAST > GEOMETRY_LOAD + POINT_INTERVAL
      || GA_LAST + 1 >= POINT_INTERVAL || GB_LAST >= POINT_INTERVAL) begin : g_interval_check
    $error("pte_jacobian: the product schedule does not fit POINT_INTERVAL %0d", POINT_INTERVAL);
  end

  logic [GEOMETRY_LOAD-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[GEOMETRY_LOAD-2:0], geo_valid};
    end
  end

  // squares, then the gains once the gradients arrive, on one multiplier
  // from the cycle after geo_valid
  logic [4:0][16:0] small_a;
  logic [4:0][15:0] small_b;
  logic [4:0][32:0] small_p;
  logic             gain_valid;

  assign small_a = {{1'b0, fy}, {1'b0, fx}, 17'(xn), 17'(yn), 17'(xn)};
  assign small_b = {gys, gxs, yn, yn, xn};

  pte_mult_shared #(
    .N(5),
    .AW(17),
    .BW(16),
    .SIGNED_A(1'b1),
    .SIGNED_B(1'b1),
    .STAGES(1)
  ) u_small_mult (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(stage[0]),
    .a(small_a),
    .b(small_b),
    .out_valid(gain_valid),
    .p(small_p)
  );

  logic signed [31:0] xx_full;
  logic signed [31:0] yy_full;
  logic signed [31:0] xy_full;

  assign xx_full = signed'(small_p[0][31:0]) + 32'sd2048;
  assign yy_full = signed'(small_p[1][31:0]) + 32'sd2048;
  assign xy_full = signed'(small_p[2][31:0]) + 32'sd2048;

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
  logic signed [31:0] ga_full;
  logic signed [31:0] gb_full;
  logic signed [24:0] ga;
  logic signed [24:0] gb;

  assign ga_full = signed'(small_p[3][31:0]) + 32'sd32;
  assign gb_full = signed'(small_p[4][31:0]) + 32'sd32;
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

  // cross products, marks counted from gain_valid
  localparam int TRACK = STREAM + 5;

  logic [TRACK:1] cross_track;
  logic [TRACK:0] mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_track <= '0;
    end else begin
      cross_track <= mark[TRACK-1:0];
    end
  end

  assign mark = {cross_track, gain_valid};

  logic [1:0][4:0][19:0]                 cross_table;
  logic [1:0][24:0]                      gain;
  logic [CROSS_UNITS-1:0][0:0][24:0]     cross_a;
  logic [CROSS_UNITS-1:0][0:0][19:0]     cross_b;
  logic [CROSS_UNITS-1:0][0:0][44:0]     cross_p;
  logic [CROSS_UNITS-1:0]                cross_valid;
  logic [CROSS_UNITS-1:0][32:0]          cross_term;

  assign cross_table[0] = {yn_wide, xx_wide, xy, xn_wide, iz_wide};
  assign cross_table[1] = {xn_wide, xy, yy_wide, yn_wide, iz_wide};
  assign gain = {gb, ga};

  always_comb begin
    cross_a = '0;
    cross_b = '0;
    for (int s = 0; s < CROSS_STEPS; s++) begin
      for (int m = 0; m < CROSS_UNITS; m++) begin
        if (s * CROSS_UNITS + m < CROSS_WORDS) begin
          cross_a[m][0] |= {25{mark[s]}} & gain[(s*CROSS_UNITS+m)%2];
          cross_b[m][0] |= {20{mark[s]}} & cross_table[(s*CROSS_UNITS+m)%2][(s*CROSS_UNITS+m)/2];
        end
      end
    end
  end

  for (genvar m = 0; m < CROSS_UNITS; m++) begin : g_cross
    logic [44:0] rounded;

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
      .scan_en(scan_en),
      .in_valid(|mark[CROSS_STEPS-1:0]),
      .a(cross_a[m]),
      .b(cross_b[m]),
      .out_valid(cross_valid[m]),
      .p(cross_p[m])
    );

    // rnd(p, 12)
    assign rounded = cross_p[m][0] + 45'd2048;
    assign cross_term[m] = rounded[44:12];
  end

  // pair terms, a lone multiplier holds the ga term for a cycle
  logic signed [32:0] ga_term;
  logic signed [32:0] gb_term;
  logic signed [32:0] term_sum;

  if (CROSS_UNITS > 1) begin : g_pair_together
    assign ga_term = cross_term[0];
    assign gb_term = cross_term[1];
  end else begin : g_pair_apart
    logic        first_clk;
    logic [32:0] first_term;

    pte_clock_gate u_first_gate (
      .clk(clk),
      .enable(cross_valid[0]),
      .test_enable(scan_en),
      .gclk(first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_term <= cross_term[0];
    end

    assign ga_term = first_term;
    assign gb_term = cross_term[0];
  end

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
    .scan_en(scan_en),
    .in_valid(mark[pair_done(1)]),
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

  assign raw_load = {tilt_valid, mark[pair_done(4)], mark[pair_done(3)], mark[pair_done(2)], mark[pair_done(0)]};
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

  assign stream = mark[STREAM+5:STREAM];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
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
