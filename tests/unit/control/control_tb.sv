// Unit bench of control_input with the scheduler side modelled.
`timescale 1ps/1ps

module control_tb #(
  parameter int REPLICA_COUNT = 8
);

  int seed = 1;
  bit bad_expect = 0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_core_n;
  logic rst_n;

  always #500 clk = ~clk;

  reset_sync u_reset_sync (.clk(clk), .rst_in_n(rst_core_n), .test_mode(1'b0), .rst_out_n(rst_n));

  // DEVICE
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         descriptor_taken;
  logic         port_credit = 1'b1;
  logic         descriptor_valid;
  logic         descriptor_ready = 1'b0;
  logic         descriptor_channel;
  logic         descriptor_restart;
  logic [3:0]   descriptor_hop;
  logic         descriptor_hop_ok;
  logic [5:0]   descriptor_segments;
  logic [15:0]  descriptor_delay;
  logic [7:0]   descriptor_threshold;
  logic         descriptor_monitor;
  logic [15:0]  hop_busy;
  logic         replica_write;
  logic [3:0]   replica_write_hop;
  logic [7:0]   replica_write_address;
  logic [127:0] replica_write_data;

  control_input #(
    .REPLICA_COUNT (REPLICA_COUNT)
  ) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tready         (s_axis_tready),
    .descriptor_taken      (descriptor_taken),
    .port_credit           (port_credit),
    .descriptor_valid      (descriptor_valid),
    .descriptor_ready      (descriptor_ready),
    .descriptor_channel    (descriptor_channel),
    .descriptor_restart    (descriptor_restart),
    .descriptor_hop        (descriptor_hop),
    .descriptor_hop_ok     (descriptor_hop_ok),
    .descriptor_segments   (descriptor_segments),
    .descriptor_delay      (descriptor_delay),
    .descriptor_threshold  (descriptor_threshold),
    .descriptor_monitor    (descriptor_monitor),
    .hop_busy              (hop_busy),
    .replica_write         (replica_write),
    .replica_write_hop     (replica_write_hop),
    .replica_write_address (replica_write_address),
    .replica_write_data    (replica_write_data)
  );

  // REFERENCE, IN STREAM ORDER
  // Descriptor word: {sequence[15:0], monitor, channel, restart, hop[3:0], hop_ok, segments[5:0], delay[15:0], threshold[7:0]}
  logic [7:0]   model_threshold [2];
  logic         model_monitor [2];
  logic [15:0]  model_valid;
  logic [53:0]  expected_descriptor[$];
  logic [139:0] expected_write[$];
  int           sequence_number = 0;
  int           descriptors_sent = 0;
  int           thresholds_sent = 0;
  int           loads_sent = 0;
  int           dropped_sent = 0;

  function automatic void model_reset();
    model_threshold[0] = 8'd255;
    model_threshold[1] = 8'd255;
    model_monitor[0] = 1'b0;
    model_monitor[1] = 1'b0;
    model_valid = '0;
    expected_descriptor.delete();
    expected_write.delete();
  endfunction

  // STREAM DRIVER
  int   gap_percent = 30;
  logic [31:0] packet[$];
  int   beats_accepted = 0;

  // Beats change at the falling edge; tready read there is the value that the next rising edge sees.
  task automatic send_packet();
    bit ready_now;
    for (int n = 0; n < packet.size(); n++) begin
      while (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tdata = $urandom;
        s_axis_tlast = 1'($urandom);
      end
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = packet[n];
      s_axis_tlast = n == packet.size() - 1;
      ready_now = s_axis_tready;
      @(posedge clk);
      while (!ready_now) begin
        @(negedge clk);
        ready_now = s_axis_tready;
        @(posedge clk);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    packet.delete();
  endtask

  task automatic send_descriptor(bit channel, bit restart, logic [3:0] hop, logic [5:0] segments, logic [15:0] delay,
                                 int extra_beats = 0);
    bit good;
    packet.push_back({4'd1, restart, channel, hop, segments, delay});
    for (int n = 0; n < extra_beats; n++) begin
      packet.push_back({4'd3, 28'($urandom)});
    end
    good = extra_beats == 0 && segments >= 1 && segments <= 32;
    if (good) begin
      descriptors_sent++;
      sequence_number++;
      expected_descriptor.push_back({16'(sequence_number), model_monitor[channel], channel, restart, hop,
                                     hop < REPLICA_COUNT && model_valid[hop], segments, delay, model_threshold[channel]});
    end else begin
      dropped_sent++;
    end
    send_packet();
  endtask

  task automatic send_threshold(bit channel, logic [7:0] value, bit monitor = 1'b0, logic [17:0] reserved = '0,
                                int extra_beats = 0);
    packet.push_back({4'd2, reserved, monitor, channel, value});
    for (int n = 0; n < extra_beats; n++) begin
      packet.push_back($urandom);
    end
    if (reserved == '0 && extra_beats == 0) begin
      thresholds_sent++;
      model_threshold[channel] = value;
      model_monitor[channel] = monitor;
    end else begin
      dropped_sent++;
    end
    send_packet();
  endtask

  // A load of bin_count bins; the reference follows the valid-bit rules of the specification.
  task automatic send_load(logic [3:0] hop, int bin_count, logic [23:0] reserved = '0);
    logic [127:0] word;
    bit loads;
    packet.push_back({4'd3, reserved, hop});
    loads = reserved == '0 && hop < REPLICA_COUNT && bin_count > 0;
    for (int n = 0; n < bin_count; n++) begin
      packet.push_back($urandom);
      if (loads && n < 1024) begin
        word[32 * (n % 4) +: 32] = packet[n + 1];
        if (n % 4 == 3) begin
          expected_write.push_back({hop, 8'(n / 4), word});
        end
      end
    end
    if (loads) begin
      sequence_number++;
      model_valid[hop] = bin_count == 1024;
      load_sequence[hop] = sequence_number;
      loads_sent++;
    end else begin
      dropped_sent++;
    end
    send_packet();
  endtask

  task automatic send_other(logic [3:0] packet_type, int beats);
    packet.push_back({packet_type, 28'($urandom)});
    for (int n = 1; n < beats; n++) begin
      packet.push_back($urandom);
    end
    dropped_sent++;
    send_packet();
  endtask

  // SCHEDULER MODEL
  // Accepts descriptors at random into four-entry queues per channel and holds each one's hop busy for a while.
  int  ready_percent = 60;
  int  credit_percent = 100;
  int  busy_cycles_maximum = 200;
  int  active_hop[$];
  int  active_channel[$];
  int  active_life[$];
  int  active_sequence[$];
  int  load_sequence [16];
  int  last_user_sequence [16];
  bit  busy_hold = 1'b0;
  int  errors = 0;
  int  descriptors_checked = 0;
  int  monitor_descriptors = 0;
  int  writes_checked = 0;
  logic [53:0] held_descriptor;
  logic [15:0] busy_next;

  initial begin
    hop_busy = '0;
  end
  bit  descriptor_was_waiting = 1'b0;

  task automatic fail(string text);
    errors++;
    $display("CONTROL FAIL at %0t ps: %s", $time, text);
    if (errors > 5) begin
      $fatal(1, "CONTROL FAIL: too many errors");
    end
  endtask

  function automatic int channel_count(bit channel);
    int count = 0;
    foreach (active_channel[n]) begin
      count += int'(active_channel[n] == channel);
    end
    return count;
  endfunction

  int reset_edges = 0;

  always @(posedge clk) begin
    logic [53:0] seen;
    reset_edges = (rst_n !== 1'b1) ? reset_edges + 1 : 0;
    if (rst_n !== 1'b1) begin
      active_hop.delete();
      active_channel.delete();
      active_life.delete();
      active_sequence.delete();
      descriptor_was_waiting <= 1'b0;
      // The first edge of a reset still shows the outputs registered before it
      if (reset_edges > 1 && (descriptor_valid !== 1'b0 || replica_write !== 1'b0)) begin
        fail("output pulse while in reset");
      end
    end else begin
      // Descriptor handshake
      seen = {16'd0, descriptor_monitor, descriptor_channel, descriptor_restart, descriptor_hop, descriptor_hop_ok,
              descriptor_segments, descriptor_delay, descriptor_threshold};
      if (descriptor_was_waiting && (descriptor_valid !== 1'b1 || seen !== held_descriptor)) begin
        fail("descriptor changed while waiting for ready");
      end
      if (descriptor_valid && descriptor_ready) begin
        descriptors_checked++;
        if (expected_descriptor.size() == 0) begin
          fail("descriptor not expected");
        end else begin
          if (seen[37:0] !== expected_descriptor[0][37:0]) begin
            fail($sformatf("descriptor %h, expected %h", seen[37:0], expected_descriptor[0][37:0]));
          end
          monitor_descriptors += int'(descriptor_monitor === 1'b1);
          active_hop.push_back(descriptor_hop);
          active_channel.push_back(descriptor_channel);
          active_life.push_back($urandom_range(busy_cycles_maximum));
          active_sequence.push_back(expected_descriptor[0][53:38]);
          last_user_sequence[descriptor_hop] = expected_descriptor[0][53:38];
          void'(expected_descriptor.pop_front());
        end
      end
      descriptor_was_waiting <= descriptor_valid && !descriptor_ready;
      held_descriptor <= seen;

      // Replica writes: in order, and never while a sweep accepted before the load still uses the hop
      if (replica_write) begin
        writes_checked++;
        if (expected_write.size() == 0) begin
          fail("replica write not expected");
        end else begin
          if ({replica_write_hop, replica_write_address, replica_write_data} !== expected_write[0]) begin
            fail($sformatf("replica write hop %0d address %0d, expected hop %0d address %0d or other data",
                           replica_write_hop, replica_write_address, expected_write[0][139:136], expected_write[0][135:128]));
          end
          void'(expected_write.pop_front());
        end
        foreach (active_hop[n]) begin
          if (active_hop[n] == replica_write_hop && active_sequence[n] < load_sequence[replica_write_hop]) begin
            fail($sformatf("replica write to hop %0d while a sweep still uses it", replica_write_hop));
          end
        end
      end

      // Age the active descriptors
      for (int n = active_life.size() - 1; n >= 0; n--) begin
        if (active_life[n] == 0 && !busy_hold) begin
          active_hop.delete(n);
          active_channel.delete(n);
          active_life.delete(n);
          active_sequence.delete(n);
        end else if (active_life[n] > 0) begin
          active_life[n]--;
        end
      end
    end

    // Ready and hop_busy for the next cycle
    busy_next = '0;
    foreach (active_hop[n]) begin
      busy_next[active_hop[n]] = 1'b1;
    end
    hop_busy <= busy_next;
    descriptor_ready <= $urandom_range(99) < ready_percent && channel_count(descriptor_channel) < 4;
    port_credit <= $urandom_range(99) < credit_percent;
  end

  // PORT CHECKS
  logic [3:0] port_hop;
  bit   port_at_header = 1'b1;
  bit   port_in_load = 1'b0;
  int   port_bin = 0;
  int   cycles_since_header = 0;
  bit   last_accept_was_load_header = 1'b0;
  bit   taken_expected;
  int   descriptors_taken = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      port_at_header = 1'b1;
      port_in_load = 1'b0;
      last_accept_was_load_header = 1'b0;
    end else begin
      if (last_accept_was_load_header && s_axis_tready) begin
        fail("s_axis_tready high in the cycle after a replica load header");
      end
      last_accept_was_load_header = 1'b0;

      // Descriptor credit: the port is closed without it, and descriptor_taken marks exactly the descriptor beats
      if (!port_credit && s_axis_tready) begin
        fail("s_axis_tready high without port_credit");
      end
      taken_expected = s_axis_tvalid && s_axis_tready && port_at_header && s_axis_tlast && s_axis_tdata[31:28] == 4'd1
                     && s_axis_tdata[21:16] != 6'd0 && s_axis_tdata[21:16] <= 6'd32;
      if (descriptor_taken !== taken_expected) begin
        fail($sformatf("descriptor_taken %b on a beat %h, expected %b", descriptor_taken, s_axis_tdata, taken_expected));
      end
      descriptors_taken += int'(taken_expected);

      if (s_axis_tvalid && s_axis_tready) begin
        beats_accepted++;
        if (port_at_header && !s_axis_tlast && s_axis_tdata[31:28] == 4'd3) begin
          port_in_load = s_axis_tdata[27:4] == '0 && s_axis_tdata[3:0] < REPLICA_COUNT;
          port_hop = s_axis_tdata[3:0];
          port_bin = 0;
          last_accept_was_load_header = 1'b1;
        end else if (port_in_load) begin
          // First bin: every sweep of this hop accepted before the load must have ended
          if (port_bin == 0) begin
            foreach (active_hop[n]) begin
              if (active_hop[n] == port_hop) begin
                fail($sformatf("first bin of hop %0d accepted while a sweep uses the hop", port_hop));
              end
            end
            if (expected_descriptor.size() != 0) begin
              foreach (expected_descriptor[n]) begin
                if (expected_descriptor[n][34:31] == port_hop && int'(expected_descriptor[n][53:38]) < load_sequence[port_hop]) begin
                  fail($sformatf("first bin of hop %0d accepted before an earlier descriptor of it", port_hop));
                end
              end
            end
          end
          port_bin++;
        end
        port_at_header = s_axis_tlast;
        if (s_axis_tlast) begin
          port_in_load = 1'b0;
        end
      end
    end
  end

  // RANDOM TRAFFIC
  task automatic random_packet();
    int choice;
    logic [3:0] hop;
    choice = $urandom_range(99);
    hop = 4'($urandom_range(REPLICA_COUNT + 1));
    if (choice < 45) begin
      send_descriptor(1'($urandom), 1'($urandom), hop, 6'($urandom_range(1, 32)), 16'($urandom));
    end else if (choice < 50) begin
      send_descriptor(1'($urandom), 1'($urandom), hop, ($urandom_range(1) != 0) ? 6'd0 : 6'($urandom_range(33, 63)),
                      16'($urandom));
    end else if (choice < 55) begin
      send_descriptor(1'($urandom), 1'($urandom), hop, 6'($urandom_range(1, 32)), 16'($urandom), $urandom_range(1, 3));
    end else if (choice < 68) begin
      send_threshold(1'($urandom), 8'($urandom), 1'($urandom));
    end else if (choice < 72) begin
      send_threshold(1'($urandom), 8'($urandom), 1'($urandom), 18'(1 << $urandom_range(17)));
    end else if (choice < 74) begin
      send_threshold(1'($urandom), 8'($urandom), 1'($urandom), '0, $urandom_range(1, 2));
    end else if (choice < 84) begin
      send_load(4'($urandom_range(REPLICA_COUNT - 1)), 1024);
    end else if (choice < 86) begin
      send_load(4'($urandom_range(REPLICA_COUNT - 1)), $urandom_range(0, 1023));
    end else if (choice < 88) begin
      send_load(4'($urandom_range(REPLICA_COUNT - 1)), $urandom_range(1025, 1030));
    end else if (choice < 90) begin
      send_load(4'($urandom_range(REPLICA_COUNT, 15)), $urandom_range(1, 1024));
    end else if (choice < 92) begin
      send_load(4'($urandom_range(REPLICA_COUNT - 1)), 1024, 24'(1 << $urandom_range(23)));
    end else begin
      send_other(($urandom_range(1) != 0) ? 4'd0 : 4'($urandom_range(4, 15)), $urandom_range(1, 3));
    end
  endtask

  task automatic expect_drained(string stage);
    int wait_cycles = 0;
    while ((expected_descriptor.size() != 0 || expected_write.size() != 0) && wait_cycles < 5000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (expected_descriptor.size() != 0 || expected_write.size() != 0) begin
      fail($sformatf("%s: %0d descriptors and %0d replica writes never came", stage, expected_descriptor.size(),
                     expected_write.size()));
    end
  endtask

  task automatic core_reset(string stage, bit ready_before);
    #250;
    if (s_axis_tready !== ready_before) begin
      fail($sformatf("%s: s_axis_tready %b before the reset", stage, s_axis_tready));
    end
    rst_core_n = 1'b0;
    #1;
    if (s_axis_tready !== 1'b0) begin
      fail($sformatf("%s: s_axis_tready not low at the reset's assertion", stage));
    end
    disable fork;
    packet.delete();
    model_reset();
    s_axis_tvalid = 1'b0;
    #15999;
    rst_core_n = 1'b1;
  endtask

  // SCENARIO
  logic [5:0] edge_segments [6] = '{6'd1, 6'd32, 6'd0, 6'd33, 6'd63, 6'd31};
  int load_start;
  int load_cycles;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    bad_expect = $test$plusargs("bad_expect");
    $display("control bench: REPLICA_COUNT %0d, seed %0d", REPLICA_COUNT, seed);
    void'($urandom(seed));
    model_reset();
    rst_core_n = 1'b0;
    repeat (20) @(posedge clk);
    #300;
    rst_core_n = 1'b1;

    // Thresholds after reset, then a load at full rate with the hop free
    send_descriptor(1'b0, 1'b1, 4'd2, 6'd4, 16'd100);
    send_descriptor(1'b1, 1'b0, 4'd2, 6'd32, 16'd65535);
    expect_drained("after reset");
    repeat (300) @(posedge clk);
    gap_percent = 0;
    ready_percent = 100;
    @(posedge clk);
    load_start = $time / 1000;
    send_load(4'd2, 1024);
    load_cycles = $time / 1000 - load_start;
    $display("FIGURE replica_load_cycles %0d", load_cycles);
    send_descriptor(1'b0, 1'b0, 4'd2, 6'd1, 16'd0);
    if (bad_expect) begin
      expected_descriptor[0][0] = ~expected_descriptor[0][0];
    end
    expect_drained("full-rate load");

    // A load that waits for the sweeps of its hop
    busy_cycles_maximum = 600;
    ready_percent = 30;
    gap_percent = 10;
    send_descriptor(1'b0, 1'b0, 4'd1, 6'd8, 16'd5);
    send_descriptor(1'b1, 1'b0, 4'd1, 6'd8, 16'd5);
    send_load(4'd1, 1024);
    send_descriptor(1'b1, 1'b0, 4'd1, 6'd3, 16'd7);
    expect_drained("load behind users");

    // Queue full: descriptors of one channel wait, the stream waits behind them
    while (active_hop.size() != 0) begin
      @(posedge clk);
    end
    ready_percent = 100;
    busy_hold = 1'b1;
    for (int n = 0; n < 6; n++) begin
      send_descriptor(1'b0, 1'b0, 4'(n), 6'(n + 1), 16'(n));
      if (n == 4) begin
        send_threshold(1'b0, 8'd17, 1'b1);
      end
    end
    repeat (50) @(posedge clk);
    if (expected_descriptor.size() != 2) begin
      fail($sformatf("%0d descriptors behind a full queue, expected 2", expected_descriptor.size()));
    end
    busy_hold = 1'b0;
    expect_drained("queue full");

    // Field limits and lengths
    ready_percent = 100;
    busy_cycles_maximum = 20;
    foreach (edge_segments[n]) begin
      send_descriptor(1'(n), 1'b0, 4'(n), edge_segments[n], 16'(n));
    end
    send_threshold(1'b1, 8'd3, 1'b0, 18'h20000);
    send_threshold(1'b1, 8'd4, 1'b1, 18'h00001);
    send_threshold(1'b1, 8'd5);
    send_load(4'(REPLICA_COUNT - 1), 1024);
    send_descriptor(1'b1, 1'b0, 4'(REPLICA_COUNT - 1), 6'd2, 16'd1);
    send_load(4'(REPLICA_COUNT - 1), 1023);
    send_descriptor(1'b1, 1'b0, 4'(REPLICA_COUNT - 1), 6'd2, 16'd2);
    send_load(4'(REPLICA_COUNT - 1), 1024);
    send_load(4'(REPLICA_COUNT - 1), 0);
    send_descriptor(1'b1, 1'b0, 4'(REPLICA_COUNT - 1), 6'd2, 16'd3);
    send_load(4'(REPLICA_COUNT - 1), 1025);
    send_descriptor(1'b1, 1'b0, 4'(REPLICA_COUNT - 1), 6'd2, 16'd4);
    send_load(4'(REPLICA_COUNT), 1024);
    send_load(4'd15, 4);
    send_descriptor(1'b1, 1'b0, 4'(REPLICA_COUNT), 6'd2, 16'd5);
    send_other(4'd0, 1);
    send_other(4'd4, 2);
    send_other(4'd15, 3);
    send_descriptor(1'b0, 1'b1, 4'd0, 6'd32, 16'd6, 2);
    send_descriptor(1'b0, 1'b1, 4'd0, 6'd1, 16'd7);
    expect_drained("field limits");

    // Monitor bits: each channel's own bit, set and cleared, and kept over a setting with a reserved bit
    send_threshold(1'b0, 8'd7);
    send_threshold(1'b1, 8'd6, 1'b1);
    send_descriptor(1'b0, 1'b0, 4'd1, 6'd2, 16'd8);
    send_descriptor(1'b1, 1'b0, 4'd1, 6'd2, 16'd9);
    send_threshold(1'b0, 8'd8, 1'b1);
    send_threshold(1'b1, 8'd9, 1'b0, 18'h00001);
    send_descriptor(1'b0, 1'b0, 4'd2, 6'd3, 16'd10);
    send_descriptor(1'b1, 1'b0, 4'd2, 6'd3, 16'd11);
    send_threshold(1'b1, 8'd10);
    send_descriptor(1'b0, 1'b0, 4'd3, 6'd4, 16'd12);
    send_descriptor(1'b1, 1'b0, 4'd3, 6'd4, 16'd13);
    send_threshold(1'b0, 8'd11);
    send_descriptor(1'b0, 1'b0, 4'd4, 6'd5, 16'd14);
    expect_drained("monitor bits");

    // Random traffic
    busy_cycles_maximum = 200;
    for (int n = 0; n < 400; n++) begin
      ready_percent = $urandom_range(10, 100);
      credit_percent = $urandom_range(50, 100);
      gap_percent = $urandom_range(0, 50);
      random_packet();
    end
    credit_percent = 100;
    expect_drained("random traffic");

    // Core reset of the minimum length in mid-load, with s_axis_tready high and both monitor bits set
    gap_percent = 0;
    ready_percent = 100;
    send_threshold(1'b0, 8'd30, 1'b1);
    send_threshold(1'b1, 8'd31, 1'b1);
    send_descriptor(1'b0, 1'b0, 4'd5, 6'd2, 16'd15);
    send_descriptor(1'b1, 1'b0, 4'd5, 6'd2, 16'd16);
    expect_drained("monitor before reset");
    repeat (300) @(posedge clk);
    fork
      send_load(4'd0, 1024);
    join_none
    repeat (300) @(posedge clk);
    core_reset("mid-load", 1'b1);

    // Core reset with a descriptor waiting and a load header held
    ready_percent = 0;
    fork
      begin
        send_threshold(1'b1, 8'd32, 1'b1);
        send_descriptor(1'b1, 1'b0, 4'd3, 6'd2, 16'd9);
        send_load(4'd0, 1024);
      end
    join_none
    repeat (400) @(posedge clk);
    core_reset("descriptor waiting", 1'b0);
    ready_percent = 100;
    // An access offered in the first cycle after the reset ends
    send_descriptor(1'b1, 1'b1, 4'd0, 6'd2, 16'd3);
    expect_drained("core reset");
    send_threshold(1'b1, 8'd40, 1'b1);
    send_load(4'd0, 1024);
    send_descriptor(1'b1, 1'b0, 4'd0, 6'd2, 16'd3);
    send_descriptor(1'b0, 1'b0, 4'(REPLICA_COUNT), 6'd2, 16'd3);
    expect_drained("after core reset");

    $display("control bench: %0d descriptors (%0d with monitor) and %0d replica writes checked, %0d descriptors taken at the port; sent %0d descriptors, %0d thresholds, %0d loads, %0d dropped packets",
             descriptors_checked, monitor_descriptors, writes_checked, descriptors_taken, descriptors_sent,
             thresholds_sent, loads_sent, dropped_sent);
    if (errors == 0) begin
      $display("CONTROL PASS");
    end else begin
      $display("CONTROL FAIL");
      $fatal(1, "control bench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $fatal(1, "CONTROL FAIL: watchdog");
  end

endmodule
