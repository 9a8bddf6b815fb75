module pte_sampler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bank_write,
  input  logic               bank_read,
  input  logic               bank_merge,
  input  logic               bank_parity,
  input  logic [7:0]         bank_address,
  input  logic [127:0]       even_word,
  input  logic [127:0]       odd_word,
  input  logic               in_valid,
  input  logic               point_ok,
  input  logic [7:0]         col,
  input  logic [3:0]         lrow,
  input  logic [3:0]         ax,
  input  logic [3:0]         ay,
  input  logic [9:0]         iref,
  input  logic [5:0]         pw,
  output logic               out_valid,
  output logic               out_ok,
  output logic [13:0]        sample,
  output logic signed [15:0] gxs,
  output logic signed [15:0] gys,
  output logic [9:0]         iref_out,
  output logic [5:0]         pw_out
);

  // stage pipeline, outliers read nothing and only their flag travels
  logic [3:0] stage;
  logic [2:0] load;
  logic       read;

  assign read = in_valid && point_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], in_valid};
    end
  end

  assign load = stage[2:0] & {3{out_ok}};
  assign out_valid = stage[3];

  // footprint addresses, bank 2 * row parity + column parity
  logic [3:0] row_next;
  logic [7:0] col_next;
  logic [1:0][4:0] word_index;
  logic [1:0][2:0] row_index;
  logic [3:0][7:0] read_address;

  assign row_next = lrow + 4'd1;
  assign col_next = col + 8'd1;
  assign row_index[0] = row_next[3:1];
  assign row_index[1] = lrow[3:1];
  assign word_index[0] = col_next[7:3];
  assign word_index[1] = col[7:3];

  for (genvar b = 0; b < 4; b++) begin : g_address
    assign read_address[b] = {row_index[b/2], word_index[b%2]};
  end

  // image banks, shared with the fill port
  logic [3:0][127:0] read_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         enable;
    logic         write;
    logic         fill_access;
    logic [127:0] word;
    logic [127:0] write_data;

    assign fill_access = (bank_write || bank_read || bank_merge) && bank_parity == 1'(b / 2);
    assign write = (bank_write || bank_merge) && bank_parity == 1'(b / 2);
    assign enable = fill_access || read;

    // a merge keeps the odd beat's half that the read before it returned
    assign word = b % 2 == 0 ? even_word : odd_word;
    assign write_data = {bank_merge ? read_data[b][127:64] : word[127:64], word[63:0]};

    pte_sram_256x128 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(fill_access ? bank_address : read_address[b]),
      .write_data(write_data),
      .read_data(read_data[b])
    );
  end

  // point fields
  logic       fields_clk;
  logic [1:0] slot_even;
  logic [1:0] slot_odd;
  logic       row_odd;
  logic       col_odd;
  logic [3:0] ax_hold;
  logic [3:0] ay_hold;

  pte_clock_gate u_fields_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    slot_even <= col_next[2:1];
    slot_odd <= col[2:1];
    row_odd <= lrow[0];
    col_odd <= col[0];
    ax_hold <= ax;
    ay_hold <= ay;
    out_ok <= point_ok;
    iref_out <= iref;
    pw_out <= pw;
  end

  // slot select and footprint order, p[row][col]
  logic             pixel_clk;
  logic [3:0][31:0] slot_data;
  logic [1:0][1:0][31:0] pixel;

  for (genvar b = 0; b < 4; b++) begin : g_slot
    logic [1:0] slot;

    assign slot = b % 2 == 0 ? slot_even : slot_odd;
    assign slot_data[b] = read_data[b][32*slot +: 32];
  end

  pte_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(load[0]),
    .test_enable(scan_en),
    .gclk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    for (int b = 0; b < 4; b++) begin
      pixel[(b / 2) ^ int'(row_odd)][(b % 2) ^ int'(col_odd)] <= slot_data[b];
    end
  end

  // channels: intensity, horizontal and vertical gradient
  logic [1:0][1:0][2:0][11:0] channel;

  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 2; c++) begin : g_col
      assign channel[r][c][0] = {2'b00, pixel[r][c][9:0]};
      assign channel[r][c][1] = {pixel[r][c][20], pixel[r][c][20:10]};
      assign channel[r][c][2] = {pixel[r][c][31], pixel[r][c][31:21]};
    end
  end

  // horizontal step, 16 * p0 + ax * (p1 - p0)
  logic                       across_clk;
  logic [1:0][2:0][16:0]      across;
  logic [1:0][2:0][16:0]      across_next;

  for (genvar r = 0; r < 2; r++) begin : g_across
    for (genvar k = 0; k < 3; k++) begin : g_channel
      logic signed [12:0] left;
      logic signed [12:0] right;
      logic signed [12:0] step;

      assign left = 13'(signed'(channel[r][0][k]));
      assign right = 13'(signed'(channel[r][1][k]));
      assign step = right - left;
      assign across_next[r][k] = 17'((17'(left) <<< 4) + 17'(step) * 17'(signed'({1'b0, ax_hold})));
    end
  end

  pte_clock_gate u_across_gate (
    .clk(clk),
    .enable(load[1]),
    .test_enable(scan_en),
    .gclk(across_clk)
  );

  always_ff @(posedge across_clk) begin
    across <= across_next;
  end

  // vertical step and rounding, equal to the sum over the four bilinear weights
  logic              result_clk;
  logic [2:0][17:0]  blend;

  for (genvar k = 0; k < 3; k++) begin : g_down
    logic signed [21:0] upper;
    logic signed [21:0] lower;
    logic signed [21:0] total;

    assign upper = 22'(signed'(across[0][k]));
    assign lower = 22'(signed'(across[1][k]));
    assign total = (upper <<< 4) + (lower - upper) * 22'(signed'({1'b0, ay_hold})) + 22'sd8;
    assign blend[k] = total[21:4];
  end

  pte_clock_gate u_result_gate (
    .clk(clk),
    .enable(load[2]),
    .test_enable(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    sample <= blend[0][13:0];
    gxs <= blend[1][15:0];
    gys <= blend[2][15:0];
  end

endmodule
