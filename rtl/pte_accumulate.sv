module pte_accumulate
  import pte_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     in_valid,
  input  logic                     point_ok,
  input  logic [5:0][15:0]         jac,
  input  logic [14:0]              sw,
  input  logic signed [21:0]       pr,
  input  logic signed [15:0]       res,
  output logic                     retire,
  input  logic                     dr_valid,
  input  logic [4:0]               dr_index,
  output logic [SUM_WIDTH-1:0]     dr_data
);

  // pool latencies as pte_mult_shared sets them
  function automatic int pool_latency(input int n, input int stages);
    int units;
    units = (n + POINT_INTERVAL - 1) / POINT_INTERVAL;
    return (n + units - 1) / units + stages;
  endfunction

  localparam int WEIGHT_LATENCY = pool_latency(3, 1);
  localparam int HESSIAN_LATENCY = pool_latency(21, 2);
  localparam int RETIRE = WEIGHT_LATENCY + 1 + HESSIAN_LATENCY;

  logic take;

  assign take = in_valid && point_ok;

  // ja * sw in two pools, to start the hessian products sooner
  logic [1:0][2:0][15:0] weight_a;
  logic [1:0][2:0][14:0] weight_b;
  logic [1:0][2:0][30:0] weight_p;
  logic [1:0]            weight_valid;

  for (genvar half = 0; half < 2; half++) begin : g_weight
    for (genvar k = 0; k < 3; k++) begin : g_term
      assign weight_a[half][k] = jac[3*half+k];
      assign weight_b[half][k] = sw;
    end

    pte_mult_shared #(
      .N(3),
      .AW(16),
      .BW(15),
      .SIGNED_A(1'b1),
      .SIGNED_B(1'b0),
      .STAGES(1)
    ) u_weight_mult (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(take),
      .a(weight_a[half]),
      .b(weight_b[half]),
      .out_valid(weight_valid[half]),
      .p(weight_p[half])
    );
  end

  // the hessian products outlast the interval, so their operands are held here
  logic                  operand_clk;
  logic [5:0][30:0]      weighted;
  logic [5:0][15:0]      jac_hold;
  logic                  hessian_start;

  pte_clock_gate u_operand_gate (
    .clk(clk),
    .enable(weight_valid[0]),
    .test_enable(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int k = 0; k < 3; k++) begin
      weighted[k] <= weight_p[0][k];
      weighted[k+3] <= weight_p[1][k];
    end
    jac_hold <= jac;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hessian_start <= 1'b0;
    end else begin
      hessian_start <= weight_valid[0];
    end
  end

  // hessian products, upper triangle in row order
  logic [20:0][30:0] hessian_a;
  logic [20:0][15:0] hessian_b;
  logic [20:0][46:0] hessian_p;
  logic              hessian_valid;

  always_comb begin
    int word;
    word = 0;
    for (int a = 0; a < 6; a++) begin
      for (int b = a; b < 6; b++) begin
        hessian_a[word] = weighted[a];
        hessian_b[word] = jac_hold[b];
        word++;
      end
    end
  end

  pte_mult_shared #(
    .N(21),
    .AW(31),
    .BW(16),
    .SIGNED_A(1'b1),
    .SIGNED_B(1'b1),
    .STAGES(2)
  ) u_hessian_mult (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(hessian_start),
    .a(hessian_a),
    .b(hessian_b),
    .out_valid(hessian_valid),
    .p(hessian_p)
  );

  // gradient and energy
  logic [6:0][15:0] gradient_a;
  logic [6:0][21:0] gradient_b;
  logic [6:0][37:0] gradient_p;
  logic             gradient_valid;

  assign gradient_a = {res, jac};
  assign gradient_b = {7{pr}};

  pte_mult_shared #(
    .N(7),
    .AW(16),
    .BW(22),
    .SIGNED_A(1'b1),
    .SIGNED_B(1'b1),
    .STAGES(2)
  ) u_gradient_mult (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(take),
    .a(gradient_a),
    .b(gradient_b),
    .out_valid(gradient_valid),
    .p(gradient_p)
  );

  // sums
  logic [20:0][SUM_WIDTH-1:0] hessian_sum;
  logic [6:0][SUM_WIDTH-1:0]  gradient_sum;
  logic [SUM_WIDTH-1:0]       count_sum;
  logic                       hessian_clk;
  logic                       gradient_clk;
  logic                       count_clk;

  pte_clock_gate u_hessian_gate (
    .clk(clk),
    .enable(hessian_valid || clear),
    .test_enable(scan_en),
    .gclk(hessian_clk)
  );

  pte_clock_gate u_gradient_gate (
    .clk(clk),
    .enable(gradient_valid || clear),
    .test_enable(scan_en),
    .gclk(gradient_clk)
  );

  pte_clock_gate u_count_gate (
    .clk(clk),
    .enable(in_valid || clear),
    .test_enable(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge hessian_clk) begin
    for (int w = 0; w < 21; w++) begin
      if (clear) begin
        hessian_sum[w] <= '0;
      end else begin
        hessian_sum[w] <= hessian_sum[w] + SUM_WIDTH'(signed'(hessian_p[w][46:8]));
      end
    end
  end

  always_ff @(posedge gradient_clk) begin
    for (int w = 0; w < 7; w++) begin
      if (clear) begin
        gradient_sum[w] <= '0;
      end else begin
        gradient_sum[w] <= gradient_sum[w] + SUM_WIDTH'(signed'(gradient_p[w]));
      end
    end
  end

  // valid points in 23:0, outliers from 24 up
  always_ff @(posedge count_clk) begin
    if (clear) begin
      count_sum <= '0;
    end else if (point_ok) begin
      count_sum[23:0] <= count_sum[23:0] + 24'd1;
    end else begin
      count_sum[47:24] <= count_sum[47:24] + 24'd1;
    end
  end

  // a point retires when its hessian terms are added
  logic [RETIRE-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[RETIRE-2:0], in_valid};
    end
  end

  assign retire = stage[RETIRE-1];

  // drain
  logic drain_clk;

  pte_clock_gate u_drain_gate (
    .clk(clk),
    .enable(dr_valid),
    .test_enable(scan_en),
    .gclk(drain_clk)
  );

  logic [RESULT_WORDS-1:0][SUM_WIDTH-1:0] word;

  assign word = {count_sum, gradient_sum, hessian_sum};

  always_ff @(posedge drain_clk) begin
    dr_data <= word[dr_index];
  end

endmodule
