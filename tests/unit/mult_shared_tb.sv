module mult_shared_tb #(
  parameter int N = 12,
  parameter int AW = 16,
  parameter int BW = 16,
  parameter bit SIGNED_A = 1'b1,
  parameter bit SIGNED_B = 1'b1,
  parameter int STAGES = 1,
  parameter int POINTS = 2000
);

  localparam int INTERVAL = pte_pkg::POINT_INTERVAL;
  localparam int UNITS = (N + INTERVAL - 1) / INTERVAL;
  localparam int PHASES = (N + UNITS - 1) / UNITS;
  localparam int LATENCY = PHASES + STAGES;

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     in_valid;
  logic [N-1:0][AW-1:0]     a;
  logic [N-1:0][BW-1:0]     b;
  logic                     out_valid;
  logic [N-1:0][AW+BW-1:0]  p;

  pte_mult_shared #(
    .N(N),
    .AW(AW),
    .BW(BW),
    .SIGNED_A(SIGNED_A),
    .SIGNED_B(SIGNED_B),
    .STAGES(STAGES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .out_valid(out_valid),
    .p(p)
  );

  always #5 clk = ~clk;

  function automatic longint extend(input longint value, input int width, input bit signed_value);
    longint masked;
    masked = value & ((64'd1 << width) - 1);
    if (signed_value && masked[width-1]) begin
      return masked - (64'sd1 << width);
    end
    return masked;
  endfunction

  // expected products and the cycle they are due
  longint expected[$][N];
  longint due[$];
  longint cycle = 0;
  int errors = 0;
  int checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (due.size() == 0 || due[0] != cycle) begin
        $display("FAIL out_valid at cycle %0d not expected", cycle);
        errors++;
      end else begin
        for (int i = 0; i < N; i++) begin
          if (p[i] !== (AW+BW)'(expected[0][i])) begin
            $display("FAIL product %0d: got %h expected %h", i, p[i], (AW+BW)'(expected[0][i]));
            errors++;
          end
        end
        checked++;
        void'(expected.pop_front());
        void'(due.pop_front());
      end
    end else if (rst_n && due.size() != 0 && due[0] < cycle) begin
      $display("FAIL out_valid missing at cycle %0d", due[0]);
      errors++;
      void'(expected.pop_front());
      void'(due.pop_front());
    end
  end

  task automatic offer();
    longint row[N];
    for (int i = 0; i < N; i++) begin
      a[i] = AW'({$urandom, $urandom});
      b[i] = BW'({$urandom, $urandom});
      if ($urandom_range(0, 7) == 0) begin
        a[i] = SIGNED_A ? {1'b1, {(AW-1){1'b0}}} : '1;
      end
      if ($urandom_range(0, 7) == 0) begin
        b[i] = SIGNED_B ? {1'b1, {(BW-1){1'b0}}} : '1;
      end
      row[i] = extend(longint'(a[i]), AW, SIGNED_A) * extend(longint'(b[i]), BW, SIGNED_B);
    end
    expected.push_back(row);
    due.push_back(cycle + longint'(LATENCY));
    in_valid = 1'b1;

    // the operands of each phase change as soon as the pool has taken them
    for (int k = 0; k < PHASES; k++) begin
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      for (int i = k * UNITS; i < (k + 1) * UNITS && i < N; i++) begin
        a[i] = AW'({$urandom, $urandom});
        b[i] = BW'({$urandom, $urandom});
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    a = '0;
    b = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // one set every interval, then random gaps, then back to back
    for (int k = 0; k < POINTS; k++) begin
      int gap;
      offer();
      if (k < POINTS / 3) begin
        gap = INTERVAL - PHASES;
      end else if (k < 2 * POINTS / 3) begin
        gap = INTERVAL - PHASES + $urandom_range(0, 3);
      end else begin
        gap = 0;
      end
      if (gap > 0) begin
        repeat (gap) @(posedge clk);
        #1;
      end
    end
    repeat (LATENCY + 4) @(posedge clk);

    if (due.size() != 0) begin
      $display("FAIL %0d results never arrived", due.size());
      errors++;
    end
    $display("mult_shared N=%0d %0dx%0d stages=%0d latency=%0d: %0d checked", N, AW, BW, STAGES, LATENCY, checked);
    if (errors == 0 && checked == POINTS) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "mult_shared mismatch");
    end
    $finish;
  end

endmodule
