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
  localparam int SQUARE_READY = 5;
  localparam int GAIN_READY = GRADIENT_DELAY + 2;
  localparam int PRODUCT_LATENCY = 3;
  localparam int LATENCY = 16;

  // cross products: pair p of ga (g = 0) and gb (g = 1) fills slots
  // slot(p, 0) and slot(p, 1), and slot q is taken at step q / CROSS_UNITS
  // by multiplier q % CROSS_UNITS. Where the interval leaves a spare slot,
  // the depth product of j2 takes it on a lone multiplier.
  localparam int CROSS_WORDS = 10;
  localparam bit TILT_SHARED = CROSS_WORDS < POINT_INTERVAL;
  localparam int CROSS_SLOTS = CROSS_WORDS + int'(TILT_SHARED);
  localparam int CROSS_UNITS = (CROSS_SLOTS + POINT_INTERVAL - 1) / POINT_INTERVAL;
  localparam int CROSS_STEPS = (CROSS_SLOTS + CROSS_UNITS - 1) / CROSS_UNITS;
  localparam int TILT_SLOT = 4;

  // a lone multiplier starts with a ga word as soon as ga is readable, and a
  // pair of them waits a cycle for gb
  localparam int CROSS_START = CROSS_UNITS == 1 ? GAIN_READY : GAIN_READY + 1;

  // pair 1 goes first, so that its sum is ready for the depth product
  function automatic int slot(input int pair, input int g);
    case (pair)
      0: return 2 + g;
      1: return g;
      default: return 2 * pair + int'(TILT_SHARED) + g;
    endcase
  endfunction

  function automatic int slot_cycle(input int q);
    return CROSS_START + q / CROSS_UNITS;
  endfunction

  function automatic int pair_done(input int pair);
    return slot_cycle(slot(pair, 1)) + PRODUCT_LATENCY;
  endfunction

  localparam int TILT_START = TILT_SHARED ? slot_cycle(TILT_SLOT) : pair_done(1);
  localparam int TILT_DONE = TILT_START + PRODUCT_LATENCY;

  // j0 .. j5 are read one a cycle from LATENCY - 1 on, each after it is
  // loaded and before the next point loads it again
  function automatic int term_done(input int term);
    case (term)
      0, 1: return pair_done(0);
      2: return TILT_DONE;
      default: return pair_done(term - 1);
    endcase
  endfunction

  // ga of the next point lands one interval after this one, gb a cycle later
  function automatic bit schedule_fits();
    for (int k = 0; k < 6; k++) begin
      if (term_done(k) >= LATENCY - 1 + k || term_done(k) + POINT_INTERVAL < LATENCY - 1 + k) begin
        return 1'b0;
      end
    end
    for (int p = 0; p < 5; p++) begin
      if (slot_cycle(slot(p, 0)) < GAIN_READY || slot_cycle(slot(p, 0)) >= GAIN_READY + POINT_INTERVAL
          || slot_cycle(slot(p, 1)) <= GAIN_READY || slot_cycle(slot(p, 1)) > GAIN_READY + POINT_INTERVAL) begin
        return 1'b0;
      end
    end
    return TILT_START == pair_done(1) && (!TILT_SHARED || CROSS_UNITS == 1);
  endfunction

  // the geometry is held from here until its last product, and is loaded as
  // late as the perspective outputs allow
  localparam int GEOMETRY_LOAD = POINT_INTERVAL - 1 < CROSS_START - 1 ? POINT_INTERVAL - 1 : CROSS_START - 1;
  localparam int CROSS_LAST = CROSS_START + CROSS_STEPS - 1;
  localparam int GEOMETRY_LAST = CROSS_LAST > TILT_START ? CROSS_LAST : TILT_START;

  if (!schedule_fits() || GEOMETRY_LOAD < SQUARE_READY || GEOMETRY_LAST > GEOMETRY_LOAD + POINT_INTERVAL)
  begin : g_interval_check
    $error("pte_jacobian: the product schedule does not fit POINT_INTERVAL %0d", POINT_INTERVAL);
  end

  // marks counted from geo_valid
  localparam int TRACK = LATENCY + 4;

  logic [TRACK:1] track;
  logic [TRACK:0] mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track <= '0;
    end else begin
      track <= mark[TRACK-1:0];
    end
  end

  assign mark = {track, geo_valid};

  // squares, then the gains once the gradients arrive, on one multiplier
  // from the cycle after geo_valid
  logic [4:0][16:0] small_a;
  logic [4:0][15:0] small_b;
  logic [4:0][32:0] small_p;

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
    .in_valid(mark[1]),
    .a(small_a),
    .b(small_b),
    .out_valid(),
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
    .enable(mark[GEOMETRY_LOAD]),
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

  // cross products and the shared depth product
  localparam int CROSS_AW = TILT_SHARED ? 29 : 25;
  localparam int CROSS_PW = CROSS_AW + 20;

  logic [1:0][4:0][19:0]                     cross_table;
  logic [1:0][CROSS_AW-1:0]                  gain;
  logic signed [32:0]                        term_sum;
  logic [CROSS_UNITS-1:0][0:0][CROSS_AW-1:0] cross_a;
  logic [CROSS_UNITS-1:0][0:0][19:0]         cross_b;
  logic [CROSS_UNITS-1:0][0:0][CROSS_PW-1:0] cross_p;
  logic [CROSS_UNITS-1:0]                    cross_valid;
  logic [CROSS_UNITS-1:0][32:0]              cross_term;

  assign cross_table[0] = {yn_wide, xx_wide, xy, xn_wide, iz_wide};
  assign cross_table[1] = {xn_wide, xy, yy_wide, yn_wide, iz_wide};
  assign gain = {CROSS_AW'(gb), CROSS_AW'(ga)};

  always_comb begin
    int unit;
    int step;

    cross_a = '0;
    cross_b = '0;
    for (int p = 0; p < 5; p++) begin
      for (int g = 0; g < 2; g++) begin
        unit = slot(p, g) % CROSS_UNITS;
        step = slot_cycle(slot(p, g));
        cross_a[unit][0] = cross_a[unit][0] | ({CROSS_AW{mark[step]}} & gain[g]);
        cross_b[unit][0] = cross_b[unit][0] | ({20{mark[step]}} & cross_table[g][p]);
      end
    end
    if (TILT_SHARED) begin
      cross_a[0][0] |= {CROSS_AW{mark[TILT_START]}} & CROSS_AW'(term_sum);
      cross_b[0][0] |= {20{mark[TILT_START]}} & iz_wide;
    end
  end

  for (genvar m = 0; m < CROSS_UNITS; m++) begin : g_cross
    logic [CROSS_PW-1:0] rounded;

    pte_mult_shared #(
      .N(1),
      .AW(CROSS_AW),
      .BW(20),
      .SIGNED_A(1'b1),
      .SIGNED_B(1'b1),
      .STAGES(2)
    ) u_cross_mult (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(|mark[CROSS_LAST:CROSS_START]),
      .a(cross_a[m]),
      .b(cross_b[m]),
      .out_valid(cross_valid[m]),
      .p(cross_p[m])
    );

    // rnd(p, 12)
    assign rounded = cross_p[m][0] + CROSS_PW'(2048);
    assign cross_term[m] = rounded[44:12];
  end

  // pair terms, a lone multiplier holds the ga term for a cycle
  logic signed [32:0] ga_term;
  logic signed [32:0] gb_term;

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

  // depth product of the j2 term, on a multiplier of its own where no slot is spare
  logic signed [32:0] tilt_term;

  if (TILT_SHARED) begin : g_tilt_shared
    assign tilt_term = cross_term[0];
  end else begin : g_tilt_apart
    logic [0:0][28:0]   tilt_a;
    logic [0:0][15:0]   tilt_b;
    logic [0:0][44:0]   tilt_p;
    logic signed [44:0] tilt_round;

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
      .in_valid(mark[TILT_START]),
      .a(tilt_a),
      .b(tilt_b),
      .out_valid(),
      .p(tilt_p)
    );

    assign tilt_round = signed'(tilt_p[0]) + 45'sd2048;
    assign tilt_term = tilt_round[44:12];
  end

  // unshifted terms, each taken in its own cycle
  logic [4:0]         raw_load;
  logic [4:0]         raw_clk;
  logic signed [28:0] j0;
  logic signed [28:0] j1;
  logic signed [32:0] j2;
  logic signed [32:0] j3;
  logic signed [32:0] j4;
  logic signed [28:0] j5;

  assign raw_load = {mark[TILT_DONE], mark[pair_done(4)], mark[pair_done(3)], mark[pair_done(2)], mark[pair_done(0)]};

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
    j2 <= -tilt_term;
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

  assign stream = mark[LATENCY+4:LATENCY-1];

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
