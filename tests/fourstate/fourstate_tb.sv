`timescale 1ns/1ps

module fourstate_tb;

  localparam int RESET_CLK_CYCLES = 20;
  localparam int IDLE_CLK_CYCLES = 300;
  localparam int TAIL_CLK_CYCLES = 100;
  localparam int RESET_ACTS_CYCLES = 4;
  localparam int ERRORS_SHOWN = 20;
  localparam logic [11:0] FX_ADDRESS = 12'h040;
  localparam logic [31:0] FX_VALUE = 32'h0000_2a5c;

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

  // both clocks from one process, so that every axi_clk edge falls in the same step as a clk edge
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // edges since the reset pins fell at time 0
  int clk_edges = 0;
  int axi_edges = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge axi_clk) axi_edges++;

  // known-value checks
  int checks = 0;
  int errors = 0;

  task automatic expect_known(string name, logic [127:0] value, int width);
    logic [127:0] used;
    used = value & ((128'd1 << width) - 128'd1);
    checks++;
    if ($isunknown(used)) begin
      errors++;
      if (errors <= ERRORS_SHOWN) begin
        $error("%0t: %s is %0h", $realtime, name, used);
      end
    end
  endtask

  always @(posedge clk) begin
    #0.25;
    if (clk_edges >= RESET_ACTS_CYCLES) begin
      expect_known("fill_ready", fill_ready, 1);
      expect_known("point_ready", point_ready, 1);
      expect_known("result_valid", result_valid, 1);
      if (result_valid === 1'b1) begin
        expect_known("result_data", result_data, 64);
      end
    end
    if (axi_edges >= RESET_ACTS_CYCLES) begin
      expect_known("s_axi_awready", s_axi_awready, 1);
      expect_known("s_axi_wready", s_axi_wready, 1);
      expect_known("s_axi_arready", s_axi_arready, 1);
      expect_known("s_axi_bvalid", s_axi_bvalid, 1);
      expect_known("s_axi_rvalid", s_axi_rvalid, 1);
      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bresp", s_axi_bresp, 2);
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rdata", s_axi_rdata, 32);
        expect_known("s_axi_rresp", s_axi_rresp, 2);
      end
    end
  end

  // register accesses
  // inputs change 0.1 ns after an axi_clk edge, and outputs are read there too, so a ready seen
  // at that point means the transfer is taken at the next edge
  task automatic axi_step();
    @(posedge axi_clk);
    #0.1;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    axi_step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do axi_step(); while (s_axi_awready !== 1'b1);
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1) axi_step();
    response = s_axi_bresp;
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do axi_step(); while (s_axi_arready !== 1'b1);
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1) axi_step();
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  // sequence
  logic [1:0] write_response;
  logic [1:0] read_response;
  logic [31:0] read_data;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    repeat (IDLE_CLK_CYCLES) @(posedge clk);

    register_write(FX_ADDRESS, FX_VALUE, write_response);
    if (write_response !== 2'b00) begin
      errors++;
      $error("write of FX answered %b", write_response);
    end
    register_read(FX_ADDRESS, read_data, read_response);
    if (read_response !== 2'b00 || read_data !== FX_VALUE) begin
      errors++;
      $error("read of FX returned %h with %b, expected %h with 00", read_data, read_response, FX_VALUE);
    end

    repeat (TAIL_CLK_CYCLES) @(posedge clk);
    #0.5;

    if (errors == 0 && checks > 0) begin
      $display("FOURSTATE PASS: %0d checks over %0d clk cycles, no unknown control output", checks, clk_edges);
    end else begin
      $error("FOURSTATE FAIL: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  // watchdog
  initial begin
    #((RESET_CLK_CYCLES + IDLE_CLK_CYCLES + TAIL_CLK_CYCLES + 200) * 1.0);
    $error("FOURSTATE FAIL: timeout at %0t, a register access did not complete, %0d of %0d checks failed",
           $realtime, errors, checks);
    $finish;
  end

endmodule
