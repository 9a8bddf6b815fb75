module pte_top
  import pte_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_clk,
  input  logic          axi_rst_n,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [127:0]  fill_data,
  input  logic          point_valid,
  output logic          point_ready,
  input  logic [2:0]    point_lane,
  input  logic [63:0]   point_data,
  output logic          result_valid,
  input  logic          result_ready,
  output logic [63:0]   result_data,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [67:0]   scan_in,
  output logic [67:0]   scan_out
);

  logic                           core_sync_n;
  logic                           core_synced_n;
  logic                           core_reset_n;
  logic                           core_reset_next_n;
  logic                           core_reset_last_n;
  logic                           axi_sync_n;
  logic                           axi_synced_n;
  logic                           axi_reset_n;
  logic                           axi_reset_next_n;
  logic                           axi_reset_last_n;

  logic                           start_toggle;
  logic                           clear_toggle;
  logic                           restart_toggle;
  logic [POSE_FIELDS-1:0][15:0]   pose_shadow;
  logic                           core_busy;
  logic                           core_pending;
  logic                           core_start_copy;
  logic [15:0]                    iterations;

  logic                           beat_valid;
  logic [1:0]                     beat_kind;
  logic [5:0]                     beat_index;
  logic [127:0]                   beat_data;
  logic                           port_hold;
  logic                           clear_points;
  logic                           fill_restart;
  logic [12:0]                    fill_position;
  logic [LANES-1:0][9:0]          point_count;
  logic                           point_overflow;

  logic                           bus_valid;
  logic [1:0]                     bus_kind;
  logic [6:0]                     bus_row;
  logic [5:0]                     bus_beat;
  logic [127:0]                   bus_data;
  logic [LANES-1:0]               point_valid_cross;
  logic [63:0]                    point_data_cross;
  logic                           read_valid;
  logic [4:0]                     read_index;
  logic [3:0]                     column_reset;
  logic [3:0]                     column_read_valid;
  logic [3:0][4:0]                column_read_index;

  logic [LANES-1:0]               lane_rst_n;
  logic [LANES-1:0]               bc_valid;
  logic [LANES-1:0][1:0]          bc_kind;
  logic [LANES-1:0][6:0]          bc_row;
  logic [LANES-1:0][5:0]          bc_beat;
  logic [LANES-1:0][127:0]        bc_data;
  logic [LANES-1:0]               pt_valid;
  logic [LANES-1:0][63:0]         pt_data;
  logic [LANES-1:0]               dr_valid;
  logic [LANES-1:0][4:0]          dr_index;
  logic [LANES-1:0]               lane_done;
  logic [LANES-1:0][SUM_WIDTH-1:0] dr_data;
  logic [LANES-1:0]               out_valid;
  logic [LANES-1:0][SUM_WIDTH-1:0] lane_word;
  logic                           sum_valid;
  logic signed [RESULT_WIDTH-1:0] sum;
  logic                           credit_return;

  // reset synchronizers
  pte_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_sync_n),
    .synced_rst_n(core_synced_n)
  );

  pte_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(axi_sync_n),
    .synced_rst_n(axi_synced_n)
  );

  // reset distribution, a reset that has just asserted is held for a second cycle
  always_ff @(posedge clk) begin
    core_reset_last_n <= core_reset_n;
    core_reset_n <= core_sync_n && (core_reset_n || !core_reset_last_n);
  end

  always_ff @(posedge axi_clk) begin
    axi_reset_last_n <= axi_reset_n;
    axi_reset_n <= axi_sync_n && (axi_reset_n || !axi_reset_last_n);
  end

  // The ports' handshake registers also take the distributed reset's next value, so that no port is
  // ready in the first cycle of a reset. It is formed without the test bypass, because through the
  // bypass the reset pins would reach every port register in one cycle while the chains shift.
  assign core_reset_next_n = core_synced_n && (core_reset_n || !core_reset_last_n);
  assign axi_reset_next_n = axi_synced_n && (axi_reset_n || !axi_reset_last_n);

  // register slave
  pte_axi_regs u_axi_regs (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_reset_n),
    .axi_rst_next_n(axi_reset_next_n),
    .scan_en(scan_en),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .start_toggle(start_toggle),
    .clear_toggle(clear_toggle),
    .restart_toggle(restart_toggle),
    .pose_shadow(pose_shadow),
    .core_rst_n(core_reset_n),
    .core_busy(core_busy),
    .core_pending(core_pending),
    .core_start_copy(core_start_copy),
    .point_overflow(point_overflow),
    .iterations(iterations),
    .fill_position(fill_position),
    .point_count(point_count)
  );

  // sequencer
  pte_sequencer u_sequencer (
    .clk(clk),
    .core_rst_n(core_reset_n),
    .axi_rst_n(axi_reset_n),
    .scan_en(scan_en),
    .start_toggle(start_toggle),
    .clear_toggle(clear_toggle),
    .restart_toggle(restart_toggle),
    .pose_shadow(pose_shadow),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .port_hold(port_hold),
    .clear_points(clear_points),
    .fill_restart(fill_restart),
    .lane_done(lane_done),
    .dr_valid(read_valid),
    .dr_index(read_index),
    .credit_return(credit_return),
    .busy(core_busy),
    .pending(core_pending),
    .start_copy(core_start_copy),
    .iterations(iterations)
  );

  // fill port and broadcast bus
  pte_fill_bcast u_fill_bcast (
    .clk(clk),
    .core_rst_n(core_reset_n),
    .core_rst_next_n(core_reset_next_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .port_hold(port_hold),
    .fill_restart(fill_restart),
    .bus_valid(bus_valid),
    .bus_kind(bus_kind),
    .bus_row(bus_row),
    .bus_beat(bus_beat),
    .bus_data(bus_data),
    .fill_position(fill_position)
  );

  // point port
  pte_point_dist u_point_dist (
    .clk(clk),
    .core_rst_n(core_reset_n),
    .core_rst_next_n(core_reset_next_n),
    .scan_en(scan_en),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_lane(point_lane),
    .point_data(point_data),
    .port_hold(port_hold),
    .clear_points(clear_points),
    .pt_valid(point_valid_cross),
    .pt_data(point_data_cross),
    .point_count(point_count),
    .point_overflow(point_overflow)
  );

  // column stage in the spine, for the drain reads and the lane reset that come from the west end
  // the lanes leave reset two cycles after the rest of the clk domain, which is still two cycles before
  // the first fill or point beat can reach them
  for (genvar column = 0; column < 4; column++) begin : gen_column
    logic       column_reset_n;
    logic       column_dr_valid;
    logic [4:0] column_dr_index;

    always_ff @(posedge clk) begin
      column_reset_n <= core_reset_n;
      column_dr_index <= read_index;
    end

    always_ff @(posedge clk) begin
      if (!column_reset_n) begin
        column_dr_valid <= 1'b0;
      end else begin
        column_dr_valid <= read_valid;
      end
    end

    assign column_reset[column] = column_reset_n;
    assign column_read_valid[column] = column_dr_valid;
    assign column_read_index[column] = column_dr_index;
  end

  // lane banks, each beside its own lane's pins, so that no register drives two lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam int COLUMN = lane % 4;
    logic         lane_reset_n;
    logic         lane_bc_valid;
    logic [1:0]   lane_bc_kind;
    logic [6:0]   lane_bc_row;
    logic [5:0]   lane_bc_beat;
    logic [127:0] lane_bc_data;
    logic         lane_pt_valid;
    logic [63:0]  lane_pt_data;
    logic         lane_dr_valid;
    logic [4:0]   lane_dr_index;
    logic         lane_out_valid;
    logic [47:0]  lane_dr_data;
    logic         bc_clk;
    logic         pt_clk;
    logic         dr_clk;

    always_ff @(posedge clk) begin
      lane_reset_n <= column_reset[COLUMN];
      lane_dr_index <= column_read_index[COLUMN];
    end

    always_ff @(posedge clk) begin
      if (!column_reset[COLUMN]) begin
        lane_bc_valid <= 1'b0;
        lane_pt_valid <= 1'b0;
        lane_dr_valid <= 1'b0;
        lane_out_valid <= 1'b0;
      end else begin
        lane_bc_valid <= bus_valid;
        lane_pt_valid <= point_valid_cross[lane];
        lane_dr_valid <= column_read_valid[COLUMN];
        lane_out_valid <= lane_dr_valid;
      end
    end

    // broadcast beat
    pte_clock_gate u_bc_gate (
      .clk(clk),
      .enable(bus_valid),
      .test_enable(scan_en),
      .gclk(bc_clk)
    );

    always_ff @(posedge bc_clk) begin
      lane_bc_kind <= bus_kind;
      lane_bc_row <= bus_row;
      lane_bc_beat <= bus_beat;
      lane_bc_data <= bus_data;
    end

    // point word
    pte_clock_gate u_pt_gate (
      .clk(clk),
      .enable(point_valid_cross[lane]),
      .test_enable(scan_en),
      .gclk(pt_clk)
    );

    always_ff @(posedge pt_clk) begin
      lane_pt_data <= point_data_cross;
    end

    // drain word, taken from the lane's output register a cycle after the read
    pte_clock_gate u_dr_gate (
      .clk(clk),
      .enable(lane_out_valid),
      .test_enable(scan_en),
      .gclk(dr_clk)
    );

    always_ff @(posedge dr_clk) begin
      lane_dr_data <= dr_data[lane];
    end

    assign lane_rst_n[lane] = lane_reset_n;
    assign bc_valid[lane] = lane_bc_valid;
    assign bc_kind[lane] = lane_bc_kind;
    assign bc_row[lane] = lane_bc_row;
    assign bc_beat[lane] = lane_bc_beat;
    assign bc_data[lane] = lane_bc_data;
    assign pt_valid[lane] = lane_pt_valid;
    assign pt_data[lane] = lane_pt_data;
    assign dr_valid[lane] = lane_dr_valid;
    assign dr_index[lane] = lane_dr_index;
    assign out_valid[lane] = lane_out_valid;
    assign lane_word[lane] = lane_dr_data;
  end

  // lanes
  pte_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .lane_id(3'd0),
    .bc_valid(bc_valid[0]),
    .bc_kind(bc_kind[0]),
    .bc_row(bc_row[0]),
    .bc_beat(bc_beat[0]),
    .bc_data(bc_data[0]),
    .pt_valid(pt_valid[0]),
    .pt_data(pt_data[0]),
    .done(lane_done[0]),
    .dr_valid(dr_valid[0]),
    .dr_index(dr_index[0]),
    .dr_data(dr_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:4]),
    .scan_out(scan_out[11:4])
  );

  pte_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .lane_id(3'd1),
    .bc_valid(bc_valid[1]),
    .bc_kind(bc_kind[1]),
    .bc_row(bc_row[1]),
    .bc_beat(bc_beat[1]),
    .bc_data(bc_data[1]),
    .pt_valid(pt_valid[1]),
    .pt_data(pt_data[1]),
    .done(lane_done[1]),
    .dr_valid(dr_valid[1]),
    .dr_index(dr_index[1]),
    .dr_data(dr_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:12]),
    .scan_out(scan_out[19:12])
  );

  pte_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .lane_id(3'd2),
    .bc_valid(bc_valid[2]),
    .bc_kind(bc_kind[2]),
    .bc_row(bc_row[2]),
    .bc_beat(bc_beat[2]),
    .bc_data(bc_data[2]),
    .pt_valid(pt_valid[2]),
    .pt_data(pt_data[2]),
    .done(lane_done[2]),
    .dr_valid(dr_valid[2]),
    .dr_index(dr_index[2]),
    .dr_data(dr_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:20]),
    .scan_out(scan_out[27:20])
  );

  pte_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .lane_id(3'd3),
    .bc_valid(bc_valid[3]),
    .bc_kind(bc_kind[3]),
    .bc_row(bc_row[3]),
    .bc_beat(bc_beat[3]),
    .bc_data(bc_data[3]),
    .pt_valid(pt_valid[3]),
    .pt_data(pt_data[3]),
    .done(lane_done[3]),
    .dr_valid(dr_valid[3]),
    .dr_index(dr_index[3]),
    .dr_data(dr_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[35:28]),
    .scan_out(scan_out[35:28])
  );

  pte_lane u_lane4 (
    .clk(clk),
    .rst_n(lane_rst_n[4]),
    .lane_id(3'd4),
    .bc_valid(bc_valid[4]),
    .bc_kind(bc_kind[4]),
    .bc_row(bc_row[4]),
    .bc_beat(bc_beat[4]),
    .bc_data(bc_data[4]),
    .pt_valid(pt_valid[4]),
    .pt_data(pt_data[4]),
    .done(lane_done[4]),
    .dr_valid(dr_valid[4]),
    .dr_index(dr_index[4]),
    .dr_data(dr_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[43:36]),
    .scan_out(scan_out[43:36])
  );

  pte_lane u_lane5 (
    .clk(clk),
    .rst_n(lane_rst_n[5]),
    .lane_id(3'd5),
    .bc_valid(bc_valid[5]),
    .bc_kind(bc_kind[5]),
    .bc_row(bc_row[5]),
    .bc_beat(bc_beat[5]),
    .bc_data(bc_data[5]),
    .pt_valid(pt_valid[5]),
    .pt_data(pt_data[5]),
    .done(lane_done[5]),
    .dr_valid(dr_valid[5]),
    .dr_index(dr_index[5]),
    .dr_data(dr_data[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[51:44]),
    .scan_out(scan_out[51:44])
  );

  pte_lane u_lane6 (
    .clk(clk),
    .rst_n(lane_rst_n[6]),
    .lane_id(3'd6),
    .bc_valid(bc_valid[6]),
    .bc_kind(bc_kind[6]),
    .bc_row(bc_row[6]),
    .bc_beat(bc_beat[6]),
    .bc_data(bc_data[6]),
    .pt_valid(pt_valid[6]),
    .pt_data(pt_data[6]),
    .done(lane_done[6]),
    .dr_valid(dr_valid[6]),
    .dr_index(dr_index[6]),
    .dr_data(dr_data[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[59:52]),
    .scan_out(scan_out[59:52])
  );

  pte_lane u_lane7 (
    .clk(clk),
    .rst_n(lane_rst_n[7]),
    .lane_id(3'd7),
    .bc_valid(bc_valid[7]),
    .bc_kind(bc_kind[7]),
    .bc_row(bc_row[7]),
    .bc_beat(bc_beat[7]),
    .bc_data(bc_data[7]),
    .pt_valid(pt_valid[7]),
    .pt_data(pt_data[7]),
    .done(lane_done[7]),
    .dr_valid(dr_valid[7]),
    .dr_index(dr_index[7]),
    .dr_data(dr_data[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[67:60]),
    .scan_out(scan_out[67:60])
  );

  // reduction and result port
  pte_reduce u_reduce (
    .clk(clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .out_valid(out_valid[3:0]),
    .word(lane_word),
    .sum_valid(sum_valid),
    .sum(sum)
  );

  pte_result_port u_result_port (
    .clk(clk),
    .core_rst_n(core_reset_n),
    .core_rst_next_n(core_reset_next_n),
    .scan_en(scan_en),
    .sum_valid(sum_valid),
    .sum(sum),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .credit_return(credit_return)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[3:0] = 4'd0;

endmodule
