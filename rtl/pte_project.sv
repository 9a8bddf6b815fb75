module pte_project (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [15:0]              kx,
  input  logic [15:0]              ky,
  input  logic [15:0]              rho,
  input  logic [9:0]               iref,
  input  logic [5:0]               pw,
  input  logic [8:0][15:0]         rot,
  input  logic [2:0][15:0]         trans,
  output logic                     out_valid,
  output logic signed [25:0]       qx,
  output logic signed [25:0]       qy,
  output logic signed [25:0]       qz,
  output logic [15:0]              rho_out,
  output logic [9:0]               iref_out,
  output logic [5:0]               pw_out
);

  // point hold
  logic [15:0] kx_hold;
  logic [15:0] ky_hold;
  logic [15:0] rho_hold;
  logic [9:0]  iref_hold;
  logic [5:0]  pw_hold;
  logic        hold_clk;

  pte_clock_gate u_hold_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    kx_hold <= kx;
    ky_hold <= ky;
    rho_hold <= rho;
    iref_hold <= iref;
    pw_hold <= pw;
  end

  // the pools read phase 0 in the in_valid cycle and the held copy after it
  logic [15:0] kx_live;
  logic [15:0] ky_live;
  logic [15:0] rho_live;

  assign kx_live = in_valid ? kx : kx_hold;
  assign ky_live = in_valid ? ky : ky_hold;
  assign rho_live = in_valid ? rho : rho_hold;

  // rotation times ray, row-major pairs
  logic [5:0][15:0] rot_a;
  logic [5:0][15:0] rot_b;
  logic [5:0][31:0] rot_p;
  logic             rot_valid;

  for (genvar j = 0; j < 3; j++) begin : g_row
    assign rot_a[2*j] = rot[3*j];
    assign rot_a[2*j+1] = rot[3*j+1];
    assign rot_b[2*j] = kx_live;
    assign rot_b[2*j+1] = ky_live;
  end

  pte_mult_shared #(
    .N(6),
    .AW(16),
    .BW(16),
    .SIGNED_A(1'b1),
    .SIGNED_B(1'b1),
    .STAGES(1)
  ) u_rot_mult (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .a(rot_a),
    .b(rot_b),
    .out_valid(rot_valid),
    .p(rot_p)
  );

  // inverse depth times translation
  logic [2:0][15:0] trans_a;
  logic [2:0][31:0] trans_p;
  logic             trans_valid;

  assign trans_a = {3{rho_live}};

  pte_mult_shared #(
    .N(3),
    .AW(16),
    .BW(16),
    .SIGNED_A(1'b0),
    .SIGNED_B(1'b1),
    .STAGES(1)
  ) u_trans_mult (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .a(trans_a),
    .b(trans),
    .out_valid(trans_valid),
    .p(trans_p)
  );

  // row sums and rounding
  logic [2:0][25:0] q_next;

  for (genvar j = 0; j < 3; j++) begin : g_sum
    logic signed [35:0] ray_x;
    logic signed [35:0] ray_y;
    logic signed [35:0] ray_z;
    logic signed [35:0] shift;
    logic signed [35:0] acc;

    assign ray_x = 36'(signed'(rot_p[2*j]));
    assign ray_y = 36'(signed'(rot_p[2*j+1]));
    assign ray_z = 36'(signed'(rot[3*j+2])) <<< 13;
    assign shift = 36'(signed'(trans_p[j])) <<< 2;
    assign acc = ray_x + ray_y + ray_z + shift + 36'sd512;
    assign q_next[j] = acc[35:10];
  end

  logic sum_clk;
  logic field_clk;

  pte_clock_gate u_sum_gate (
    .clk(clk),
    .enable(rot_valid),
    .test_enable(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    qx <= q_next[0];
    qy <= q_next[1];
    qz <= q_next[2];
  end

  // the point fields leave the hold early, because at an interval of 6 the
  // next point replaces them before the row sums are done
  pte_clock_gate u_field_gate (
    .clk(clk),
    .enable(trans_valid),
    .test_enable(scan_en),
    .gclk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    rho_out <= rho_hold;
    iref_out <= iref_hold;
    pw_out <= pw_hold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rot_valid;
    end
  end

endmodule
