module pte_issue
  import pte_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [9:0] count,
  input  logic       retire,
  input  logic       clearing,
  output logic       read,
  output logic [8:0] read_index,
  output logic       done
);

  localparam int PW = POINT_INTERVAL > 1 ? $clog2(POINT_INTERVAL) : 1;

  // one read a point interval
  logic          active;
  logic [PW-1:0] phase;
  logic [9:0]    issued;
  logic          issue;

  assign issue = active && phase == '0 && issued != count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      issued <= '0;
      read <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      phase <= '0;
      issued <= '0;
      read <= 1'b0;
    end else begin
      read <= issue;
      if (active) begin
        phase <= phase == PW'(POINT_INTERVAL - 1) ? '0 : phase + PW'(1);
      end
      if (active && phase == '0 && issued == count) begin
        active <= 1'b0;
      end
      if (issue) begin
        issued <= issued + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_index <= issued[8:0];
    end
  end

  // points between the store read and their last sum
  logic [3:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pending <= '0;
    end else begin
      pending <= pending + 4'(read) - 4'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b1;
    end else begin
      done <= !start && !active && !read && pending == '0 && !clearing;
    end
  end

endmodule
