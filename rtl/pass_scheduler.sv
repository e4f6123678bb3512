// Slot frame of forward and inverse passes, spectrum and output buffer use, and the ordered result events.
module pass_scheduler
  import kermesite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           lane_valid,
  input  logic [1:0]           lane_marker,
  input  logic [1:0]           lane_lock_lost,
  input  logic [1:0]           lane_reset_active,
  input  logic [1:0][17:0]     written_count,

  input  logic                 descriptor_taken,
  output logic                 port_credit,
  input  logic                 descriptor_valid,
  output logic                 descriptor_ready,
  input  logic                 descriptor_channel,
  input  logic                 descriptor_restart,
  input  logic [3:0]           descriptor_hop,
  input  logic                 descriptor_hop_ok,
  input  logic [5:0]           descriptor_segments,
  input  logic [15:0]          descriptor_delay,
  input  logic [7:0]           descriptor_threshold,
  input  logic                 descriptor_monitor,
  output logic [15:0]          hop_busy,

  output logic                 read_start,
  output logic                 read_channel,
  output logic [10:0]          read_position,
  output logic [TAG_WIDTH-1:0] pass_tag,

  output logic                 inverse_start,
  output logic                 inverse_spectrum,
  output logic                 inverse_output,
  output logic [3:0]           inverse_hop,

  output logic                 count_clear,
  output logic                 count_clear_channel,
  output logic [5:0]           count_clear_from,

  input  logic [1:0]           output_release,

  output logic                 event_valid,
  input  logic                 event_ready,
  output logic                 event_terminator,
  output logic                 event_channel,
  output logic                 event_end_of_sweep
);

  // Every descriptor owes exactly one final event (a last segment or a terminator). Capping the descriptors whose final
  // event has not left at OPEN_LIMIT, with at most four segments between forward start and release, keeps the event
  // queue from ever filling, so a terminator never waits for room. The cap counts from the descriptor's handshake at
  // the control port, so that it stops the port and never holds a descriptor that the port has taken.
  localparam int EVENT_DEPTH = 32;
  localparam int OPEN_LIMIT = 28;

  // SLOT FRAME
  logic [9:0] slot_cycle;
  logic       slot_odd;
  logic       slot_end;
  logic       frame_start;

  assign slot_end = slot_cycle == 10'(SLOT_CYCLES - 1);
  assign frame_start = (slot_cycle == 10'd0) & ~slot_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle <= 10'd0;
      slot_odd <= 1'b0;
    end else begin
      slot_cycle <= slot_cycle + 10'd1;
      if (slot_end) begin
        slot_odd <= ~slot_odd;
      end
    end
  end

  // CHANNELS
  logic [1:0]       descriptor_push;
  logic [1:0]       descriptor_room;
  logic [1:0]       segment_ready;
  logic [1:0][10:0] segment_position;
  logic [1:0][4:0]  segment_index;
  logic [1:0]       segment_last;
  logic [1:0][3:0]  segment_hop;
  logic [1:0][7:0]  segment_threshold;
  logic [1:0]       segment_monitor;
  logic [1:0]       segment_start;
  logic [1:0]       terminator_request;
  logic [1:0]       terminator_grant;
  logic [1:0]       clear_request;
  logic [1:0][5:0]  clear_from;
  logic [1:0][15:0] hop_use;
  logic             descriptor_accept;

  assign descriptor_ready = descriptor_room[descriptor_channel];
  assign descriptor_accept = descriptor_valid & descriptor_ready;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    assign descriptor_push[c] = descriptor_accept & (descriptor_channel == 1'(c));

    sweep_channel u_channel (
      .clk                  (clk),
      .rst_n                (rst_n),
      .lane_valid           (lane_valid[c]),
      .lane_marker          (lane_marker[c]),
      .lane_lock_lost       (lane_lock_lost[c]),
      .lane_reset_active    (lane_reset_active[c]),
      .written_count        (written_count[c]),
      .descriptor_push      (descriptor_push[c]),
      .descriptor_restart   (descriptor_restart),
      .descriptor_hop       (descriptor_hop),
      .descriptor_hop_ok    (descriptor_hop_ok),
      .descriptor_segments  (descriptor_segments),
      .descriptor_delay     (descriptor_delay),
      .descriptor_threshold (descriptor_threshold),
      .descriptor_monitor   (descriptor_monitor),
      .descriptor_room      (descriptor_room[c]),
      .segment_ready        (segment_ready[c]),
      .segment_position     (segment_position[c]),
      .segment_index        (segment_index[c]),
      .segment_last         (segment_last[c]),
      .segment_hop          (segment_hop[c]),
      .segment_threshold    (segment_threshold[c]),
      .segment_monitor      (segment_monitor[c]),
      .segment_start        (segment_start[c]),
      .terminator_request   (terminator_request[c]),
      .terminator_grant     (terminator_grant[c]),
      .clear_request        (clear_request[c]),
      .clear_from           (clear_from[c]),
      .hop_use              (hop_use[c])
    );
  end

  // EVENT QUEUE
  logic [2:0] event_store [EVENT_DEPTH];  // {terminator, channel, end of sweep}
  logic [4:0] event_write;
  logic [4:0] event_read;
  logic [5:0] event_count;
  logic       event_push;
  logic [2:0] event_push_data;
  logic       event_load;
  logic       event_store_full;
  logic       forward_event;
  logic       forward_event_channel;
  logic       forward_event_last;
  logic       grant_second;

  assign event_store_full = event_count == 6'(EVENT_DEPTH);
  assign event_load = (event_count != 6'd0) & (~event_valid | event_ready);

  // Terminators share the push with the forward start's segment event, which has the slot start cycle to itself.
  assign terminator_grant[0] = terminator_request[0] & ~forward_event & ~event_store_full
                             & (~terminator_request[1] | ~grant_second);
  assign terminator_grant[1] = terminator_request[1] & ~forward_event & ~event_store_full
                             & (~terminator_request[0] | grant_second);
  assign event_push = forward_event | (|terminator_grant);

  always_comb begin
    if (forward_event) begin
      event_push_data = {1'b0, forward_event_channel, forward_event_last};
    end else begin
      event_push_data = {1'b1, terminator_grant[1], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < EVENT_DEPTH; i++) begin
        event_store[i] <= 3'd0;
      end
      event_write <= 5'd0;
      event_read <= 5'd0;
      event_count <= 6'd0;
      event_valid <= 1'b0;
      event_terminator <= 1'b0;
      event_channel <= 1'b0;
      event_end_of_sweep <= 1'b0;
      grant_second <= 1'b0;
    end else begin
      if (event_push) begin
        event_store[event_write] <= event_push_data;
        event_write <= event_write + 5'd1;
      end

      if (event_load) begin
        event_read <= event_read + 5'd1;
        event_valid <= 1'b1;
        event_terminator <= event_store[event_read][2];
        event_channel <= event_store[event_read][1];
        event_end_of_sweep <= event_store[event_read][0];
      end else if (event_ready) begin
        event_valid <= 1'b0;
      end

      event_count <= event_count + 6'(event_push) - 6'(event_load);

      if (terminator_grant[0]) begin
        grant_second <= 1'b1;
      end else if (terminator_grant[1]) begin
        grant_second <= 1'b0;
      end
    end
  end

  // DESCRIPTOR CREDIT
  // Descriptors from their handshake at the control port (descriptor_taken) to the hand-off of their final event to
  // the result logic. The port is open in a cycle only while fewer than OPEN_LIMIT are counted, so at most OPEN_LIMIT
  // are ever counted, and a descriptor that the port has taken goes on to its queue at once.
  logic [4:0] open_descriptors;
  logic [4:0] open_descriptors_next;
  logic       final_event_taken;

  assign final_event_taken = event_valid & event_ready & (event_terminator | event_end_of_sweep);
  assign open_descriptors_next = open_descriptors + 5'(descriptor_taken) - 5'(final_event_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_descriptors <= 5'd0;
      port_credit <= 1'b1;
    end else begin
      open_descriptors <= open_descriptors_next;
      port_credit <= open_descriptors_next < 5'(OPEN_LIMIT);
    end
  end

  // BUFFER STATE
  // A spectrum buffer is held from its forward slot to the end of its inverse slot. Ages count slot starts since the
  // forward start and saturate at three.
  logic [1:0]      spectrum_held;
  logic [1:0]      spectrum_inverse;
  logic [1:0][1:0] spectrum_age;
  logic [1:0][3:0] spectrum_hop;
  logic            spectrum_older;
  logic            spectrum_last;
  logic [1:0]      output_busy;
  logic            output_next;
  logic            last_forward_channel;

  // FORWARD CHOICE
  logic [1:0] spectrum_free;
  logic       forward_room;
  logic [1:0] forward_candidate;
  logic       forward_go;
  logic       forward_channel;
  logic       forward_spectrum;

  assign spectrum_free = ~spectrum_held | spectrum_inverse;
  assign forward_room = event_count < 6'(EVENT_DEPTH - 1);
  assign forward_candidate = segment_ready & {2{(|spectrum_free) & forward_room}};
  assign forward_go = slot_end & slot_odd & (|forward_candidate);

  always_comb begin
    if (&forward_candidate) begin
      forward_channel = ~last_forward_channel;
    end else begin
      forward_channel = forward_candidate[1];
    end
    if (&spectrum_free) begin
      forward_spectrum = ~spectrum_last;
    end else begin
      forward_spectrum = spectrum_free[1];
    end
  end

  // INVERSE CHOICE
  logic inverse_buffer;
  logic inverse_go;

  assign inverse_buffer = (&spectrum_held) ? spectrum_older : spectrum_held[1];
  assign inverse_go = slot_end & ~slot_odd & spectrum_held[inverse_buffer] & spectrum_age[inverse_buffer][1]
                    & (~output_busy[output_next] | output_release[output_next]);

  // SLOT STARTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start <= 1'b0;
      read_channel <= 1'b0;
      read_position <= 11'd0;
      pass_tag <= '0;
      inverse_start <= 1'b0;
      inverse_spectrum <= 1'b0;
      inverse_output <= 1'b0;
      inverse_hop <= 4'd0;
      segment_start <= 2'b00;
      forward_event <= 1'b0;
      forward_event_channel <= 1'b0;
      forward_event_last <= 1'b0;
      last_forward_channel <= 1'b1;
    end else begin
      read_start <= forward_go;
      inverse_start <= inverse_go;
      forward_event <= forward_go;
      segment_start <= 2'b00;

      if (forward_go) begin
        read_channel <= forward_channel;
        read_position <= segment_position[forward_channel];
        pass_tag <= {segment_monitor[forward_channel], 1'b0, forward_spectrum, forward_channel,
                     segment_index[forward_channel], segment_threshold[forward_channel]};
        segment_start[forward_channel] <= 1'b1;
        forward_event_channel <= forward_channel;
        forward_event_last <= segment_last[forward_channel];
        last_forward_channel <= forward_channel;
      end

      if (inverse_go) begin
        inverse_spectrum <= inverse_buffer;
        inverse_output <= output_next;
        inverse_hop <= spectrum_hop[inverse_buffer];
        pass_tag <= {1'b0, 1'b1, output_next, 14'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spectrum_held <= 2'b00;
      spectrum_inverse <= 2'b00;
      spectrum_age <= '0;
      spectrum_hop <= '0;
      spectrum_older <= 1'b0;
      spectrum_last <= 1'b1;
      output_busy <= 2'b00;
      output_next <= 1'b0;
    end else begin
      if (slot_end) begin
        for (int b = 0; b < 2; b++) begin
          if (spectrum_inverse[b]) begin
            spectrum_held[b] <= 1'b0;
            spectrum_inverse[b] <= 1'b0;
          end
          if (spectrum_age[b] != 2'd3) begin
            spectrum_age[b] <= spectrum_age[b] + 2'd1;
          end
        end
      end

      if (forward_go) begin
        spectrum_held[forward_spectrum] <= 1'b1;
        spectrum_age[forward_spectrum] <= 2'd0;
        spectrum_hop[forward_spectrum] <= segment_hop[forward_channel];
        spectrum_last <= forward_spectrum;
        if (spectrum_held[~forward_spectrum] & ~spectrum_inverse[~forward_spectrum]) begin
          spectrum_older <= ~forward_spectrum;
        end else begin
          spectrum_older <= forward_spectrum;
        end
      end

      if (inverse_go) begin
        spectrum_inverse[inverse_buffer] <= 1'b1;
      end

      for (int b = 0; b < 2; b++) begin
        if (output_release[b]) begin
          output_busy[b] <= 1'b0;
        end
      end

      if (inverse_go) begin
        output_busy[output_next] <= 1'b1;
        output_next <= ~output_next;
      end
    end
  end

  // COUNT CLEARS
  // A clear caused between two forward slots must reach the detector after the earlier pass's detection and before
  // the later one's. Both bounds hold in the middle of the inverse slot that follows the later forward slot, so causes
  // are gathered per two-slot frame and issued there.
  logic [1:0]      clear_gather;
  logic [1:0][5:0] clear_gather_from;
  logic [1:0]      clear_due;
  logic [1:0][5:0] clear_due_from;
  logic            clear_window;

  assign clear_window = slot_odd & slot_cycle[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_gather <= 2'b00;
      clear_gather_from <= '0;
      clear_due <= 2'b00;
      clear_due_from <= '0;
      count_clear <= 1'b0;
      count_clear_channel <= 1'b0;
      count_clear_from <= 6'd0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (frame_start) begin
          clear_due[c] <= clear_gather[c];
          clear_due_from[c] <= clear_gather_from[c];
          clear_gather[c] <= clear_request[c];
          clear_gather_from[c] <= clear_from[c];
        end else if (clear_request[c]) begin
          clear_gather[c] <= 1'b1;
          if (!clear_gather[c] || (clear_from[c] < clear_gather_from[c])) begin
            clear_gather_from[c] <= clear_from[c];
          end
        end
      end

      count_clear <= 1'b0;
      if (clear_window & clear_due[0]) begin
        count_clear <= 1'b1;
        count_clear_channel <= 1'b0;
        count_clear_from <= clear_due_from[0];
        clear_due[0] <= 1'b0;
      end else if (clear_window & clear_due[1]) begin
        count_clear <= 1'b1;
        count_clear_channel <= 1'b1;
        count_clear_from <= clear_due_from[1];
        clear_due[1] <= 1'b0;
      end
    end
  end

  // HOP BUSY
  logic [15:0] spectrum_hop_use;
  logic [15:0] accepted_hop_use;

  always_comb begin
    spectrum_hop_use = 16'd0;
    for (int b = 0; b < 2; b++) begin
      if (spectrum_held[b]) begin
        spectrum_hop_use[spectrum_hop[b]] = 1'b1;
      end
    end
    accepted_hop_use = 16'd0;
    if (descriptor_accept) begin
      accepted_hop_use[descriptor_hop] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_busy <= 16'd0;
    end else begin
      hop_busy <= hop_use[0] | hop_use[1] | spectrum_hop_use | accepted_hop_use;
    end
  end

endmodule
