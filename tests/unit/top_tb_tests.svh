// register map, byte strobes, command refusals and access order
task automatic test_registers();
  logic [31:0] data;
  logic [31:0] status;
  logic [1:0]  response;
  logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h05C, 12'h07C, 12'h0B0, 12'h800, 12'hFFC};
  logic [11:0] read_only [5] = '{A_ID, A_STATUS, A_CONFIG, A_FILL_POSITION, A_POINT_COUNT0 + 12'h00C};

  read_expect(A_ID, 32'h5054_4501, '1);
  read_expect(A_CONFIG, 32'h0000_0808, '1);
  read_expect(A_STATUS, 32'h0, '1);
  read_expect(A_FILL_POSITION, 32'h0, '1);
  read_expect(A_CONTROL, 32'h0, '1);
  for (int lane = 0; lane < LANES; lane++) begin
    read_expect(A_POINT_COUNT0 + 12'(4 * lane), 32'h0, '1);
  end

  // reset values, then full writes with bits above each field
  for (int field = 0; field < POSE_FIELDS; field++) begin
    read_expect(field_address(field), 32'(shadow[field]), '1);
  end
  for (int field = 0; field < POSE_FIELDS; field++) begin
    data = $urandom();
    write_expect(field_address(field), data, OKAY);
    shadow[field] = data[15:0] & field_mask(field);
  end
  for (int field = 0; field < POSE_FIELDS; field++) begin
    read_expect(field_address(field), 32'(shadow[field]), '1);
  end

  // byte strobes
  for (int field = 0; field < POSE_FIELDS; field++) begin
    write_expect(field_address(field), 32'h0, OKAY);
    axi_write(field_address(field), 32'hFFFF_FFFF, 4'b0001, response);
    read_expect(field_address(field), 32'(16'h00FF & field_mask(field)), '1);
    axi_write(field_address(field), 32'h1234_5678, 4'b0010, response);
    read_expect(field_address(field), 32'(16'h56FF & field_mask(field)), '1);
    axi_write(field_address(field), 32'hFFFF_FFFF, 4'b1100, response);
    read_expect(field_address(field), 32'(16'h56FF & field_mask(field)), '1);
    axi_write(field_address(field), 32'h0000_A500, 4'b0000, response);
    read_expect(field_address(field), 32'(16'h56FF & field_mask(field)), '1);
    shadow[field] = 16'h56FF & field_mask(field);
  end

  // address bits 1:0 are ignored
  write_expect(field_address(3) + 12'h2, 32'h0000_1357, OKAY);
  shadow[3] = 16'h1357;
  read_expect(field_address(3) + 12'h1, 32'h0000_1357, '1);

  // read-only and unmapped words
  for (int k = 0; k < 5; k++) begin
    write_expect(read_only[k], 32'hFFFF_FFFF, OKAY);
  end
  for (int k = 0; k < 8; k++) begin
    write_expect(unmapped[k], 32'hFFFF_FFFF, OKAY);
    read_expect(unmapped[k], 32'h0, '1);
  end
  read_expect(A_ID, 32'h5054_4501, '1);
  read_expect(A_STATUS, 32'h0, '1);
  read_expect(A_FILL_POSITION, 32'h0, '1);
  for (int field = 0; field < POSE_FIELDS; field++) begin
    read_expect(field_address(field), 32'(shadow[field]), '1);
  end

  // refusals while one iteration runs and one is queued
  ready_mode = 1;
  start(OKAY);
  read_expect(A_STATUS, 32'h1, 32'h3);
  write_pose();
  start(OKAY);
  read_expect(A_STATUS, 32'h3, 32'h3);
  start(SLVERR);
  control(CLEAR_POINTS, SLVERR);
  control(FILL_RESTART, SLVERR);
  control(CLEAR_STATUS | START, SLVERR);
  control(CLEAR_POINTS | FILL_RESTART, SLVERR);
  write_pose();
  read_expect(A_STATUS, 32'h3, 32'h3);
  ready_mode = 0;
  wait_results();
  read_expect(A_STATUS, 32'h0002_0000, '1);

  // refusal while only the running iteration exists
  ready_mode = 1;
  start(OKAY);
  control(CLEAR_POINTS, SLVERR);
  control(FILL_RESTART | CLEAR_STATUS, SLVERR);
  ready_mode = 0;
  wait_results();
  control(CLEAR_POINTS | FILL_RESTART | CLEAR_STATUS, OKAY);
  control(32'hFFFF_FFF0, OKAY);
  read_expect(A_STATUS, 32'h0003_0000, '1);

  // all four commands in one write, clear first and start last
  send_points(5, 3);
  wait_streams();
  control(CLEAR_POINTS | FILL_RESTART | CLEAR_STATUS | START, OKAY);
  start_count++;
  expected.push_back('{pose: shadow, starts: start_count, points: lane_points});
  wait_results();
  read_expect(A_POINT_COUNT0 + 12'h014, 32'h0, '1);

  // a read and a write to one address in the same cycle, the write goes first
  @(posedge axi_clk);
  #0.1;
  s_axi_awaddr = field_address(F_FX);
  s_axi_wdata = 32'h0000_BEEF;
  s_axi_wstrb = 4'hF;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid = 1'b1;
  s_axi_bready = 1'b1;
  s_axi_araddr = field_address(F_FX);
  s_axi_arvalid = 1'b1;
  s_axi_rready = 1'b1;
  fork
    begin
      do begin
        @(negedge axi_clk);
      end while (!s_axi_awready);
      @(posedge axi_clk);
      #0.1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    begin
      do begin
        @(negedge axi_clk);
      end while (!s_axi_arready);
      @(posedge axi_clk);
      #0.1;
      s_axi_arvalid = 1'b0;
    end
    begin
      do begin
        @(negedge axi_clk);
      end while (!s_axi_rvalid);
      if (s_axi_rdata != 32'h0000_BEEF) begin
        fail($sformatf("read beside a write returned %08h", s_axi_rdata));
      end
    end
  join
  shadow[F_FX] = 16'hBEEF;
  repeat (4) @(posedge axi_clk);
  s_axi_bready = 1'b0;
  s_axi_rready = 1'b0;
endtask

// one stall of the result port, so the queued start is taken on either clk phase
task automatic stall_after(input int words, input int cycles);
  while (words_seen < words) begin
    @(posedge clk);
  end
  #0.05;
  ready_mode = 1;
  repeat (cycles) @(posedge clk);
  #0.05;
  ready_mode = 0;
endtask

int take_phase_seen [2] = '{0, 0};
always @(posedge clk) begin
  if (dut.u_sequencer.take && dut.u_sequencer.last_issue) begin
    take_phase_seen[axi_clk]++;
  end
end

task automatic test_starts();
  logic [31:0] status;
  int          total;

  for (int lane = 0; lane < LANES; lane++) begin
    send_points(lane, 3 * lane + 1);
  end
  wait_streams();

  // from idle
  write_pose();
  start(OKAY);
  if (fill_ready || point_ready) begin
    fail("fill or point port open while an iteration runs");
  end
  wait_results();

  // back to back, with the pose rewritten after each response
  write_pose();
  start(OKAY);
  start(OKAY);
  write_pose();
  start(SLVERR);
  wait_results();

  // the queued start taken on both phases
  for (int stall = 0; stall < 4; stall++) begin
    write_pose();
    start(OKAY);
    fork
      stall_after(words_seen + 3, stall);
    join_none
    write_pose();
    start(OKAY);
    write_pose();
    wait_results();
  end
  if (take_phase_seen[0] == 0 || take_phase_seen[1] == 0) begin
    fail($sformatf("queued starts taken on phases %0d and %0d", take_phase_seen[0], take_phase_seen[1]));
  end

  // random starts, pose writes and result stalls
  ready_mode = 2;
  for (int k = 0; k < 24; k++) begin
    if ($urandom_range(0, 1) == 1) begin
      write_field($urandom_range(0, POSE_FIELDS - 1), 16'($urandom()));
    end
    read_status(status);
    if (status[1]) begin
      start_either();
    end else begin
      start(OKAY);
    end
    repeat ($urandom_range(0, 90)) @(posedge clk);
  end
  wait_results();
  ready_mode = 0;

  total = iterations_done;
  read_status(status);
  if (status[31:16] != 16'(total) || status[1:0] != 2'b00) begin
    fail($sformatf("STATUS %08h after %0d iterations", status, total));
  end
endtask

// rst_n alone, axi_rst_n alone, mid-traffic and the first access after each
task automatic test_resets();
  logic [31:0] status;
  logic [1:0]  response;
  int          words_before;

  // a common reset then one completed start, then rst_n alone creates nothing
  send_points(1, 4);
  wait_streams();
  write_pose();
  start(OKAY);
  wait_results();
  words_before = words_seen;
  pulse_core_reset(6);
  repeat (400) @(posedge clk);
  read_expect(A_STATUS, 32'h0000_0000, '1);
  if (words_seen != words_before) begin
    fail("rst_n alone produced result words");
  end

  // axi_rst_n alone after an odd number of starts creates nothing
  pulse_axi_reset(3);
  shadow = shadow_reset();
  repeat (400) @(posedge clk);
  read_expect(A_STATUS, 32'h0000_0000, '1);
  if (words_seen != words_before) begin
    fail("axi_rst_n alone produced result words");
  end
  for (int field = 0; field < POSE_FIELDS; field++) begin
    read_expect(field_address(field), 32'(shadow[field]), '1);
  end

  // axi_rst_n alone keeps a running and a queued start and their poses
  send_points(6, 100);
  wait_streams();
  write_pose();
  ready_mode = 1;
  start(OKAY);
  write_pose();
  start(OKAY);
  write_pose();
  fill_pending = 50;
  pulse_axi_reset(5);
  shadow = shadow_reset();
  for (int field = 0; field < POSE_FIELDS; field++) begin
    read_expect(field_address(field), 32'(shadow[field]), '1);
  end
  read_expect(A_STATUS, 32'h3, 32'h13);
  ready_mode = 2;
  wait_results();
  ready_mode = 0;
  wait_streams();
  read_expect(A_FILL_POSITION, 32'd50, '1);
  read_expect(A_STATUS, 32'h0002_0000, '1);

  // rst_n alone cancels the running and the queued start, in mid-traffic
  write_pose();
  ready_mode = 1;
  start(OKAY);
  start(OKAY);
  send_points(2, 30);
  fill_pending = 40;
  repeat (30) @(posedge clk);
  pulse_core_reset(7);
  read_expect(A_STATUS, 32'h0000_0010, '1);
  ready_mode = 0;
  repeat (200) @(posedge clk);
  if (expected.size() != 0) begin
    fail("cancelled iterations still expected");
  end
  read_expect(A_STATUS, 32'h0000_0010, '1);
  wait_streams();
  read_expect(A_FILL_POSITION, 32'd40, '1);
  read_expect(A_POINT_COUNT0 + 12'h008, 32'd30, '1);
  for (int field = 0; field < POSE_FIELDS; field++) begin
    read_expect(field_address(field), 32'(shadow[field]), '1);
  end

  // CLEAR_STATUS refused together with a refused command, then alone
  hold_core_reset();
  control(CLEAR_STATUS | START, SLVERR);
  control(CLEAR_POINTS, SLVERR);
  control(FILL_RESTART, SLVERR);
  read_expect(A_STATUS, 32'h0000_0014, '1);
  write_field(F_FX, 16'h1234);
  read_expect(field_address(F_FX), 32'h1234, '1);
  control(CLEAR_STATUS, OKAY);
  read_expect(A_STATUS, 32'h0000_0004, '1);
  release_core_reset();

  // a start in the first cycle the slave sees the core out of reset
  write_pose();
  first_start_after_core_reset();
  wait_results();

  // rst_n alone behind a stalled drain, then during the lanes' run
  ready_mode = 1;
  start(OKAY);
  start(OKAY);
  pulse_core_reset(2);
  ready_mode = 0;
  read_expect(A_STATUS, 32'h0000_0010, '1);
  control(CLEAR_STATUS, OKAY);
  send_points(4, 8);
  wait_streams();
  start(OKAY);
  repeat (20) @(posedge clk);
  pulse_core_reset(3);
  read_expect(A_STATUS, 32'h0000_0010, '1);
  control(CLEAR_STATUS, OKAY);

  // a write in the first cycle after axi_rst_n ends
  first_access_after_axi_reset();
  start(OKAY);
  wait_results();
endtask

task automatic pulse_core_reset(input int cycles);
  @(negedge clk);
  #0.2;
  rst_n = 1'b0;
  repeat (4) @(posedge clk);
  core_reset_check = 1'b1;
  repeat (cycles) @(posedge clk);
  core_reset_model();
  #0.3;
  rst_n = 1'b1;
  repeat (2) @(posedge clk);
  #0.2;
  core_reset_check = 1'b0;
  repeat (4) @(posedge clk);
endtask

task automatic hold_core_reset();
  @(negedge clk);
  rst_n = 1'b0;
  repeat (4) @(posedge clk);
  core_reset_check = 1'b1;
  core_reset_model();
  repeat (4) @(posedge axi_clk);
endtask

task automatic release_core_reset();
  core_reset_model();
  #0.3;
  rst_n = 1'b1;
  repeat (2) @(posedge clk);
  #0.2;
  core_reset_check = 1'b0;
endtask

task automatic pulse_axi_reset(input int cycles);
  @(posedge axi_clk);
  #0.4;
  axi_rst_n = 1'b0;
  repeat (cycles + 3) @(posedge axi_clk);
  #0.3;
  axi_rst_n = 1'b1;
  repeat (4) @(posedge axi_clk);
endtask

// START offered while CORE_RESET still reads 1, then answered OKAY at the first chance
task automatic first_start_after_core_reset();
  logic [31:0] status;
  hold_core_reset();
  release_core_reset();
  do begin
    read_status(status);
  end while (status[2]);
  start(OKAY);
endtask

// the write is offered during the reset and must be taken as soon as it ends
task automatic first_access_after_axi_reset();
  logic [31:0] status;
  longint      released;
  @(posedge axi_clk);
  #0.4;
  axi_rst_n = 1'b0;
  repeat (2) @(posedge axi_clk);
  #0.1;
  s_axi_awaddr = field_address(F_HUBER);
  s_axi_wdata = 32'h0000_0777;
  s_axi_wstrb = 4'hF;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid = 1'b1;
  s_axi_bready = 1'b1;
  repeat (3) @(posedge axi_clk);
  if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
    fail("register slave handshakes during its reset");
  end
  #0.3;
  axi_rst_n = 1'b1;
  released = cycle;
  do begin
    @(negedge axi_clk);
  end while (!s_axi_awready);
  // synchronizer, distribution, then one cycle to raise ready
  if (cycle - released > 10) begin
    fail($sformatf("first write taken %0d cycles after the reset ended", cycle - released));
  end
  @(posedge axi_clk);
  #0.1;
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  do begin
    @(negedge axi_clk);
  end while (!s_axi_bvalid);
  if (s_axi_bresp != OKAY) begin
    fail("first write after the reset refused");
  end
  @(posedge axi_clk);
  #0.1;
  s_axi_bready = 1'b0;
  shadow = shadow_reset();
  shadow[F_HUBER] = 16'h0777;
  read_expect(field_address(F_HUBER), 32'h0777, '1);
endtask

task automatic test_points();
  logic [31:0] status;

  // the 513th point of a lane is discarded
  send_points(3, 513);
  wait_streams();
  read_expect(A_POINT_COUNT0 + 12'h00C, 32'd512, '1);
  read_expect(A_STATUS, 32'h0000_0020, '1);
  send_points(2, 5);
  send_points(3, 2);
  wait_streams();
  read_expect(A_POINT_COUNT0 + 12'h008, 32'd5, '1);
  read_expect(A_POINT_COUNT0 + 12'h00C, 32'd512, '1);
  write_pose();
  start(OKAY);
  wait_results();
  read_expect(A_STATUS, 32'h0001_0020, '1);
  control(CLEAR_POINTS, OKAY);
  read_expect(A_STATUS, 32'h0001_0000, '1);
  for (int lane = 0; lane < LANES; lane++) begin
    read_expect(A_POINT_COUNT0 + 12'(4 * lane), 32'h0, '1);
  end

  // CLEAR_POINTS in the middle of a point stream, the lanes and the counts must agree after it
  send_points(6, 300);
  fill_pending = 300;
  repeat (100) @(posedge clk);
  control(CLEAR_POINTS, OKAY);
  wait_streams();
  axi_read(A_POINT_COUNT0 + 12'h018, status);
  if (status == 0 || status >= 300) begin
    fail($sformatf("%0d points kept after a clear in mid-stream", status));
  end
  lane_points[6] = status[9:0];
  start(OKAY);
  wait_results();
  control(CLEAR_POINTS | FILL_RESTART, OKAY);

  // fill position wraps after 121 rows and returns on FILL_RESTART
  fill_pending = 7744 + 70;
  wait_streams();
  read_expect(A_FILL_POSITION, 32'd70, '1);
  fill_pending = 7744 - 70 - 1;
  wait_streams();
  read_expect(A_FILL_POSITION, 32'd7743, '1);
  control(FILL_RESTART, OKAY);
  read_expect(A_FILL_POSITION, 32'd0, '1);
  fill_pending = 3;
  wait_streams();
  read_expect(A_FILL_POSITION, 32'd3, '1);

  // fill and points wait while an iteration runs or is queued
  ready_mode = 1;
  start(OKAY);
  start(OKAY);
  fill_pending = 20;
  send_points(0, 20);
  repeat (300) @(posedge clk);
  if (fill_pending != 20 || point_queue.size() != 20) begin
    fail("fill or point accepted while an iteration was queued");
  end
  ready_mode = 0;
  wait_results();
  wait_streams();
  read_expect(A_FILL_POSITION, 32'd23, '1);
  read_expect(A_POINT_COUNT0, 32'd20, '1);
endtask

// result_ready held low and toggling, the drain latency and the credit bound
localparam int CREDITS = 14;

int  dr_issued = 0;
int  credit_waits = 0;
int  in_flight_max = 0;
longint first_issue = -1;
longint first_output = -1;
longint first_valid = -1;
longint drain_first = -1;
longint drain_span = -1;
longint busy_fall = -1;
longint last_word_cycle = -1;
bit     port_check = 1'b0;
logic   busy_last = 1'b0;
int     port_words = 0;
always @(posedge clk) begin
  if (dut.u_sequencer.state == dut.u_sequencer.WAIT && dut.u_sequencer.step == 3'd0 && &dut.u_sequencer.done_seen && dut.u_sequencer.credit == 4'd0) begin
    credit_waits++;
  end
  if (dut.dr_valid[0]) begin
    if (dr_issued % RESULT_WORDS == 0) begin
      drain_first = cycle;
    end
    if (dr_issued % RESULT_WORDS == RESULT_WORDS - 1) begin
      drain_span = cycle - drain_first;
    end
    dr_issued++;
    if (first_issue < 0) begin
      first_issue = cycle;
    end
  end
  if (dut.out_valid[0] && first_output < 0) begin
    first_output = cycle;
  end
  if (result_valid && first_valid < 0) begin
    first_valid = cycle;
  end
  if (dr_issued - words_seen > in_flight_max) begin
    in_flight_max = dr_issued - words_seen;
  end
  if (busy_last && !dut.core_busy) begin
    busy_fall = cycle;
  end
  busy_last = dut.core_busy;
  if (result_valid && port_words % RESULT_WORDS == RESULT_WORDS - 1 && last_word_cycle < 0) begin
    last_word_cycle = cycle;
  end
  if (result_valid && result_ready) begin
    port_words++;
  end
end

// the ports never open while words that the lanes gave up are still on their way out
always @(negedge clk) begin
  if (port_check && (fill_ready || point_ready) && dr_issued != words_seen) begin
    fail($sformatf("fill or point port open with %0d words still to leave the result port", dr_issued - words_seen));
  end
end

task automatic test_drain();
  logic [31:0] status;

  for (int lane = 0; lane < LANES; lane++) begin
    send_points(lane, lane + 2);
  end
  wait_streams();
  port_check = 1'b1;

  // held low, the drain stops when the credits are spent
  write_pose();
  ready_mode = 1;
  start(OKAY);
  repeat (400) @(posedge clk);
  if (dr_issued != CREDITS) begin
    fail($sformatf("%0d words read from the lanes with result_ready held low", dr_issued));
  end
  read_expect(A_STATUS, 32'h1, 32'h3);
  ready_mode = 0;
  wait_results();
  $display("drain latency %0d cycles from dr_valid to result_valid, %0d from the lane output register", first_valid - first_issue, first_valid - first_output);
  if (first_valid - first_issue != 7 || first_valid - first_output != 6) begin
    fail("drain latency is not 7 cycles from dr_valid");
  end

  // held high from the start, one word a cycle and BUSY six cycles ahead of the last word
  busy_fall = -1;
  last_word_cycle = -1;
  write_pose();
  start(OKAY);
  wait_results();
  $display("29 words read in %0d cycles, BUSY fell %0d cycles before the last word", drain_span + 1, last_word_cycle - busy_fall);
  if (drain_span != RESULT_WORDS - 1) begin
    fail("the drain did not read one word a cycle with result_ready high");
  end
  if (last_word_cycle - busy_fall != 6) begin
    fail("BUSY did not fall six cycles before the last word reached result_data");
  end

  // held low once the 29th word is read, BUSY falls while the ports stay closed
  write_pose();
  start(OKAY);
  while (dr_issued % RESULT_WORDS != 0 || dr_issued == words_seen) begin
    @(posedge clk);
  end
  #0.05;
  ready_mode = 1;
  read_status(status);
  if (status[1:0] != 2'b00 || fill_ready || point_ready || dr_issued == words_seen) begin
    fail($sformatf("STATUS %08h, fill_ready %0b, point_ready %0b with %0d words held at the port", status, fill_ready, point_ready, dr_issued - words_seen));
  end
  repeat (200) @(posedge clk);
  ready_mode = 0;
  wait_results();
  if (!fill_ready || !point_ready) begin
    fail("fill or point port still closed after the last word left");
  end

  // the next iteration reaches its drain with no credit left
  write_pose();
  start(OKAY);
  start(OKAY);
  fork
    stall_after(words_seen + RESULT_WORDS - CREDITS, 300);
  join_none
  wait_results();
  if (credit_waits == 0) begin
    fail("no drain began without credit");
  end

  // toggling
  ready_mode = 2;
  for (int k = 0; k < 6; k++) begin
    write_pose();
    start(OKAY);
    start(OKAY);
    wait_results();
  end
  ready_mode = 0;
  port_check = 1'b0;
  if (in_flight_max > CREDITS) begin
    fail($sformatf("%0d words in flight", in_flight_max));
  end
  $display("at most %0d words between the lanes and the result port", in_flight_max);
endtask

// full tile with the stub's issue time, the top's own share of the overhead
longint seen_cycle = -1;
longint beat_cycle = -1;
longint done_cycle = -1;
longint last_cycle = -1;
always @(posedge clk) begin
  if (dut.u_sequencer.start_event && seen_cycle < 0) begin
    seen_cycle = cycle;
  end
  if (dut.bc_valid[0] && dut.bc_kind[0] == BC_START && beat_cycle < 0) begin
    beat_cycle = cycle;
  end
  if (beat_cycle >= 0 && done_cycle < 0 && &dut.lane_done && cycle > beat_cycle + 8) begin
    done_cycle = cycle;
  end
  if (result_valid && result_ready && words_seen == RESULT_WORDS && last_cycle < 0) begin
    last_cycle = cycle;
  end
end

task automatic test_overhead();
  longint total;
  longint top_share;
  for (int lane = 0; lane < LANES; lane++) begin
    send_points(lane, LANE_POINTS);
  end
  wait_streams();
  write_pose();
  start(OKAY);
  wait_results();
  total = last_cycle - seen_cycle + 1;
  top_share = (beat_cycle - seen_cycle) + (last_cycle - done_cycle + 1);
  $display("FIGURE iteration_cycles %0d", total);
  $display("FIGURE point_interval %0d", POINT_INTERVAL);
  $display("overhead with the stub %0d cycles, top share %0d cycles (start and pose %0d, done to last transfer %0d)", total - LANE_POINTS * POINT_INTERVAL, top_share, beat_cycle - seen_cycle, last_cycle - done_cycle + 1);
  if (beat_cycle - seen_cycle > 8) begin
    fail("start and pose broadcast over 8 cycles");
  end
endtask
