`timescale 1ns / 1ps
// Unit bench of the pass scheduler and the segment buffer with stand-ins for the lanes, the control input and the result side.
module scheduler_tb;
  import kermesite_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE
  logic [1:0]           lane_valid = '0;
  logic [1:0]           lane_marker = '0;
  logic [1:0]           lane_lock_lost = '0;
  logic [1:0]           lane_reset_active = '0;
  logic [1:0][31:0]     lane_sample = '0;
  logic [1:0][17:0]     written_count;
  logic                 descriptor_taken = 1'b0;
  logic                 port_credit;
  logic                 descriptor_valid = 1'b0;
  logic                 descriptor_ready;
  logic                 descriptor_channel = 1'b0;
  logic                 descriptor_restart = 1'b0;
  logic [3:0]           descriptor_hop = '0;
  logic                 descriptor_hop_ok = 1'b0;
  logic [5:0]           descriptor_segments = '0;
  logic [15:0]          descriptor_delay = '0;
  logic [7:0]           descriptor_threshold = '0;
  logic                 descriptor_monitor = 1'b0;
  logic [15:0]          hop_busy;
  logic                 read_start;
  logic                 read_channel;
  logic [10:0]          read_position;
  logic [TAG_WIDTH-1:0] pass_tag;
  logic                 inverse_start;
  logic                 inverse_spectrum;
  logic                 inverse_output;
  logic [3:0]           inverse_hop;
  logic                 count_clear;
  logic                 count_clear_channel;
  logic [5:0]           count_clear_from;
  logic [1:0]           output_release = '0;
  logic                 event_valid;
  logic                 event_ready = 1'b0;
  logic                 event_terminator;
  logic                 event_channel;
  logic                 event_end_of_sweep;
  logic                 forward_valid;
  logic                 forward_start;
  logic [15:0]          forward_re;
  logic [15:0]          forward_im;

  pass_scheduler u_pass_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .lane_valid           (lane_valid),
    .lane_marker          (lane_marker),
    .lane_lock_lost       (lane_lock_lost),
    .lane_reset_active    (lane_reset_active),
    .written_count        (written_count),
    .descriptor_taken     (descriptor_taken),
    .port_credit          (port_credit),
    .descriptor_valid     (descriptor_valid),
    .descriptor_ready     (descriptor_ready),
    .descriptor_channel   (descriptor_channel),
    .descriptor_restart   (descriptor_restart),
    .descriptor_hop       (descriptor_hop),
    .descriptor_hop_ok    (descriptor_hop_ok),
    .descriptor_segments  (descriptor_segments),
    .descriptor_delay     (descriptor_delay),
    .descriptor_threshold (descriptor_threshold),
    .descriptor_monitor   (descriptor_monitor),
    .hop_busy             (hop_busy),
    .read_start           (read_start),
    .read_channel         (read_channel),
    .read_position        (read_position),
    .pass_tag             (pass_tag),
    .inverse_start        (inverse_start),
    .inverse_spectrum     (inverse_spectrum),
    .inverse_output       (inverse_output),
    .inverse_hop          (inverse_hop),
    .count_clear          (count_clear),
    .count_clear_channel  (count_clear_channel),
    .count_clear_from     (count_clear_from),
    .output_release       (output_release),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_terminator     (event_terminator),
    .event_channel        (event_channel),
    .event_end_of_sweep   (event_end_of_sweep)
  );

  segment_buffer u_segment_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_valid     (lane_valid),
    .lane_lock_lost (lane_lock_lost),
    .lane_sample    (lane_sample),
    .written_count  (written_count),
    .read_start     (read_start),
    .read_channel   (read_channel),
    .read_position  (read_position),
    .forward_valid  (forward_valid),
    .forward_start  (forward_start),
    .forward_re     (forward_re),
    .forward_im     (forward_im)
  );

  // BOOKKEEPING
  int     errors = 0;
  longint cycle = 0;
  bit     bad_expectation = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // LANE STAND-INS
  // Each sample carries its own absolute position: I = position[15:0], Q = {channel, position[30:16]}.
  int     lane_period [2] = '{8, 8};
  bit     lane_run [2] = '{1'b0, 1'b0};
  bit     lane_lose [2] = '{1'b0, 1'b0};
  longint lane_position [2] = '{0, 0};
  int     lane_phase [2] = '{0, 0};
  longint marker_at [2][$];

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      lane_valid[c] <= 1'b0;
      lane_marker[c] <= 1'b0;
      lane_lock_lost[c] <= 1'b0;
      if (rst_n && lane_run[c] && !lane_reset_active[c]) begin
        if (lane_phase[c] == 0) begin
          lane_valid[c] <= 1'b1;
          if (lane_lose[c]) begin
            lane_lock_lost[c] <= 1'b1;
            lane_sample[c] <= 32'd0;
            lane_lose[c] = 1'b0;
          end else begin
            lane_sample[c] <= {lane_position[c][15:0], 1'(c), lane_position[c][30:16]};
            if (marker_at[c].size() != 0 && marker_at[c][0] == lane_position[c]) begin
              lane_marker[c] <= 1'b1;
              void'(marker_at[c].pop_front());
            end
            lane_position[c] = lane_position[c] + 1;
          end
          lane_phase[c] = lane_period[c] - 1;
        end else begin
          lane_phase[c] = lane_phase[c] - 1;
        end
      end
    end
  end

  task automatic wait_position(int channel, longint position);
    while (lane_position[channel] < position) begin
      @(posedge clk);
    end
  endtask

  // DESCRIPTOR STAND-IN
  // Each descriptor of a scenario gets its own threshold, which names it in the pass tag and at the sweep head,
  // and a random monitor bit.
  int accepted = 0;
  int descriptor_count = 0;
  int sent_channel [256];
  bit sent_monitor [256];

  function automatic void name_descriptor(int channel);
    descriptor_threshold = 8'(descriptor_count);
    descriptor_monitor = 1'($urandom);
    sent_channel[descriptor_count] = channel;
    sent_monitor[descriptor_count] = descriptor_monitor;
    descriptor_count++;
  endfunction

  // The control port's handshake: one cycle of descriptor_taken once port_credit is high.
  task automatic take_at_port();
    @(negedge clk);
    while (!port_credit) begin
      @(negedge clk);
    end
    descriptor_taken = 1'b1;
    @(negedge clk);
    descriptor_taken = 1'b0;
  endtask

  // Inputs change and handshakes are judged at the falling edge, clear of the rising edge's updates.
  task automatic send(int channel, bit restart, int hop, bit hop_ok, int segments, int delay);
    take_at_port();
    descriptor_valid = 1'b1;
    descriptor_channel = 1'(channel);
    descriptor_restart = restart;
    descriptor_hop = 4'(hop);
    descriptor_hop_ok = hop_ok;
    descriptor_segments = 6'(segments);
    descriptor_delay = 16'(delay);
    name_descriptor(channel);
    while (!descriptor_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    descriptor_valid = 1'b0;
    accepted++;
    if (!hop_busy[hop]) begin
      fail($sformatf("hop_busy[%0d] low in the cycle after the handshake", hop));
    end
  endtask

  // MONITOR BIT
  // The pass tag and the head sweep of a channel must carry the monitor bit of the descriptor that their threshold names.
  int tag_monitor_count [2] = '{0, 0};
  int head_checks = 0;

  function automatic void check_monitor(string place, int channel, logic [7:0] threshold, logic monitor);
    if (sent_channel[threshold] != channel) begin
      fail($sformatf("%s: threshold %0d names no descriptor of channel %0d", place, threshold, channel));
    end else if (monitor !== sent_monitor[threshold]) begin
      fail($sformatf("%s: monitor %b, descriptor %0d of channel %0d has %b", place, monitor, threshold, channel,
                     sent_monitor[threshold]));
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 2; c++) begin
        if (u_pass_scheduler.segment_ready[c]) begin
          head_checks++;
          check_monitor("segment_monitor", c, u_pass_scheduler.segment_threshold[c], u_pass_scheduler.segment_monitor[c]);
        end
      end
    end
  end

  // FORWARD MONITOR
  longint forward_origin = -1;
  int     forward_index = 0;
  longint forward_base = 0;
  bit     forward_channel = 1'b0;
  longint expected_start [2][$];
  int     forward_passes = 0;
  longint forward_cycles [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (read_start) begin
        if (cycle % 2048 != 0) begin
          fail("read_start outside an even slot start");
        end
        if (pass_tag[TAG_INVERSE] || pass_tag[TAG_CHANNEL] != read_channel) begin
          fail("forward pass tag does not match the read");
        end
        check_monitor("forward pass tag", read_channel, pass_tag[TAG_THRESHOLD_HI:TAG_THRESHOLD_LO], pass_tag[TAG_MONITOR]);
        tag_monitor_count[pass_tag[TAG_MONITOR]]++;
        forward_origin = cycle;
        forward_index = 0;
        forward_channel = read_channel;
        forward_passes++;
        forward_cycles.push_back(cycle);
      end
      if (forward_valid) begin
        longint value;
        value = {forward_im[14:0], forward_re};
        if (forward_start) begin
          if (cycle != forward_origin + INPUT_LATENCY) begin
            fail($sformatf("forward_start %0d cycles after read_start", cycle - forward_origin));
          end
          forward_base = value;
          if (value % 2048 != longint'(read_position)) begin
            fail("first forward sample is not at read_position");
          end
          if (value + 1024 > lane_position[forward_channel] || value + 2048 < lane_position[forward_channel]) begin
            fail("forward segment not wholly in the store");
          end
          if (expected_start[forward_channel].size() != 0) begin
            if (value != expected_start[forward_channel][0]) begin
              fail($sformatf("channel %0d segment starts at %0d, expected %0d", forward_channel, value,
                             expected_start[forward_channel][0]));
            end
            void'(expected_start[forward_channel].pop_front());
          end
        end
        if (forward_im[15] != forward_channel || value != forward_base + forward_index) begin
          fail($sformatf("forward sample %0d wrong: %0d, expected %0d", forward_index, value, forward_base + forward_index));
        end
        if (forward_index >= 1024 || cycle != forward_origin + INPUT_LATENCY + forward_index) begin
          fail("forward stream not 1,024 consecutive samples");
        end
        forward_index++;
      end
      if (forward_origin >= 0 && cycle == forward_origin + INPUT_LATENCY + 1024 && forward_index != 1024) begin
        fail($sformatf("forward stream gave %0d samples", forward_index));
      end
    end
  end

  // SPECTRUM AND INVERSE MONITOR
  typedef struct {
    int     buffer;
    int     channel;
    longint slot;
  } pass_record;

  pass_record forward_order [$];
  bit         spectrum_held [2];
  longint     spectrum_release [2];
  bit         output_held [2];
  int         output_turn = 0;
  int         deferred = 0;
  typedef struct {
    int     buffer;
    int     channel;
    longint ready;
  } output_record;
  output_record output_order [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      forward_order.delete();
      output_order.delete();
      spectrum_held = '{1'b0, 1'b0};
      output_held = '{1'b0, 1'b0};
      output_turn = 0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (spectrum_held[b] && spectrum_release[b] == cycle) begin
          spectrum_held[b] = 1'b0;
        end
      end
      if (read_start) begin
        int buffer;
        buffer = pass_tag[TAG_BUFFER];
        if (spectrum_held[buffer]) begin
          fail("forward pass into a held spectrum buffer");
        end
        spectrum_held[buffer] = 1'b1;
        spectrum_release[buffer] = -1;
        forward_order.push_back('{buffer, read_channel, cycle / 1024});
      end
      if (inverse_start) begin
        pass_record oldest;
        if (cycle % 2048 != 1024) begin
          fail("inverse_start outside an odd slot start");
        end
        if (forward_order.size() == 0) begin
          fail("inverse pass with no held spectrum");
        end else begin
          oldest = forward_order.pop_front();
          if (oldest.buffer != int'(inverse_spectrum)) begin
            fail("inverse pass not of the oldest held spectrum");
          end
          if (cycle / 1024 < oldest.slot + 3) begin
            fail("inverse pass less than three slots after its forward pass");
          end
          if (cycle / 1024 > oldest.slot + 3) begin
            deferred++;
          end
          spectrum_release[oldest.buffer] = cycle + 1024;
          if (output_held[inverse_output]) begin
            fail("inverse pass into a busy output buffer");
          end
          if (int'(inverse_output) != output_turn) begin
            fail("output buffers not used in turn");
          end
          if (pass_tag != {1'b0, 1'b1, inverse_output, 14'd0}) begin
            fail("inverse pass tag wrong");
          end
          output_held[inverse_output] = 1'b1;
          output_turn = 1 - output_turn;
          output_order.push_back('{int'(inverse_output), oldest.channel, cycle + 1024 + 1100});
        end
      end
      if (forward_order.size() > 2) begin
        fail("more than two spectra held");
      end
    end
  end

  // RESULT STAND-IN
  // Serves events in order; a segment takes 512 beats once its inverse output is complete, while result_ready is high.
  bit     result_ready = 1'b1;
  string  expected [2][$];
  int     cut_segments [2] = '{0, 0};
  int     events_seen = 0;
  int     beats = 0;
  bit     serving = 1'b0;

  function automatic void check_event(int channel, string kind);
    string token;
    events_seen++;
    if (expected[channel].size() == 0) begin
      fail($sformatf("unexpected %s event on channel %0d", kind, channel));
      return;
    end
    token = expected[channel][0];
    if (token == "Y") begin
      if (kind == "S") begin
        cut_segments[channel]++;
        return;
      end
      void'(expected[channel].pop_front());
      return;
    end
    if (token == "X") begin
      if (kind == "S") begin
        cut_segments[channel]++;
        return;
      end
      if (kind == "T") begin
        void'(expected[channel].pop_front());
        return;
      end
    end
    if (token != kind) begin
      fail($sformatf("channel %0d event %s, expected %s", channel, kind, token));
    end
    void'(expected[channel].pop_front());
  endfunction

  always @(posedge clk) begin
    output_release <= 2'b00;
    event_ready <= 1'b0;
    if (!rst_n) begin
      serving = 1'b0;
      beats = 0;
    end else if (event_valid && !event_ready) begin
      if (event_terminator) begin
        if (result_ready) begin
          event_ready <= 1'b1;
          check_event(event_channel, "T");
        end
      end else if (output_order.size() != 0 && output_order[0].ready <= cycle) begin
        if (!serving) begin
          serving = 1'b1;
          beats = 0;
          if (output_order[0].channel != int'(event_channel)) begin
            fail("segment event channel differs from its pass");
          end
        end
        if (result_ready) begin
          beats++;
        end
        if (beats == 512) begin
          serving = 1'b0;
          event_ready <= 1'b1;
          output_release[output_order[0].buffer] <= 1'b1;
          output_held[output_order[0].buffer] = 1'b0;
          void'(output_order.pop_front());
          check_event(event_channel, event_end_of_sweep ? "E" : "S");
        end
      end
    end
  end

  // COUNT CLEAR MONITOR
  int clears [$];

  always @(posedge clk) begin
    if (rst_n && count_clear) begin
      clears.push_back(64 * int'(count_clear_channel) + int'(count_clear_from));
    end
  end

  int stall_taken = 0;

  // SCENARIO HELPERS
  task automatic restart_all();
    rst_n <= 1'b0;
    lane_run = '{1'b0, 1'b0};
    lane_position = '{0, 0};
    lane_phase = '{0, 0};
    lane_lose = '{1'b0, 1'b0};
    lane_reset_active <= '0;
    result_ready = 1'b1;
    for (int c = 0; c < 2; c++) begin
      marker_at[c].delete();
      expected[c].delete();
      expected_start[c].delete();
      cut_segments[c] = 0;
    end
    clears.delete();
    forward_cycles.delete();
    deferred = 0;
    descriptor_count = 0;
    foreach (sent_channel[n]) begin
      sent_channel[n] = -1;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  task automatic drain(string name, int limit);
    int waited;
    waited = 0;
    while ((expected[0].size() != 0 || expected[1].size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
    for (int c = 0; c < 2; c++) begin
      if (expected[c].size() != 0) begin
        fail($sformatf("%s: channel %0d still expects %0d events, next %s", name, c, expected[c].size(), expected[c][0]));
      end
    end
    if (event_valid) begin
      fail($sformatf("%s: events left over", name));
    end
  endtask

  // The order of clears between the two channels is free, so both lists are compared sorted.
  task automatic expect_clears(string name, int wanted [$]);
    clears.sort();
    wanted.sort();
    if (clears != wanted) begin
      fail($sformatf("%s: count clears %p, expected %p", name, clears, wanted));
    end
  endtask

  task automatic expect_idle(string name);
    repeat (4096) @(posedge clk);
    if (hop_busy != 16'd0) begin
      fail($sformatf("%s: hop_busy %h after the last pass", name, hop_busy));
    end
  endtask

  // SCENARIOS
  task automatic scenario_normal();
    restart_all();
    lane_period = '{8, 9};
    lane_run = '{1'b1, 1'b1};
    wait_position(0, 100);
    wait_position(1, 100);
    expected[0] = bad_expectation ? '{"S", "S", "S", "E"} : '{"S", "S", "E"};
    expected[1] = '{"S", "E"};
    expected_start[0] = '{300, 812, 1324};
    expected_start[1] = '{500, 1012};
    marker_at[0].push_back(300);
    marker_at[1].push_back(400);
    send(0, 1, 2, 1, 3, 0);
    send(1, 1, 5, 1, 2, 100);
    drain("normal", 200000);
    expect_clears("normal", '{3, 64 + 2});
    expect_idle("normal");
  endtask

  task automatic scenario_back_to_back();
    restart_all();
    lane_period = '{8, 8};
    lane_run = '{1'b1, 1'b1};
    wait_position(0, 50);
    for (int s = 0; s < 3; s++) begin
      for (int c = 0; c < 2; c++) begin
        marker_at[c].push_back(200 + 2048 * s + 100 * c);
        for (int k = 0; k < 4; k++) begin
          expected_start[c].push_back(200 + 2048 * s + 100 * c + 512 * k);
        end
        expected[c].push_back("S");
        expected[c].push_back("S");
        expected[c].push_back("S");
        expected[c].push_back("E");
        send(c, 1, 3 + c, 1, 4, 0);
      end
    end
    drain("back_to_back", 400000);
    // Both lanes at twice the nominal rate fill the frame: after each channel's first segment, one pass per frame.
    if (forward_cycles.size() != 24) begin
      fail($sformatf("back_to_back: %0d forward passes", forward_cycles.size()));
    end else if (forward_cycles[23] - forward_cycles[2] != 21 * 2048) begin
      fail($sformatf("back_to_back: %0d cycles for the last 21 passes", forward_cycles[23] - forward_cycles[2]));
    end
    expect_clears("back_to_back", '{4, 64 + 4, 4, 64 + 4, 4, 64 + 4});
    expect_idle("back_to_back");
  endtask

  task automatic scenario_marker_rules();
    restart_all();
    lane_period = '{8, 8};
    lane_run = '{1'b1, 1'b0};
    wait_position(0, 50);
    marker_at[0] = '{200, 600, 1500, 2400, 3000};
    expected[0] = '{"S", "E", "T", "T", "T", "E"};
    expected_start[0] = '{1200, 1712, 3000};
    send(0, 1, 1, 1, 2, 1000);
    send(0, 0, 2, 1, 1, 0);
    send(0, 0, 3, 1, 1, 0);
    send(0, 0, 4, 0, 1, 0);
    wait_position(0, 700);
    send(0, 0, 6, 1, 1, 0);
    drain("marker_rules", 200000);
    expect_clears("marker_rules", '{2, 1});
    expect_idle("marker_rules");
  endtask

  task automatic scenario_lock_loss();
    int wanted [$];
    restart_all();
    lane_period = '{8, 8};
    lane_run = '{1'b1, 1'b1};
    wait_position(1, 50);
    marker_at[1].push_back(200);
    expected[1] = '{"X", "T", "T", "T", "E"};
    send(1, 1, 7, 1, 8, 0);
    send(1, 0, 8, 1, 1, 0);
    send(1, 0, 9, 1, 1, 0);
    wait_position(1, 200 + 512 * 3 + 1024 + 10);
    lane_lose[1] = 1'b1;
    lane_run[1] = 1'b0;
    repeat (800) @(posedge clk);
    lane_run[1] = 1'b1;
    wait_position(1, lane_position[1] + 20);
    send(1, 0, 10, 1, 1, 0);
    send(1, 1, 11, 1, 1, 0);
    marker_at[1].push_back(lane_position[1] + 100);
    drain("lock_loss", 200000);
    if (cut_segments[1] < 2 || cut_segments[1] > 4) begin
      fail($sformatf("lock_loss: %0d segments before the terminator", cut_segments[1]));
    end
    wanted = '{64 + cut_segments[1], 64 + 1};
    expect_clears("lock_loss", wanted);
    expect_idle("lock_loss");
  endtask

  task automatic scenario_restart_rule();
    restart_all();
    lane_period = '{8, 8};
    expected[0] = '{"T", "T", "E"};
    send(0, 1, 1, 1, 1, 0);
    lane_run[0] = 1'b1;
    wait_position(0, 20);
    send(0, 0, 1, 1, 1, 0);
    send(0, 1, 1, 1, 1, 0);
    marker_at[0].push_back(300);
    expected_start[0] = '{300};
    drain("restart_rule", 100000);
    expect_clears("restart_rule", '{1});
    expect_idle("restart_rule");
  endtask

  task automatic scenario_timeout_and_reset();
    int wanted [$];
    restart_all();
    lane_period = '{8, 8};
    lane_run = '{1'b1, 1'b1};
    wait_position(0, 50);
    marker_at[0].push_back(200);
    marker_at[1].push_back(200);
    expected[0] = '{"X", "E"};
    expected[1] = '{"X", "E"};
    send(0, 1, 1, 1, 6, 0);
    send(1, 1, 2, 1, 6, 0);
    wait_position(0, 200 + 512 * 2 + 1024 + 10);
    lane_run[0] = 1'b0;
    lane_reset_active <= 2'b10;
    repeat (300) @(posedge clk);
    lane_reset_active <= 2'b00;
    lane_run = '{1'b1, 1'b1};
    wait_position(0, lane_position[0] + 20);
    wait_position(1, lane_position[1] + 20);
    marker_at[0].push_back(lane_position[0] + 100);
    marker_at[1].push_back(lane_position[1] + 100);
    send(0, 1, 3, 1, 1, 0);
    send(1, 1, 4, 1, 1, 0);
    drain("timeout_and_reset", 200000);
    for (int c = 0; c < 2; c++) begin
      if (cut_segments[c] < 1 || cut_segments[c] > 4) begin
        fail($sformatf("timeout_and_reset: channel %0d had %0d segments before the terminator", c, cut_segments[c]));
      end
    end
    if (clears.size() != 4) begin
      fail($sformatf("timeout_and_reset: %0d count clears", clears.size()));
    end
    expect_idle("timeout_and_reset");
  endtask

  task automatic scenario_backpressure();
    restart_all();
    lane_period = '{8, 8};
    lane_run = '{1'b1, 1'b1};
    wait_position(0, 50);
    marker_at[0].push_back(200);
    marker_at[1].push_back(260);
    expected[0] = '{"X", "E"};
    expected[1] = '{"X", "E"};
    send(0, 1, 1, 1, 16, 0);
    send(1, 1, 2, 1, 16, 0);
    wait_position(0, 1300);
    result_ready = 1'b0;
    wait_position(0, 200 + 512 * 16 + 2048);
    result_ready = 1'b1;
    marker_at[0].push_back(lane_position[0] + 100);
    marker_at[1].push_back(lane_position[1] + 100);
    send(0, 0, 5, 1, 1, 0);
    send(1, 0, 6, 1, 1, 0);
    drain("backpressure", 400000);
    if (deferred == 0) begin
      fail("backpressure: no inverse pass was deferred");
    end
    for (int c = 0; c < 2; c++) begin
      if (cut_segments[c] == 0 || cut_segments[c] >= 16) begin
        fail($sformatf("backpressure: channel %0d had %0d segments before the terminator", c, cut_segments[c]));
      end
    end
    if (clears.size() != 4) begin
      fail($sformatf("backpressure: %0d count clears", clears.size()));
    end else if (clears[0] != cut_segments[0] && clears[1] != cut_segments[0]) begin
      fail($sformatf("backpressure: clears %p for %0d cut segments", clears, cut_segments[0]));
    end
    expect_idle("backpressure");
  endtask

  // Lanes far above the specified rate: writes meet every read phase, and the forward data must stay exact.
  task automatic scenario_fast_lanes();
    restart_all();
    lane_period = '{2, 3};
    lane_run = '{1'b1, 1'b1};
    wait_position(0, 50);
    for (int s = 0; s < 3; s++) begin
      for (int c = 0; c < 2; c++) begin
        marker_at[c].push_back(200 + 3000 * s + 7 * c);
        expected[c].push_back("Y");
        send(c, 1, 1, 1, 2, 3 * s + c);
      end
    end
    drain("fast_lanes", 400000);
    lane_run = '{1'b0, 1'b0};
    expect_idle("fast_lanes");
  endtask

  // With the result side stalled, the port takes exactly 28 descriptors, and each one that it takes is pushed at once.
  task automatic scenario_intake_stall();
    int sent;
    int stalled;
    restart_all();
    result_ready = 1'b0;
    sent = 0;
    stalled = 0;
    for (int d = 0; d < 40; d++) begin
      expected[0].push_back("T");
    end
    descriptor_channel = 1'b0;
    descriptor_restart = 1'b0;
    descriptor_hop = 4'd1;
    descriptor_hop_ok = 1'b1;
    descriptor_segments = 6'd1;
    descriptor_delay = 16'd0;
    @(negedge clk);
    while (sent < 40 && stalled < 2000) begin
      if (port_credit) begin
        descriptor_taken = 1'b1;
        @(negedge clk);
        descriptor_taken = 1'b0;
        descriptor_valid = 1'b1;
        name_descriptor(0);
        if (!descriptor_ready) begin
          fail($sformatf("intake_stall: descriptor %0d taken at the port but not pushed at once", sent));
        end
        @(negedge clk);
        descriptor_valid = 1'b0;
        sent++;
        stalled = 0;
      end else begin
        stalled++;
        @(negedge clk);
      end
    end
    stall_taken = sent;
    if (sent != 28) begin
      fail($sformatf("intake_stall: %0d descriptors taken at the port while the result side was stalled", sent));
    end
    result_ready = 1'b1;
    while (sent < 40) begin
      take_at_port();
      descriptor_valid = 1'b1;
      name_descriptor(0);
      while (!descriptor_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      descriptor_valid = 1'b0;
      sent++;
    end
    drain("intake_stall", 100000);
    expect_idle("intake_stall");
  endtask

  initial begin
    bad_expectation = $test$plusargs("bad");
    scenario_normal();
    $display("normal: %0d errors, %0d forward passes", errors, forward_passes);
    scenario_back_to_back();
    $display("back_to_back: %0d errors, %0d forward passes", errors, forward_passes);
    scenario_marker_rules();
    $display("marker_rules: %0d errors", errors);
    scenario_lock_loss();
    $display("lock_loss: %0d errors, %0d segments before the cut", errors, cut_segments[1]);
    scenario_restart_rule();
    $display("restart_rule: %0d errors", errors);
    scenario_timeout_and_reset();
    $display("timeout_and_reset: %0d errors, %0d and %0d segments before the cuts", errors, cut_segments[0],
             cut_segments[1]);
    scenario_backpressure();
    $display("backpressure: %0d errors, %0d deferred inverse passes, cuts after %0d and %0d segments", errors,
             deferred, cut_segments[0], cut_segments[1]);
    scenario_fast_lanes();
    $display("fast_lanes: %0d errors, %0d forward passes", errors, forward_passes);
    scenario_intake_stall();
    $display("intake_stall: %0d errors, %0d descriptors taken before the stall held", errors, stall_taken);
    $display("%0d events, %0d forward passes, %0d and %0d of them with monitor 0 and 1, %0d cycles of segment_monitor checked, %0d errors",
             events_seen, forward_passes, tag_monitor_count[0], tag_monitor_count[1], head_checks, errors);
    if (tag_monitor_count[0] == 0 || tag_monitor_count[1] == 0) begin
      fail("the forward passes did not carry both monitor values");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
