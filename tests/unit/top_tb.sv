`timescale 1ns/1ps

module top_tb;

  import pte_pkg::*;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_CONFIG = 12'h00C;
  localparam logic [11:0] A_FILL_POSITION = 12'h010;
  localparam logic [11:0] A_POINT_COUNT0 = 12'h020;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] CLEAR_POINTS = 32'h2;
  localparam logic [31:0] FILL_RESTART = 32'h4;
  localparam logic [31:0] CLEAR_STATUS = 32'h8;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic          clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic          fill_valid = 1'b0;
  logic          fill_ready;
  logic [127:0]  fill_data = '0;
  logic          point_valid = 1'b0;
  logic          point_ready;
  logic [2:0]    point_lane = '0;
  logic [63:0]   point_data = '0;
  logic          result_valid;
  logic          result_ready = 1'b1;
  logic [63:0]   result_data;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [67:0]   scan_in = '0;
  logic [67:0]   scan_out;

  pte_top dut (.*);

  // clocks, axi_clk rises with every second clk edge
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  longint cycle = 0;
  int     errors = 0;
  string  test_name;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // reference state

  typedef struct packed {
    logic [POSE_FIELDS-1:0][15:0] pose;
    logic [7:0]                   starts;
    logic [LANES-1:0][9:0]        points;
  } iteration_t;

  logic [POSE_FIELDS-1:0][15:0] shadow;
  logic [LANES-1:0][9:0]        lane_points;
  logic [7:0]                   start_count;
  logic                         overflow_expected;
  iteration_t                   expected[$];
  int                           word_index = 0;
  int                           words_seen = 0;
  int                           iterations_done = 0;

  function automatic logic [POSE_FIELDS-1:0][15:0] shadow_reset();
    logic [POSE_FIELDS-1:0][15:0] value;
    value = '0;
    value[0] = 16'h4000;
    value[4] = 16'h4000;
    value[8] = 16'h4000;
    return value;
  endfunction

  function automatic logic [11:0] field_address(input int field);
    if (field < 12) begin
      return 12'h080 + 12'(4 * field);
    end
    return 12'h040 + 12'(4 * (field - 12));
  endfunction

  function automatic logic [15:0] field_mask(input int field);
    return field == F_J_SHIFT ? 16'h000F : 16'hFFFF;
  endfunction

  // result word of the lane model, each lane returning {pose field, start count, index, lane, points}
  function automatic longint word_value(input iteration_t it, input int index);
    longint total;
    logic [47:0] lane_word;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word = {it.pose[index % 19], it.starts, 5'(index), 3'(lane), 6'd0, it.points[lane]};
      total += longint'(signed'(lane_word));
    end
    return total;
  endfunction

  // register slave

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    @(posedge axi_clk);
    #0.1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do begin
      @(negedge axi_clk);
    end while (!(s_axi_awready && s_axi_wready));
    @(posedge axi_clk);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do begin
      @(negedge axi_clk);
    end while (!s_axi_bvalid);
    response = s_axi_bresp;
    @(posedge axi_clk);
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(negedge axi_clk);
    end while (!s_axi_arready);
    @(posedge axi_clk);
    #0.1;
    s_axi_arvalid = 1'b0;
    do begin
      @(negedge axi_clk);
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    if (s_axi_rresp != OKAY) begin
      fail("rresp not OKAY");
    end
    @(posedge axi_clk);
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response);
    logic [1:0] got;
    axi_write(address, data, 4'hF, got);
    if (got != response) begin
      fail($sformatf("write %03h = %08h answered %0b, expected %0b", address, data, got, response));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("read %03h = %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  task automatic write_field(input int field, input logic [15:0] value);
    write_expect(field_address(field), {16'hDEAD, value}, OKAY);
    shadow[field] = value & field_mask(field);
  endtask

  task automatic write_pose();
    for (int field = 0; field < POSE_FIELDS; field++) begin
      write_field(field, 16'($urandom()));
    end
  endtask

  // START answered OKAY queues one expected iteration
  task automatic start(input logic [1:0] response);
    logic [1:0] got;
    iteration_t it;
    axi_write(A_CONTROL, START, 4'hF, got);
    if (got != response) begin
      fail($sformatf("START answered %0b, expected %0b", got, response));
    end
    if (got == OKAY) begin
      start_count++;
      it.pose = shadow;
      it.starts = start_count;
      it.points = lane_points;
      expected.push_back(it);
    end
  endtask

  // a queued start may begin between a STATUS read and the next START
  task automatic start_either();
    logic [1:0] got;
    iteration_t it;
    axi_write(A_CONTROL, START, 4'hF, got);
    if (got == OKAY) begin
      start_count++;
      it.pose = shadow;
      it.starts = start_count;
      it.points = lane_points;
      expected.push_back(it);
    end else if (got != SLVERR) begin
      fail($sformatf("START answered %0b", got));
    end
  endtask

  task automatic control(input logic [31:0] command, input logic [1:0] response);
    write_expect(A_CONTROL, command, response);
    if (response == OKAY && command[1]) begin
      lane_points = '0;
      overflow_expected = 1'b0;
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(A_STATUS, status);
  endtask

  // fill and point streams

  int fill_pending = 0;
  int fill_sent = 0;
  typedef struct packed {
    logic [2:0]  lane;
    logic [63:0] data;
  } point_t;
  point_t point_queue[$];
  int points_sent = 0;

  always @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      fill_sent++;
      fill_pending--;
    end
    if (point_valid && point_ready) begin
      points_sent++;
      if (lane_points[point_lane] == 10'd512) begin
        overflow_expected = 1'b1;
      end else begin
        lane_points[point_lane]++;
      end
      void'(point_queue.pop_front());
    end
    #0.1;
    fill_valid = fill_pending > 0 && rst_n;
    fill_data = {4{32'(fill_sent)}};
    point_valid = point_queue.size() > 0 && rst_n;
    if (point_queue.size() > 0) begin
      point_lane = point_queue[0].lane;
      point_data = point_queue[0].data;
    end
  end

  task automatic send_points(input int lane, input int count);
    point_t point;
    for (int k = 0; k < count; k++) begin
      point.lane = 3'(lane);
      point.data = {$urandom(), $urandom()};
      point_queue.push_back(point);
    end
  endtask

  task automatic wait_streams();
    while (fill_pending > 0 || point_queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  // result port

  int ready_mode = 0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    #0.1;
    case (ready_mode)
      0: result_ready = 1'b1;
      1: result_ready = 1'b0;
      default: result_ready = 1'($urandom_range(0, 1));
    endcase
  end

  always @(negedge clk) begin
    if (held_valid && (!result_valid || result_data != held_data) && rst_n) begin
      fail("result word changed while stalled");
    end
    held_valid = result_valid && !result_ready;
    held_data = result_data;
    if (result_valid && result_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected result word %016h", result_data));
      end else begin
        if (result_data != 64'(word_value(expected[0], word_index))) begin
          fail($sformatf("word %0d of iteration %0d is %016h, expected %016h", word_index, expected[0].starts, result_data, 64'(word_value(expected[0], word_index))));
        end
        word_index++;
        words_seen++;
        if (word_index == RESULT_WORDS) begin
          word_index = 0;
          iterations_done++;
          void'(expected.pop_front());
        end
      end
    end
  end

  task automatic wait_results();
    int limit;
    limit = 0;
    while (expected.size() > 0 && limit < 40000) begin
      @(posedge clk);
      limit++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d iterations never completed", expected.size()));
    end
    repeat (20) @(posedge clk);
  endtask

  // resets

  // a reset of the clk domain drops the lane stub's counters and every queued iteration
  task automatic core_reset_model();
    expected.delete();
    word_index = 0;
    start_count = 0;
    lane_points = '0;
    overflow_expected = 1'b0;
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    core_reset_model();
    shadow = shadow_reset();
    #0.3;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // ports stay closed through a core reset
  logic core_reset_check = 1'b0;
  always @(negedge clk) begin
    if (core_reset_check && (fill_ready || point_ready || result_valid)) begin
      fail("a port is open during the core reset");
    end
  end

  // tests

  `include "top_tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    shadow = shadow_reset();
    lane_points = '0;
    start_count = 0;
    overflow_expected = 1'b0;
    reset_both();
    case (test_name)
      "registers": test_registers();
      "starts": test_starts();
      "resets": test_resets();
      "points": test_points();
      "drain": test_drain();
      "overhead": test_overhead();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d iterations outstanding at the end", expected.size()));
    end
    $display("test %s: %0d words, %0d iterations, %0d errors", test_name, words_seen, iterations_done, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
