// Sub-band log power of each forward spectrum, compared with the median of the last four pulses.
module interference_detector
  import kermesite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 fft_valid,
  input  logic                 fft_start,
  input  logic [9:0]           fft_index,
  input  logic [TAG_WIDTH-1:0] fft_tag,

  output logic                 read,
  output logic                 buffer,
  output logic [7:0]           address,
  input  logic [127:0]         data,

  input  logic                 count_clear,
  input  logic                 count_clear_channel,
  input  logic [5:0]           count_clear_from,

  output logic [1:0][63:0]     blank_mask,
  output logic [1:0]           mask_monitor
);

  function automatic logic [1:0] reverse2(input logic [1:0] value);
    return {value[0], value[1]};
  endfunction

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // Level 4e + f, with e the position of the leading one and f the two bits below it.
  function automatic logic [7:0] log_level(input logic [35:0] power);
    logic [37:0] padded;
    logic [7:0]  level;
    padded = {power, 2'b00};
    level = 8'd0;
    for (int e = 0; e < 36; e++) begin
      if (power[e]) begin
        level = {6'(e), padded[e+1], padded[e]};
      end
    end
    return level;
  endfunction

  // PASS END
  // The last word reaches SPEC two cycles after the last output, so reads begin three cycles later.
  logic       pass_end;
  logic [2:0] launch;
  logic       spectrum;
  logic       channel;
  logic [4:0] segment;
  logic [7:0] threshold;
  logic       monitor;

  assign pass_end = fft_valid & ~fft_tag[TAG_INVERSE] & (fft_index == 10'd1023);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 3'd0;
    end else begin
      launch <= {launch[1:0], pass_end};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      spectrum <= fft_tag[TAG_BUFFER];
      channel <= fft_tag[TAG_CHANNEL];
      segment <= fft_tag[TAG_SEGMENT_HI:TAG_SEGMENT_LO];
      threshold <= fft_tag[TAG_THRESHOLD_HI:TAG_THRESHOLD_LO];
      monitor <= fft_tag[TAG_MONITOR];
    end
  end

  // PULSE COUNTS
  // A clear in the same cycle as the update of the same count wins.
  logic [1:0][31:0][2:0] pulse_count;
  logic                  history_full;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    for (genvar k = 0; k < 32; k++) begin : g_segment
      logic update;
      logic clear;

      assign update = pass_end & (fft_tag[TAG_CHANNEL] == 1'(c)) & (fft_tag[TAG_SEGMENT_HI:TAG_SEGMENT_LO] == 5'(k));
      assign clear = count_clear & (count_clear_channel == 1'(c)) & (count_clear_from <= 6'(k));

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          pulse_count[c][k] <= 3'd0;
        end else if (update && pulse_count[c][k] != 3'd4) begin
          pulse_count[c][k] <= pulse_count[c][k] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      history_full <= pulse_count[fft_tag[TAG_CHANNEL]][fft_tag[TAG_SEGMENT_HI:TAG_SEGMENT_LO]] == 3'd4;
    end
  end

  // SPECTRUM READS
  // Word w holds bins rev8(w) + {0, 512, 256, 768}; stepping w[7:4] fastest completes four sub-bands every 16 reads.
  // A word is read every other cycle and its lanes go through the two power units in pairs, 0 and 1, then 2 and 3.
  logic       reading;
  logic [8:0] read_step;
  logic [7:0] read_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_step <= 9'd0;
    end else if (launch[2]) begin
      reading <= 1'b1;
      read_step <= 9'd0;
    end else if (reading) begin
      reading <= read_step != 9'd511;
      read_step <= read_step + 9'd1;
    end
  end

  assign read_count = read_step[8:1];
  assign read = reading & ~read_step[0];
  assign buffer = spectrum;
  assign address = {read_count[3:0], read_count[7:4]};

  // Flags of each lane pair, aligned with the stages below
  logic [7:1]      stage_valid;
  logic [7:1]      stage_pair;
  logic [5:1]      stage_first;
  logic [7:1]      stage_last;
  logic [7:1][3:0] stage_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], reading};
    end
  end

  always_ff @(posedge clk) begin
    stage_pair <= {stage_pair[6:1], read_step[0]};
    stage_first <= {stage_first[4:1], read_count[3:0] == 4'd0};
    stage_last <= {stage_last[6:1], read_count[3:0] == 4'd15};
    stage_group <= {stage_group[6:1], read_count[7:4]};
  end

  // BIN POWERS
  logic [127:0]     word;
  logic [63:0]      pair;
  logic [1:0][31:0] power;

  always_ff @(posedge clk) begin
    if (stage_valid[1] && !stage_pair[1]) begin
      word <= data;
    end
  end

  assign pair = stage_pair[2] ? word[127:64] : word[63:0];

  for (genvar i = 0; i < 2; i++) begin : g_power
    bin_power u_bin_power (
      .clk   (clk),
      .re    (pair[32*i+16 +: 16]),
      .im    (pair[32*i +: 16]),
      .power (power[i])
    );
  end

  // SUB-BAND SUMS
  // The 36-bit sum is split: the upper half adds the lower half's carry one cycle later.
  logic [3:0][17:0] sum_low;
  logic [3:0]       sum_carry;
  logic [3:0][13:0] power_high;
  logic [3:0][17:0] sum_high;
  logic [3:0][17:0] total_low;
  logic [3:0][35:0] total;

  for (genvar j = 0; j < 4; j++) begin : g_sum
    logic low_here;
    logic high_here;

    assign low_here = stage_valid[4] & (stage_pair[4] == 1'(j / 2));
    assign high_here = stage_valid[5] & (stage_pair[5] == 1'(j / 2));

    always_ff @(posedge clk) begin
      if (low_here) begin
        {sum_carry[j], sum_low[j]} <= 19'(stage_first[4] ? 18'd0 : sum_low[j]) + 19'(power[j % 2][17:0]);
        power_high[j] <= power[j % 2][31:18];
      end
      if (high_here) begin
        sum_high[j] <= (stage_first[5] ? 18'd0 : sum_high[j]) + 18'(power_high[j]) + 18'(sum_carry[j]);
      end
      if (high_here && stage_last[5]) begin
        total_low[j] <= sum_low[j];
      end
    end

    assign total[j] = {sum_high[j], total_low[j]};
  end

  // LOG LEVELS
  // The two totals of a lane pair are registered before the log, then each sub-band s takes its level from lane
  // rev2(s[5:4]) of group rev4(s[3:0]).
  logic [1:0][35:0] pair_total;
  logic [63:0][7:0] level;

  always_ff @(posedge clk) begin
    pair_total[0] <= stage_pair[6] ? total[2] : total[0];
    pair_total[1] <= stage_pair[6] ? total[3] : total[1];
  end

  for (genvar s = 0; s < 64; s++) begin : g_level
    always_ff @(posedge clk) begin
      if (stage_valid[7] && stage_last[7] && stage_pair[7] == 1'((s / 16) % 2) && stage_group[7] == reverse4(4'(s % 16))) begin
        level[s] <= log_level(pair_total[s / 32]);
      end
    end
  end

  // HISTORY
  // Each of the segment's eight words is read, captured, written back with the new levels, and its eight sub-bands are
  // then compared one per cycle: step 2 + i selects sub-band i, step 3 + i forms its median, step 4 + i compares.
  localparam int LAST_STEP = 11;

  logic         history_active;
  logic [2:0]   history_word;
  logic [3:0]   history_step;
  logic [255:0] history;
  logic [255:0] history_update;
  logic [63:0]  word_level;
  logic [1:0]   history_enable;
  logic         history_read;
  logic         history_write;
  logic [255:0] history_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_active <= 1'b0;
      history_word <= 3'd0;
      history_step <= 4'd0;
    end else if (stage_valid[7] && stage_last[7] && stage_pair[7] && stage_group[7] == 4'd15) begin
      history_active <= 1'b1;
      history_word <= 3'd0;
      history_step <= 4'd0;
    end else if (history_active) begin
      if (history_step == 4'(LAST_STEP)) begin
        history_step <= 4'd0;
        history_word <= history_word + 3'd1;
        history_active <= history_word != 3'd7;
      end else begin
        history_step <= history_step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (history_active && history_step == 4'd1) begin
      word_level <= level[8*history_word +: 8];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_update
    assign history_update[32*i +: 32] = {history[32*i +: 24], word_level[8*i +: 8]};
  end

  assign history_read = history_active & (history_step == 4'd0);
  assign history_write = history_active & (history_step == 4'd2);
  assign history_enable[0] = ~channel & (history_read | history_write);
  assign history_enable[1] = channel & (history_read | history_write);

  sram_256x256 u_hist0 (
    .clk        (clk),
    .enable     (history_enable[0]),
    .write      (history_write),
    .address    ({segment, history_word}),
    .write_data (history_update),
    .read_data  (history_data[0])
  );

  sram_256x256 u_hist1 (
    .clk        (clk),
    .enable     (history_enable[1]),
    .write      (history_write),
    .address    ({segment, history_word}),
    .write_data (history_update),
    .read_data  (history_data[1])
  );

  always_ff @(posedge clk) begin
    if (history_active && history_step == 4'd1) begin
      history <= channel ? history_data[1] : history_data[0];
    end
  end

  // MEDIAN
  // The median of four is (second + third) >> 1, the sum less the smallest and the largest.
  logic [2:0]      select_band;
  logic [3:0][7:0] pulse;
  logic [7:0]      low_a;
  logic [7:0]      high_a;
  logic [7:0]      low_b;
  logic [7:0]      high_b;
  logic [7:0]      smallest;
  logic [7:0]      largest;
  logic [9:0]      middle_sum;
  logic [7:0]      median;

  assign select_band = 3'(history_step - 4'd2);

  logic [7:0]      select_level;
  logic [7:0]      band_level;

  always_ff @(posedge clk) begin
    pulse <= history[32*select_band +: 32];
    select_level <= word_level[8*select_band +: 8];
  end

  assign low_a = pulse[0] < pulse[1] ? pulse[0] : pulse[1];
  assign high_a = pulse[0] < pulse[1] ? pulse[1] : pulse[0];
  assign low_b = pulse[2] < pulse[3] ? pulse[2] : pulse[3];
  assign high_b = pulse[2] < pulse[3] ? pulse[3] : pulse[2];
  assign smallest = low_a < low_b ? low_a : low_b;
  assign largest = high_a < high_b ? high_b : high_a;
  assign middle_sum = 10'(pulse[0]) + 10'(pulse[1]) + 10'(pulse[2]) + 10'(pulse[3]) - 10'(smallest) - 10'(largest);

  always_ff @(posedge clk) begin
    median <= middle_sum[8:1];
    band_level <= select_level;
  end

  // BLANK MASK
  logic       blank;
  logic [7:0] word_blank;

  assign blank = history_full & (9'(band_level) > 9'(median) + 9'(threshold));

  always_ff @(posedge clk) begin
    word_blank <= {blank, word_blank[7:1]};
  end

  // A mask made with monitor on flags its segment but zeroes no bin; it is taken with the mask's clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_monitor <= 2'b00;
    end else if (launch[0]) begin
      mask_monitor[spectrum] <= monitor;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_mask
    for (genvar w = 0; w < 8; w++) begin : g_word
      always_ff @(posedge clk) begin
        if (!rst_n || (launch[0] && spectrum == 1'(b))) begin
          blank_mask[b][8*w +: 8] <= 8'd0;
        end else if (history_active && history_step == 4'(LAST_STEP) && spectrum == 1'(b) && history_word == 3'(w)) begin
          blank_mask[b][8*w +: 8] <= {blank, word_blank[7:1]};
        end
      end
    end
  end

endmodule
