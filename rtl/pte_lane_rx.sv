module pte_lane_rx
  import pte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        lane_id,
  input  logic              bc_valid,
  input  logic [1:0]        bc_kind,
  input  logic [6:0]        bc_row,
  input  logic [5:0]        bc_beat,
  input  logic [127:0]      bc_data,
  output logic              bank_write,
  output logic              bank_read,
  output logic              bank_merge,
  output logic              bank_parity,
  output logic [7:0]        bank_address,
  output logic [127:0]      even_word,
  output logic [127:0]      odd_word,
  output logic [8:0][15:0]  rot,
  output logic [2:0][15:0]  trans,
  output logic [15:0]       fx,
  output logic [15:0]       fy,
  output logic [15:0]       cx,
  output logic [15:0]       cy,
  output logic [15:0]       huber,
  output logic [15:0]       min_depth,
  output logic [3:0]        j_shift,
  output logic              start,
  output logic              clear
);

  // band test
  logic [6:0] band_row;
  logic       in_band;
  logic       fill_even;
  logic       fill_odd;

  assign band_row = bc_row - {lane_id, 4'd0} + {4'd0, lane_id};
  assign in_band = band_row[6:4] == 3'd0;
  assign fill_even = bc_valid && bc_kind == BC_FILL && in_band && !bc_beat[0];
  assign fill_odd = bc_valid && bc_kind == BC_FILL && in_band && bc_beat[0];

  // beat pairing
  logic         fill_beat;
  logic         other_beat;
  logic         even_waiting;
  logic         even_clk;
  logic         odd_clk;
  logic         address_clk;
  logic [127:0] even_beat;
  logic [127:0] odd_beat;

  assign fill_beat = fill_even || fill_odd;
  assign other_beat = bc_valid && bc_kind != BC_FILL;

  pte_clock_gate u_even_gate (
    .clk(clk),
    .enable(fill_even),
    .test_enable(scan_en),
    .gclk(even_clk)
  );

  pte_clock_gate u_odd_gate (
    .clk(clk),
    .enable(fill_odd),
    .test_enable(scan_en),
    .gclk(odd_clk)
  );

  pte_clock_gate u_address_gate (
    .clk(clk),
    .enable(fill_beat),
    .test_enable(scan_en),
    .gclk(address_clk)
  );

  always_ff @(posedge even_clk) begin
    even_beat <= bc_data;
  end

  always_ff @(posedge odd_clk) begin
    odd_beat <= bc_data;
  end

  always_ff @(posedge address_clk) begin
    bank_address <= {band_row[3:1], bc_beat[5:1]};
    bank_parity <= band_row[0];
  end

  // an even beat whose odd partner has not come when another kind of beat arrives is written alone: the
  // pair's words are read and written back with the odd half kept, because the banks have no write mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
      bank_read <= 1'b0;
      bank_merge <= 1'b0;
      even_waiting <= 1'b0;
    end else begin
      bank_write <= fill_odd;
      bank_read <= even_waiting && other_beat;
      bank_merge <= bank_read && !fill_odd;
      even_waiting <= fill_even || (even_waiting && !fill_odd && !other_beat);
    end
  end

  // even columns to one bank, odd columns to the other
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign even_word[32*slot +: 32] = even_beat[64*slot +: 32];
    assign even_word[32*slot+64 +: 32] = odd_beat[64*slot +: 32];
    assign odd_word[32*slot +: 32] = even_beat[64*slot+32 +: 32];
    assign odd_word[32*slot+64 +: 32] = odd_beat[64*slot+32 +: 32];
  end

  // pose record, one gate a beat
  logic       pose_beat;
  logic [2:0] pose_load;
  logic [2:0] pose_clk;

  assign pose_beat = bc_valid && bc_kind == BC_POSE;

  for (genvar beat = 0; beat < 3; beat++) begin : g_pose_gate
    assign pose_load[beat] = pose_beat && bc_beat[1:0] == 2'(beat);

    pte_clock_gate u_gate (
      .clk(clk),
      .enable(pose_load[beat]),
      .test_enable(scan_en),
      .gclk(pose_clk[beat])
    );
  end

  logic [7:0][15:0] pose_low;
  logic [7:0][15:0] pose_high;

  always_ff @(posedge pose_clk[0]) begin
    pose_low <= bc_data;
  end

  always_ff @(posedge pose_clk[1]) begin
    pose_high <= bc_data;
  end

  always_ff @(posedge pose_clk[2]) begin
    huber <= bc_data[16*(F_HUBER-16) +: 16];
    min_depth <= bc_data[16*(F_MIN_DEPTH-16) +: 16];
    j_shift <= bc_data[16*(F_J_SHIFT-16) +: 4];
  end

  assign rot = {pose_high[0], pose_low};
  assign trans = pose_high[F_T0-8+2:F_T0-8];
  assign fx = pose_high[F_FX-8];
  assign fy = pose_high[F_FY-8];
  assign cx = pose_high[F_CX-8];
  assign cy = pose_high[F_CY-8];

  // start and clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      clear <= 1'b0;
    end else begin
      start <= bc_valid && bc_kind == BC_START;
      clear <= bc_valid && bc_kind == BC_CLEAR && !bc_beat[0];
    end
  end

endmodule
