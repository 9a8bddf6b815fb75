module pte_axi_regs
  import pte_pkg::*;
(
  input  logic                              axi_clk,
  input  logic                              axi_rst_n,
  input  logic                              axi_rst_next_n,
  input  logic                              scan_en,

  input  logic [11:0]                       s_axi_awaddr,
  input  logic                              s_axi_awvalid,
  output logic                              s_axi_awready,
  input  logic [31:0]                       s_axi_wdata,
  input  logic [3:0]                        s_axi_wstrb,
  input  logic                              s_axi_wvalid,
  output logic                              s_axi_wready,
  output logic [1:0]                        s_axi_bresp,
  output logic                              s_axi_bvalid,
  input  logic                              s_axi_bready,
  input  logic [11:0]                       s_axi_araddr,
  input  logic                              s_axi_arvalid,
  output logic                              s_axi_arready,
  output logic [31:0]                       s_axi_rdata,
  output logic [1:0]                        s_axi_rresp,
  output logic                              s_axi_rvalid,
  input  logic                              s_axi_rready,

  output logic                              start_toggle,
  output logic                              clear_toggle,
  output logic                              restart_toggle,
  output logic [POSE_FIELDS-1:0][15:0]      pose_shadow,

  input  logic                              core_rst_n,
  input  logic                              core_busy,
  input  logic                              core_pending,
  input  logic                              core_start_copy,
  input  logic                              point_overflow,
  input  logic [15:0]                       iterations,
  input  logic [12:0]                       fill_position,
  input  logic [LANES-1:0][9:0]             point_count
);

  localparam logic [31:0] ID_VALUE = 32'h5054_4501;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(LANES), 4'd0, 4'(POINT_INTERVAL)};

  // word addresses
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CONTROL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_CONFIG = 10'h003;
  localparam logic [9:0] A_FILL_POSITION = 10'h004;
  localparam logic [9:0] A_POINT_COUNT0 = 10'h008;
  localparam logic [9:0] A_FX = 10'h010;
  localparam logic [9:0] A_R00 = 10'h020;

  logic        write_ready;
  logic        read_ready;
  logic        write_error;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic [3:0]  command;
  logic        start_queued;
  logic        command_refused;
  logic        refused_in_reset;
  logic        refused_start;
  logic        refused_load;
  logic        command_accepted;
  logic        start_sent;
  logic        cancel_event;
  logic        start_cancelled;

  logic        core_reset_seen;
  logic        core_busy_seen;
  logic        core_pending_seen;
  logic        core_copy_seen;
  logic        core_work_seen;

  assign write_word = s_axi_awaddr[11:2];
  assign read_word = s_axi_araddr[11:2];

  // shadow field of a word address, POSE_FIELDS when none
  function automatic int unsigned shadow_field(input logic [9:0] word);
    if (word >= A_FX && word <= A_FX + 10'd6) begin
      return F_FX + int'(word[2:0]);
    end
    if (word >= A_R00 && word <= A_R00 + 10'd11) begin
      return F_R00 + int'(word[3:0]);
    end
    return POSE_FIELDS;
  endfunction

  // handshake, closed from the edge at which the reset asserts, so an access taken at that edge is acted on
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || !axi_rst_next_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      if (write_ready) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (read_ready) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
      if (!write_ready && !read_ready && !s_axi_bvalid && !s_axi_rvalid) begin
        if (s_axi_awvalid && s_axi_wvalid) begin
          write_ready <= 1'b1;
        end else if (s_axi_arvalid) begin
          read_ready <= 1'b1;
        end
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = 2'b00;

  always_ff @(posedge axi_clk) begin
    if (write_ready) begin
      write_error <= command_refused;
    end
  end

  // core state samples
  always_ff @(posedge axi_clk) begin
    core_reset_seen <= !core_rst_n;
    core_busy_seen <= core_busy;
    core_pending_seen <= core_pending;
    core_copy_seen <= core_start_copy;
    core_work_seen <= core_busy || core_pending || start_sent;
  end

  assign start_queued = core_pending_seen || (start_toggle != core_copy_seen);

  // control commands
  assign command = s_axi_wdata[3:0];
  // the core reset itself refuses commands, because core_reset_seen lags it by up to a cycle
  assign refused_in_reset = (!core_rst_n || core_reset_seen) && command[2:0] != 3'b000;
  assign refused_start = command[0] && start_queued;
  assign refused_load = (command[1] || command[2]) && (core_busy_seen || start_queued);
  assign command_refused = write_word == A_CONTROL && (refused_in_reset || refused_start || refused_load);
  assign command_accepted = write_ready && write_word == A_CONTROL && !command_refused;
  assign start_sent = command_accepted && command[0];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      start_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      restart_toggle <= 1'b0;
    end else if (command_accepted) begin
      start_toggle <= start_toggle ^ command[0];
      clear_toggle <= clear_toggle ^ command[1];
      restart_toggle <= restart_toggle ^ command[2];
    end
  end

  // a core reset that meets queued or running work cancels it
  assign cancel_event = !core_rst_n && !core_reset_seen && core_work_seen;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      start_cancelled <= 1'b0;
    end else if (cancel_event) begin
      start_cancelled <= 1'b1;
    end else if (command_accepted && command[3]) begin
      start_cancelled <= 1'b0;
    end
  end

  // pose shadow, one clock gate per byte, r00, r11 and r22 reset to 1.0
  for (genvar f = 0; f < POSE_FIELDS; f++) begin : gen_field
    localparam int BYTES = f == F_J_SHIFT ? 1 : 2;
    localparam int BITS = f == F_J_SHIFT ? 4 : 16;
    localparam logic [15:0] RESET_VALUE = (f == F_R00 || f == F_R00 + 4 || f == F_R00 + 8) ? 16'h4000 : 16'h0000;
    logic field_write;

    assign field_write = write_ready && shadow_field(write_word) == f;

    for (genvar b = 0; b < BYTES; b++) begin : gen_byte
      localparam int WIDTH = BITS < 8 * (b + 1) ? BITS - 8 * b : 8;
      logic             byte_load;
      logic             byte_clk;
      logic [WIDTH-1:0] byte_value;

      assign byte_load = !axi_rst_n || (field_write && s_axi_wstrb[b]);

      pte_clock_gate u_gate (
        .clk(axi_clk),
        .enable(byte_load),
        .test_enable(scan_en),
        .gclk(byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!axi_rst_n) begin
          byte_value <= RESET_VALUE[8*b +: WIDTH];
        end else begin
          byte_value <= s_axi_wdata[8*b +: WIDTH];
        end
      end

      assign pose_shadow[f][8*b +: WIDTH] = byte_value;
    end

    if (BITS < 16) begin : gen_pad
      assign pose_shadow[f][15:BITS] = '0;
    end
  end

  // read data
  always_ff @(posedge axi_clk) begin
    if (read_ready) begin
      s_axi_rdata <= '0;
      if (read_word == A_ID) begin
        s_axi_rdata <= ID_VALUE;
      end
      if (read_word == A_STATUS) begin
        s_axi_rdata <= {iterations, 10'd0, point_overflow, start_cancelled, 1'b0, core_reset_seen, start_queued, core_busy_seen};
      end
      if (read_word == A_CONFIG) begin
        s_axi_rdata <= CONFIG_VALUE;
      end
      if (read_word == A_FILL_POSITION) begin
        s_axi_rdata <= {19'd0, fill_position};
      end
      if (read_word[9:3] == A_POINT_COUNT0[9:3]) begin
        s_axi_rdata <= {22'd0, point_count[read_word[2:0]]};
      end
      if (shadow_field(read_word) < POSE_FIELDS) begin
        s_axi_rdata <= {16'd0, pose_shadow[shadow_field(read_word)]};
      end
    end
  end

endmodule
