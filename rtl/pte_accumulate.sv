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
  // and each multiplier takes one product a cycle while its sums rotate past
  // its adder, so that no product waits in a register of its own
  localparam int TERMS = 6;
  localparam int HESSIAN_WORDS = 21;
  localparam int GRADIENT_WORDS = TERMS + 1;

  // cycles from a term's arrival until it is readable
  localparam int WEIGHT_READY = 1;
  localparam int JAC_READY = 1;
  localparam int PRODUCT_LATENCY = 3;

  // upper triangle in row order
  function automatic int pair_a(input int word);
    int index;
    index = 0;
    for (int a = 0; a < TERMS; a++) begin
      for (int b = a; b < TERMS; b++) begin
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
    for (int a = 0; a < TERMS; a++) begin
      for (int b = a; b < TERMS; b++) begin
        if (index == word) begin
          return b;
        end
        index++;
      end
    end
    return 0;
  endfunction

  // hessian word w is step w / HESSIAN_UNITS of multiplier w % HESSIAN_UNITS
  localparam int HESSIAN_UNITS = (HESSIAN_WORDS + POINT_INTERVAL - 1) / POINT_INTERVAL;
  localparam int HESSIAN_STEPS = (HESSIAN_WORDS + HESSIAN_UNITS - 1) / HESSIAN_UNITS;

  function automatic int hessian_start();
    int start;
    int ready;
    start = 1;
    for (int w = 0; w < HESSIAN_WORDS; w++) begin
      ready = pair_a(w) + WEIGHT_READY;
      if (pair_b(w) + JAC_READY > ready) begin
        ready = pair_b(w) + JAC_READY;
      end
      if (ready - w / HESSIAN_UNITS > start) begin
        start = ready - w / HESSIAN_UNITS;
      end
    end
    return start;
  endfunction

  localparam int HESSIAN_START = hessian_start();

  // the next point overwrites weighted[a] and its held term b one interval
  // after they became readable, and every product must be taken before that
  function automatic bit hessian_fits();
    int step;
    for (int w = 0; w < HESSIAN_WORDS; w++) begin
      step = HESSIAN_START + w / HESSIAN_UNITS;
      if (step >= pair_a(w) + WEIGHT_READY + POINT_INTERVAL || step >= pair_b(w) + JAC_READY + POINT_INTERVAL) begin
        return 1'b0;
      end
    end
    return HESSIAN_STEPS <= POINT_INTERVAL;
  endfunction

  // gradient products take j0 to j5 as they arrive and the energy product
  // follows on the same multiplier, or on one of its own below 7 cycles
  localparam bit ENERGY_APART = POINT_INTERVAL < GRADIENT_WORDS;
  localparam int GRADIENT_STEPS = ENERGY_APART ? TERMS : GRADIENT_WORDS;

  // last sum write and clearing sweep
  localparam int HESSIAN_LAST = HESSIAN_START + HESSIAN_STEPS - 1 + PRODUCT_LATENCY;
  localparam int GRADIENT_LAST = GRADIENT_STEPS - 1 + PRODUCT_LATENCY;
  localparam int RETIRE = HESSIAN_LAST > GRADIENT_LAST ? HESSIAN_LAST : GRADIENT_LAST;
  localparam int CHAIN = HESSIAN_STEPS > GRADIENT_STEPS ? HESSIAN_STEPS : GRADIENT_STEPS;
  localparam int TRACK = HESSIAN_START + HESSIAN_STEPS - 1;

  // schedule check, res and pr hold for one interval only
  if (!hessian_fits() || GRADIENT_STEPS > POINT_INTERVAL || TERMS > POINT_INTERVAL) begin : g_interval_check
    $error("pte_accumulate: the product schedule does not fit POINT_INTERVAL %0d", POINT_INTERVAL);
  end

  logic                take;
  logic [RETIRE-1:0]   stage;
  logic [TRACK-1:0]    track;

  assign take = in_valid && point_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      track <= '0;
    end else begin
      stage <= {stage[RETIRE-2:0], in_valid};
      track <= {track[TRACK-2:0], take};
    end
  end

  assign retire = stage[RETIRE-1];

  // ja * sw, taken with ja itself as each term arrives
  logic [TERMS-1:0]       jac_phase;
  logic signed [29:0]     weight_product;
  logic [TERMS-1:0][29:0] weighted;
  logic [TERMS-1:0][15:0] jac_hold;

  assign jac_phase = {track[TERMS-2:0], take};
  assign weight_product = $signed(jac) * $signed({1'b0, sw});

  // the hessian products outlast the stream, so their operands are held here
  for (genvar k = 0; k < TERMS; k++) begin : g_hold
    logic        term_clk;
    logic [29:0] weighted_reg;
    logic [15:0] jac_reg;

    pte_clock_gate u_term_gate (
      .clk(clk),
      .enable(jac_phase[k]),
      .test_enable(scan_en),
      .gclk(term_clk)
    );

    always_ff @(posedge term_clk) begin
      weighted_reg <= weight_product;
      jac_reg <= jac;
    end

    assign weighted[k] = weighted_reg;
    assign jac_hold[k] = jac_reg;
  end

  // the start clears the chains by rotating zeros through them, which costs
  // a gate at each adder instead of one at every bit
  logic [CHAIN-1:0] sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
    end else begin
      sweep <= {sweep[CHAIN-2:0], clear};
    end
  end

  assign clearing = |sweep;

  // hessian products and sums
  logic [HESSIAN_STEPS-1:0]                hessian_phase;
  logic [HESSIAN_WORDS-1:0][SUM_WIDTH-1:0] hessian_sum;

  assign hessian_phase = track[HESSIAN_START+HESSIAN_STEPS-2:HESSIAN_START-1];

  for (genvar m = 0; m < HESSIAN_UNITS; m++) begin : g_hessian
    localparam int LENGTH = (HESSIAN_WORDS - m + HESSIAN_UNITS - 1) / HESSIAN_UNITS;

    logic [0:0][29:0]              hessian_a;
    logic [0:0][15:0]              hessian_b;
    logic [0:0][45:0]              hessian_p;
    logic                          hessian_valid;
    logic                          chain_clk;
    logic [LENGTH-1:0][SUM_WIDTH-1:0] chain;

    always_comb begin
      hessian_a = '0;
      hessian_b = '0;
      for (int s = 0; s < LENGTH; s++) begin
        hessian_a[0] |= {30{hessian_phase[s]}} & weighted[pair_a(s*HESSIAN_UNITS+m)];
        hessian_b[0] |= {16{hessian_phase[s]}} & jac_hold[pair_b(s*HESSIAN_UNITS+m)];
      end
    end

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
      .scan_en(scan_en),
      .in_valid(|hessian_phase[LENGTH-1:0]),
      .a(hessian_a),
      .b(hessian_b),
      .out_valid(hessian_valid),
      .p(hessian_p)
    );

    pte_clock_gate u_chain_gate (
      .clk(clk),
      .enable(hessian_valid || clearing),
      .test_enable(scan_en),
      .gclk(chain_clk)
    );

    // back in word order after its own length of steps
    always_ff @(posedge chain_clk) begin
      chain[LENGTH-2:0] <= chain[LENGTH-1:1];
      chain[LENGTH-1] <= clearing ? '0 : chain[0] + SUM_WIDTH'(signed'(hessian_p[0][45:8]));
    end

    for (genvar s = 0; s < LENGTH; s++) begin : g_word
      assign hessian_sum[s*HESSIAN_UNITS+m] = chain[s];
    end
  end

  // gradient and energy products
  logic [GRADIENT_STEPS-1:0] gradient_phase;
  logic [0:0][15:0]          gradient_a;
  logic [0:0][21:0]          gradient_b;
  logic [0:0][37:0]          gradient_p;
  logic                      gradient_valid;
  logic                      gradient_clk;
  logic [GRADIENT_STEPS-1:0][SUM_WIDTH-1:0] gradient_sum;
  logic [SUM_WIDTH-1:0]      energy_sum;

  assign gradient_phase = {track[GRADIENT_STEPS-2:0], take};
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
    .scan_en(scan_en),
    .in_valid(|gradient_phase),
    .a(gradient_a),
    .b(gradient_b),
    .out_valid(gradient_valid),
    .p(gradient_p)
  );

  pte_clock_gate u_gradient_gate (
    .clk(clk),
    .enable(gradient_valid || clearing),
    .test_enable(scan_en),
    .gclk(gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient_sum[GRADIENT_STEPS-2:0] <= gradient_sum[GRADIENT_STEPS-1:1];
    gradient_sum[GRADIENT_STEPS-1] <= clearing ? '0 : gradient_sum[0] + SUM_WIDTH'(signed'(gradient_p[0]));
  end

  if (ENERGY_APART) begin : g_energy_apart
    logic [0:0][15:0] energy_a;
    logic [0:0][21:0] energy_b;
    logic [0:0][37:0] energy_p;
    logic             energy_valid;
    logic             energy_clk;

    assign gradient_a[0] = jac;
    assign energy_a[0] = res;
    assign energy_b[0] = pr;

    pte_mult_shared #(
      .N(1),
      .AW(16),
      .BW(22),
      .SIGNED_A(1'b1),
      .SIGNED_B(1'b1),
      .STAGES(2)
    ) u_energy_mult (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(take),
      .a(energy_a),
      .b(energy_b),
      .out_valid(energy_valid),
      .p(energy_p)
    );

    pte_clock_gate u_energy_gate (
      .clk(clk),
      .enable(energy_valid || clearing),
      .test_enable(scan_en),
      .gclk(energy_clk)
    );

    always_ff @(posedge energy_clk) begin
      energy_sum <= clearing ? '0 : energy_sum + SUM_WIDTH'(signed'(energy_p[0]));
    end
  end else begin : g_energy_last
    assign gradient_a[0] = gradient_phase[TERMS] ? res : jac;
    assign energy_sum = gradient_sum[TERMS];
  end

  // valid points in 23:0, outliers from 24 up
  logic                 count_clk;
  logic [SUM_WIDTH-1:0] count_sum;

  pte_clock_gate u_count_gate (
    .clk(clk),
    .enable(in_valid || clear),
    .test_enable(scan_en),
    .gclk(count_clk)
  );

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
  logic                       drain_clk;
  logic [31:0][SUM_WIDTH-1:0] word;

  assign word[20:0] = hessian_sum;
  assign word[26:21] = gradient_sum[TERMS-1:0];
  assign word[27] = energy_sum;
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
