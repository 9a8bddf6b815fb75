`timescale 1ns / 1ps

module pte_tb;

  localparam int LANES = 8;
  localparam int LANE_POINTS = 512;
  localparam int WORDS = 29;
  localparam int POSE_FIELDS = 19;
  localparam int TILE_BEATS = 7744;
  localparam int ROW_BEATS = 64;
  localparam int MAX_TILES = 8;
  localparam int MAX_POINTS = 8192;
  localparam int MAX_ITERATIONS = 64;

  localparam int AXI_TIMEOUT = 400;
  localparam int STREAM_TIMEOUT = 60000;
  localparam int DRAIN_TIMEOUT = 60000;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // sources from this value up are one lane's own sums, and -1 is an iteration with no points
  localparam int LANE_SOURCE = 1000;

  // the start, the pose broadcast, the lane pipeline and the drain
  localparam int ITERATION_OVERHEAD = 104;

  // the register slave's reset acts at the third axi_clk edge after the pin falls (two synchronizer flops and
  // the distribution register), and holds until the third edge after the pin rises
  localparam int AXI_RESET_EDGES = 3;

  // the fixed latency of a full tile at the interval chosen for the design
  localparam int CHOSEN_INTERVAL = 10;
  localparam int CHOSEN_ITERATION_CYCLES = 5209;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00C;
  localparam logic [11:0] REG_FILL_POSITION = 12'h010;
  localparam logic [11:0] REG_POINT_COUNT0 = 12'h020;
  localparam logic [11:0] REG_FX = 12'h040;
  localparam logic [11:0] REG_CX = 12'h048;
  localparam logic [11:0] REG_J_SHIFT = 12'h058;
  localparam logic [11:0] REG_R00 = 12'h080;
  localparam logic [11:0] REG_R11 = 12'h090;
  localparam logic [31:0] ID_VALUE = 32'h5054_4501;

  // control and status bits
  localparam logic [3:0] START = 4'b0001;
  localparam logic [3:0] CLEAR_POINTS = 4'b0010;
  localparam logic [3:0] FILL_RESTART = 4'b0100;
  localparam logic [3:0] CLEAR_STATUS = 4'b1000;
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] START_QUEUED = 32'h02;
  localparam logic [31:0] CORE_RESET = 32'h04;
  localparam logic [31:0] START_CANCELLED = 32'h10;
  localparam logic [31:0] POINT_OVERFLOW = 32'h20;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_SLVERR = 2;
  localparam int EXPECT_ANY = -1;

  // result_ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // pins
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [127:0] fill_data = '0;
  logic point_valid = 1'b0;
  wire point_ready;
  logic [2:0] point_lane = '0;
  logic [63:0] point_data = '0;
  wire result_valid;
  logic result_ready = 1'b0;
  wire [63:0] result_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [67:0] scan_in = '0;
  wire [67:0] scan_out;

  pte_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .point_valid   (point_valid),
    .point_ready   (point_ready),
    .point_lane    (point_lane),
    .point_data    (point_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  real period_ns = 1.0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // number of the last rising clk edge
  always @(posedge clk) cycle <= cycle + 1;

  // case data
  string test_name = "workload";
  string case_name = "";
  int point_total = 0;
  int iteration_total = 0;
  int tile_total = 0;
  logic [31:0] size_words [4];
  logic [127:0] tile_words [MAX_TILES * TILE_BEATS];
  logic [67:0] point_words [MAX_POINTS];
  logic [15:0] pose_words [MAX_ITERATIONS * POSE_FIELDS];
  logic [63:0] expect_words [MAX_ITERATIONS * WORDS];
  logic [47:0] lane_words [LANES * WORDS];
  int case_lane_points [LANES];
  logic [31:0] fill_counts [5];

  // model of the block
  int lane_count [LANES];
  int fill_position = 0;
  bit overflow_flag = 1'b0;
  bit cancelled_flag = 1'b0;
  logic [31:0] shadow [POSE_FIELDS];
  int iterations_model = 0;
  bit iterations_known = 1'b1;
  int point_interval = 0;

  // outstanding starts, oldest first
  int pending_source [$];
  longint pending_start [$];
  int confirmed = 0;
  int head_words = 0;

  // counters
  int starts_accepted = 0;
  int starts_refused = 0;
  int starts_cancelled = 0;
  int iterations_checked = 0;
  int words_checked = 0;
  int fill_transfers = 0;
  int point_transfers = 0;
  int points_discarded = 0;
  int hold_cycles = 0;
  longint iteration_cycles [$];
  longint last_write_edge = 0;

  // reset windows in clk edge numbers
  longint core_fall = 0;
  longint core_rise = NEVER;
  longint axi_fall = 0;
  longint axi_rise = NEVER;

  // the same for the register reset in axi_clk edge numbers
  longint axi_edge = 0;
  longint axi_fall_edge = 0;
  longint axi_rise_edge = NEVER;

  // the state before the first reset acts is random, so no output is judged until then
  bit core_judged = 1'b0;
  bit axi_judged = 1'b0;

  // bench controls
  int ready_mode = READY_HIGH;
  logic [15:0] lfsr = 16'hACE1;
  int response_delay = 0;
  bit stop_streams = 1'b0;
  bit finished = 1'b0;

  function automatic void fail(input string reason);
    if (finished) return;
    finished = 1'b1;
    $display("SUMMARY test=%s time=%0t cycles=%0d starts=%0d refused=%0d cancelled=%0d iterations=%0d words=%0d",
             test_name, $time, cycle, starts_accepted, starts_refused, starts_cancelled,
             iterations_checked, words_checked);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void check_value(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want)
      fail($sformatf("%s is 0x%0h, expected 0x%0h (time %0t)", what, got, want, $time));
  endfunction

  // register helpers
  function automatic logic [11:0] field_address(input int field);
    return field < 12 ? REG_R00 + 12'(4 * field) : REG_FX + 12'(4 * (field - 12));
  endfunction

  function automatic logic [31:0] field_mask(input int field);
    return field == 18 ? 32'h0000_000F : 32'h0000_FFFF;
  endfunction

  function automatic logic [31:0] field_reset(input int field);
    return (field == 0 || field == 4 || field == 8) ? 32'h0000_4000 : 32'h0;
  endfunction

  function automatic void reset_shadow();
    for (int field = 0; field < POSE_FIELDS; field++) shadow[field] = field_reset(field);
  endfunction

  // the 29th word needs one of eight credits, so it cannot be read before 21 words have left the port
  function automatic bit surely_busy();
    if (confirmed > 1) return 1'b1;
    return confirmed == 1 && head_words < 20;
  endfunction

  // a reset acts within four cycles of the pin falling and holds for three cycles after it rises
  function automatic bit in_core_reset(input longint edge_index);
    return edge_index >= core_fall + 5 && edge_index <= core_rise + 3;
  endfunction

  function automatic bit near_core_reset(input longint edge_index);
    return edge_index >= core_fall && edge_index <= core_rise + 3;
  endfunction

  function automatic bit in_axi_reset(input longint edge_index);
    return edge_index >= axi_fall + 10 && edge_index <= axi_rise + 6;
  endfunction

  // no handshake may complete after the edge at which the register reset acts, until the reset ends
  function automatic bit axi_closed(input longint axi_edge_index);
    return axi_edge_index > axi_fall_edge + AXI_RESET_EDGES && axi_edge_index <= axi_rise_edge + AXI_RESET_EDGES;
  endfunction

  // from the fall of the pin to the end of the reset, which may come after the pin is back high
  function automatic bit axi_reset_span(input longint axi_edge_index);
    return axi_edge_index > axi_fall_edge && axi_edge_index <= axi_rise_edge + AXI_RESET_EDGES;
  endfunction

  // waits, all ending at a falling clk edge
  task automatic clk_wait(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // ends at the falling clk edge just before a rising axi_clk edge
  task automatic axi_wait(input int count = 1);
    repeat (count) begin
      do @(negedge clk); while (axi_clk);
    end
  endtask

  // result port, with iteration cycles counted from the first clk edge after the START write handshake
  // to the edge that transfers the 29th word
  task automatic result_taken(input logic [63:0] data, input longint edge_index);
    logic [63:0] want;
    string source;

    if (pending_source.size() == 0) begin
      fail($sformatf("result word 0x%0h at time %0t with no start outstanding", data, $time));
      return;
    end
    if (pending_source[0] < 0) begin
      want = 64'd0;
      source = "no points";
    end else if (pending_source[0] >= LANE_SOURCE) begin
      want = 64'($signed(lane_words[(pending_source[0] - LANE_SOURCE) * WORDS + head_words]));
      source = $sformatf("lane %0d alone", pending_source[0] - LANE_SOURCE);
    end else begin
      want = expect_words[pending_source[0] * WORDS + head_words];
      source = $sformatf("pose %0d", pending_source[0]);
    end
    if (data !== want)
      fail($sformatf("iteration %0d (%s) word %0d is 0x%016h, expected 0x%016h (time %0t)",
                     iterations_checked, source, head_words, data, want, $time));
    head_words++;
    words_checked++;
    if (head_words == WORDS) begin
      iteration_cycles.push_back(edge_index - pending_start[0]);
      void'(pending_source.pop_front());
      void'(pending_start.pop_front());
      if (confirmed > 0) confirmed--;
      head_words = 0;
      iterations_checked++;
      iterations_model++;
    end
  endtask

  logic [63:0] held_data;
  bit holding = 1'b0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: result_ready = 1'b1;
      READY_LOW: result_ready = 1'b0;
      default: begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        result_ready = lfsr[0] & ~(lfsr[4] & lfsr[7]);
      end
    endcase
  end

  // clk domain monitor
  always @(posedge clk) begin
    if (cycle >= WATCHDOG_CYCLES && !finished)
      fail($sformatf("watchdog: %0d cycles", cycle));
    if (in_core_reset(cycle + 1)) core_judged = 1'b1;

    if (!finished && core_judged) begin
      if ($isunknown({result_valid, fill_ready, point_ready}))
        fail("result_valid, fill_ready or point_ready is unknown after reset");
      if (result_valid === 1'b1 && $isunknown(result_data))
        fail("result_data is unknown while result_valid is 1");

      if (in_core_reset(cycle + 1) && (result_valid || fill_ready || point_ready))
        fail($sformatf("fill_ready %0b, point_ready %0b, result_valid %0b during the core reset (time %0t)",
                       fill_ready, point_ready, result_valid, $time));

      if (surely_busy() && (fill_ready || point_ready))
        fail($sformatf("fill_ready %0b or point_ready %0b while a start is queued or running (time %0t)",
                       fill_ready, point_ready, $time));

      if (fill_valid && fill_ready) begin
        fill_transfers++;
        fill_position = fill_position == TILE_BEATS - 1 ? 0 : fill_position + 1;
      end

      if (point_valid && point_ready) begin
        point_transfers++;
        if (lane_count[point_lane] == LANE_POINTS) begin
          overflow_flag = 1'b1;
          points_discarded++;
        end else begin
          lane_count[point_lane]++;
        end
      end

      if (holding && !near_core_reset(cycle + 1) && (result_valid !== 1'b1 || result_data !== held_data))
        fail($sformatf("result port changed under backpressure: valid %0b, data 0x%0h, held 0x%0h (time %0t)",
                       result_valid, result_data, held_data, $time));
      if (result_valid && result_ready) result_taken(result_data, cycle + 1);
      holding = result_valid && !result_ready;
      held_data = result_data;
      if (holding) hold_cycles++;
    end
  end

  // register port monitor
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_holding = 1'b0;
  bit r_holding = 1'b0;
  logic [1:0] held_bresp;
  logic [33:0] held_read;

  always @(posedge axi_clk) begin
    axi_edge <= axi_edge + 1;
    if (in_axi_reset(cycle + 1)) axi_judged = 1'b1;

    if (!finished && axi_judged) begin
      if (axi_closed(axi_edge + 1) &&
          ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
        fail($sformatf("handshake at axi_clk edge %0d from the fall of axi_rst_n, in the register reset (time %0t)",
                       axi_edge + 1 - axi_fall_edge, $time));

      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("an AXI ready or valid output is unknown after reset");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("s_axi_bresp is unknown while s_axi_bvalid is 1");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        fail("s_axi_rdata or s_axi_rresp is unknown while s_axi_rvalid is 1");

      if (in_axi_reset(cycle + 1) &&
          (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("register port active during its reset (time %0t)", $time));

      // accesses taken before the reset acts may lose their responses
      if (!axi_rst_n || axi_reset_span(axi_edge + 1)) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_holding = 1'b0;
        r_holding = 1'b0;
      end else begin
        if (b_holding && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
          fail($sformatf("write response changed before bready (time %0t)", $time));
        if (r_holding && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== held_read))
          fail($sformatf("read response changed before rready (time %0t)", $time));
        if (s_axi_bvalid) begin
          if (b_count >= aw_count || b_count >= w_count)
            fail($sformatf("write response with no write outstanding (time %0t)", $time));
          if (s_axi_bresp != OKAY && s_axi_bresp != SLVERR)
            fail($sformatf("bresp is %0b (time %0t)", s_axi_bresp, $time));
          if (s_axi_bready) b_count++;
        end
        if (s_axi_rvalid) begin
          if (r_count >= ar_count)
            fail($sformatf("read response with no read outstanding (time %0t)", $time));
          if (s_axi_rresp != OKAY)
            fail($sformatf("rresp is %0b (time %0t)", s_axi_rresp, $time));
          if (s_axi_rready) r_count++;
        end
        if (s_axi_awvalid && s_axi_awready) aw_count++;
        if (s_axi_wvalid && s_axi_wready) w_count++;
        if (s_axi_arvalid && s_axi_arready) ar_count++;
        b_holding = s_axi_bvalid && !s_axi_bready;
        r_holding = s_axi_rvalid && !s_axi_rready;
        held_bresp = s_axi_bresp;
        held_read = {s_axi_rresp, s_axi_rdata};
      end
    end
  end

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    int waited;
    bit address_taken;
    bit data_taken;
    axi_wait();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = response_delay == 0;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      if (address_taken || data_taken) last_write_edge = cycle + 1;
      axi_wait();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("write to 0x%03h not taken (awready %0b, wready %0b)", address, s_axi_awready, s_axi_wready));
    end
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      axi_wait();
      if (++waited > AXI_TIMEOUT) fail($sformatf("no response to the write to 0x%03h", address));
    end
    if (response_delay > 0) begin
      axi_wait(response_delay);
      s_axi_bready = 1'b1;
    end
    response = s_axi_bresp;
    axi_wait();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    bit address_taken;
    axi_wait();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = response_delay == 0;
    waited = 0;
    while (s_axi_arvalid) begin
      address_taken = s_axi_arready;
      axi_wait();
      if (address_taken) s_axi_arvalid = 1'b0;
      if (++waited > AXI_TIMEOUT) fail($sformatf("read of 0x%03h not taken", address));
    end
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      axi_wait();
      if (++waited > AXI_TIMEOUT) fail($sformatf("no response to the read of 0x%03h", address));
    end
    if (response_delay > 0) begin
      axi_wait(response_delay);
      s_axi_rready = 1'b1;
    end
    data = s_axi_rdata;
    axi_wait();
    s_axi_rready = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    check_value($sformatf("response to the write of 0x%08h to 0x%03h", data, address), 64'(response), 64'(OKAY));
  endtask

  task automatic reg_check(input string what, input logic [11:0] address, input logic [31:0] want,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    axi_read(address, value);
    check_value($sformatf("%s (0x%03h)", what, address), 64'(value & mask), 64'(want & mask));
  endtask

  task automatic read_status(output logic [31:0] value);
    axi_read(REG_STATUS, value);
  endtask

  task automatic status_check(input string when, input logic [31:0] mask, input logic [31:0] want);
    reg_check($sformatf("STATUS %s", when), REG_STATUS, want, mask);
  endtask

  // a START pushes its expectation before the write, because its words may come before the response
  task automatic command(input logic [3:0] bits, input int source, input int expect_response,
                         output logic [1:0] response);
    bit starting;
    starting = bits[0];
    if (starting) begin
      pending_source.push_back(bits[1] ? -1 : source);
      pending_start.push_back(0);
    end
    axi_write(REG_CONTROL, {28'd0, bits}, 4'hF, response);
    if (expect_response != EXPECT_ANY)
      check_value($sformatf("response to CONTROL 0x%0h", bits), 64'(response), 64'(expect_response));
    if (response == OKAY) begin
      if (bits[3]) cancelled_flag = 1'b0;
      if (bits[1]) begin
        foreach (lane_count[lane]) lane_count[lane] = 0;
        overflow_flag = 1'b0;
      end
      if (bits[2]) fill_position = 0;
      if (starting) begin
        pending_start[pending_start.size() - 1] = last_write_edge + 1;
        confirmed++;
        starts_accepted++;
      end
    end else if (starting) begin
      if (pending_source.size() == 1 && head_words > 0)
        fail("a refused START produced result words");
      void'(pending_source.pop_back());
      void'(pending_start.pop_back());
      starts_refused++;
    end
  endtask

  task automatic control(input logic [3:0] bits, input int expect_response);
    logic [1:0] response;
    command(bits, 0, expect_response, response);
  endtask

  task automatic start(input int source, input int expect_response = EXPECT_OKAY);
    logic [1:0] response;
    command(START, source, expect_response, response);
  endtask

  task automatic write_pose(input int iteration);
    logic [31:0] value;
    for (int field = 0; field < POSE_FIELDS; field++) begin
      value = {16'd0, pose_words[iteration * POSE_FIELDS + field]};
      reg_write(field_address(field), value);
      shadow[field] = value & field_mask(field);
    end
  endtask

  task automatic check_shadow(input string when);
    for (int field = 0; field < POSE_FIELDS; field++)
      reg_check($sformatf("pose field %0d %s", field, when), field_address(field), shadow[field]);
  endtask

  task automatic wait_status_clear(input string what, input logic [31:0] mask, input int limit);
    logic [31:0] value;
    longint began;
    began = cycle;
    read_status(value);
    while ((value & mask) != 0) begin
      if (cycle - began > longint'(limit)) fail($sformatf("STATUS 0x%08h: %s did not clear", value, what));
      axi_wait(4);
      read_status(value);
    end
  endtask

  task automatic wait_not_queued();
    wait_status_clear("START_QUEUED", START_QUEUED, 3 * DRAIN_TIMEOUT);
  endtask

  task automatic wait_core_ready();
    wait_status_clear("CORE_RESET", CORE_RESET, 200);
  endtask

  // status, counts and position of an idle block
  task automatic check_quiet(input string when);
    logic [31:0] value;
    logic [31:0] want;
    read_status(value);
    if (!iterations_known) begin
      iterations_model = int'(value[31:16]);
      iterations_known = 1'b1;
    end
    want = {iterations_model[15:0], 10'd0, overflow_flag, cancelled_flag, 4'd0};
    check_value($sformatf("STATUS %s", when), 64'(value), 64'(want));
    reg_check($sformatf("FILL_POSITION %s", when), REG_FILL_POSITION, fill_position);
    for (int lane = 0; lane < LANES; lane++)
      reg_check($sformatf("POINT_COUNT%0d %s", lane, when), REG_POINT_COUNT0 + 12'(4 * lane), lane_count[lane]);
  endtask

  task automatic wait_drain(input string when);
    longint began;
    began = cycle;
    while (pending_source.size() > 0) begin
      if (cycle - began > longint'(DRAIN_TIMEOUT))
        fail($sformatf("%s: %0d starts outstanding, %0d words of the oldest seen", when,
                       pending_source.size(), head_words));
      clk_wait();
    end
    clk_wait(100);
    check_quiet(when);
  endtask

  // streams
  task automatic send_fill(input logic [127:0] data);
    int waited;
    fill_data = data;
    fill_valid = 1'b1;
    waited = 0;
    while (fill_ready !== 1'b1 && !stop_streams) begin
      clk_wait();
      if (++waited > STREAM_TIMEOUT) fail("fill beat not taken");
    end
    clk_wait();
    fill_valid = 1'b0;
  endtask

  task automatic send_point(input logic [2:0] lane, input logic [63:0] data);
    int waited;
    point_lane = lane;
    point_data = data;
    point_valid = 1'b1;
    waited = 0;
    while (point_ready !== 1'b1 && !stop_streams) begin
      clk_wait();
      if (++waited > STREAM_TIMEOUT) fail("point not taken");
    end
    clk_wait();
    point_valid = 1'b0;
  endtask

  task automatic load_beats(input int tile, input int first, input int count);
    clk_wait();
    for (int beat = first; beat < first + count && !stop_streams; beat++)
      send_fill(tile_words[tile * TILE_BEATS + beat]);
  endtask

  task automatic load_tile(input int tile);
    load_beats(tile, 0, TILE_BEATS);
  endtask

  task automatic load_points(input int first, input int count, input int skip = -1);
    clk_wait();
    for (int index = first; index < first + count && !stop_streams; index++)
      if (index != skip) send_point(point_words[index][66:64], point_words[index][63:0]);
  endtask

  task automatic load_all(input int tile, input int pose);
    fork
      load_tile(tile);
      load_points(0, point_total);
      write_pose(pose);
    join
  endtask

  // resets, the pin changing at a falling clk edge
  task automatic core_reset_fall();
    rst_n = 1'b0;
    core_fall = cycle;
    core_rise = NEVER;
  endtask

  // stores and position of the core after its reset
  function automatic void core_reset_clears();
    fill_position = 0;
    foreach (lane_count[lane]) lane_count[lane] = 0;
    overflow_flag = 1'b0;
  endfunction

  task automatic core_reset_assert();
    core_reset_fall();
    clk_wait(5);
    if (pending_source.size() != confirmed) fail("bench: core reset during a START write");
    if (confirmed > 0) cancelled_flag = 1'b1;
    starts_cancelled += confirmed;
    pending_source.delete();
    pending_start.delete();
    confirmed = 0;
    head_words = 0;
    core_reset_clears();
    iterations_known = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_rise = cycle;
  endtask

  task automatic axi_reset_fall();
    axi_rst_n = 1'b0;
    axi_fall = cycle;
    axi_rise = NEVER;
    axi_fall_edge = axi_edge;
    axi_rise_edge = NEVER;
  endtask

  task automatic axi_reset_rise();
    axi_rst_n = 1'b1;
    axi_rise = cycle;
    axi_rise_edge = axi_edge;
  endtask

  task automatic axi_reset_assert();
    axi_wait();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_reset_fall();
    axi_wait(5);
    reset_shadow();
    cancelled_flag = 1'b0;
    iterations_known = 1'b0;
  endtask

  task automatic axi_reset_release();
    axi_wait();
    axi_reset_rise();
  endtask

  task automatic common_reset();
    foreach (lane_count[lane]) lane_count[lane] = 0;
    reset_shadow();
    clk_wait(5);
    axi_wait(6);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_rise = cycle;
    axi_rise = cycle;
    axi_rise_edge = axi_edge;
    wait_core_ready();
  endtask

  // case files
  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) fail($sformatf("cannot open %s", path));
    $fclose(descriptor);
  endtask

  task automatic load_case(input string name);
    string folder;
    logic [127:0] tile_mark;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    require_file({folder, "sizes.hex"});
    require_file({folder, "tile.hex"});
    require_file({folder, "points.hex"});
    require_file({folder, "poses.hex"});
    require_file({folder, "expect.hex"});

    // unwritten entries keep marks that no file line can be mistaken for
    tile_mark = {4{32'hDEAD_BEEF}};
    foreach (size_words[index]) size_words[index] = '1;
    foreach (tile_words[index]) tile_words[index] = tile_mark;
    foreach (point_words[index]) point_words[index] = '1;
    foreach (pose_words[index]) pose_words[index] = 16'hDEAD;
    foreach (expect_words[index]) expect_words[index] = 64'h5555_5555_5555_5555;

    $readmemh({folder, "sizes.hex"}, size_words);
    point_total = int'(size_words[0]);
    iteration_total = int'(size_words[1]);
    tile_total = int'(size_words[2]);
    if (point_total < 1 || point_total > MAX_POINTS || iteration_total < 1 || iteration_total > MAX_ITERATIONS ||
        tile_total < 1 || tile_total > MAX_TILES || size_words[3] !== '1)
      fail($sformatf("%s/sizes.hex holds %0d points, %0d iterations, %0d tiles", name,
                     point_total, iteration_total, tile_total));

    $readmemh({folder, "tile.hex"}, tile_words);
    $readmemh({folder, "points.hex"}, point_words);
    $readmemh({folder, "poses.hex"}, pose_words);
    $readmemh({folder, "expect.hex"}, expect_words);

    if (tile_words[tile_total * TILE_BEATS - 1] === tile_mark ||
        (tile_total < MAX_TILES && tile_words[tile_total * TILE_BEATS] !== tile_mark))
      fail($sformatf("%s/tile.hex does not hold %0d tiles", name, tile_total));
    foreach (case_lane_points[lane]) case_lane_points[lane] = 0;
    for (int index = 0; index < point_total; index++) begin
      if (int'(point_words[index][67:64]) >= LANES)
        fail($sformatf("%s/points.hex line %0d has lane tag %0h", name, index + 2, point_words[index][67:64]));
      case_lane_points[point_words[index][66:64]]++;
    end
    if (point_words[point_total] !== '1) fail($sformatf("%s/points.hex holds more than %0d points", name, point_total));
    for (int iteration = 0; iteration < iteration_total; iteration++)
      if (pose_words[iteration * POSE_FIELDS + 18] > 15)
        fail($sformatf("%s/poses.hex is short or has j_shift %0d", name, pose_words[iteration * POSE_FIELDS + 18]));
    for (int index = 0; index < iteration_total * WORDS; index++)
      if (expect_words[index][63:50] != {14{expect_words[index][50]}})
        fail($sformatf("%s/expect.hex word %0d is 0x%016h, not a sign-extended 51-bit sum", name, index,
                       expect_words[index]));
    if (expect_words[iteration_total * WORDS] !== 64'h5555_5555_5555_5555)
      fail($sformatf("%s/expect.hex holds more than %0d iterations", name, iteration_total));
  endtask

  task automatic load_lane_sums();
    string path;
    path = {"tests/cases/", case_name, "/lanes.hex"};
    require_file(path);
    foreach (lane_words[index]) lane_words[index] = 48'h5555_5555_5555;
    $readmemh(path, lane_words);
    if (lane_words[LANES * WORDS - 1] === 48'h5555_5555_5555)
      fail($sformatf("%s does not hold %0d sums", path, LANES * WORDS));
  endtask

  task automatic load_fill_counts();
    string path;
    path = {"tests/cases/", case_name, "/fills.hex"};
    require_file(path);
    foreach (fill_counts[index]) fill_counts[index] = '1;
    $readmemh(path, fill_counts);
    foreach (fill_counts[index])
      if (fill_counts[index] >= TILE_BEATS || !fill_counts[index][0])
        fail($sformatf("%s entry %0d is %0d, not an odd beat count below a tile", path, index, fill_counts[index]));
  endtask

  // registers right after a reset
  task automatic check_reset_values();
    logic [31:0] value;
    reg_check("ID", REG_ID, ID_VALUE);
    axi_read(REG_CONFIG, value);
    check_value("CONFIG lane count", 64'(value[11:8]), 64'd8);
    check_value("CONFIG unused bits", 64'({value[31:12], value[7:4]}), 64'd0);
    check_value("CONFIG POINT_INTERVAL", 64'(value[3:0]), 64'(pte_pkg::POINT_INTERVAL));
    point_interval = int'(value[3:0]);
    check_quiet("after reset");
    check_shadow("after reset");
  endtask

  task automatic register_map_checks();
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_check("ID after a write", REG_ID, ID_VALUE);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CONFIG, 32'h0000_0000);
    reg_check("CONFIG after a write", REG_CONFIG, {20'd0, 4'd8, 4'd0, 4'(point_interval)});
    reg_write(REG_FILL_POSITION, 32'h0000_1234);
    reg_write(REG_POINT_COUNT0 + 12'h00C, 32'h0000_0155);
    check_quiet("after writes to read-only registers");

    for (int index = 0; index < 8; index++) begin
      logic [11:0] address;
      address = index == 0 ? 12'h014 : index == 1 ? 12'h01C : index == 2 ? 12'h05C : index == 3 ? 12'h07C :
                index == 4 ? 12'h0B0 : index == 5 ? 12'h100 : index == 6 ? 12'h800 : 12'hFFC;
      reg_write(address, 32'hFFFF_FFFF);
      reg_check("unmapped address", address, 32'd0);
    end

    // byte strobes and bits above the fields
    response_delay = 2;
    reg_write(REG_FX, 32'h1234_5678, 4'b0001);
    reg_check("FX after a low byte write", REG_FX, 32'h0000_0078);
    reg_write(REG_FX, 32'hAAAA_BBCC, 4'b0010);
    reg_check("FX after a second byte write", REG_FX, 32'h0000_BB78);
    reg_write(REG_FX, 32'hFFFF_FFFF, 4'b1100);
    reg_check("FX after an upper half write", REG_FX, 32'h0000_BB78);
    reg_write(REG_FX, 32'hFFFF_FFFF);
    reg_check("FX after a full write", REG_FX, 32'h0000_FFFF);
    reg_write(REG_J_SHIFT, 32'hFFFF_FFFF);
    reg_check("J_SHIFT after a full write", REG_J_SHIFT, 32'h0000_000F);
    reg_write(REG_R11, 32'h0000_1234, 4'b0000);
    reg_check("R11 after a write without strobes", REG_R11, 32'h0000_4000);
    response_delay = 0;
    shadow[12] = 32'h0000_FFFF;
    shadow[18] = 32'h0000_000F;
    check_shadow("after the strobe tests");
  endtask

  // runs
  task automatic run_sequence();
    load_all(0, 0);
    check_quiet("after loading");
    start(0);
    for (int iteration = 1; iteration < iteration_total; iteration++) begin
      if (iteration < tile_total) load_tile(iteration);
      write_pose(iteration);
      wait_not_queued();
      start(iteration);
    end
    wait_drain("after the last iteration");
  endtask

  task automatic run_workload();
    load_case("workload");
    load_all(0, 0);
    check_quiet("after loading");
    start(0);
    write_pose(1);
    start(1);
    status_check("with a start queued", BUSY | START_QUEUED, BUSY | START_QUEUED);
    wait_not_queued();
    write_pose(2);
    start(2);
    wait_drain("after three iterations");
    if (iteration_cycles[0] < 512 * point_interval ||
        iteration_cycles[0] > 512 * point_interval + ITERATION_OVERHEAD)
      fail($sformatf("first iteration took %0d cycles, not 512 points at interval %0d and at most %0d more",
                     iteration_cycles[0], point_interval, ITERATION_OVERHEAD));
    if (point_interval == CHOSEN_INTERVAL && iteration_cycles[0] != CHOSEN_ITERATION_CYCLES)
      fail($sformatf("first iteration took %0d cycles, not the fixed %0d at interval %0d",
                     iteration_cycles[0], CHOSEN_ITERATION_CYCLES, CHOSEN_INTERVAL));
    $display("FIGURE iteration_cycles %0d", iteration_cycles[0]);
    $display("FIGURE point_interval %0d", point_interval);
  endtask

  task automatic run_starts();
    logic [1:0] responses [64];
    longint last_edge;
    longint gaps [4];
    int accepted;
    int writes;

    load_case("small");
    load_all(0, 0);

    // the last point one clk cycle apart before the START
    for (int phase = 0; phase < 2; phase++) begin
      control(CLEAR_POINTS, EXPECT_OKAY);
      load_points(0, point_total - 1);
      do clk_wait(); while (axi_clk != phase[0]);
      send_point(point_words[point_total - 1][66:64], point_words[point_total - 1][63:0]);
      last_edge = cycle;
      start(0);
      gaps[phase] = last_write_edge - last_edge;
      wait_drain($sformatf("after the start behind the last point, phase %0d", phase));
    end

    // the same with the last fill beat, which also writes row 0 of lane 0
    for (int phase = 0; phase < 2; phase++) begin
      control(FILL_RESTART, EXPECT_OKAY);
      load_beats(0, 0, 1);
      do clk_wait(); while (axi_clk != phase[0]);
      send_fill(tile_words[1]);
      last_edge = cycle;
      start(0);
      gaps[2 + phase] = last_write_edge - last_edge;
      wait_drain($sformatf("after the start behind the last fill beat, phase %0d", phase));
    end
    if (gaps[0][0] == gaps[1][0] || gaps[2][0] == gaps[3][0])
      fail($sformatf("bench: START gaps %0d %0d %0d %0d do not cover both clk phases", gaps[0], gaps[1], gaps[2],
                     gaps[3]));

    // starts back to back, the third meeting the second still queued while the first drains 29 words
    accepted = 0;
    writes = 0;
    while (accepted < 4 && writes < 64) begin
      logic [1:0] response;
      command(START, 0, writes == 0 ? EXPECT_OKAY : writes == 2 && responses[1] == OKAY ? EXPECT_SLVERR : EXPECT_ANY,
              response);
      responses[writes] = response;
      if (response == OKAY) accepted++;
      writes++;
    end
    if (accepted < 4 || writes == accepted)
      fail($sformatf("%0d of %0d back-to-back STARTs accepted", accepted, writes));
    wait_drain("after the back-to-back starts");

    // a queued start behind a held result port refuses the next
    ready_mode = READY_LOW;
    start(0);
    start(0);
    start(0, EXPECT_SLVERR);
    status_check("with a start queued", BUSY | START_QUEUED, BUSY | START_QUEUED);
    clk_wait(300);
    start(0, EXPECT_SLVERR);
    ready_mode = READY_HIGH;
    wait_drain("after the queued start");
  endtask

  task automatic run_resets();
    int words_before;
    load_case("small");

    // a lone core reset after a completed start creates no iteration
    load_all(0, 0);
    start(0);
    wait_drain("after the first start");
    core_reset_assert();
    clk_wait(2);
    core_reset_release();
    wait_core_ready();
    clk_wait(400);
    check_quiet("after a lone core reset");
    check_shadow("after a lone core reset");

    // core reset in the middle of a fill
    fork
      load_tile(0);
      begin
        wait (fill_position >= 3000);
        clk_wait();
        stop_streams = 1'b1;
        core_reset_assert();
      end
    join
    stop_streams = 1'b0;
    status_check("in the core reset", CORE_RESET | BUSY | START_QUEUED, CORE_RESET);
    control(START, EXPECT_SLVERR);
    control(CLEAR_POINTS, EXPECT_SLVERR);
    control(FILL_RESTART, EXPECT_SLVERR);
    reg_check("FILL_POSITION in the core reset", REG_FILL_POSITION, 0);
    clk_wait();
    fork
      load_tile(0);
      load_points(0, point_total);
      begin
        clk_wait(3);
        core_reset_release();
        reg_write(REG_FX, shadow[12]);
        wait_core_ready();
      end
    join
    check_quiet("after reloading behind a core reset");
    check_shadow("after a core reset");
    start(0);
    wait_drain("after the start behind a core reset");

    // core reset while an iteration runs and a start is queued
    ready_mode = READY_LOW;
    start(0);
    start(0);
    status_check("with a start queued", BUSY | START_QUEUED, BUSY | START_QUEUED);
    clk_wait(150);
    core_reset_assert();
    ready_mode = READY_HIGH;
    status_check("in a core reset that cancelled", CORE_RESET | START_CANCELLED | BUSY | START_QUEUED,
                 CORE_RESET | START_CANCELLED);
    clk_wait();
    fork
      load_tile(0);
      load_points(0, point_total);
      begin
        clk_wait(3);
        core_reset_release();
        reg_write(REG_CX, shadow[14]);
        wait_core_ready();
      end
    join
    check_quiet("after a cancelling core reset");
    start(0);
    wait_drain("after the start behind a cancelling core reset");

    // register reset while an iteration runs and a start is queued
    ready_mode = READY_LOW;
    start(0);
    start(0);
    status_check("with a start queued", BUSY | START_QUEUED | START_CANCELLED, BUSY | START_QUEUED | START_CANCELLED);
    clk_wait(150);
    axi_wait();
    s_axi_awaddr = REG_FX;
    s_axi_awvalid = 1'b1;
    axi_wait(3);
    axi_reset_assert();
    ready_mode = READY_HIGH;
    words_before = words_checked;
    fork
      send_point(3'd2, point_words[0][63:0]);
      begin
        axi_wait(6);
        if (words_checked == words_before) fail("no result word moved during the register reset");
        axi_reset_release();
        reg_write(REG_CX, 32'h0000_0123);
        shadow[14] = 32'h0000_0123;
        check_shadow("after a register reset");
        status_check("after a register reset", START_CANCELLED, 0);
        wait_drain("after the starts that outlived a register reset");
      end
    join
    check_quiet("after the point offered behind a register reset");
  endtask

  task automatic run_complement();
    load_case("complement");
    if (tile_total < 2 || iteration_total < 2) fail("the complement case needs two tiles and two iterations");
    load_all(0, 0);
    start(0);
    write_pose(1);
    load_tile(1);
    start(1);
    wait_drain("after the complement tile");
    control(CLEAR_POINTS, EXPECT_OKAY);
    check_quiet("after CLEAR_POINTS");
    load_points(0, point_total);
    start(1);
    wait_drain("after reloading the points");
  endtask

  task automatic run_backpressure();
    int words_before;
    load_case("small");
    load_all(0, 0);
    start(0);
    wait (words_checked >= 3);
    clk_wait();
    ready_mode = READY_LOW;
    start(0);
    status_check("with the port held", BUSY | START_QUEUED, BUSY | START_QUEUED);
    words_before = words_checked;
    clk_wait(2000);
    if (words_checked != words_before) fail("words moved while result_ready was low");
    ready_mode = READY_RANDOM;
    wait_drain("after random backpressure");
    start(0);
    start(0);
    wait_drain("after a second pair under random backpressure");
    ready_mode = READY_HIGH;
    if (hold_cycles < 2000) fail($sformatf("bench: only %0d cycles of backpressure", hold_cycles));
  endtask

  task automatic run_busy();
    logic [31:0] value;
    int expected_points [LANES];
    load_case("small");
    register_map_checks();
    load_all(0, 0);
    foreach (expected_points[lane]) expected_points[lane] = lane_count[lane];

    // bits act in order: clear, then start an iteration with no points
    control(CLEAR_POINTS | START, EXPECT_OKAY);
    wait_drain("after CLEAR_POINTS with START");
    load_points(0, point_total);
    control(FILL_RESTART | START, EXPECT_OKAY);
    wait_drain("after FILL_RESTART with START");

    // core reset refuses commands; data offered waits across it
    ready_mode = READY_LOW;
    start(0);
    clk_wait(100);
    core_reset_assert();
    ready_mode = READY_HIGH;
    clk_wait();
    fork
      load_beats(0, 0, ROW_BEATS);
      load_points(0, point_total);
      begin
        status_check("in the core reset", CORE_RESET | START_CANCELLED | BUSY | START_QUEUED,
                     CORE_RESET | START_CANCELLED);
        control(START, EXPECT_SLVERR);
        control(CLEAR_POINTS, EXPECT_SLVERR);
        control(FILL_RESTART, EXPECT_SLVERR);
        control(START | CLEAR_STATUS, EXPECT_SLVERR);
        control(FILL_RESTART | CLEAR_STATUS, EXPECT_SLVERR);
        status_check("after refused commands", START_CANCELLED | CORE_RESET, START_CANCELLED | CORE_RESET);
        reg_write(REG_CX, shadow[14] ^ 32'h0000_0001);
        reg_check("CX in the core reset", REG_CX, shadow[14] ^ 32'h0000_0001);
        reg_write(REG_CX, shadow[14]);
        core_reset_release();
        wait_core_ready();
      end
    join
    for (int lane = 0; lane < LANES; lane++)
      check_value($sformatf("lane %0d points taken after the core reset", lane), 64'(lane_count[lane]),
                  64'(expected_points[lane]));
    load_beats(0, ROW_BEATS, TILE_BEATS - ROW_BEATS);
    check_quiet("after reloading behind a core reset");

    // busy resources: an empty iteration held at the port, one queued behind it
    ready_mode = READY_LOW;
    control(CLEAR_POINTS | START, EXPECT_OKAY);
    fork
      load_points(0, point_total);
      load_beats(0, 0, ROW_BEATS);
      begin
        clk_wait(20);
        status_check("while running", BUSY | START_QUEUED, BUSY);
        control(CLEAR_POINTS, EXPECT_SLVERR);
        control(FILL_RESTART, EXPECT_SLVERR);
        control(CLEAR_STATUS | CLEAR_POINTS, EXPECT_SLVERR);
        status_check("after refused commands", START_CANCELLED, START_CANCELLED);
        start(-1);
        status_check("with a start queued", BUSY | START_QUEUED, BUSY | START_QUEUED);
        control(START, EXPECT_SLVERR);
        control(CLEAR_POINTS, EXPECT_SLVERR);
        control(FILL_RESTART, EXPECT_SLVERR);
        control(START | CLEAR_STATUS, EXPECT_SLVERR);
        status_check("after refused commands", START_CANCELLED, START_CANCELLED);
        control(CLEAR_STATUS, EXPECT_OKAY);
        status_check("after CLEAR_STATUS", START_CANCELLED | BUSY | START_QUEUED, BUSY | START_QUEUED);
        reg_check("FILL_POSITION while busy", REG_FILL_POSITION, 0);
        for (int lane = 0; lane < LANES; lane++)
          reg_check($sformatf("POINT_COUNT%0d while busy", lane), REG_POINT_COUNT0 + 12'(4 * lane), 0);
        clk_wait(300);
        ready_mode = READY_HIGH;
      end
    join
    wait_drain("after the busy period");
    control(FILL_RESTART, EXPECT_OKAY);
    start(0);
    wait_drain("with the points that waited");
  endtask

  task automatic run_overflow();
    int held_back;
    load_case("workload");
    foreach (case_lane_points[lane])
      if (case_lane_points[lane] != LANE_POINTS) fail("the workload case does not hold 512 points a lane");
    held_back = -1;
    for (int index = 0; index < point_total; index++)
      if (point_words[index][66:64] == 3'd7) held_back = index;
    fork
      load_tile(0);
      load_points(0, point_total, held_back);
      write_pose(0);
    join
    check_quiet("with one point of lane 7 held back");
    clk_wait();
    send_point(3'd0, point_words[held_back][63:0]);
    send_point(3'd7, point_words[held_back][63:0]);
    if (points_discarded != 1) fail($sformatf("bench: %0d points discarded", points_discarded));
    check_quiet("after the 513th point");
    start(0);
    wait_drain("after the iteration behind an overflow");
    control(CLEAR_POINTS, EXPECT_OKAY);
    check_quiet("after CLEAR_POINTS");
  endtask

  // the lanes are identical and every unit has a fixed latency, so an iteration takes the same cycles
  // whichever lane holds the points
  task automatic run_lanes();
    longint together;
    load_case("small");
    load_lane_sums();
    foreach (case_lane_points[lane])
      if (case_lane_points[lane] != case_lane_points[0]) fail("the small case holds unequal lanes");
    load_all(0, 0);
    start(0);
    wait_drain("with every lane loaded");
    together = iteration_cycles[0];

    for (int lane = 0; lane < LANES; lane++) begin
      control(CLEAR_POINTS, EXPECT_OKAY);
      clk_wait();
      for (int index = 0; index < point_total; index++)
        if (point_words[index][66:64] == 3'(lane)) send_point(3'(lane), point_words[index][63:0]);
      start(LANE_SOURCE + lane);
      wait_drain($sformatf("with lane %0d alone", lane));
      if (iteration_cycles[lane + 1] != together)
        fail($sformatf("the iteration with lane %0d alone took %0d cycles, with every lane %0d", lane,
                       iteration_cycles[lane + 1], together));
    end
  endtask

  task automatic run_posequeue();
    load_case("edges");
    if (iteration_total < 3) fail("the edges case needs three poses");
    load_all(0, 0);

    // the held result port keeps the first iteration running while the next two poses are written
    ready_mode = READY_LOW;
    start(0);
    write_pose(1);
    start(1);
    write_pose(2);
    check_shadow("after writing the third pose");
    status_check("after writing the third pose", BUSY | START_QUEUED, BUSY | START_QUEUED);
    ready_mode = READY_HIGH;
    wait_not_queued();
    start(2);
    wait_drain("after three queued poses");
  endtask

  // each fill ends on an even beat whose odd partner never comes, and the expectations are those of the tile
  // that the beats taken up to each start make
  task automatic run_partial();
    int first;
    int second;
    int restart;
    int third;
    int fourth;
    load_case("partial");
    load_fill_counts();
    first = int'(fill_counts[0]);
    second = int'(fill_counts[1]);
    restart = int'(fill_counts[2]);
    third = int'(fill_counts[3]);
    fourth = int'(fill_counts[4]);
    if (tile_total != 3 || iteration_total != 4 || first >= second || second >= restart || third >= restart ||
        third >= fourth)
      fail($sformatf("the partial case holds %0d tiles, %0d iterations and fills %0d %0d %0d %0d %0d", tile_total,
                     iteration_total, first, second, restart, third, fourth));

    // whole tile A, then the first beats of tile B behind a restart
    load_tile(0);
    control(FILL_RESTART, EXPECT_OKAY);
    load_beats(1, 0, first);
    reg_check("FILL_POSITION after the first part of tile B", REG_FILL_POSITION, first);
    fork
      load_points(0, point_total);
      write_pose(0);
    join
    check_quiet("before the first partial start");
    start(0);
    wait_drain("after the first part of tile B");

    // the rest of tile A from an odd position, then tile B again up to a start with no restart
    load_beats(0, first, TILE_BEATS - first);
    load_beats(1, 0, second);
    reg_check("FILL_POSITION after the second part of tile B", REG_FILL_POSITION, second);
    start(1);
    wait_drain("after the second part of tile B");

    // restart behind an unpaired beat, then part of tile C
    load_beats(1, second, restart - second);
    reg_check("FILL_POSITION ahead of the restart", REG_FILL_POSITION, restart);
    control(FILL_RESTART, EXPECT_OKAY);
    load_beats(2, 0, third);
    reg_check("FILL_POSITION after part of tile C", REG_FILL_POSITION, third);
    start(2);
    wait_drain("after part of tile C behind a restart");

    // restart behind an unpaired beat, then a whole tile
    load_beats(2, third, fourth - third);
    reg_check("FILL_POSITION ahead of the second restart", REG_FILL_POSITION, fourth);
    control(FILL_RESTART, EXPECT_OKAY);
    load_tile(0);
    check_quiet("after a whole tile behind a restart");
    start(3);
    wait_drain("after a whole tile behind a restart");
  endtask

  // handshake of a START write against the fall of rst_n, in clk edges
  localparam int CORE_SWEEP_FIRST = -6;
  localparam int CORE_SWEEP_LAST = 12;

  // one START write forked against a core reset, settled from its response, the words and STATUS
  task automatic core_start_point(input int delay, input int phase, input int low, output int offset,
                                  output int outcome);
    logic [1:0] response;
    logic [31:0] value;
    longint began;
    bit ran;

    // the expectation goes in ahead of the write, as in command(), and comes out again if no words follow
    pending_source.push_back(-1);
    pending_start.push_back(0);
    axi_wait();
    fork
      begin
        clk_wait(delay);
        axi_write(REG_CONTROL, {28'd0, START}, 4'hF, response);
      end
      begin
        clk_wait(10 + phase);
        core_reset_fall();
        clk_wait(low);
        core_reset_release();
        core_reset_clears();
        iterations_model = 0;
        iterations_known = 1'b1;
      end
    join
    offset = int'(last_write_edge - core_fall);
    if (pending_source.size() > 0) pending_start[pending_start.size() - 1] = last_write_edge + 1;
    wait_core_ready();

    began = cycle;
    while (pending_source.size() > 0 && cycle - began < 3 * ITERATION_OVERHEAD) clk_wait();
    ran = pending_source.size() == 0;
    if (!ran) begin
      if (head_words != 0) fail("bench: a START across the core reset sent part of its words");
      void'(pending_source.pop_back());
      void'(pending_start.pop_back());
    end

    read_status(value);
    if (response == OKAY && !ran && (value & START_CANCELLED) == 0)
      fail($sformatf("START answered OKAY at clk edge %0d from the fall of rst_n (%0d cycles low) %s",
                     offset, low, "neither ran nor set START_CANCELLED"));
    if (response == OKAY && ran && (value & START_CANCELLED) != 0)
      fail($sformatf("START answered OKAY at clk edge %0d from the fall of rst_n both ran and set START_CANCELLED",
                     offset));
    if (response != OKAY && (ran || (value & START_CANCELLED) != 0))
      fail($sformatf("START refused at clk edge %0d from the fall of rst_n ran %0b, START_CANCELLED %0b", offset, ran,
                     (value & START_CANCELLED) != 0));

    outcome = response != OKAY ? 2 : ran ? 0 : 1;
    if (outcome == 0) starts_accepted++;
    if (outcome == 1) starts_cancelled++;
    if (outcome == 2) starts_refused++;
    if (outcome == 1) begin
      cancelled_flag = 1'b1;
      control(CLEAR_STATUS, EXPECT_OKAY);
    end
    check_quiet($sformatf("after a START at clk edge %0d from the fall of rst_n", offset));
  endtask

  task automatic run_corestart();
    bit seen [CORE_SWEEP_LAST - CORE_SWEEP_FIRST + 1];
    int outcomes [3];
    int offset;
    int outcome;
    int low;

    foreach (seen[index]) seen[index] = 1'b0;
    foreach (outcomes[index]) outcomes[index] = 0;
    control(CLEAR_STATUS, EXPECT_OKAY);
    check_quiet("before the sweep");

    // each offset twice, at two reset lengths from 3 to 24 cycles
    for (int round = 0; round < 2; round++)
      for (int delay = 0; delay <= 20; delay++)
        for (int phase = 0; phase < 2; phase++) begin
          low = round == 0 ? 3 + (7 * delay + 11 * phase) % 22 : 24 - (5 * delay + 3 * phase) % 22;
          core_start_point(delay, phase, low, offset, outcome);
          outcomes[outcome]++;
          if (offset >= CORE_SWEEP_FIRST && offset <= CORE_SWEEP_LAST) seen[offset - CORE_SWEEP_FIRST] = 1'b1;
        end

    foreach (seen[index])
      if (!seen[index]) fail($sformatf("bench: no START handshake at clk edge %0d from the fall of rst_n",
                                       index + CORE_SWEEP_FIRST));
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
      fail($sformatf("bench: the sweep ran %0d, cancelled %0d and refused %0d STARTs", outcomes[0], outcomes[1],
                     outcomes[2]));
    $display("SWEEP ran=%0d cancelled=%0d refused=%0d", outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // earliest handshake of a register access against the fall of axi_rst_n that the sweep must reach, in axi_clk
  // edges
  localparam int AXI_SWEEP_FIRST = -3;

  // a master that is not reset offers an access from the given edge and holds it across a register reset;
  // the write is a START and the read is of ID
  task automatic axi_offer_point(input bit writing, input int delay, input int phase, input int low,
                                 output int offset, output bit waited_across);
    longint address_edge;
    longint data_edge;
    longint fall_edge;
    bit offered_early;
    bit taken;
    bit taken_early;
    bit answered;
    bit fallen;
    bit reset_over;
    int waited;
    string access;

    access = "read";
    if (writing) access = "START";
    fallen = 1'b0;
    reset_over = 1'b0;
    axi_wait();
    fork
      begin
        axi_wait(6);
        if (phase) clk_wait();
        axi_reset_fall();
        fall_edge = axi_edge;
        fallen = 1'b1;
        axi_wait(low);
        axi_reset_rise();
        reset_over = 1'b1;
      end
      begin
        axi_wait(1 + delay);
        offered_early = !reset_over || axi_edge < axi_rise_edge + AXI_RESET_EDGES;
        if (writing) begin
          s_axi_awaddr = REG_CONTROL;
          s_axi_wdata = {28'd0, START};
          s_axi_wstrb = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_bready = 1'b1;
        end else begin
          s_axi_araddr = REG_ID;
          s_axi_arvalid = 1'b1;
          s_axi_rready = 1'b1;
        end
        address_edge = 0;
        data_edge = writing ? 0 : 1;
        taken = 1'b0;
        taken_early = 1'b0;
        answered = 1'b0;
        waited = 0;

        // the ports now hold what the next axi_clk edge samples; a response to an access taken up to the edge
        // at which the reset acts may be lost, one taken after the reset must come
        while (!answered && !(taken_early && reset_over && axi_edge > axi_rise_edge + AXI_RESET_EDGES + 4)) begin
          if (taken && (writing ? s_axi_bvalid : s_axi_rvalid)) begin
            answered = 1'b1;
            if (writing) begin
              check_value("response to the START offered across the register reset", 64'(s_axi_bresp), 64'(OKAY));
              confirmed++;
            end else
              check_value("ID read across the register reset", 64'(s_axi_rdata), 64'(ID_VALUE));
          end
          if (writing ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready) address_edge = axi_edge + 1;
          if (writing && s_axi_wvalid && s_axi_wready) data_edge = axi_edge + 1;
          if (!taken && address_edge != 0 && data_edge != 0) begin
            if (writing && address_edge != data_edge)
              fail($sformatf("START address taken at axi_clk edge %0d, its data at %0d", address_edge, data_edge));
            taken = 1'b1;
            taken_early = !fallen || address_edge <= axi_fall_edge + AXI_RESET_EDGES;
            if (writing) begin
              // pose 1 of the case is the shadow's reset value, which a START taken after the reset snapshots
              pending_source.push_back(taken_early ? 0 : 1);
              pending_start.push_back(cycle + 2);
              last_write_edge = cycle + 1;
              starts_accepted++;
            end
          end
          axi_wait();
          if (address_edge != 0) begin
            s_axi_awvalid = 1'b0;
            s_axi_arvalid = 1'b0;
          end
          if (writing && data_edge != 0) s_axi_wvalid = 1'b0;
          if (++waited > AXI_TIMEOUT)
            fail($sformatf("%s offered across the register reset: taken %0b, answered %0b", access, taken,
                           answered));
        end
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end
    join
    offset = int'(address_edge - fall_edge);
    waited_across = offered_early && !taken_early;
    reset_shadow();
    cancelled_flag = 1'b0;
  endtask

  task automatic run_axistart();
    bit seen [2][AXI_RESET_EDGES - AXI_SWEEP_FIRST + 1];
    int late [2];
    int offset;
    bit waited_across;

    load_case("resetpose");
    if (iteration_total != 2) fail("the resetpose case needs two poses");
    for (int field = 0; field < POSE_FIELDS; field++)
      if (32'(pose_words[POSE_FIELDS + field]) != field_reset(field))
        fail($sformatf("pose 1 of the resetpose case is not the reset value in field %0d", field));
    foreach (seen[kind, index]) seen[kind][index] = 1'b0;
    foreach (late[kind]) late[kind] = 0;
    load_all(0, 0);
    check_quiet("after loading");

    // a START offered at every edge from five before the fall of the pin to eight after it, the pin low for 2 to 6
    // cycles
    for (int delay = 0; delay <= 12; delay++)
      for (int phase = 0; phase < 2; phase++) begin
        axi_offer_point(1'b1, delay, phase, 2 + (delay + 3 * phase) % 5, offset, waited_across);
        if (offset >= AXI_SWEEP_FIRST && offset <= AXI_RESET_EDGES) seen[0][offset - AXI_SWEEP_FIRST] = 1'b1;
        late[0] += waited_across;
        wait_drain($sformatf("after a START taken at axi_clk edge %0d from the fall of axi_rst_n", offset));
        check_shadow("after a register reset");
        write_pose(0);
      end

    // reads offered the same way
    for (int delay = 0; delay <= 12; delay++)
      for (int phase = 0; phase < 2; phase++) begin
        axi_offer_point(1'b0, delay, phase, 2 + (delay + phase) % 5, offset, waited_across);
        if (offset >= AXI_SWEEP_FIRST && offset <= AXI_RESET_EDGES) seen[1][offset - AXI_SWEEP_FIRST] = 1'b1;
        late[1] += waited_across;
      end
    check_shadow("after the reads across a register reset");
    check_quiet("after the reads across a register reset");

    // handshakes up to the edge at which the reset acts, and after the reset
    for (int kind = 0; kind < 2; kind++) begin
      string access;
      access = "START";
      if (kind == 1) access = "read";
      for (int index = 0; index <= AXI_RESET_EDGES - AXI_SWEEP_FIRST; index++)
        if (!seen[kind][index])
          fail($sformatf("bench: no %s handshake at axi_clk edge %0d from the fall of axi_rst_n", access,
                         index + AXI_SWEEP_FIRST));
      if (late[kind] == 0) fail($sformatf("bench: no %s waited across the register reset", access));
    end
  endtask

  task automatic finish_run();
    ready_mode = READY_HIGH;
    wait_drain("at the end");
    if (aw_count != b_count || w_count != b_count || ar_count != r_count)
      fail($sformatf("AXI requests without responses: aw %0d, w %0d, b %0d, ar %0d, r %0d",
                     aw_count, w_count, b_count, ar_count, r_count));
    $write("SUMMARY test=%s case=%s cycles=%0d starts=%0d refused=%0d cancelled=%0d", test_name, case_name, cycle,
           starts_accepted, starts_refused, starts_cancelled);
    $display(" iterations=%0d words=%0d fill=%0d points=%0d discarded=%0d held=%0d", iterations_checked, words_checked,
             fill_transfers, point_transfers, points_discarded, hold_cycles);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    common_reset();
    check_reset_values();
    case (test_name)
      "workload": run_workload();
      "starts": run_starts();
      "resets": run_resets();
      "complement": run_complement();
      "edges": begin load_case("edges"); run_sequence(); end
      "maxsum": begin load_case("maxsum"); run_sequence(); end
      "backpressure": run_backpressure();
      "busy": run_busy();
      "overflow": run_overflow();
      "posequeue": run_posequeue();
      "lanes": run_lanes();
      "partial": run_partial();
      "corestart": run_corestart();
      "axistart": run_axistart();
      // sign-off takes at most twelve runs of the bench, so the three run as one
      "boundaries": begin
        run_axistart();
        control(CLEAR_POINTS, EXPECT_OKAY);
        run_corestart();
        run_partial();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
