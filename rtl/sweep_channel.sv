// Channel state, descriptor queue, open sweeps and terminator order of one channel for the pass scheduler.
module sweep_channel (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane_valid,
  input  logic        lane_marker,
  input  logic        lane_lock_lost,
  input  logic        lane_reset_active,
  input  logic [17:0] written_count,

  input  logic        descriptor_push,
  input  logic        descriptor_restart,
  input  logic [3:0]  descriptor_hop,
  input  logic        descriptor_hop_ok,
  input  logic [5:0]  descriptor_segments,
  input  logic [15:0] descriptor_delay,
  input  logic [7:0]  descriptor_threshold,
  input  logic        descriptor_monitor,
  output logic        descriptor_room,

  output logic        segment_ready,        // the head segment may take the next forward slot
  output logic [10:0] segment_position,
  output logic [4:0]  segment_index,
  output logic        segment_last,
  output logic [3:0]  segment_hop,
  output logic [7:0]  segment_threshold,
  output logic        segment_monitor,
  input  logic        segment_start,

  output logic        terminator_request,
  input  logic        terminator_grant,

  output logic        clear_request,
  output logic [5:0]  clear_from,

  output logic [15:0] hop_use
);

  localparam int DEPTH = 4;
  localparam logic [1:0] SWEEP_ACTIVE = 2'd0;
  localparam logic [1:0] SWEEP_ENDED = 2'd1;     // cut short, terminator not yet queued
  localparam logic [1:0] SWEEP_FINISHED = 2'd2;  // every event of the sweep itself queued
  localparam logic [1:0] MARKER_IDLE = 2'd0;
  localparam logic [1:0] MARKER_WAIT = 2'd1;
  localparam logic [1:0] MARKER_CHECK = 2'd2;
  localparam logic [1:0] MARKER_DECIDE = 2'd3;
  localparam logic signed [17:0] SEGMENT_SAMPLES = 18'sd1024;
  localparam logic signed [17:0] SAFE_DISTANCE = 18'sd2032;
  localparam logic signed [17:0] STORE_SAMPLES = 18'sd2048;

  // CHANNEL STATE
  logic        sample;
  logic        lock_loss;
  logic        timeout;
  logic        down_event;
  logic        up;
  logic        waiting;
  logic        down_pending;
  logic [5:0]  idle_cycles;
  logic [17:0] sample_count;
  logic        push_doomed;

  assign sample = lane_valid & ~lane_lock_lost;
  assign lock_loss = lane_valid & lane_lock_lost;
  assign timeout = (idle_cycles == 6'd63) & ~sample;
  assign down_event = up & (lock_loss | lane_reset_active | timeout);
  assign push_doomed = down_event | (waiting & ~(descriptor_restart & up));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up <= 1'b0;
      waiting <= 1'b1;
      idle_cycles <= 6'd0;
      sample_count <= 18'd0;
    end else begin
      if (down_event) begin
        up <= 1'b0;
      end else if (sample & ~lane_reset_active) begin
        up <= 1'b1;
      end

      if (down_event) begin
        waiting <= 1'b1;
      end else if (descriptor_push & ~push_doomed) begin
        waiting <= 1'b0;
      end

      if (sample) begin
        idle_cycles <= 6'd0;
      end else if (idle_cycles != 6'd63) begin
        idle_cycles <= idle_cycles + 6'd1;
      end

      if (sample) begin
        sample_count <= sample_count + 18'd1;
      end
    end
  end

  // DESCRIPTOR QUEUE
  logic [3:0]  queue_hop [DEPTH];
  logic        queue_hop_ok [DEPTH];
  logic [5:0]  queue_segments [DEPTH];
  logic [15:0] queue_delay [DEPTH];
  logic [7:0]  queue_threshold [DEPTH];
  logic        queue_monitor [DEPTH];
  logic [DEPTH-1:0] queue_doomed;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_head_valid;
  logic        queue_head_doomed;
  logic        queue_pop;
  logic [2:0]  queue_count_next;

  assign queue_head_valid = queue_count != 3'd0;
  assign queue_head_doomed = queue_head_valid & queue_doomed[queue_head];
  assign queue_count_next = queue_count + 3'(descriptor_push) - 3'(queue_pop);

  // SWEEP TABLE
  logic [1:0]  sweep_state [DEPTH];
  logic [17:0] sweep_start [DEPTH];       // start of the next segment to pass
  logic [5:0]  sweep_started [DEPTH];
  logic [5:0]  sweep_segments [DEPTH];
  logic [3:0]  sweep_hop [DEPTH];
  logic [7:0]  sweep_threshold [DEPTH];
  logic        sweep_monitor [DEPTH];
  logic [4:0]  sweep_trailing [DEPTH];    // terminators of later descriptors owed behind this sweep
  logic [1:0]  sweep_head;
  logic [1:0]  sweep_tail;
  logic [1:0]  sweep_last;
  logic [2:0]  sweep_count;
  logic [4:0]  lead_count;                // terminators owed ahead of every sweep in the table
  logic        head_valid;
  logic        head_active;
  logic        head_ended;
  logic        head_finished;
  logic [17:0] head_start;

  assign sweep_last = sweep_tail - 2'd1;
  assign head_valid = sweep_count != 3'd0;
  assign head_active = head_valid & (sweep_state[sweep_head] == SWEEP_ACTIVE);
  assign head_ended = head_valid & (sweep_state[sweep_head] == SWEEP_ENDED);
  assign head_finished = head_valid & (sweep_state[sweep_head] == SWEEP_FINISHED);
  assign head_start = sweep_start[sweep_head];

  // HEAD SEGMENT CHECKS
  // The flags compare one cycle old counts with the head as it was, so they are trusted one cycle after a head change.
  logic        head_changed;
  logic        head_settled;
  logic        head_ready;
  logic        head_safe;
  logic        head_overflow;
  logic signed [17:0] written_distance;
  logic signed [17:0] sample_distance;

  assign written_distance = written_count - head_start;
  assign sample_distance = sample_count - head_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_settled <= 1'b0;
      head_ready <= 1'b0;
      head_safe <= 1'b0;
      head_overflow <= 1'b0;
    end else begin
      head_settled <= ~head_changed;
      head_ready <= written_distance >= SEGMENT_SAMPLES;
      head_safe <= sample_distance <= SAFE_DISTANCE;
      head_overflow <= sample_distance > STORE_SAMPLES;
    end
  end

  // PREVIOUS SWEEP
  // The overlap rule holds for any later marker once the count passes the limit, so the reference is dropped then,
  // well before the 18-bit positions could wrap.
  logic        previous_valid;
  logic [17:0] previous_start;
  logic [17:0] previous_limit;
  logic signed [17:0] previous_age;
  logic        previous_passed;

  assign previous_age = sample_count - previous_limit;
  assign previous_passed = previous_age >= 18'sd0;

  // MARKER PIPELINE
  // A marker is checked in three steps; the front end's markers are a pulse repetition interval apart, so a marker
  // that arrives while another is being checked is ignored.
  logic [1:0]  marker_stage;
  logic [17:0] marker_position;
  logic [17:0] marker_start;
  logic        marker_reference;
  logic        marker_after_previous;
  logic        marker_clear_of_previous;
  logic        marker_accept;
  logic signed [17:0] marker_lead;
  logic signed [17:0] marker_gap;
  logic [DEPTH-1:0] active_entries;

  assign marker_lead = marker_position - previous_start;
  assign marker_gap = marker_start - previous_limit;

  logic [DEPTH-1:0] sweep_valid;
  logic [DEPTH-1:0] queue_valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      sweep_valid[i] = {1'b0, 2'(2'(i) - sweep_head)} < sweep_count;
      queue_valid[i] = {1'b0, 2'(2'(i) - queue_head)} < queue_count;
      active_entries[i] = sweep_valid[i] & (sweep_state[i] == SWEEP_ACTIVE);
    end
  end

  assign marker_accept = queue_hop_ok[queue_head] & marker_after_previous & marker_clear_of_previous & (sweep_count != 3'd4);

  // ACTIONS
  // One change of the table per cycle, in this priority; the forward start is forced by the slot frame.
  logic action_forward;
  logic action_down;
  logic action_overflow;
  logic action_marker;
  logic action_retire;
  logic action_emit;
  logic marker_blocked;
  logic emit_lead;
  logic emit_ended;
  logic emit_trailing;
  logic emit_pop;
  logic emit_granted;
  logic append_terminator;
  logic sweep_push;
  logic sweep_pop;

  // A marker that would be accepted into a full table waits while finished entries drain.
  assign marker_blocked = (sweep_count == 3'd4) & (active_entries != 4'b1111) & ~queue_head_doomed;

  assign action_forward = segment_start;
  assign action_down = ~action_forward & down_pending;
  assign action_overflow = ~action_forward & ~down_pending & head_active & head_settled & head_overflow;
  assign action_marker = ~action_forward & ~down_pending & ~action_overflow & (marker_stage == MARKER_DECIDE) & ~marker_blocked;
  assign action_retire = ~action_forward & ~down_pending & ~action_overflow & (marker_stage != MARKER_DECIDE)
                       & (marker_stage != MARKER_CHECK) & queue_head_doomed;
  assign action_emit = ~action_forward & ~down_pending & ~action_overflow & ~action_marker & ~action_retire;

  assign emit_lead = lead_count != 5'd0;
  assign emit_ended = ~emit_lead & head_ended;
  assign emit_trailing = ~emit_lead & head_finished & (sweep_trailing[sweep_head] != 5'd0);
  assign emit_pop = ~emit_lead & head_finished & (sweep_trailing[sweep_head] == 5'd0);
  assign terminator_request = action_emit & (emit_lead | emit_ended | emit_trailing);
  assign emit_granted = terminator_request & terminator_grant;

  assign append_terminator = (action_marker & queue_head_valid & ~queue_head_doomed & ~marker_accept) | action_retire;
  assign sweep_push = action_marker & queue_head_valid & ~queue_head_doomed & marker_accept;
  assign sweep_pop = action_emit & emit_pop;
  assign queue_pop = (action_marker & queue_head_valid & ~queue_head_doomed) | action_retire;
  assign head_changed = action_forward | sweep_pop | (sweep_push & ~head_valid);

  // COUNT CLEARS
  // Only the head can have started segments, so a down event clears from zero when a later sweep is open too.
  // The request is registered; a cause in the last cycle of a frame therefore lands in the next frame, which is safe
  // because such a cause (down or overflow) keeps the channel out of that frame's forward slot.
  logic       clear_cause;
  logic [5:0] clear_cause_from;
  logic       later_active;

  assign later_active = (active_entries & ~(4'b0001 << sweep_head)) != 4'b0000;

  always_comb begin
    clear_cause = 1'b0;
    clear_cause_from = 6'd0;
    if (action_forward & segment_last) begin
      clear_cause = 1'b1;
      clear_cause_from = sweep_segments[sweep_head];
    end else if (action_down & (active_entries != 4'b0000)) begin
      clear_cause = 1'b1;
      clear_cause_from = (later_active | ~head_active) ? 6'd0 : sweep_started[sweep_head];
    end else if (action_overflow) begin
      clear_cause = 1'b1;
      clear_cause_from = sweep_started[sweep_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
      clear_from <= 6'd0;
    end else begin
      clear_request <= clear_cause;
      clear_from <= clear_cause_from;
    end
  end

  // QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_hop[i] <= 4'd0;
        queue_hop_ok[i] <= 1'b0;
        queue_segments[i] <= 6'd0;
        queue_delay[i] <= 16'd0;
        queue_threshold[i] <= 8'd0;
        queue_monitor[i] <= 1'b0;
      end
      queue_doomed <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      descriptor_room <= 1'b1;
    end else begin
      if (action_down) begin
        queue_doomed <= '1;
      end

      if (descriptor_push) begin
        queue_hop[queue_tail] <= descriptor_hop;
        queue_hop_ok[queue_tail] <= descriptor_hop_ok;
        queue_segments[queue_tail] <= descriptor_segments;
        queue_delay[queue_tail] <= descriptor_delay;
        queue_threshold[queue_tail] <= descriptor_threshold;
        queue_monitor[queue_tail] <= descriptor_monitor;
        queue_doomed[queue_tail] <= push_doomed;
        queue_tail <= queue_tail + 2'd1;
      end

      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end

      queue_count <= queue_count_next;
      descriptor_room <= queue_count_next != 3'd4;
    end
  end

  // MARKER AND REFERENCE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_stage <= MARKER_IDLE;
      marker_position <= 18'd0;
      marker_start <= 18'd0;
      marker_reference <= 1'b0;
      marker_after_previous <= 1'b0;
      marker_clear_of_previous <= 1'b0;
      previous_valid <= 1'b0;
      previous_start <= 18'd0;
      previous_limit <= 18'd0;
      down_pending <= 1'b0;
    end else begin
      case (marker_stage)
        MARKER_IDLE: begin
          if (sample & lane_marker) begin
            marker_stage <= MARKER_WAIT;
            marker_position <= sample_count;
          end
        end
        MARKER_WAIT: begin
          if (!queue_head_valid) begin
            marker_stage <= MARKER_IDLE;
          end else if (!queue_head_doomed) begin
            marker_stage <= MARKER_CHECK;
            marker_start <= marker_position + 18'(queue_delay[queue_head]);
            marker_reference <= previous_valid;
            marker_after_previous <= ~previous_valid | (marker_lead >= 18'sd0);
          end
        end
        MARKER_CHECK: begin
          marker_stage <= MARKER_DECIDE;
          marker_clear_of_previous <= ~marker_reference | (marker_gap >= 18'sd0);
        end
        default: begin
          if (action_marker) begin
            marker_stage <= MARKER_IDLE;
          end
        end
      endcase

      if (action_down) begin
        previous_valid <= 1'b0;
      end else if (sweep_push) begin
        previous_valid <= 1'b1;
        previous_start <= marker_start;
        previous_limit <= marker_start + {3'd0, queue_segments[queue_head], 9'd0};
      end else if (previous_passed) begin
        previous_valid <= 1'b0;
      end

      if (down_event) begin
        down_pending <= 1'b1;
      end else if (action_down) begin
        down_pending <= 1'b0;
      end
    end
  end

  // SWEEP TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        sweep_state[i] <= SWEEP_FINISHED;
        sweep_start[i] <= 18'd0;
        sweep_started[i] <= 6'd0;
        sweep_segments[i] <= 6'd0;
        sweep_hop[i] <= 4'd0;
        sweep_threshold[i] <= 8'd0;
        sweep_monitor[i] <= 1'b0;
        sweep_trailing[i] <= 5'd0;
      end
      sweep_head <= 2'd0;
      sweep_tail <= 2'd0;
      sweep_count <= 3'd0;
      lead_count <= 5'd0;
    end else begin
      if (action_forward) begin
        sweep_started[sweep_head] <= sweep_started[sweep_head] + 6'd1;
        sweep_start[sweep_head] <= head_start + 18'd512;
        if (sweep_started[sweep_head] + 6'd1 == sweep_segments[sweep_head]) begin
          sweep_state[sweep_head] <= SWEEP_FINISHED;
        end
      end

      if (action_down) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (active_entries[i]) begin
            sweep_state[i] <= SWEEP_ENDED;
          end
        end
      end

      if (action_overflow) begin
        sweep_state[sweep_head] <= SWEEP_ENDED;
      end

      if (append_terminator) begin
        if (head_valid) begin
          sweep_trailing[sweep_last] <= sweep_trailing[sweep_last] + 5'd1;
        end else begin
          lead_count <= lead_count + 5'd1;
        end
      end

      if (sweep_push) begin
        sweep_state[sweep_tail] <= SWEEP_ACTIVE;
        sweep_start[sweep_tail] <= marker_start;
        sweep_started[sweep_tail] <= 6'd0;
        sweep_segments[sweep_tail] <= queue_segments[queue_head];
        sweep_hop[sweep_tail] <= queue_hop[queue_head];
        sweep_threshold[sweep_tail] <= queue_threshold[queue_head];
        sweep_monitor[sweep_tail] <= queue_monitor[queue_head];
        sweep_trailing[sweep_tail] <= 5'd0;
        sweep_tail <= sweep_tail + 2'd1;
        sweep_count <= sweep_count + 3'd1;
      end

      if (emit_granted) begin
        if (emit_lead) begin
          lead_count <= lead_count - 5'd1;
        end else if (emit_ended) begin
          sweep_state[sweep_head] <= SWEEP_FINISHED;
        end else begin
          sweep_trailing[sweep_head] <= sweep_trailing[sweep_head] - 5'd1;
        end
      end

      if (sweep_pop) begin
        sweep_head <= sweep_head + 2'd1;
        sweep_count <= sweep_count - 3'd1;
      end
    end
  end

  // HEAD SEGMENT
  assign segment_ready = head_active & head_settled & head_ready & head_safe & ~emit_lead & ~down_pending;
  assign segment_position = head_start[10:0];
  assign segment_index = sweep_started[sweep_head][4:0];
  assign segment_last = sweep_started[sweep_head] + 6'd1 == sweep_segments[sweep_head];
  assign segment_hop = sweep_hop[sweep_head];
  assign segment_threshold = sweep_threshold[sweep_head];
  assign segment_monitor = sweep_monitor[sweep_head];

  // HOP USE
  always_comb begin
    hop_use = 16'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_valid[i] & ~queue_doomed[i]) begin
        hop_use[queue_hop[i]] = 1'b1;
      end
      if (active_entries[i]) begin
        hop_use[sweep_hop[i]] = 1'b1;
      end
    end
  end

endmodule
