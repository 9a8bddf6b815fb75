module pte_sequencer
  import pte_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst_n,
  input  logic                              axi_rst_n,
  input  logic                              scan_en,

  input  logic                              start_toggle,
  input  logic                              clear_toggle,
  input  logic                              restart_toggle,
  input  logic [POSE_FIELDS-1:0][15:0]      pose_shadow,

  output logic                              beat_valid,
  output logic [1:0]                        beat_kind,
  output logic [5:0]                        beat_index,
  output logic [127:0]                      beat_data,
  output logic                              port_hold,
  output logic                              clear_points,
  output logic                              fill_restart,

  input  logic [LANES-1:0]                  lane_done,
  output logic                              dr_valid,
  output logic [4:0]                        dr_index,
  input  logic                              credit_return,

  output logic                              busy,
  output logic                              pending,
  output logic                              start_copy,
  output logic [15:0]                       iterations
);

  // cycles after the launch before done is trusted, because the start beat takes three cycles to reach
  // the lanes and a lane then takes up to four to lower done
  localparam logic [2:0] DONE_GUARD = 3'd7;
  // a credit comes back 14 cycles after its word was read, so 14 keep the drain at one word a cycle
  localparam logic [3:0] CREDITS = 4'd14;
  localparam logic [4:0] LAST_WORD = 5'(RESULT_WORDS - 1);

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    CLEAR,
    POSE,
    LAUNCH,
    WAIT,
    DRAIN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  step;
  logic [3:0]  credit;
  logic [3:0]  credit_next;
  logic        credit_returned;
  logic        clear_copy;
  logic        restart_copy;
  logic        points_clear;
  logic        axi_reset_held;
  logic        commands_masked;
  logic        start_event;
  logic        clear_event;
  logic        restart_event;
  logic        start_waiting;
  logic        take;
  logic        issue;
  logic        last_issue;
  logic        pending_next;
  logic        running_next;
  logic [LANES-1:0] done_seen;
  logic [4:0]  drain_index;
  logic [4:0]  drain_index_next;
  logic [2:0]  drain_tail;
  logic        beat_next;
  logic [1:0]  beat_kind_next;
  logic [5:0]  beat_index_next;
  logic [127:0] beat_data_next;
  logic        beat_clk;

  logic [POSE_FIELDS-2:0][15:0] queued_pose;
  logic [3:0]                   queued_j_shift;
  logic                         pose_clk;

  // command toggles from the register slave
  always_ff @(posedge clk) begin
    start_copy <= start_toggle;
    clear_copy <= clear_toggle;
    restart_copy <= restart_toggle;
    axi_reset_held <= !axi_rst_n;
  end

  // the slave clears its toggles a cycle into its own reset, so a change seen later in that reset is no command
  assign commands_masked = !core_rst_n || (!axi_rst_n && axi_reset_held);
  assign start_event = start_toggle != start_copy && !commands_masked;
  assign clear_event = clear_toggle != clear_copy && !commands_masked;
  assign restart_event = restart_toggle != restart_copy && !commands_masked;
  assign fill_restart = restart_event;

  // pose snapshot
  pte_clock_gate u_pose_gate (
    .clk(clk),
    .enable(start_event),
    .test_enable(scan_en),
    .gclk(pose_clk)
  );

  always_ff @(posedge pose_clk) begin
    queued_pose <= pose_shadow[POSE_FIELDS-2:0];
    queued_j_shift <= pose_shadow[F_J_SHIFT][3:0];
  end

  // next state
  assign start_waiting = start_event || pending;
  // word 0 is read in the cycle that sees every lane done
  assign issue = credit != 4'd0 && (state == DRAIN || (state == WAIT && step == 3'd0 && &done_seen));
  assign last_issue = issue && drain_index == LAST_WORD - 5'd1;

  always_comb begin
    state_next = state;
    take = 1'b0;
    case (state)
      IDLE: begin
        if (clear_event || restart_event) begin
          state_next = FLUSH;
        end else if (start_waiting) begin
          take = 1'b1;
        end
      end
      // a point taken in the last open cycle is counted and reaches its lane ahead of the clear
      FLUSH: begin
        state_next = CLEAR;
      end
      CLEAR: begin
        state_next = IDLE;
        take = start_waiting;
      end
      POSE: begin
        if (step == 3'd2) begin
          state_next = LAUNCH;
        end
      end
      LAUNCH: begin
        state_next = WAIT;
      end
      WAIT: begin
        if (step == 3'd0 && &done_seen) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (last_issue) begin
          state_next = IDLE;
          take = start_waiting;
        end
      end
    endcase
    if (take) begin
      state_next = POSE;
    end
  end

  assign pending_next = start_waiting && !take;

  // the fill and point ports also wait for every credit to return, so they never open while words of the
  // last drain are still on their way out
  // they stay closed a cycle after the clear beat, which leaves the lanes time to write an unpaired even beat
  assign port_hold = state_next != IDLE || state == CLEAR || pending_next || credit_next != CREDITS;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      step <= 3'd0;
      pending <= 1'b0;
    end else begin
      state <= state_next;
      pending <= pending_next;
      if (take) begin
        step <= 3'd0;
      end else if (state == POSE) begin
        step <= step + 3'd1;
      end else if (state == LAUNCH) begin
        step <= DONE_GUARD;
      end else if (state == WAIT && step != 3'd0) begin
        step <= step - 3'd1;
      end
    end
  end

  // broadcast beats, registered a cycle behind the state so that a fill beat taken in the cycle of the
  // take reaches the bus register first
  assign beat_next = state == CLEAR || state == POSE || state == LAUNCH;

  always_comb begin
    beat_kind_next = BC_START;
    beat_index_next = 6'd0;
    beat_data_next = '0;
    if (state == CLEAR) begin
      beat_kind_next = BC_CLEAR;
      beat_index_next = {5'd0, !points_clear};
    end
    if (state == POSE) begin
      beat_kind_next = BC_POSE;
      beat_index_next = {4'd0, step[1:0]};
      if (step[1:0] == 2'd0) begin
        beat_data_next = queued_pose[7:0];
      end
      if (step[1:0] == 2'd1) begin
        beat_data_next = queued_pose[15:8];
      end
      if (step[1:0] == 2'd2) begin
        beat_data_next = {92'd0, queued_j_shift, queued_pose[17:16]};
      end
    end
  end

  // a restart alone sends the clear beat with beat index 1, which empties no point store
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      points_clear <= 1'b0;
    end else if (state == IDLE) begin
      points_clear <= clear_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      clear_points <= 1'b0;
    end else begin
      beat_valid <= beat_next;
      clear_points <= state_next == CLEAR && points_clear;
    end
  end

  pte_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_next),
    .test_enable(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_kind <= beat_kind_next;
    beat_index <= beat_index_next;
    beat_data <= beat_data_next;
  end

  // lane done
  always_ff @(posedge clk) begin
    done_seen <= lane_done;
  end

  // drain with credits against the result buffer
  always_comb begin
    drain_index_next = drain_index;
    if (issue) begin
      drain_index_next = drain_index + 5'd1;
    end else if (state == WAIT) begin
      drain_index_next = 5'h1f;
    end
  end

  assign credit_next = credit - 4'(issue) + 4'(credit_returned);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_returned <= 1'b0;
      credit <= CREDITS;
      drain_index <= 5'd0;
      dr_valid <= 1'b0;
    end else begin
      credit_returned <= credit_return;
      credit <= credit_next;
      drain_index <= drain_index_next;
      dr_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    dr_index <= drain_index_next;
  end

  // the lanes' output registers take the 29th word four cycles after the drain issues it, and BUSY holds until then
  assign running_next = state_next == POSE || state_next == LAUNCH || state_next == WAIT || state_next == DRAIN;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      drain_tail <= 3'd0;
      iterations <= 16'd0;
    end else begin
      busy <= running_next || last_issue || drain_tail[1:0] != 2'd0;
      drain_tail <= {drain_tail[1:0], last_issue};
      iterations <= iterations + 16'(drain_tail[2]);
    end
  end

endmodule
