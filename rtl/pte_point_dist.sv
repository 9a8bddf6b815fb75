module pte_point_dist
  import pte_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      core_rst_next_n,
  input  logic                      scan_en,

  input  logic                      point_valid,
  output logic                      point_ready,
  input  logic [2:0]                point_lane,
  input  logic [63:0]               point_data,

  input  logic                      port_hold,
  input  logic                      clear_points,

  output logic [LANES-1:0]          pt_valid,
  output logic [63:0]               pt_data,
  output logic [LANES-1:0][9:0]     point_count,
  output logic                      point_overflow
);

  logic        point_fire;
  logic        taken_valid;
  logic [2:0]  taken_lane;
  logic [63:0] taken_data;
  logic        taken_clk;
  logic        lane_full;
  logic        point_write;
  logic        cross_clk;

  assign point_fire = point_valid && point_ready;

  // port register
  always_ff @(posedge clk) begin
    if (!core_rst_n || !core_rst_next_n) begin
      point_ready <= 1'b0;
    end else begin
      point_ready <= !port_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= point_fire;
    end
  end

  pte_clock_gate u_taken_gate (
    .clk(clk),
    .enable(point_fire),
    .test_enable(scan_en),
    .gclk(taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken_lane <= point_lane;
    taken_data <= point_data;
  end

  // lane counts, a count of 512 has only bit 9 set
  assign lane_full = point_count[taken_lane][9];
  assign point_write = taken_valid && !lane_full;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      point_count <= '0;
      point_overflow <= 1'b0;
    end else begin
      if (clear_points) begin
        point_count <= '0;
        point_overflow <= 1'b0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (point_write && taken_lane == 3'(lane)) begin
            point_count[lane] <= point_count[lane] + 10'd1;
          end
        end
        if (taken_valid && lane_full) begin
          point_overflow <= 1'b1;
        end
      end
    end
  end

  // crossing register where the port column meets the spine, one write strobe for each lane
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pt_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        pt_valid[lane] <= point_write && taken_lane == 3'(lane);
      end
    end
  end

  pte_clock_gate u_cross_gate (
    .clk(clk),
    .enable(point_write),
    .test_enable(scan_en),
    .gclk(cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    pt_data <= taken_data;
  end

endmodule
