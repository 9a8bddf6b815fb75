module pte_accumulate
  import pte_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     in_valid,
  input  logic                     point_ok,
  input  logic [15:0]              jac,
  input  logic [13:0]              sw,
  input  logic signed [21:0]       pr,
  input  logic signed [15:0]       res,
  output logic                     retire,
  output logic                     clearing,
  input  logic                     dr_valid,
  input  logic [4:0]               dr_index,
  output logic [SUM_WIDTH-1:0]     dr_data
);

  // the jacobian arrives as a stream, j0 to j5 in cycles 0 to 5 of the point,
  // and each multiplier takes one product a cycle while the sums rotate past
  // its adder, so that no product waits in a register of its own
  //   cycles 0 to 5    ja * sw
  //   cycles 0 to 6    gradient and energy products, sums in 3 to 9
  //   cycles 5 to 11   hessian products, sums in 8 to 14
  localparam int RETIRE = 14;

  logic                take;
  logic [RETIRE-1:0]   stage;
  logic [10:0]         track;

  assign take = in_valid && point_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      track <= '0;
    end else begin
      stage <= {stage[RETIRE-2:0], in_valid};
      track <= {track[9:0], take};
    end
  end

  assign retire = stage[RETIRE-1];

  // upper triangle in row order
  function automatic int pair_a(input int word);
    int index;
    index = 0;
    for (int a = 0; a < 6; a++) begin
      for (int b = a; b < 6; b++) begin
        if (index == word) begin
          return a;
        end
        index++;
      end
    end
    return 0;
  endfunction

  function automatic int pair_b(input int word);
    int index;
    index = 0;
    for (int a = 0; a < 6; a++) begin
      for (int b = a; b < 6; b++) begin
        if (index == word) begin
          return b;
        end
        index++;
      end
    end
    return 0;
  endfunction

  // ja * sw
  logic [5:0]       jac_phase;
  logic [0:0][15:0] weight_a;
  logic [0:0][13:0] weight_b;
  logic [0:0][29:0] weight_p;
  logic             weight_valid;

  assign jac_phase = {track[4:0], take};
  assign weight_a[0] = jac;
  assign weight_b[0] = sw;

  pte_mult_shared #(
    .N(1),
    .AW(16),
    .BW(14),
    .SIGNED_A(1'b1),
    .SIGNED_B(1'b0),
    .STAGES(1)
  ) u_weight_mult (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(|jac_phase),
    .a(weight_a),
    .b(weight_b),
    .out_valid(weight_valid),
    .p(weight_p)
  );

  // the hessian products outlast the interval, so their operands are held here
  logic [5:0][29:0] weighted;
  logic [5:0][15:0] jac_hold;

  for (genvar k = 0; k < 6; k++) begin : g_hold
    logic        weighted_clk;
    logic        jac_clk;
    logic [29:0] weighted_reg;
    logic [15:0] jac_reg;

    pte_clock_gate u_weighted_gate (
      .clk(clk),
      .enable(track[k+1]),
      .test_enable(scan_en),
      .gclk(weighted_clk)
    );

    pte_clock_gate u_jac_gate (
      .clk(clk),
      .enable(jac_phase[k]),
      .test_enable(scan_en),
      .gclk(jac_clk)
    );

    always_ff @(posedge weighted_clk) begin
      weighted_reg <= weight_p[0];
    end

    always_ff @(posedge jac_clk) begin
      jac_reg <= jac;
    end

    assign weighted[k] = weighted_reg;
    assign jac_hold[k] = jac_reg;
  end

  // hessian products, three a cycle for seven cycles
  logic [6:0]            hessian_phase;
  logic [2:0][0:0][29:0] hessian_a;
  logic [2:0][0:0][15:0] hessian_b;
  logic [2:0][0:0][45:0] hessian_p;
  logic [2:0]            hessian_valid;

  assign hessian_phase = track[10:4];

  always_comb begin
    hessian_a = '0;
    hessian_b = '0;
    for (int k = 0; k < 7; k++) begin
      for (int m = 0; m < 3; m++) begin
        hessian_a[m][0] |= {30{hessian_phase[k]}} & weighted[pair_a(3*k+m)];
        hessian_b[m][0] |= {16{hessian_phase[k]}} & jac_hold[pair_b(3*k+m)];
      end
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_hessian
    pte_mult_shared #(
      .N(1),
      .AW(30),
      .BW(16),
      .SIGNED_A(1'b1),
      .SIGNED_B(1'b1),
      .STAGES(2)
    ) u_hessian_mult (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(|hessian_phase),
      .a(hessian_a[m]),
      .b(hessian_b[m]),
      .out_valid(hessian_valid[m]),
      .p(hessian_p[m])
    );
  end

  // gradient and energy products, one a cycle
  logic [6:0]       gradient_phase;
  logic [0:0][15:0] gradient_a;
  logic [0:0][21:0] gradient_b;
  logic [0:0][37:0] gradient_p;
  logic             gradient_valid;

  assign gradient_phase = {track[5:0], take};

  assign gradient_a[0] = gradient_phase[6] ? res : jac;
  assign gradient_b[0] = pr;

  pte_mult_shared #(
    .N(1),
    .AW(16),
    .BW(22),
    .SIGNED_A(1'b1),
    .SIGNED_B(1'b1),
    .STAGES(2)
  ) u_gradient_mult (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(|gradient_phase),
    .a(gradient_a),
    .b(gradient_b),
    .out_valid(gradient_valid),
    .p(gradient_p)
  );

  // sums, each chain back in word order after its seven steps
  logic [2:0][6:0][SUM_WIDTH-1:0] hessian_sum;
  logic [6:0][SUM_WIDTH-1:0]      gradient_sum;
  logic [SUM_WIDTH-1:0]           count_sum;
  logic                           hessian_clk;
  logic                           gradient_clk;
  logic                           count_clk;

  // the start clears the chains by rotating zeros through them for seven
  // cycles, which costs a gate at each adder instead of one at every bit
  logic [6:0] sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
    end else begin
      sweep <= {sweep[5:0], clear};
    end
  end

  assign clearing = |sweep;

  pte_clock_gate u_hessian_gate (
    .clk(clk),
    .enable(hessian_valid[0] || clearing),
    .test_enable(scan_en),
    .gclk(hessian_clk)
  );

  pte_clock_gate u_gradient_gate (
    .clk(clk),
    .enable(gradient_valid || clearing),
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
    for (int m = 0; m < 3; m++) begin
      hessian_sum[m][5:0] <= hessian_sum[m][6:1];
      hessian_sum[m][6] <= clearing ? '0 : hessian_sum[m][0] + SUM_WIDTH'(signed'(hessian_p[m][0][45:8]));
    end
  end

  always_ff @(posedge gradient_clk) begin
    gradient_sum[5:0] <= gradient_sum[6:1];
    gradient_sum[6] <= clearing ? '0 : gradient_sum[0] + SUM_WIDTH'(signed'(gradient_p[0]));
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

  // drain
  logic                                   drain_clk;
  logic [31:0][SUM_WIDTH-1:0]             word;

  for (genvar w = 0; w < 21; w++) begin : g_word
    assign word[w] = hessian_sum[w % 3][w / 3];
  end

  assign word[27:21] = gradient_sum;
  assign word[28] = count_sum;
  assign word[31:29] = '0;

  pte_clock_gate u_drain_gate (
    .clk(clk),
    .enable(dr_valid),
    .test_enable(scan_en),
    .gclk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    dr_data <= word[dr_index];
  end

endmodule
