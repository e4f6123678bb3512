// Unit bench of the interference detector with its spectrum buffer: log powers, medians, thresholds and pulse counts.
`timescale 1ns / 1ps
module interference_detector_tb;
  import kermesite_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 fft_valid = 1'b0;
  logic                 fft_start = 1'b0;
  logic [9:0]           fft_index = '0;
  logic [22:0]          fft_re = '0;
  logic [22:0]          fft_im = '0;
  logic [TAG_WIDTH-1:0] fft_tag = '0;
  logic                 detector_read;
  logic                 detector_buffer;
  logic [7:0]           detector_address;
  logic [127:0]         detector_data;
  logic [127:0]         inverse_data;
  logic                 count_clear = 1'b0;
  logic                 count_clear_channel = 1'b0;
  logic [5:0]           count_clear_from = '0;
  logic [1:0][63:0]     blank_mask;
  logic [1:0]           mask_monitor;

  always #0.5 clk = ~clk;

  spectrum_buffer u_spectrum (
    .clk              (clk),
    .rst_n            (rst_n),
    .fft_valid        (fft_valid),
    .fft_index        (fft_index),
    .fft_re           (fft_re),
    .fft_im           (fft_im),
    .fft_tag          (fft_tag),
    .detector_read    (detector_read),
    .detector_buffer  (detector_buffer),
    .detector_address (detector_address),
    .detector_data    (detector_data),
    .inverse_read     (1'b0),
    .inverse_buffer   (1'b0),
    .inverse_address  (8'd0),
    .inverse_data     (inverse_data)
  );

  interference_detector dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fft_valid           (fft_valid),
    .fft_start           (fft_start),
    .fft_index           (fft_index),
    .fft_tag             (fft_tag),
    .read                (detector_read),
    .buffer              (detector_buffer),
    .address             (detector_address),
    .data                (detector_data),
    .count_clear         (count_clear),
    .count_clear_channel (count_clear_channel),
    .count_clear_from    (count_clear_from),
    .blank_mask          (blank_mask),
    .mask_monitor        (mask_monitor)
  );

  // REFERENCE
  int errors = 0;
  int checks = 0;
  int blanked = 0;
  int longest = 0;
  int reference_count [2][32];
  logic [7:0] reference_history [2][32][64][4];
  logic [63:0] reference_mask [2];
  logic [1:0]  reference_monitor;
  logic signed [15:0] stored_re [1024];
  logic signed [15:0] stored_im [1024];

  function automatic int reverse(input int value, input int bits);
    int result = 0;
    for (int i = 0; i < bits; i++) result = (result << 1) | ((value >> i) & 1);
    return result;
  endfunction

  function automatic logic [7:0] expected_level(input longint power);
    int e = -1;
    int f;
    for (int i = 0; i < 40; i++) if ((power >> i) & 1) e = i;
    if (e < 0) return 8'd0;
    f = e >= 2 ? int'((power >> (e - 2)) & 3) : e == 1 ? int'((power & 1) << 1) : 0;
    return 8'(4 * e + f);
  endfunction

  function automatic int median_of_four(input logic [7:0] values [4]);
    int sorted [4];
    for (int i = 0; i < 4; i++) sorted[i] = values[i];
    sorted.sort();
    return (sorted[1] + sorted[2]) >> 1;
  endfunction

  function automatic void reference_clear(input int channel, input int from);
    for (int k = 0; k < 32; k++) if (k >= from) reference_count[channel][k] = 0;
  endfunction

  // STIMULUS
  // Bin amplitudes per sub-band; interference raises chosen sub-bands by a factor.
  task automatic make_spectrum(input int base_seed, input int hot_first, input int hot_count, input int gain, input int mode);
    for (int n = 0; n < 1024; n++) begin
      int amplitude;
      amplitude = 1 << (2 + ((n / 16 + base_seed) % 11));
      if (n / 16 >= hot_first && n / 16 < hot_first + hot_count) amplitude = amplitude * gain;
      if (amplitude > 32767) amplitude = 32767;
      case (mode)
        1: begin
          stored_re[n] = -16'sd32768;
          stored_im[n] = -16'sd32768;
        end
        2: begin
          stored_re[n] = 16'sd0;
          stored_im[n] = 16'sd0;
        end
        default: begin
          stored_re[n] = 16'($signed($urandom_range(2 * amplitude, 0)) - amplitude);
          stored_im[n] = 16'($signed($urandom_range(2 * amplitude, 0)) - amplitude);
        end
      endcase
    end
  endtask

  task automatic run_pass(input int channel, input int segment, input int threshold, input logic monitor,
                          input logic buffer, input int clear_at_end_from);
    logic [7:0] level [64];
    int full;
    int started;
    for (int t = 0; t < 1024; t++) begin
      int n;
      n = reverse(t, 10);
      @(negedge clk);
      fft_valid = 1'b1;
      fft_start = t == 0;
      fft_index = 10'(t);
      fft_re = 23'(32 * int'(stored_re[n]) + int'($urandom_range(31, 0)) - 16);
      fft_im = 23'(32 * int'(stored_im[n]) + int'($urandom_range(31, 0)) - 16);
      fft_tag = '0;
      fft_tag[TAG_BUFFER] = buffer;
      fft_tag[TAG_CHANNEL] = 1'(channel);
      fft_tag[TAG_SEGMENT_HI:TAG_SEGMENT_LO] = 5'(segment);
      fft_tag[TAG_THRESHOLD_HI:TAG_THRESHOLD_LO] = 8'(threshold);
      fft_tag[TAG_MONITOR] = monitor;
      if (t == 1023 && clear_at_end_from >= 0) begin
        count_clear = 1'b1;
        count_clear_channel = 1'(channel);
        count_clear_from = 6'(clear_at_end_from);
      end
    end
    @(negedge clk);
    fft_valid = 1'b0;
    fft_start = 1'b0;
    count_clear = 1'b0;

    // The buffer's mask and monitor bit hold until the cycle after the last output, then change together
    check_monitor("after the last output");
    checks++;
    if (blank_mask[buffer] !== reference_mask[buffer]) begin
      errors++;
      $display("ERROR mask of buffer %0d changed before its clear", buffer);
    end
    @(negedge clk);
    reference_monitor[buffer] = monitor;
    check_monitor("at the mask's clear");
    checks++;
    if (blank_mask[buffer] !== '0) begin
      errors++;
      $display("ERROR mask of buffer %0d not cleared with its monitor bit", buffer);
    end

    // Reference for this pass
    full = reference_count[channel][segment] == 4;
    for (int s = 0; s < 64; s++) begin
      longint power = 0;
      for (int n = 16 * s; n < 16 * s + 16; n++) begin
        power += longint'(stored_re[n]) * longint'(stored_re[n]) + longint'(stored_im[n]) * longint'(stored_im[n]);
      end
      level[s] = expected_level(power);
      reference_mask[buffer][s] = full != 0 && int'(level[s]) > median_of_four(reference_history[channel][segment][s]) + threshold;
      for (int p = 3; p > 0; p--) reference_history[channel][segment][s][p] = reference_history[channel][segment][s][p - 1];
      reference_history[channel][segment][s][0] = level[s];
    end
    if (reference_count[channel][segment] < 4) reference_count[channel][segment]++;
    if (clear_at_end_from >= 0) reference_clear(channel, clear_at_end_from);

    // Wait for the detector, then compare mask, history words and counts
    started = 0;
    while (started < 2000 && !dut.history_active) begin
      @(negedge clk);
      started++;
    end
    while (started < 2000 && dut.history_active) begin
      @(negedge clk);
      started++;
    end
    if (started + 2 > longest) longest = started + 2;
    for (int b = 0; b < 2; b++) begin
      checks++;
      if (blank_mask[b] !== reference_mask[b]) begin
        errors++;
        $display("ERROR mask of buffer %0d: got %h expected %h (channel %0d segment %0d)", b, blank_mask[b], reference_mask[b], channel, segment);
      end
    end
    blanked += $countones(reference_mask[buffer]);
    for (int w = 0; w < 8; w++) begin
      logic [255:0] word;
      word = channel == 0 ? u_hist_memory0(8 * segment + w) : u_hist_memory1(8 * segment + w);
      for (int i = 0; i < 8; i++) begin
        for (int p = 0; p < 4; p++) begin
          if (p < reference_count[channel][segment] || (clear_at_end_from >= 0 && p == 0)) begin
            checks++;
            if (word[32 * i + 8 * p +: 8] !== reference_history[channel][segment][8 * w + i][p]) begin
              errors++;
              if (errors < 20) $display("ERROR history channel %0d segment %0d sub-band %0d pulse %0d: got %0d expected %0d",
                                        channel, segment, 8 * w + i, p, word[32 * i + 8 * p +: 8],
                                        reference_history[channel][segment][8 * w + i][p]);
            end
          end
        end
      end
    end
    check_counts();
    check_monitor("after detection");
    repeat (1023 - started) @(negedge clk);
  endtask

  function automatic void check_monitor(input string stage);
    checks++;
    if (mask_monitor !== reference_monitor) begin
      errors++;
      $display("ERROR mask_monitor %b expected %b %s", mask_monitor, reference_monitor, stage);
    end
  endfunction

  function automatic logic [255:0] u_hist_memory0(input int address);
    return dut.u_hist0.u_macro.memory[address];
  endfunction

  function automatic logic [255:0] u_hist_memory1(input int address);
    return dut.u_hist1.u_macro.memory[address];
  endfunction

  function automatic void check_counts();
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 32; k++) begin
        checks++;
        if (int'(dut.pulse_count[c][k]) != reference_count[c][k]) begin
          errors++;
          $display("ERROR count channel %0d segment %0d: got %0d expected %0d", c, k, dut.pulse_count[c][k], reference_count[c][k]);
        end
      end
    end
  endfunction

  task automatic clear_counts(input int channel, input int from);
    @(negedge clk);
    count_clear = 1'b1;
    count_clear_channel = 1'(channel);
    count_clear_from = 6'(from);
    @(negedge clk);
    count_clear = 1'b0;
    reference_clear(channel, from);
    @(negedge clk);
    check_counts();
  endtask

  // SEQUENCE
  // Monitor is on for two pulses in every four, so the two buffers' bits meet in all four combinations.
  logic buffer = 1'b0;
  int   pulse_number = 0;

  task automatic pulse(input int channel, input int segment, input int threshold, input int hot, input int gain,
                       input int mode = 0, input int clear_at_end_from = -1);
    make_spectrum(segment + channel, hot, 3, gain, mode);
    run_pass(channel, segment, threshold, 1'(pulse_number / 2), buffer, clear_at_end_from);
    buffer = ~buffer;
    pulse_number++;
  endtask

  initial begin
    for (int c = 0; c < 2; c++) for (int k = 0; k < 32; k++) reference_count[c][k] = 0;
    reference_mask[0] = '0;
    reference_mask[1] = '0;
    reference_monitor = 2'b00;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check_counts();
    check_monitor("after reset");

    // Four quiet pulses on each channel, then interference from the fifth on
    for (int p = 0; p < 4; p++) begin
      pulse(0, 3, 8, 0, 1);
      pulse(1, 3, 0, 0, 1);
    end
    pulse(0, 3, 8, 20, 8);
    pulse(1, 3, 0, 40, 2);
    pulse(0, 3, 8, 61, 16);
    pulse(0, 3, 255, 10, 64);

    // Counts: a clear above the segment leaves it, a clear at it restarts the four pulses
    clear_counts(0, 4);
    clear_counts(0, 32);
    pulse(0, 3, 4, 30, 8);
    clear_counts(0, 3);
    for (int p = 0; p < 4; p++) pulse(0, 3, 4, 30, 8);
    pulse(0, 3, 4, 50, 8);
    clear_counts(1, 0);
    pulse(1, 3, 0, 40, 8);

    // Extremes: the largest sub-band power (2^35) and zero power
    for (int p = 0; p < 4; p++) pulse(1, 31, 0, 0, 1, 2);
    pulse(1, 31, 0, 0, 1, 1);
    pulse(1, 31, 0, 0, 1, 2);

    // A clear in the cycle of the last output wins over that pass's count update
    pulse(1, 7, 0, 0, 1, 0, 5);
    pulse(0, 0, 0, 0, 1, 0, 0);

    $display("interference_detector_tb: %0d checks, %0d errors, %0d sub-bands blanked, detection %0d cycles after the last output",
             checks, errors, blanked, longest);
    if (errors == 0 && blanked > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
