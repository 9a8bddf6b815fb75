module pte_mult_shared #(
  parameter int N = 1,
  parameter int AW = 16,
  parameter int BW = 16,
  parameter bit SIGNED_A = 1'b1,
  parameter bit SIGNED_B = 1'b1,
  parameter int STAGES = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic [N-1:0][AW-1:0]        a,
  input  logic [N-1:0][BW-1:0]        b,
  output logic                        out_valid,
  output logic [N-1:0][AW+BW-1:0]     p
);

  // phase k registers its operands k cycles after in_valid, so a caller may
  // change them after that cycle, and each product stays in p until the same
  // product of a later set replaces it. An in_valid during the phases starts
  // a new set, so a pool of one phase takes a new set every cycle.

  // pool size and phases
  localparam int NEEDED = (N + pte_pkg::POINT_INTERVAL - 1) / pte_pkg::POINT_INTERVAL;
  localparam int UNITS = NEEDED < 1 ? 1 : NEEDED;
  localparam int PHASES = (N + UNITS - 1) / UNITS;
  localparam int PW = PHASES > 1 ? $clog2(PHASES) : 1;
  localparam int PRODW = AW + BW;

  // latency in cycles from in_valid to out_valid
  localparam int LATENCY = PHASES + STAGES;

  // phase counter
  logic          running;
  logic [PW-1:0] phase;
  logic [PW-1:0] phase_sel;

  assign phase_sel = in_valid ? '0 : phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= '0;
    end else if (in_valid) begin
      running <= PHASES > 1;
      phase <= PW'(1);
    end else if (running) begin
      running <= phase != PW'(PHASES - 1);
      phase <= phase + PW'(1);
    end
  end

  // operand select and register
  logic [PHASES*UNITS-1:0][AW-1:0] a_pad;
  logic [PHASES*UNITS-1:0][BW-1:0] b_pad;
  logic [UNITS-1:0][AW-1:0] a_sel;
  logic [UNITS-1:0][BW-1:0] b_sel;
  logic [UNITS-1:0][AW-1:0] a_reg;
  logic [UNITS-1:0][BW-1:0] b_reg;
  logic                     op_valid;
  logic [PW-1:0]            op_phase;

  always_comb begin
    a_pad = '0;
    b_pad = '0;
    a_pad[N-1:0] = a;
    b_pad[N-1:0] = b;
  end

  always_comb begin
    a_sel = '0;
    b_sel = '0;
    for (int k = 0; k < PHASES; k++) begin
      if (phase_sel == PW'(k)) begin
        a_sel = a_pad[k*UNITS +: UNITS];
        b_sel = b_pad[k*UNITS +: UNITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid | running;
    end
  end

  logic operand_clk;

  pte_clock_gate u_operand_gate (
    .clk(clk),
    .enable(in_valid | running),
    .test_enable(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_reg <= a_sel;
    b_reg <= b_sel;
    op_phase <= phase_sel;
  end

  // multipliers
  logic [UNITS-1:0][PRODW-1:0] product;
  logic                        product_valid;
  logic [PW-1:0]               product_phase;

  if (STAGES == 1) begin : g_one_stage
    for (genvar m = 0; m < UNITS; m++) begin : g_unit
      logic signed [AW:0]      a_ext;
      logic signed [BW:0]      b_ext;
      logic signed [PRODW-1:0] full;

      assign a_ext = {SIGNED_A & a_reg[m][AW-1], a_reg[m]};
      assign b_ext = {SIGNED_B & b_reg[m][BW-1], b_reg[m]};
      assign full = a_ext * b_ext;
      assign product[m] = full;
    end

    assign product_valid = op_valid;
    assign product_phase = op_phase;
  end else begin : g_two_stage
    // split b into an unsigned low half and a high half carrying the sign
    localparam int LOW = BW / 2;
    localparam int HIGH = BW - LOW;

    logic          mid_valid;
    logic [PW-1:0] mid_phase;
    logic          mid_clk;

    pte_clock_gate u_mid_gate (
      .clk(clk),
      .enable(op_valid),
      .test_enable(scan_en),
      .gclk(mid_clk)
    );

    for (genvar m = 0; m < UNITS; m++) begin : g_unit
      logic signed [AW:0]         a_ext;
      logic signed [LOW:0]        b_low;
      logic signed [HIGH:0]       b_high;
      logic signed [AW+LOW-1:0]   low_full;
      logic signed [AW+HIGH-1:0]  high_full;
      logic [AW+LOW-1:0]          low_reg;
      logic [AW+HIGH-1:0]         high_reg;
      logic [PRODW-1:0]           low_ext;
      logic [PRODW-1:0]           high_ext;

      assign a_ext = {SIGNED_A & a_reg[m][AW-1], a_reg[m]};
      assign b_low = {1'b0, b_reg[m][LOW-1:0]};
      assign b_high = {SIGNED_B & b_reg[m][BW-1], b_reg[m][BW-1:LOW]};
      assign low_full = a_ext * b_low;
      assign high_full = a_ext * b_high;

      always_ff @(posedge mid_clk) begin
        low_reg <= low_full;
        high_reg <= high_full;
      end

      // b_low is never negative, so the low part takes the sign of a
      assign low_ext = {{(PRODW-AW-LOW){SIGNED_A & low_reg[AW+LOW-1]}}, low_reg};
      assign high_ext = {high_reg, {LOW{1'b0}}};
      assign product[m] = low_ext + high_ext;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mid_valid <= 1'b0;
      end else begin
        mid_valid <= op_valid;
      end
    end

    always_ff @(posedge mid_clk) begin
      mid_phase <= op_phase;
    end

    assign product_valid = mid_valid;
    assign product_phase = mid_phase;
  end

  // result registers, one gate a phase
  for (genvar k = 0; k < PHASES; k++) begin : g_result
    localparam int FIRST = k * UNITS;
    localparam int LAST = FIRST + UNITS < N ? FIRST + UNITS - 1 : N - 1;

    logic                         result_clk;
    logic [LAST:FIRST][PRODW-1:0] result;

    pte_clock_gate u_result_gate (
      .clk(clk),
      .enable(product_valid && product_phase == PW'(k)),
      .test_enable(scan_en),
      .gclk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= product[LAST-FIRST:0];
    end

    assign p[LAST:FIRST] = result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid && product_phase == PW'(PHASES - 1);
    end
  end

endmodule
