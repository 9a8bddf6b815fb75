module pte_perspective (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [25:0] qx,
  input  logic signed [25:0] qy,
  input  logic signed [25:0] qz,
  input  logic [15:0]        rho,
  input  logic [9:0]         iref,
  input  logic [5:0]         pw,
  input  logic [15:0]        fx,
  input  logic [15:0]        fy,
  input  logic [15:0]        cx,
  input  logic [15:0]        cy,
  input  logic [15:0]        min_depth,
  input  logic [2:0]         lane_id,
  output logic               out_valid,
  output logic               point_ok,
  output logic signed [15:0] xn,
  output logic signed [15:0] yn,
  output logic [15:0]        iz,
  output logic [7:0]         col,
  output logic [3:0]         lrow,
  output logic [3:0]         ax,
  output logic [3:0]         ay,
  output logic [9:0]         iref_out,
  output logic [5:0]         pw_out
);

  // latency of 12 cycles from in_valid to out_valid
  localparam int LAST = 11;

  // reciprocal seed, 2^24 / (257 + 2i) rounded to nearest
  function automatic logic [127:0][15:0] seed_table();
    for (int i = 0; i < 128; i++) begin
      seed_table[i] = 16'((2 ** 25 + 257 + 2 * i) / (2 * (257 + 2 * i)));
    end
  endfunction

  localparam logic [127:0][15:0] SEED = seed_table();

  // cycle marks
  logic [LAST:0] stage;
  logic [LAST:1] stage_reg;

  assign stage = {stage_reg, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_reg <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_reg <= stage[LAST-1:0];
      out_valid <= stage[LAST];
    end
  end

  // depth test
  logic [15:0] zmin;
  logic        deep;

  assign zmin = min_depth < 16'd256 ? 16'd256 : min_depth;
  assign deep = qz > $signed({5'd0, zmin, 5'd0});

  // leading one and normalization
  logic [4:0]  lead;
  logic [24:0] aligned;
  logic [15:0] mant;

  always_comb begin
    lead = 5'd13;
    for (int k = 14; k <= 24; k++) begin
      if (qz[k]) begin
        lead = 5'(k);
      end
    end
  end

  assign aligned = qz[24:0] << (5'd24 - lead);
  assign mant = aligned[24:9];

  // point capture
  logic [15:0]        rho_hold;
  logic [9:0]         iref_hold;
  logic [5:0]         pw_hold;
  logic               deep_hold;
  logic [4:0]         n_hold;
  logic               capture_clk;

  pte_clock_gate u_capture_gate (
    .clk(clk),
    .enable(stage[0]),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rho_hold <= rho;
    iref_hold <= iref;
    pw_hold <= pw;
    deep_hold <= deep;
    n_hold <= deep ? lead : 5'd17;
  end

  // reciprocal, one multiplier for m * T and then T * e
  logic [15:0] recip_operand;
  logic [14:0] seed;
  logic [31:0] recip_product;
  logic [32:0] error_full;
  logic        operand_clk;
  logic        seed_clk;
  logic        recip_clk;

  assign error_full = 33'h1_0000_0000 - 33'(recip_product);

  pte_clock_gate u_operand_gate (
    .clk(clk),
    .enable(stage[0] | stage[3]),
    .test_enable(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    recip_operand <= stage[0] ? (deep ? mant : 16'h8000) : error_full[31:16];
  end

  // every seed lies between 2^15 and 2^16, so bit 15 is not stored
  pte_clock_gate u_seed_gate (
    .clk(clk),
    .enable(stage[1]),
    .test_enable(scan_en),
    .gclk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed <= SEED[recip_operand[14:8]][14:0];
  end

  pte_clock_gate u_recip_gate (
    .clk(clk),
    .enable(stage[2] | stage[4]),
    .test_enable(scan_en),
    .gclk(recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    recip_product <= recip_operand * {1'b1, seed};
  end

  // r stays below 2^16 for every m, so bit 31 of T * e is never set
  logic [15:0] recip;

  assign recip = recip_product[30:15];

  // late copy of the point fields
  // the next point may load the hold at stage 6, so the fields read from stage
  // 7 on are copied at stage 5, and n, which is read at stage 5, at stage 4
  logic        deep_late;
  logic [4:0]  n_late;
  logic [15:0] rho_late;
  logic [9:0]  iref_late;
  logic [5:0]  pw_late;
  logic        shift_clk;
  logic        late_clk;

  pte_clock_gate u_shift_gate (
    .clk(clk),
    .enable(stage[4]),
    .test_enable(scan_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    n_late <= n_hold;
  end

  pte_clock_gate u_late_gate (
    .clk(clk),
    .enable(stage[5]),
    .test_enable(scan_en),
    .gclk(late_clk)
  );

  always_ff @(posedge late_clk) begin
    deep_late <= deep_hold;
    rho_late <= rho_hold;
    iref_late <= iref_hold;
    pw_late <= pw_hold;
  end

  // q_x, q_y and rho times r on one two-stage multiplier
  logic signed [25:0] wide_a;
  logic [4:0]         round_shift;
  logic signed [34:0] round_bit;
  logic signed [8:0]  recip_low;
  logic signed [8:0]  recip_high;
  logic signed [34:0] part_low;
  logic signed [33:0] part_high;
  logic signed [41:0] wide_product;
  logic               part_clk;
  logic               wide_clk;

  // q_x and q_y come straight from the projection, which holds them until
  // stages 5 and 6
  always_comb begin
    if (stage[5]) begin
      wide_a = qx;
    end else if (stage[6]) begin
      wide_a = qy;
    end else begin
      wide_a = $signed({10'd0, rho_late});
    end
  end

  assign round_shift = stage[7] ? n_late - 5'd1 : n_late + 5'd3;
  assign round_bit = 35'sd1 <<< round_shift;
  assign recip_low = $signed({1'b0, recip[7:0]});
  assign recip_high = $signed({1'b0, recip[15:8]});

  pte_clock_gate u_part_gate (
    .clk(clk),
    .enable(stage[5] | stage[6] | stage[7]),
    .test_enable(scan_en),
    .gclk(part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_low <= wide_a * recip_low + round_bit;
    part_high <= wide_a * recip_high;
  end

  pte_clock_gate u_wide_gate (
    .clk(clk),
    .enable(stage[6] | stage[7] | stage[8]),
    .test_enable(scan_en),
    .gclk(wide_clk)
  );

  always_ff @(posedge wide_clk) begin
    wide_product <= 42'(part_low) + (42'(part_high) <<< 8);
  end

  // scale and saturate xn, yn, iz
  logic [4:0]         scale;
  logic signed [28:0] scaled;
  logic               scaled_high;
  logic               scaled_low;
  logic [15:0]        scaled_sat;

  assign scale = stage[9] ? n_late : n_late + 5'd4;
  assign scaled = 29'(wide_product >>> scale);

  always_comb begin
    if (stage[9]) begin
      scaled_high = scaled > 29'sd65535;
      scaled_low = 1'b0;
      scaled_sat = scaled_high ? 16'hffff : scaled[15:0];
    end else begin
      scaled_high = scaled > 29'sd32767;
      scaled_low = scaled < -29'sd32768;
      scaled_sat = scaled_high ? 16'h7fff : scaled_low ? 16'h8000 : scaled[15:0];
    end
  end

  logic signed [15:0] xn_hold;
  logic signed [15:0] yn_hold;
  logic [15:0]        iz_hold;
  logic               over_x;
  logic               over_y;
  logic               over_z;
  logic               xn_clk;
  logic               yn_clk;
  logic               iz_clk;

  pte_clock_gate u_xn_gate (
    .clk(clk),
    .enable(stage[7]),
    .test_enable(scan_en),
    .gclk(xn_clk)
  );

  always_ff @(posedge xn_clk) begin
    xn_hold <= scaled_sat;
    over_x <= scaled_high | scaled_low;
  end

  pte_clock_gate u_yn_gate (
    .clk(clk),
    .enable(stage[8]),
    .test_enable(scan_en),
    .gclk(yn_clk)
  );

  always_ff @(posedge yn_clk) begin
    yn_hold <= scaled_sat;
    over_y <= scaled_high | scaled_low;
  end

  pte_clock_gate u_iz_gate (
    .clk(clk),
    .enable(stage[9]),
    .test_enable(scan_en),
    .gclk(iz_clk)
  );

  always_ff @(posedge iz_clk) begin
    iz_hold <= scaled_sat;
    over_z <= scaled_high;
  end

  // focal length times xn and yn
  logic [15:0]        focal;
  logic signed [15:0] normal;
  logic signed [32:0] focal_product;
  logic               focal_clk;
  logic               focal_product_clk;

  pte_clock_gate u_focal_gate (
    .clk(clk),
    .enable(stage[7] | stage[8]),
    .test_enable(scan_en),
    .gclk(focal_clk)
  );

  always_ff @(posedge focal_clk) begin
    focal <= stage[7] ? fx : fy;
    normal <= scaled_sat;
  end

  pte_clock_gate u_focal_product_gate (
    .clk(clk),
    .enable(stage[8] | stage[9]),
    .test_enable(scan_en),
    .gclk(focal_product_clk)
  );

  always_ff @(posedge focal_product_clk) begin
    focal_product <= $signed({1'b0, focal}) * normal;
  end

  // pixel coordinates
  logic signed [15:0] centre;
  logic signed [33:0] pixel_sum;
  logic signed [19:0] pixel;
  logic               pixel_over;
  logic [15:0]        pixel_sat;
  logic [15:0]        u;
  logic [15:0]        v;
  logic               over_u;
  logic               over_v;
  logic               u_clk;
  logic               v_clk;

  assign centre = stage[9] ? cx : cy;
  assign pixel_sum = 34'(focal_product) + (34'(centre) <<< 12) + 34'sd8192;
  assign pixel = 20'(pixel_sum >>> 14);
  assign pixel_over = pixel > 20'sd32767 || pixel < -20'sd32768;
  assign pixel_sat = pixel > 20'sd32767 ? 16'h7fff : pixel < -20'sd32768 ? 16'h8000 : pixel[15:0];

  pte_clock_gate u_u_gate (
    .clk(clk),
    .enable(stage[9]),
    .test_enable(scan_en),
    .gclk(u_clk)
  );

  always_ff @(posedge u_clk) begin
    u <= pixel_sat;
    over_u <= pixel_over;
  end

  pte_clock_gate u_v_gate (
    .clk(clk),
    .enable(stage[10]),
    .test_enable(scan_en),
    .gclk(v_clk)
  );

  always_ff @(posedge v_clk) begin
    v <= pixel_sat;
    over_v <= pixel_over;
  end

  // tile column, band row and validity
  logic [6:0]         band_base;
  logic signed [11:0] column;
  logic signed [12:0] band_row;
  logic               column_ok;
  logic               band_ok;
  logic               out_clk;

  assign column = $signed(u[15:4]);
  assign band_base = 7'(lane_id) * 7'd15;
  assign band_row = 13'($signed(v[15:4])) - $signed({6'd0, band_base});
  assign column_ok = column >= 12'sd0 && column <= 12'sd254;
  assign band_ok = band_row >= 13'sd0 && band_row <= 13'sd14;

  pte_clock_gate u_out_gate (
    .clk(clk),
    .enable(stage[LAST]),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    point_ok <= deep_late & ~(over_x | over_y | over_z | over_u | over_v) & column_ok & band_ok;
    xn <= xn_hold;
    yn <= yn_hold;
    iz <= iz_hold;
    col <= u[11:4];
    lrow <= band_row[3:0];
    ax <= u[3:0];
    ay <= v[3:0];
    iref_out <= iref_late;
    pw_out <= pw_late;
  end

endmodule
