module pte_point_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pt_valid,
  input  logic [63:0] pt_data,
  input  logic        clear,
  input  logic        read,
  input  logic [8:0]  read_index,
  output logic [9:0]  count,
  output logic        out_valid,
  output logic [63:0] out_data
);

  // point counter, a point may follow the clear beat at once
  logic [9:0] base;

  assign base = clear ? 10'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= base + 10'(pt_valid);
    end
  end

  // point k in macro k[8] at address k[7:0]
  logic [8:0]       index;
  logic [1:0]       enable;
  logic [1:0][63:0] read_data;
  logic             read_high;

  assign index = pt_valid ? base[8:0] : read_index;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign enable[m] = (pt_valid || read) && index[8] == 1'(m);

    pte_sram_256x64 u_sram (
      .clk(clk),
      .enable(enable[m]),
      .write(pt_valid),
      .address(index[7:0]),
      .write_data(pt_data),
      .read_data(read_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_high <= read_index[8];
    end
  end

  // the macro output goes straight to the projection, which holds its own copy
  assign out_data = read_data[read_high];

endmodule
