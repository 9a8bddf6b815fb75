module pte_lane
  import pte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           lane_id,
  input  logic                 bc_valid,
  input  logic [1:0]           bc_kind,
  input  logic [6:0]           bc_row,
  input  logic [5:0]           bc_beat,
  input  logic [127:0]         bc_data,
  input  logic                 pt_valid,
  input  logic [63:0]          pt_data,
  output logic                 done,
  input  logic                 dr_valid,
  input  logic [4:0]           dr_index,
  output logic [SUM_WIDTH-1:0] dr_data,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // broadcast receiver
  logic              bank_write;
  logic              bank_read;
  logic              bank_merge;
  logic              bank_parity;
  logic [7:0]        bank_address;
  logic [127:0]      even_word;
  logic [127:0]      odd_word;
  logic [8:0][15:0]  rot;
  logic [2:0][15:0]  trans;
  logic [15:0]       fx;
  logic [15:0]       fy;
  logic [15:0]       cx;
  logic [15:0]       cy;
  logic [15:0]       huber;
  logic [15:0]       min_depth;
  logic [3:0]        j_shift;
  logic              start;
  logic              clear;

  pte_lane_rx u_rx (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_id(lane_id),
    .bc_valid(bc_valid),
    .bc_kind(bc_kind),
    .bc_row(bc_row),
    .bc_beat(bc_beat),
    .bc_data(bc_data),
    .bank_write(bank_write),
    .bank_read(bank_read),
    .bank_merge(bank_merge),
    .bank_parity(bank_parity),
    .bank_address(bank_address),
    .even_word(even_word),
    .odd_word(odd_word),
    .rot(rot),
    .trans(trans),
    .fx(fx),
    .fy(fy),
    .cx(cx),
    .cy(cy),
    .huber(huber),
    .min_depth(min_depth),
    .j_shift(j_shift),
    .start(start),
    .clear(clear)
  );

  // point store and issue
  logic [9:0]  point_count;
  logic        read;
  logic [8:0]  read_index;
  logic        point_valid;
  logic [63:0] point;
  logic        retire;
  logic        clearing;

  pte_point_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .pt_valid(pt_valid),
    .pt_data(pt_data),
    .clear(clear),
    .read(read),
    .read_index(read_index),
    .count(point_count),
    .out_valid(point_valid),
    .out_data(point)
  );

  pte_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .count(point_count),
    .retire(retire),
    .clearing(clearing),
    .read(read),
    .read_index(read_index),
    .done(done)
  );

  // projection
  logic               project_valid;
  logic signed [25:0] qx;
  logic signed [25:0] qy;
  logic signed [25:0] qz;
  logic [15:0]        project_rho;
  logic [9:0]         project_iref;
  logic [5:0]         project_pw;

  pte_project u_project (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(point_valid),
    .kx(point[15:0]),
    .ky(point[31:16]),
    .rho(point[47:32]),
    .iref(point[57:48]),
    .pw(point[63:58]),
    .rot(rot),
    .trans(trans),
    .out_valid(project_valid),
    .qx(qx),
    .qy(qy),
    .qz(qz),
    .rho_out(project_rho),
    .iref_out(project_iref),
    .pw_out(project_pw)
  );

  // perspective
  logic               geo_valid;
  logic               point_ok;
  logic signed [15:0] xn;
  logic signed [15:0] yn;
  logic [15:0]        iz;
  logic [7:0]         col;
  logic [3:0]         lrow;
  logic [3:0]         ax;
  logic [3:0]         ay;
  logic [9:0]         geo_iref;
  logic [5:0]         geo_pw;

  pte_perspective u_perspective (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(project_valid),
    .qx(qx),
    .qy(qy),
    .qz(qz),
    .rho(project_rho),
    .iref(project_iref),
    .pw(project_pw),
    .fx(fx),
    .fy(fy),
    .cx(cx),
    .cy(cy),
    .min_depth(min_depth),
    .lane_id(lane_id),
    .out_valid(geo_valid),
    .point_ok(point_ok),
    .xn(xn),
    .yn(yn),
    .iz(iz),
    .col(col),
    .lrow(lrow),
    .ax(ax),
    .ay(ay),
    .iref_out(geo_iref),
    .pw_out(geo_pw)
  );

  // bilinear sample
  logic               sample_valid;
  logic               sample_ok;
  logic [13:0]        sample;
  logic signed [15:0] gxs;
  logic signed [15:0] gys;
  logic [9:0]         sample_iref;
  logic [5:0]         sample_pw;

  pte_sampler u_sampler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bank_write(bank_write),
    .bank_read(bank_read),
    .bank_merge(bank_merge),
    .bank_parity(bank_parity),
    .bank_address(bank_address),
    .even_word(even_word),
    .odd_word(odd_word),
    .in_valid(geo_valid),
    .point_ok(point_ok),
    .col(col),
    .lrow(lrow),
    .ax(ax),
    .ay(ay),
    .iref(geo_iref),
    .pw(geo_pw),
    .out_valid(sample_valid),
    .out_ok(sample_ok),
    .sample(sample),
    .gxs(gxs),
    .gys(gys),
    .iref_out(sample_iref),
    .pw_out(sample_pw)
  );

  // residual and weight
  logic               residual_valid;
  logic               residual_ok;
  logic signed [15:0] res;
  logic [13:0]        sw;
  logic signed [21:0] pr;

  pte_residual u_residual (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(sample_valid),
    .point_ok(sample_ok),
    .sample(sample),
    .iref(sample_iref),
    .pw(sample_pw),
    .huber(huber),
    .out_valid(residual_valid),
    .out_ok(residual_ok),
    .res(res),
    .sw(sw),
    .pr(pr)
  );

  // jacobian
  logic            jac_valid;
  logic [15:0]     jac;

  pte_jacobian u_jacobian (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .geo_valid(geo_valid),
    .xn(xn),
    .yn(yn),
    .iz(iz),
    .gxs(gxs),
    .gys(gys),
    .fx(fx),
    .fy(fy),
    .j_shift(j_shift),
    .out_valid(jac_valid),
    .jac(jac)
  );

  // sums and drain, the residual is timed to arrive with the jacobian
  pte_accumulate u_accumulate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(start),
    .in_valid(residual_valid),
    .point_ok(residual_ok),
    .jac(jac),
    .sw(sw),
    .pr(pr),
    .res(res),
    .retire(retire),
    .clearing(clearing),
    .dr_valid(dr_valid),
    .dr_index(dr_index),
    .dr_data(dr_data)
  );

endmodule
