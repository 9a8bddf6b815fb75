module pte_reduce
  import pte_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,

  input  logic [3:0]                        out_valid,
  input  logic [LANES-1:0][SUM_WIDTH-1:0]   word,

  output logic                              sum_valid,
  output logic signed [RESULT_WIDTH-1:0]    sum
);

  logic [3:0]                  word_valid;
  logic                        column_valid;
  logic signed [SUM_WIDTH:0]   column_word [4];
  logic signed [SUM_WIDTH:0]   centre_word [4];
  logic                        centre_valid;
  logic                        centre_clk;
  logic                        total_clk;

  // level 1 in each lane column, lane i with the facing lane i + 4
  for (genvar column = 0; column < 4; column++) begin : gen_column
    logic                      column_clk;
    logic signed [SUM_WIDTH:0] column_sum;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        word_valid[column] <= 1'b0;
      end else begin
        word_valid[column] <= out_valid[column];
      end
    end

    pte_clock_gate u_column_gate (
      .clk(clk),
      .enable(word_valid[column]),
      .test_enable(scan_en),
      .gclk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_sum <= signed'(word[column]) + signed'(word[column + 4]);
    end

    assign column_word[column] = column_sum;
  end

  // every column reads in the same cycle, so column 1's valid stands for all four
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      column_valid <= 1'b0;
      centre_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      column_valid <= word_valid[1];
      centre_valid <= column_valid;
      sum_valid <= centre_valid;
    end
  end

  // the column sums cross the spine to the centre as plain registers, so no adder stands on a long wire
  pte_clock_gate u_centre_gate (
    .clk(clk),
    .enable(column_valid),
    .test_enable(scan_en),
    .gclk(centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    for (int column = 0; column < 4; column++) begin
      centre_word[column] <= column_word[column];
    end
  end

  // levels 2 and 3 at the centre in one cycle, the west and east pairs and their total
  pte_clock_gate u_total_gate (
    .clk(clk),
    .enable(centre_valid),
    .test_enable(scan_en),
    .gclk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    sum <= (centre_word[0] + centre_word[1]) + (centre_word[2] + centre_word[3]);
  end

endmodule
