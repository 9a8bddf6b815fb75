module fakeram_tb;

  logic         clk = 1'b0;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wide_wd;
  logic [127:0] wide_rd;
  logic [63:0]  narrow_wd;
  logic [63:0]  narrow_rd;
  logic         probe = 1'bx;
  bit           four_state;
  int           errors = 0;
  int           checks = 0;

  fakeram_256x128 u_wide (
    .rd_out(wide_rd),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wide_wd),
    .clk(clk),
    .ce_in(ce)
  );

  fakeram_256x64 u_narrow (
    .rd_out(narrow_rd),
    .addr_in(addr),
    .we_in(we),
    .wd_in(narrow_wd),
    .clk(clk),
    .ce_in(ce)
  );

  always #5 clk = ~clk;

  task automatic cycle(input logic enable, input logic write, input logic [7:0] address, input logic [127:0] data);
    ce = enable;
    we = write;
    addr = address;
    wide_wd = data;
    narrow_wd = data[63:0];
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(input string what, input logic [127:0] value);
    checks++;
    if (wide_rd !== value || narrow_rd !== value[63:0]) begin
      $display("FAIL %s: read %h / %h, expected %h", what, wide_rd, narrow_rd, value);
      errors++;
    end
  endtask

  initial begin
    four_state = $isunknown(probe);
    cycle(1'b0, 1'b0, 8'd0, '0);

    // overwrite, not or
    cycle(1'b1, 1'b1, 8'd5, {4{32'h0f0f_00ff}});
    cycle(1'b1, 1'b1, 8'd5, {4{32'h1234_5600}});
    cycle(1'b1, 1'b0, 8'd5, '0);
    expect_word("overwrite", {4{32'h1234_5600}});

    // a write cycle returns the old word
    cycle(1'b1, 1'b1, 8'd5, {4{32'hcafe_0001}});
    expect_word("read during write", {4{32'h1234_5600}});
    cycle(1'b1, 1'b0, 8'd5, '0);
    expect_word("written word", {4{32'hcafe_0001}});

    // every address holds its own word
    for (int i = 0; i < 256; i++) begin
      cycle(1'b1, 1'b1, 8'(i), {32'(i * 7), 32'(~i), 32'(i << 20), 32'(i + 1)});
    end
    for (int i = 0; i < 256; i++) begin
      cycle(1'b1, 1'b0, 8'(i), '0);
      expect_word("address sweep", {32'(i * 7), 32'(~i), 32'(i << 20), 32'(i + 1)});
    end

    // data is unknown after a cycle without an enabled read
    cycle(1'b0, 1'b0, 8'd5, '0);
    if (four_state) begin
      expect_word("no read", 'x);
    end
    cycle(1'b1, 1'b0, 8'd5, '0);
    expect_word("read after idle", {32'd35, ~32'd5, 32'd5 << 20, 32'd6});

    $display("fakeram models, %0s: %0d checks", four_state ? "four-state" : "two-state", checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "fakeram model mismatch");
    end
    $finish;
  end

endmodule
