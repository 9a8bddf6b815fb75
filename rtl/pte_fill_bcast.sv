module pte_fill_bcast
  import pte_pkg::*;
(
  input  logic          clk,
  input  logic          core_rst_n,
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

  output logic [3:0]          bc_valid,
  output logic [3:0][1:0]     bc_kind,
  output logic [3:0][6:0]     bc_row,
  output logic [3:0][5:0]     bc_beat,
  output logic [3:0][127:0]   bc_data,
  output logic [12:0]         fill_position
);

  localparam logic [6:0] LAST_ROW = 7'(TILE_ROWS - 1);
  localparam logic [5:0] LAST_BEAT = 6'(TILE_BEATS - 1);

  logic       fill_fire;
  logic [6:0] row;
  logic [5:0] beat;
  logic       bus_load;

  assign fill_fire = fill_valid && fill_ready;
  assign fill_position = {row, beat};

  // fill port and tile position
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_ready <= 1'b0;
      row <= 7'd0;
      beat <= 6'd0;
    end else begin
      fill_ready <= !port_hold;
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

  // broadcast bus, port_hold closes the fill port a cycle before each sequencer beat
  assign bus_load = fill_fire || beat_valid;

  // one copy for each lane column (lanes i and i + 4), so every lane input starts close to its lane
  for (genvar column = 0; column < 4; column++) begin : gen_column
    logic         bus_clk;
    logic [1:0]   kind;
    logic [6:0]   row_copy;
    logic [5:0]   beat_copy;
    logic [127:0] data;

    pte_clock_gate u_bus_gate (
      .clk(clk),
      .enable(bus_load),
      .test_enable(scan_en),
      .gclk(bus_clk)
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        bc_valid[column] <= 1'b0;
      end else begin
        bc_valid[column] <= bus_load;
      end
    end

    always_ff @(posedge bus_clk) begin
      if (beat_valid) begin
        kind <= beat_kind;
        beat_copy <= beat_index;
        data <= beat_data;
      end else begin
        kind <= BC_FILL;
        row_copy <= row;
        beat_copy <= beat;
        data <= fill_data;
      end
    end

    assign bc_kind[column] = kind;
    assign bc_row[column] = row_copy;
    assign bc_beat[column] = beat_copy;
    assign bc_data[column] = data;
  end

endmodule
