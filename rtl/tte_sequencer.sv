module tte_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // configuration
  input  logic         enable,
  input  logic         restart,
  input  logic [8:0]   frame_period,
  input  logic [15:0]  blind_length,
  input  logic [15:0]  train_length,
  input  logic [7:0]   settle_length,
  input  logic [3:0]   fail_limit,

  // status
  output logic [3:0]   state,
  output logic         data_mode,
  output logic [7:0]   failures,
  output logic         fallback_used,
  output logic [19:0]  withhold,

  // lane errors
  input  logic [3:0]   lane_down,
  input  logic [3:0]   lane_overflow,

  // lane controls
  output logic         lane_clear,
  output logic         timing_enable,
  output logic         adapt_ffe,
  output logic         adapt_dfe,
  input  logic [3:0]   lane_valid,
  input  logic [3:0]   lane_mark,

  // buffer controls
  output logic [1:0]   buffer_mode,
  output logic         buffer_mark,
  output logic         buffer_flush,
  output logic         buffer_recenter,

  // deskew
  output logic         strobe_enable,
  input  logic [3:0]   pop,
  output logic         deskew_apply,
  output logic         deskew_clear,
  input  logic         deskew_busy,
  output logic         output_enable,

  // window capture
  output logic         capture_arm,
  input  logic [3:0]   capture_done,

  // correlator
  output logic         correlate_start,
  output logic [8:0]   correlate_period,
  input  logic         correlate_done,
  input  logic [3:0]   correlate_found,
  input  logic [35:0]  correlate_frame_start,
  output logic         watch_enable,
  input  logic         frame_normal,
  input  logic         frame_marked,

  // snapshot
  output logic         snapshot_store,
  output logic         snapshot_restore,
  output logic [2:0]   snapshot_slot,
  input  logic         snapshot_busy,
  input  logic         snapshot_done,

  // tap transfer
  output logic         message_send,
  output logic [3:0]   message_type,
  output logic [1:0]   message_lane,
  output logic [7:0]   message_argument,
  output logic [63:0]  message_taps,
  input  logic [255:0] lane_taps,
  input  logic         message_busy,
  input  logic         message_done,
  input  logic         message_ok
);

  typedef enum logic [3:0] {
    IDLE      = 4'd0,
    REQ_PAM2  = 4'd1,
    BLIND     = 4'd2,
    REQ_PAM16 = 4'd3,
    TRAIN     = 4'd4,
    RECENTER  = 4'd5,
    CAPTURE   = 4'd6,
    CORRELATE = 4'd7,
    DESKEW    = 4'd8,
    VERIFY    = 4'd9,
    TAPS      = 4'd10,
    REQ_DATA  = 4'd11,
    WATCH     = 4'd12,
    DATA      = 4'd13
  } state_t;

  typedef enum logic [3:0] {
    STEP_ISSUE    = 4'd0,
    STEP_WAIT     = 4'd1,
    STEP_COUNT    = 4'd2,
    STEP_STORE    = 4'd3,
    STEP_STORED   = 4'd4,
    STEP_LANES_UP = 4'd5,
    STEP_FLUSHED  = 4'd6,
    STEP_LATEST   = 4'd7,
    STEP_WITHHOLD = 4'd8,
    STEP_CHECK    = 4'd9,
    STEP_DRAIN    = 4'd10,
    STEP_RUN      = 4'd11
  } step_t;

  localparam logic [3:0] TYPE_TRAIN_REQ = 4'd1;
  localparam logic [3:0] TYPE_TAPS = 4'd2;
  localparam logic [3:0] TYPE_DATA_REQ = 4'd3;
  localparam logic [2:0] SLOT_BLIND = 3'd0;
  localparam logic [2:0] SLOT_TRAIN = 3'd1;
  localparam logic [2:0] SLOT_DESKEW = 3'd2;
  localparam logic [2:0] SLOT_GOOD = 3'd3;
  localparam logic [4:0] WITHHOLD_MAX = 5'd20;
  localparam logic [2:0] WATCH_FRAMES = 3'd7;

  state_t      current;
  step_t       step;
  logic [8:0]  period;
  logic [15:0] pops_left;
  logic [15:0] pop_target;
  logic        pops_reached;
  logic        popped;
  logic        strobe_hold;
  logic        lane_error;
  logic        monitoring;
  logic        failure;
  logic        leave;
  logic        message_failed;
  logic        message_idle;
  logic        snapshot_idle;
  logic        fallback_attempt;
  logic        fallback_failed;
  logic        fallback_ready;
  logic        good_snapshot;
  logic        good_store;
  logic        recapture;
  logic [1:0]  lane_count;
  logic [3:0]  capture_seen;
  logic [9:0]  latest;
  logic [9:0]  offset;
  logic        half;
  logic        far;
  logic        too_far;
  logic        aligned;
  logic        capture_mark;
  logic [8:0]  next_index;
  logic [8:0]  frame_offset;
  logic        at_frame_start;
  logic        frame_pop;
  logic        watching;
  logic        check_pending;
  logic        result_seen;
  logic        switch_pending;
  logic [2:0]  watch_count;
  logic        watch_failure;
  logic        switch_now;
  logic        output_waiting;
  logic        output_on;
  logic        first_data;

  assign state = current;
  assign data_mode = current == DATA;
  assign correlate_period = period;
  assign lane_error = (|lane_down) | (|lane_overflow);
  assign popped = &pop;
  assign message_idle = !message_busy & !message_done;
  assign snapshot_idle = !snapshot_busy & !snapshot_done;
  assign fallback_ready = (fail_limit != 4'd0) & (failures >= {4'd0, fail_limit}) & good_snapshot & !fallback_failed;
  assign monitoring = (current != IDLE) & !((current == REQ_PAM2) & ((step == STEP_LANES_UP) | (step == STEP_FLUSHED)));

  // lane controls, adaptation held during a snapshot store
  // The timing loop holds its frequency in the request states, because the far end may still send precoded
  // data there and a fallback attempt starts PAM-16 training without BLIND to reacquire.
  always_comb begin
    timing_enable = (current != IDLE) & (current != REQ_PAM2) & (current != REQ_PAM16);
    adapt_ffe = 1'b0;
    adapt_dfe = 1'b0;
    case (current)
      BLIND, TRAIN, RECENTER, CAPTURE, CORRELATE, DESKEW, VERIFY: begin
        adapt_ffe = 1'b1;
        adapt_dfe = 1'b1;
      end
      TAPS, REQ_DATA, WATCH, DATA: begin
        adapt_ffe = 1'b1;
      end
      default: begin
      end
    endcase
    if ((step == STEP_STORE) | (step == STEP_STORED)) begin
      adapt_ffe = 1'b0;
      adapt_dfe = 1'b0;
    end
  end

  // mode and mark go with the next pop
  assign switch_now = watching & switch_pending & at_frame_start;

  always_comb begin
    case (current)
      IDLE, REQ_PAM2, BLIND: buffer_mode = 2'd0;
      DATA: buffer_mode = 2'd2;
      default: buffer_mode = switch_now ? 2'd2 : 2'd1;
    endcase
  end

  assign buffer_mark = capture_mark | (watching & at_frame_start);

  // strobe stays off in the cycle after a flush or recenter as well
  assign strobe_enable = !(buffer_flush | buffer_recenter | strobe_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_hold <= 1'b0;
    end else begin
      strobe_hold <= buffer_flush | buffer_recenter;
    end
  end

  // first data symbol at the lane outputs opens the east port
  // It closes with leave, in the cycle of the state change. The state term keeps it closed outside DATA
  // even if a lane reset reaches current and output_on in different cycles.
  assign first_data = output_waiting & (&lane_valid) & (&lane_mark);
  assign output_enable = (output_on | first_data) & (current == DATA) & !lane_error & !leave;

  // pop counting for the timed phases
  always_comb begin
    case (current)
      BLIND: pop_target = blind_length;
      TRAIN: pop_target = train_length;
      default: pop_target = {8'd0, settle_length};
    endcase
  end

  assign pops_reached = pops_left == 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pops_left <= '0;
    end else if (step != STEP_COUNT) begin
      pops_left <= pop_target;
    end else if (popped & !pops_reached) begin
      pops_left <= pops_left - 16'd1;
    end
  end

  // frame phase, the window index modulo P of the next pop
  assign at_frame_start = next_index == frame_offset;
  assign frame_pop = popped & watching & at_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
    end else if (popped & capture_mark) begin
      next_index <= 9'd1;
    end else if (popped) begin
      next_index <= (next_index == period - 9'd1) ? 9'd0 : next_index + 9'd1;
    end
  end

  // frame checks once DATA_REQ is out
  assign watch_enable = watching;
  assign watch_failure = frame_pop & ((check_pending & !result_seen)
                                      | ((current == WATCH) & !switch_pending & (watch_count == WATCH_FRAMES)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      result_seen <= 1'b0;
      switch_pending <= 1'b0;
      watch_count <= '0;
    end else if (!watching) begin
      check_pending <= 1'b0;
      result_seen <= 1'b0;
      switch_pending <= 1'b0;
      watch_count <= '0;
    end else begin
      if (frame_pop) begin
        check_pending <= 1'b1;
        result_seen <= 1'b0;
      end else if (frame_normal | frame_marked) begin
        result_seen <= 1'b1;
      end
      if (frame_marked) begin
        switch_pending <= 1'b1;
      end
      if (frame_pop & (current == WATCH)) begin
        watch_count <= watch_count + 3'd1;
      end
    end
  end

  // offset of each lane to lane 0 wrapped into [-P/2, P/2), one lane every two cycles
  logic [8:0] lane_start;
  logic [9:0] start_difference;
  logic [9:0] start_modulo;
  logic [9:0] lane_offset;
  logic [9:0] lane_withhold;

  assign lane_start = correlate_frame_start[9*lane_count +: 9];
  assign start_difference = {1'b0, lane_start} - {1'b0, correlate_frame_start[8:0]};
  assign start_modulo = start_difference[9] ? start_difference + {1'b0, period} : start_difference;
  assign lane_offset = ({start_modulo[8:0], 1'b0} >= {1'b0, period}) ? start_modulo - {1'b0, period} : start_modulo;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= lane_offset;
    end
  end

  assign lane_withhold = latest - offset;
  assign too_far = lane_withhold > {5'd0, WITHHOLD_MAX};
  assign aligned = (correlate_frame_start[17:9] == correlate_frame_start[8:0])
                 & (correlate_frame_start[26:18] == correlate_frame_start[8:0])
                 & (correlate_frame_start[35:27] == correlate_frame_start[8:0]);

  // message fields and snapshot slot follow the state
  always_comb begin
    message_type = TYPE_TRAIN_REQ;
    snapshot_slot = SLOT_GOOD;
    case (current)
      TAPS: message_type = TYPE_TAPS;
      REQ_DATA: message_type = TYPE_DATA_REQ;
      BLIND: snapshot_slot = SLOT_BLIND;
      TRAIN: snapshot_slot = SLOT_TRAIN;
      DESKEW: snapshot_slot = SLOT_DESKEW;
      default: begin
      end
    endcase
  end

  assign message_lane = (current == TAPS) ? lane_count : 2'd0;
  assign message_argument = {7'd0, current == REQ_PAM16};
  assign message_taps = lane_taps[64*lane_count +: 64];

  // training failures
  assign message_failed = (step == STEP_WAIT) & message_done & !message_ok
                        & (((current == REQ_PAM2) & !fallback_attempt) | (current == REQ_PAM16)
                           | (current == TAPS) | (current == REQ_DATA));

  assign failure = message_failed
                 | ((current == CORRELATE) & (step == STEP_WAIT) & correlate_done & !correlate_start & !(&correlate_found))
                 | ((current == CORRELATE) & (step == STEP_CHECK) & far)
                 | ((current == VERIFY) & (step == STEP_WAIT) & correlate_done & !correlate_start & !((&correlate_found) & aligned))
                 | watch_failure;

  // return to training
  assign leave = !enable | (current == IDLE) | restart | failure | (monitoring & lane_error);

  // state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= IDLE;
      step <= STEP_ISSUE;
      period <= 9'd127;
      failures <= '0;
      fallback_used <= 1'b0;
      fallback_attempt <= 1'b0;
      fallback_failed <= 1'b0;
      good_snapshot <= 1'b0;
      good_store <= 1'b0;
      recapture <= 1'b0;
      lane_count <= '0;
      capture_seen <= '0;
      capture_mark <= 1'b0;
      latest <= '0;
      half <= 1'b0;
      far <= 1'b0;
      withhold <= '0;
      frame_offset <= '0;
      watching <= 1'b0;
      output_waiting <= 1'b0;
      output_on <= 1'b0;
      lane_clear <= 1'b0;
      buffer_flush <= 1'b0;
      buffer_recenter <= 1'b0;
      deskew_apply <= 1'b0;
      deskew_clear <= 1'b0;
      capture_arm <= 1'b0;
      correlate_start <= 1'b0;
      snapshot_store <= 1'b0;
      snapshot_restore <= 1'b0;
      message_send <= 1'b0;
    end else begin
      lane_clear <= 1'b0;
      buffer_flush <= 1'b0;
      buffer_recenter <= 1'b0;
      deskew_apply <= 1'b0;
      deskew_clear <= 1'b0;
      capture_arm <= 1'b0;
      correlate_start <= 1'b0;
      snapshot_store <= 1'b0;
      snapshot_restore <= 1'b0;
      message_send <= 1'b0;

      if (popped & capture_mark) begin
        capture_mark <= 1'b0;
      end
      capture_seen <= capture_seen | capture_done;
      if (current != DATA) begin
        output_waiting <= 1'b0;
        output_on <= 1'b0;
      end else if (first_data) begin
        output_waiting <= 1'b0;
        output_on <= 1'b1;
      end

      // slot 3 is good once its store ends, also after a return, unless a lane clear cut into it
      if (snapshot_done) begin
        good_snapshot <= good_snapshot | good_store;
        good_store <= 1'b0;
      end else if (lane_clear) begin
        good_store <= 1'b0;
      end

      if (leave) begin
        if (enable) begin
          current <= REQ_PAM2;
          step <= STEP_LANES_UP;
        end else begin
          current <= IDLE;
          step <= STEP_ISSUE;
        end
        period <= frame_period;
        // Lanes are cleared on the way to IDLE, so that a held frequency does not keep stepping the rotator.
        // A restore that the return interrupted still writes the lanes, so they are cleared again at its done.
        lane_clear <= !enable & ((current != IDLE) | snapshot_done);
        buffer_flush <= current != IDLE;
        deskew_clear <= current != IDLE;
        withhold <= '0;
        watching <= 1'b0;
        capture_mark <= 1'b0;
        output_waiting <= 1'b0;
        output_on <= 1'b0;
        if (failure & (failures != 8'hff)) begin
          failures <= failures + 8'd1;
        end
        if (failure) begin
          fallback_failed <= fallback_attempt;
        end
      end else begin
        case (current)
          REQ_PAM2: begin
            case (step)
              STEP_LANES_UP: begin
                if (lane_down == 4'd0) begin
                  buffer_flush <= 1'b1;
                  step <= STEP_FLUSHED;
                end else if (lane_overflow != 4'd0) begin
                  // A running lane behind a stopped one fills its buffer, and a full buffer's write pointer
                  // stops, so it is down as well. Flushing on its overflow lets it come up again.
                  buffer_flush <= 1'b1;
                end
              end
              STEP_FLUSHED: begin
                if (lane_down != 4'd0) begin
                  step <= STEP_LANES_UP;
                end else if (!buffer_flush & !strobe_hold & (lane_overflow == 4'd0)) begin
                  fallback_attempt <= fallback_ready;
                  fallback_used <= fallback_ready;
                  step <= STEP_ISSUE;
                end
              end
              STEP_ISSUE: begin
                if (fallback_attempt & snapshot_idle) begin
                  snapshot_restore <= 1'b1;
                  step <= STEP_WAIT;
                end else if (!fallback_attempt & message_idle & snapshot_idle) begin
                  message_send <= 1'b1;
                  step <= STEP_WAIT;
                end
              end
              default: begin
                if (fallback_attempt & snapshot_done) begin
                  current <= REQ_PAM16;
                  step <= STEP_ISSUE;
                end else if (!fallback_attempt & message_done) begin
                  current <= BLIND;
                  step <= STEP_ISSUE;
                  lane_clear <= 1'b1;
                end
              end
            endcase
          end

          BLIND, TRAIN: begin
            case (step)
              STEP_ISSUE: begin
                step <= STEP_COUNT;
              end
              STEP_COUNT: begin
                if (pops_reached) begin
                  step <= STEP_STORE;
                end
              end
              STEP_STORE: begin
                if (snapshot_idle) begin
                  snapshot_store <= 1'b1;
                  step <= STEP_STORED;
                end
              end
              default: begin
                if (snapshot_done & (current == BLIND)) begin
                  current <= REQ_PAM16;
                  step <= STEP_ISSUE;
                end else if (snapshot_done) begin
                  current <= RECENTER;
                  step <= STEP_ISSUE;
                end
              end
            endcase
          end

          REQ_PAM16: begin
            if (step == STEP_ISSUE) begin
              if (message_idle) begin
                message_send <= 1'b1;
                step <= STEP_WAIT;
              end
            end else if (message_done) begin
              current <= TRAIN;
              step <= STEP_ISSUE;
            end
          end

          RECENTER: begin
            if (step == STEP_ISSUE) begin
              buffer_recenter <= 1'b1;
              step <= STEP_COUNT;
            end else if (pops_reached) begin
              current <= CAPTURE;
              step <= STEP_ISSUE;
              recapture <= 1'b0;
            end
          end

          CAPTURE: begin
            if (step == STEP_ISSUE) begin
              capture_arm <= 1'b1;
              capture_mark <= 1'b1;
              capture_seen <= '0;
              step <= STEP_WAIT;
            end else if ((&capture_seen) & recapture) begin
              current <= VERIFY;
              step <= STEP_ISSUE;
            end else if (&capture_seen) begin
              current <= CORRELATE;
              step <= STEP_ISSUE;
            end
          end

          CORRELATE: begin
            case (step)
              STEP_ISSUE: begin
                correlate_start <= 1'b1;
                step <= STEP_WAIT;
              end
              STEP_WAIT: begin
                if (correlate_done & !correlate_start) begin
                  lane_count <= 2'd0;
                  half <= 1'b0;
                  latest <= '0;
                  far <= 1'b0;
                  step <= STEP_LATEST;
                end
              end
              STEP_LATEST: begin
                half <= !half;
                if (half) begin
                  if ({!offset[9], offset[8:0]} > {!latest[9], latest[8:0]}) begin
                    latest <= offset;
                  end
                  lane_count <= lane_count + 2'd1;
                  if (lane_count == 2'd3) begin
                    step <= STEP_WITHHOLD;
                  end
                end
              end
              STEP_WITHHOLD: begin
                half <= !half;
                if (half) begin
                  for (int lane = 0; lane < 4; lane++) begin
                    if (lane_count == 2'(lane)) begin
                      withhold[5*lane +: 5] <= lane_withhold[4:0];
                    end
                  end
                  far <= far | too_far;
                  lane_count <= lane_count + 2'd1;
                  if (lane_count == 2'd3) begin
                    step <= STEP_CHECK;
                  end
                end
              end
              default: begin
                current <= DESKEW;
                step <= STEP_ISSUE;
              end
            endcase
          end

          DESKEW: begin
            case (step)
              STEP_ISSUE: begin
                deskew_apply <= 1'b1;
                step <= STEP_DRAIN;
              end
              STEP_DRAIN: begin
                if (!deskew_busy & !deskew_apply) begin
                  step <= STEP_COUNT;
                end
              end
              STEP_COUNT: begin
                if (pops_reached) begin
                  step <= STEP_STORE;
                end
              end
              STEP_STORE: begin
                if (snapshot_idle) begin
                  snapshot_store <= 1'b1;
                  step <= STEP_STORED;
                end
              end
              default: begin
                if (snapshot_done) begin
                  current <= CAPTURE;
                  step <= STEP_ISSUE;
                  recapture <= 1'b1;
                end
              end
            endcase
          end

          VERIFY: begin
            if (step == STEP_ISSUE) begin
              correlate_start <= 1'b1;
              step <= STEP_WAIT;
            end else if (correlate_done & !correlate_start) begin
              frame_offset <= correlate_frame_start[8:0];
              current <= TAPS;
              step <= STEP_ISSUE;
              lane_count <= 2'd0;
            end
          end

          TAPS: begin
            if (step == STEP_ISSUE) begin
              if (message_idle) begin
                message_send <= 1'b1;
                step <= STEP_WAIT;
              end
            end else if (message_done) begin
              lane_count <= lane_count + 2'd1;
              if (lane_count == 2'd3) begin
                current <= REQ_DATA;
              end
              step <= STEP_ISSUE;
            end
          end

          REQ_DATA: begin
            if (step == STEP_ISSUE) begin
              if (message_idle) begin
                message_send <= 1'b1;
                watching <= 1'b1;
                step <= STEP_WAIT;
              end
            end else if (message_done | frame_marked) begin
              current <= WATCH;
              step <= STEP_RUN;
            end
          end

          WATCH: begin
            if (frame_pop & switch_pending) begin
              current <= DATA;
              step <= STEP_STORE;
              watching <= 1'b0;
              output_waiting <= 1'b1;
              failures <= '0;
              fallback_failed <= 1'b0;
            end
          end

          default: begin
            case (step)
              STEP_STORE: begin
                if (snapshot_idle) begin
                  snapshot_store <= 1'b1;
                  good_store <= 1'b1;
                  step <= STEP_STORED;
                end
              end
              STEP_STORED: begin
                if (snapshot_done) begin
                  step <= STEP_RUN;
                end
              end
              default: begin
              end
            endcase
          end
        endcase
      end
    end
  end

endmodule
