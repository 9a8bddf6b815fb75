module pte_project
  import pte_pkg::*;
(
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

  // each row sum takes its three products on one multiplier, z first, and is
  // read in place by the perspective: q_z with out_valid, q_x five cycles
  // later and q_y six
  localparam int UNITS = (9 + POINT_INTERVAL - 1) / POINT_INTERVAL;
  localparam int READY = 5;
  localparam int X_READ = READY + 5;
  localparam int Y_READ = READY + 6;

  function automatic int row_unit(input int row);
    return UNITS > 1 && row == 0 ? 1 : 0;
  endfunction

  function automatic int row_step(input int row);
    case (row)
      0: return 3;
      1: return UNITS > 1 ? 3 : 6;
      default: return 0;
    endcase
  endfunction

  function automatic int row_read(input int row);
    case (row)
      0: return X_READ;
      1: return Y_READ;
      default: return READY;
    endcase
  endfunction

  // a row sum is complete from row_step + 5 until the next point's first
  // product lands at row_step + 2 + POINT_INTERVAL, and the held point fields
  // last until step POINT_INTERVAL
  function automatic bit rows_fit();
    for (int j = 0; j < 3; j++) begin
      if (row_step(j) + 5 > row_read(j) || row_read(j) > row_step(j) + 2 + POINT_INTERVAL
          || row_step(j) + 2 >= POINT_INTERVAL) begin
        return 1'b0;
      end
    end
    return row_step(2) + 5 == READY && UNITS <= 2;
  endfunction

  if (!rows_fit()) begin : g_interval_check
    $error("pte_project: the row schedule does not fit POINT_INTERVAL %0d", POINT_INTERVAL);
  end

  // steps after in_valid
  localparam int LAST = row_step(1) + 4;

  logic [LAST:1] step_reg;
  logic [LAST:0] step;

  assign step = {step_reg, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_reg <= '0;
      out_valid <= 1'b0;
    end else begin
      step_reg <= step[LAST-1:0];
      out_valid <= step[READY-1];
    end
  end

  // point hold, also read by the perspective with out_valid
  logic [15:0] kx_hold;
  logic [15:0] ky_hold;
  logic [15:0] rho_hold;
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
    iref_out <= iref;
    pw_out <= pw;
  end

  assign rho_out = rho_hold;

  // the first step reads the store's output and the later ones the hold
  logic [2:0][16:0] ray;

  assign ray[0] = in_valid ? 17'(signed'(kx)) : 17'(signed'(kx_hold));
  assign ray[1] = in_valid ? 17'(signed'(ky)) : 17'(signed'(ky_hold));
  assign ray[2] = in_valid ? {1'b0, rho} : {1'b0, rho_hold};

  // products, r_j0 * kx, r_j1 * ky and t_j * rho in turn
  logic [UNITS-1:0][32:0] product;

  for (genvar m = 0; m < UNITS; m++) begin : g_unit
    logic               busy;
    logic               done;
    logic [15:0]        a_next;
    logic [16:0]        b_next;
    logic signed [15:0] a_reg;
    logic signed [16:0] b_reg;
    logic signed [32:0] product_reg;
    logic               operand_clk;
    logic               product_clk;

    always_comb begin
      busy = 1'b0;
      done = 1'b0;
      a_next = '0;
      b_next = '0;
      for (int j = 0; j < 3; j++) begin
        for (int t = 0; t < 3; t++) begin
          if (row_unit(j) == m) begin
            busy |= step[row_step(j)+t];
            done |= step[row_step(j)+t+1];
            a_next |= {16{step[row_step(j)+t]}} & (t == 2 ? trans[j] : rot[3*j+t]);
            b_next |= {17{step[row_step(j)+t]}} & ray[t];
          end
        end
      end
    end

    pte_clock_gate u_operand_gate (
      .clk(clk),
      .enable(busy),
      .test_enable(scan_en),
      .gclk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      a_reg <= a_next;
      b_reg <= b_next;
    end

    pte_clock_gate u_product_gate (
      .clk(clk),
      .enable(done),
      .test_enable(scan_en),
      .gclk(product_clk)
    );

    always_ff @(posedge product_clk) begin
      product_reg <= a_reg * b_reg;
    end

    assign product[m] = product_reg;
  end

  // row sums, the first product lands on (r_j2 << 13) plus the rounding bit
  // and the translation product enters four times over
  logic [2:0][25:0] q;

  for (genvar j = 0; j < 3; j++) begin : g_row
    logic signed [35:0] term;
    logic signed [35:0] base;
    logic signed [35:0] acc;
    logic               sum_clk;

    assign term = step[row_step(j)+4] ? 36'(signed'(product[row_unit(j)])) <<< 2
                                      : 36'(signed'(product[row_unit(j)]));
    assign base = step[row_step(j)+2] ? (36'(signed'(rot[3*j+2])) <<< 13) + 36'sd512 : acc;

    pte_clock_gate u_sum_gate (
      .clk(clk),
      .enable(|step[row_step(j)+4:row_step(j)+2]),
      .test_enable(scan_en),
      .gclk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      acc <= base + term;
    end

    assign q[j] = acc[35:10];
  end

  assign qx = q[0];
  assign qy = q[1];
  assign qz = q[2];

endmodule
