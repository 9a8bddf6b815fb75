module pte_result_port
  import pte_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst_n,
  input  logic                              core_rst_next_n,
  input  logic                              scan_en,

  input  logic                              sum_valid,
  input  logic signed [RESULT_WIDTH-1:0]    sum,

  output logic                              result_valid,
  input  logic                              result_ready,
  output logic [63:0]                       result_data,
  output logic                              credit_return
);

  // the head register is the fourteenth word of the buffer, one for each of the sequencer's credits
  localparam int DEPTH = 13;
  localparam logic [3:0] LAST_ENTRY = 4'(DEPTH - 1);

  logic                           south_valid;
  logic signed [RESULT_WIDTH-1:0] south_word;
  logic signed [RESULT_WIDTH-1:0] head_word;
  logic signed [RESULT_WIDTH-1:0] store [DEPTH];
  logic [3:0]                     write_pointer;
  logic [3:0]                     read_pointer;
  logic [3:0]                     count;
  logic                           south_clk;
  logic                           head_clk;
  logic                           head_free;
  logic                           from_store;
  logic                           from_south;
  logic                           head_load;
  logic                           push;
  logic signed [RESULT_WIDTH-1:0] stored_word;
  logic                           credit_port;

  // south-edge register
  pte_clock_gate u_south_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gclk(south_clk)
  );

  always_ff @(posedge south_clk) begin
    south_word <= sum;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      south_valid <= 1'b0;
    end else begin
      south_valid <= sum_valid;
    end
  end

  // buffer control
  assign head_free = !result_valid || result_ready;
  assign from_store = head_free && count != 4'd0;
  assign from_south = head_free && count == 4'd0 && south_valid;
  assign head_load = from_store || from_south;
  assign push = south_valid && !from_south;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !core_rst_next_n) begin
      result_valid <= 1'b0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (head_free) begin
        result_valid <= count != 4'd0 || south_valid;
        count <= count == 4'd0 ? 4'd0 : count - 4'd1 + 4'(south_valid);
      end else begin
        count <= count + 4'(south_valid);
      end
      if (push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? 4'd0 : write_pointer + 4'd1;
      end
      if (from_store) begin
        read_pointer <= read_pointer == LAST_ENTRY ? 4'd0 : read_pointer + 4'd1;
      end
    end
  end

  // credit return, registered at the port and once more on its way to the spine
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_port <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_port <= result_valid && result_ready;
      credit_return <= credit_port;
    end
  end

  // buffer entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic                           entry_clk;
    logic signed [RESULT_WIDTH-1:0] entry_word;

    pte_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 4'(entry)),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= south_word;
    end

    assign store[entry] = entry_word;
  end

  // head word
  pte_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  // pointers stop at entry 12, so codes 13 to 15 read entry 0
  always_comb begin
    stored_word = store[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_pointer == 4'(entry)) begin
        stored_word = store[entry];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head_word <= count != 4'd0 ? stored_word : south_word;
  end

  assign result_data = 64'(head_word);

endmodule
