module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // a write replaces the word, and a read in the same cycle returns the old word
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end else begin
      // unknown control may have written any word
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end
    end
  end

endmodule
