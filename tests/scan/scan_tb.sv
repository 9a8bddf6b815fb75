`timescale 1ns/1ps

module scan_tb;
  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire done;
  wire [47:0] dr_data;

  pte_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bc_valid(1'b0),
    .bc_beat(6'd0),
    .bc_data(128'd0),
    .bc_kind(2'd0),
    .bc_row(7'd0),
    .pt_valid(1'b0),
    .pt_data(64'd0),
    .dr_valid(1'b0),
    .dr_index(5'd0),
    .lane_id(3'd0),
    .done(done),
    .dr_data(dr_data)
  );

  always #0.5 clk = ~clk;

  // one 31-bit LFSR per chain, each from its own seed
  logic [30:0] lfsr [CHAINS];

  initial begin
    int cycles;
    string trace;
    int file;

    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles given");
    if (!$value$plusargs("trace=%s", trace)) $fatal(1, "no +trace given");
    file = $fopen(trace, "w");
    if (file == 0) $fatal(1, "cannot write %s", trace);

    for (int k = 0; k < CHAINS; k++) lfsr[k] = 31'h1234567 * (k + 1) + 31'h55;

    // drive each bit after the falling edge and record the output just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = lfsr[k][0];
        lfsr[k] = {lfsr[k][29:0], lfsr[k][30] ^ lfsr[k][27]};
      end
      #0.4;
      $fwrite(file, "%0d %b %b\n", cycle, scan_in, scan_out);
    end

    $fclose(file);
    $display("SCAN TRACE %0d cycles", cycles);
    $finish;
  end
endmodule
