module lane_tb;

  localparam int BEATS = 7744;
  localparam int MAX_TILES = 4;
  localparam int MAX_ITERATIONS = 8;
  localparam int FIELDS = 19;
  localparam int WORDS = 29;
  localparam int TIMEOUT = 20000;
  localparam int INTERVAL = pte_pkg::POINT_INTERVAL;
  localparam int PATH_AT_8 = 60;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [2:0]   lane_id;
  logic         bc_valid;
  logic [1:0]   bc_kind;
  logic [6:0]   bc_row;
  logic [5:0]   bc_beat;
  logic [127:0] bc_data;
  logic         pt_valid;
  logic [63:0]  pt_data;
  logic         done;
  logic         dr_valid;
  logic [4:0]   dr_index;
  logic [47:0]  dr_data;
  logic [7:0]   scan_out;

  pte_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(lane_id),
    .bc_valid(bc_valid),
    .bc_kind(bc_kind),
    .bc_row(bc_row),
    .bc_beat(bc_beat),
    .bc_data(bc_data),
    .pt_valid(pt_valid),
    .pt_data(pt_data),
    .done(done),
    .dr_valid(dr_valid),
    .dr_index(dr_index),
    .dr_data(dr_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // stimulus files written by lane_run.py
  logic [127:0] tile [MAX_TILES*BEATS];
  logic [63:0]  points [512];
  logic [15:0]  pose [MAX_ITERATIONS*FIELDS];
  logic [47:0]  expect_sum [MAX_ITERATIONS*WORDS];
  int           tiles;
  int           point_count;
  int           iterations;
  int           lane;
  string        directory;

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the residual is timed to meet the jacobian at the accumulator
  always @(negedge clk) begin
    if (rst_n && dut.jac_valid !== dut.residual_valid) begin
      $display("FAIL jacobian and residual out of step at cycle %0d", cycle);
      errors++;
    end
  end

  // point path, store read to the last sum
  longint first_read = -1;
  longint first_retire = -1;

  always @(posedge clk) begin
    if (rst_n && dut.read && first_read < 0) begin
      first_read <= cycle;
    end
    if (rst_n && dut.retire && first_retire < 0) begin
      first_retire <= cycle;
    end
  end

  task automatic idle();
    bc_valid = 1'b0;
    bc_kind = 2'd0;
    bc_row = '0;
    bc_beat = '0;
    bc_data = '0;
    pt_valid = 1'b0;
    pt_data = '0;
    dr_valid = 1'b0;
    dr_index = '0;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    idle();
  endtask

  task automatic beat(input logic [1:0] kind, input int row, input int index, input logic [127:0] data);
    bc_valid = 1'b1;
    bc_kind = kind;
    bc_row = 7'(row);
    bc_beat = 6'(index);
    bc_data = data;
    step();
  endtask

  task automatic fill(input int which);
    for (int k = 0; k < BEATS; k++) begin
      beat(2'd0, k / 64, k % 64, tile[which * BEATS + k]);
    end
  endtask

  task automatic run(input int iteration, input bit empty);
    logic [127:0] record;
    longint       started;
    logic [47:0]  got;

    // pose record, three beats of eight fields
    for (int b = 0; b < 3; b++) begin
      record = '0;
      for (int k = 0; k < 8; k++) begin
        if (8 * b + k < FIELDS) begin
          record[16*k +: 16] = pose[iteration * FIELDS + 8 * b + k];
        end
      end
      beat(2'd1, 0, b, record);
    end

    beat(2'd2, 0, 0, '0);
    started = cycle;
    step();
    if (done !== 1'b0) begin
      $display("FAIL done still high after the start beat");
      errors++;
    end
    while (done !== 1'b1) begin
      if (cycle - started > TIMEOUT) begin
        $display("FAIL done never rose");
        $fatal(1, "lane bench timeout");
      end
      step();
    end
    if (empty) begin
      $display("empty store: done %0d cycles after the start beat", cycle - started);
    end else begin
      $display("iteration %0d: done %0d cycles after the start beat", iteration + 1, cycle - started);
    end

    // drain, data one cycle after the read
    for (int w = 0; w < WORDS; w++) begin
      dr_valid = 1'b1;
      dr_index = 5'(w);
      step();
      got = dr_data;
      if (empty && got !== '0) begin
        $display("FAIL empty store, word %0d: lane %h", w, got);
        errors++;
      end else if (!empty && got !== expect_sum[iteration * WORDS + w]) begin
        $display("FAIL iteration %0d word %0d: lane %h, model %h", iteration + 1, w, got, expect_sum[iteration * WORDS + w]);
        errors++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    if (!$value$plusargs("lane=%d", lane) || !$value$plusargs("tiles=%d", tiles)
        || !$value$plusargs("points=%d", point_count) || !$value$plusargs("iterations=%d", iterations)) begin
      $fatal(1, "missing plusargs");
    end
    $readmemh({directory, "/tile.hex"}, tile, 0, tiles * BEATS - 1);
    if (point_count > 0) begin
      $readmemh({directory, "/points.hex"}, points, 0, point_count - 1);
    end
    $readmemh({directory, "/pose.hex"}, pose, 0, iterations * FIELDS - 1);
    $readmemh({directory, "/expect.hex"}, expect_sum, 0, iterations * WORDS - 1);

    lane_id = 3'(lane);
    idle();
    rst_n = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;
    step();
    if (done !== 1'b1) begin
      $display("FAIL done low after reset");
      errors++;
    end

    // a clear beat empties the store before the real points
    for (int k = 0; k < 3; k++) begin
      pt_valid = 1'b1;
      pt_data = 64'hdead_beef_0000_0000 | 64'(k);
      step();
    end
    beat(2'd3, 0, 0, '0);
    for (int k = 0; k < point_count; k++) begin
      pt_valid = 1'b1;
      pt_data = points[k];
      step();
    end
    if (dut.point_count !== 10'(point_count)) begin
      $display("FAIL point count %0d, expected %0d", dut.point_count, point_count);
      errors++;
    end

    for (int i = 0; i < iterations; i++) begin
      if (i < tiles) begin
        fill(i);
      end
      run(i, 1'b0);
    end

    // an empty store gives zero sums, done must wait for the clear
    beat(2'd3, 0, 0, '0);
    run(iterations - 1, 1'b1);

    if (first_retire >= 0) begin
      $display("point path: store read to last sum %0d cycles", first_retire - first_read + 1);
      if (INTERVAL == 8 && first_retire - first_read + 1 > PATH_AT_8) begin
        $display("FAIL point path longer than %0d cycles", PATH_AT_8);
        errors++;
      end
    end
    $display("lane %0d: %0d points, %0d iterations, interval %0d, %0d errors", lane, point_count, iterations, INTERVAL, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "lane bench mismatch");
    end
    $finish;
  end

endmodule
