module pte_fill_bcast
  import pte_pkg::*;
(
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          core_rst_next_n,
  input  logic          scan_en,

  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [127:0]  fill_data,

  input  logic          beat_valid,
  input  logic [1:0]    beat_kind,
  input  logic [5:0]    beat_index,
  input  logic [127:0]  beat_data,
  input  logic          port_hold,
  input  logic          fill_restart,

  output logic          bus_valid,
  output logic [1:0]    bus_kind,
  output logic [6:0]    bus_row,
  output logic [5:0]    bus_beat,
  output logic [127:0]  bus_data,
  output logic [12:0]   fill_position
);

  localparam logic [6:0] LAST_ROW = 7'(TILE_ROWS - 1);
  localparam logic [5:0] LAST_BEAT = 6'(TILE_BEATS - 1);

  logic         fill_fire;
  logic [6:0]   row;
  logic [5:0]   beat;
  logic         port_valid;
  logic [6:0]   port_row;
  logic [5:0]   port_beat;
  logic [127:0] port_data;
  logic         port_clk;
  logic         bus_load;
  logic         bus_clk;

  assign fill_fire = fill_valid && fill_ready;
  assign fill_position = {row, beat};

  // fill port and tile position
  always_ff @(posedge clk) begin
    if (!core_rst_n || !core_rst_next_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= !port_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row <= 7'd0;
      beat <= 6'd0;
    end else begin
      if (fill_restart) begin
        row <= 7'd0;
        beat <= 6'd0;
      end else if (fill_fire) begin
        beat <= beat + 6'd1;
        if (beat == LAST_BEAT) begin
          row <= row == LAST_ROW ? 7'd0 : row + 7'd1;
        end
      end
    end
  end

  // port register beside the pins
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fill_fire;
    end
  end

  pte_clock_gate u_port_gate (
    .clk(clk),
    .enable(fill_fire),
    .test_enable(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_row <= row;
    port_beat <= beat;
    port_data <= fill_data;
  end

  // bus register where the port column meets the spine
  // port_hold closes the fill port in the cycle that takes a sequencer command, and the sequencer's beats
  // come a cycle later than its state, so a fill beat and a sequencer beat never meet here
  assign bus_load = port_valid || beat_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= bus_load;
    end
  end

  pte_clock_gate u_bus_gate (
    .clk(clk),
    .enable(bus_load),
    .test_enable(scan_en),
    .gclk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (beat_valid) begin
      bus_kind <= beat_kind;
      bus_beat <= beat_index;
      bus_data <= beat_data;
    end else begin
      bus_kind <= BC_FILL;
      bus_row <= port_row;
      bus_beat <= port_beat;
      bus_data <= port_data;
    end
  end

endmodule
