// 1,024-point radix-2^2 single-path delay feedback FFT, natural order in, bit-reversed order out.
module fft_pipeline
  import kermesite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 in_valid,
  input  logic                 in_start,
  input  logic [15:0]          in_re,
  input  logic [15:0]          in_im,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic                 out_start,
  output logic [9:0]           out_index,
  output logic [22:0]          out_re,
  output logic [22:0]          out_im,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // PIPELINE OFFSETS
  // Cycles from the input register to the register that feeds each stage; a butterfly of delay N takes N + 1 cycles
  // and a twiddle multiplier 2.
  localparam int STAGE1_OFFSET = 513;
  localparam int TWIDDLE0_OFFSET = STAGE1_OFFSET + 257;
  localparam int STAGE2_OFFSET = TWIDDLE0_OFFSET + 2;
  localparam int STAGE3_OFFSET = STAGE2_OFFSET + 129;
  localparam int TWIDDLE1_OFFSET = STAGE3_OFFSET + 65;
  localparam int STAGE4_OFFSET = TWIDDLE1_OFFSET + 2;
  localparam int STAGE5_OFFSET = STAGE4_OFFSET + 33;
  localparam int TWIDDLE2_OFFSET = STAGE5_OFFSET + 17;
  localparam int STAGE6_OFFSET = TWIDDLE2_OFFSET + 2;
  localparam int STAGE7_OFFSET = STAGE6_OFFSET + 9;
  localparam int TWIDDLE3_OFFSET = STAGE7_OFFSET + 5;
  localparam int STAGE8_OFFSET = TWIDDLE3_OFFSET + 2;
  localparam int STAGE9_OFFSET = STAGE8_OFFSET + 3;
  localparam int OUTPUT_OFFSET = STAGE9_OFFSET + 2;

  // in_start to out_start, in cycles of clk while the pipeline runs
  localparam int FFT_LATENCY = OUTPUT_OFFSET + 1;

  // CLOCK GATE
  // The clock runs while a valid sample is inside, that is for FFT_LATENCY cycles after the last valid input, which
  // includes the edge that lowers out_valid after the last output. It also runs during reset.
  logic [10:0] drain;
  logic        clock_enable;
  logic        gated_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (in_valid) begin
      drain <= 11'(FFT_LATENCY);
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  assign clock_enable = in_valid || drain != '0 || !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clock)
  );

  // INPUT REGISTER AND POSITION
  // count is the position of the sample in the input register. Passes start 1,024 cycles apart or after the pipeline
  // has drained, so every stage can take its position as count minus its offset, modulo 1,024.
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;
  logic [9:0]         count;

  always_ff @(posedge gated_clock) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_start) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  // STAGE CONTROL
  // Each control bit is registered from the position one cycle ahead; stage 0 has no earlier cycle and takes in_start.
  logic [9:0] ahead1;
  logic [9:0] ahead2;
  logic [9:0] ahead3;
  logic [9:0] ahead4;
  logic [9:0] ahead5;
  logic [9:0] ahead6;
  logic [9:0] ahead7;
  logic [9:0] ahead8;
  logic [9:0] ahead9;
  logic [9:0] ahead_output;
  logic       combine0;
  logic       combine1;
  logic       combine2;
  logic       combine3;
  logic       combine4;
  logic       combine5;
  logic       combine6;
  logic       combine7;
  logic       combine8;
  logic       combine9;
  logic       rotate1;
  logic       rotate3;
  logic       rotate5;
  logic       rotate7;
  logic       rotate9;

  assign ahead1 = count + 10'(1 - STAGE1_OFFSET);
  assign ahead2 = count + 10'(1 - STAGE2_OFFSET);
  assign ahead3 = count + 10'(1 - STAGE3_OFFSET);
  assign ahead4 = count + 10'(1 - STAGE4_OFFSET);
  assign ahead5 = count + 10'(1 - STAGE5_OFFSET);
  assign ahead6 = count + 10'(1 - STAGE6_OFFSET);
  assign ahead7 = count + 10'(1 - STAGE7_OFFSET);
  assign ahead8 = count + 10'(1 - STAGE8_OFFSET);
  assign ahead9 = count + 10'(1 - STAGE9_OFFSET);
  assign ahead_output = count + 10'(1 - OUTPUT_OFFSET);

  // Stage 0's control bit is count[9] itself (a register loaded with (count + 1)[9], and cleared by the same reset
  // and start as count, holds count[9] on every cycle); it is taken from count, not kept as a second register.
  assign combine0 = count[9];

  always_ff @(posedge gated_clock) begin
    combine1 <= ahead1[8];
    rotate1 <= ahead1[9];
    combine2 <= ahead2[7];
    combine3 <= ahead3[6];
    rotate3 <= ahead3[7];
    combine4 <= ahead4[5];
    combine5 <= ahead5[4];
    rotate5 <= ahead5[5];
    combine6 <= ahead6[3];
    combine7 <= ahead7[2];
    rotate7 <= ahead7[3];
    combine8 <= ahead8[1];
    combine9 <= ahead9[0];
    rotate9 <= ahead9[1];
  end

  // TWIDDLE POSITIONS
  // Each twiddle looks its factor up three cycles before the sample arrives.
  logic [9:0] twiddle_position0;
  logic [9:0] twiddle_position1;
  logic [9:0] twiddle_position2;
  logic [9:0] twiddle_position3;

  always_ff @(posedge gated_clock) begin
    twiddle_position0 <= count + 10'(4 - TWIDDLE0_OFFSET);
    twiddle_position1 <= count + 10'(4 - TWIDDLE1_OFFSET);
    twiddle_position2 <= count + 10'(4 - TWIDDLE2_OFFSET);
    twiddle_position3 <= count + 10'(4 - TWIDDLE3_OFFSET);
  end

  // PAIR 0
  logic signed [15:0] stage0_re;
  logic signed [15:0] stage0_im;
  logic signed [15:0] feedback0_re;
  logic signed [15:0] feedback0_im;
  logic signed [15:0] delayed0_re;
  logic signed [15:0] delayed0_im;
  logic signed [15:0] stage1_re;
  logic signed [15:0] stage1_im;
  logic signed [15:0] feedback1_re;
  logic signed [15:0] feedback1_im;
  logic signed [15:0] delayed1_re;
  logic signed [15:0] delayed1_im;
  logic signed [15:0] twiddle0_re;
  logic signed [15:0] twiddle0_im;
  logic               dl0_write;
  logic               dl0_read;
  logic [7:0]         dl0_address;
  logic [63:0]        dl0_write_data;
  logic [63:0]        dl0_read_data;
  logic               dl1_write;
  logic               dl1_read;
  logic [6:0]         dl1_address;
  logic [63:0]        dl1_write_data;
  logic [63:0]        dl1_read_data;

  fft_butterfly #(.INPUT_WIDTH(16), .OUTPUT_WIDTH(16), .SCALED(1'b1)) u_stage0 (
    .clk         (gated_clock),
    .combine     (combine0),
    .rotate      (1'b0),
    .in_re       (input_re),
    .in_im       (input_im),
    .delayed_re  (delayed0_re),
    .delayed_im  (delayed0_im),
    .feedback_re (feedback0_re),
    .feedback_im (feedback0_im),
    .out_re      (stage0_re),
    .out_im      (stage0_im)
  );

  fft_delay_packed #(.WIDTH(16), .DEPTH(512), .ADDRESS_WIDTH(8)) u_delay0 (
    .clk               (gated_clock),
    .rst_n             (rst_n),
    .in_re             (feedback0_re),
    .in_im             (feedback0_im),
    .out_re            (delayed0_re),
    .out_im            (delayed0_im),
    .memory_write      (dl0_write),
    .memory_read       (dl0_read),
    .memory_address    (dl0_address),
    .memory_write_data (dl0_write_data),
    .memory_read_data  (dl0_read_data)
  );

  sram_256x64 u_dl0 (
    .clk        (gated_clock),
    .enable     (dl0_write | dl0_read),
    .write      (dl0_write),
    .address    (dl0_address),
    .write_data (dl0_write_data),
    .read_data  (dl0_read_data)
  );

  fft_butterfly #(.INPUT_WIDTH(16), .OUTPUT_WIDTH(16), .SCALED(1'b1)) u_stage1 (
    .clk         (gated_clock),
    .combine     (combine1),
    .rotate      (rotate1),
    .in_re       (stage0_re),
    .in_im       (stage0_im),
    .delayed_re  (delayed1_re),
    .delayed_im  (delayed1_im),
    .feedback_re (feedback1_re),
    .feedback_im (feedback1_im),
    .out_re      (stage1_re),
    .out_im      (stage1_im)
  );

  fft_delay_packed #(.WIDTH(16), .DEPTH(256), .ADDRESS_WIDTH(7)) u_delay1 (
    .clk               (gated_clock),
    .rst_n             (rst_n),
    .in_re             (feedback1_re),
    .in_im             (feedback1_im),
    .out_re            (delayed1_re),
    .out_im            (delayed1_im),
    .memory_write      (dl1_write),
    .memory_read       (dl1_read),
    .memory_address    (dl1_address),
    .memory_write_data (dl1_write_data),
    .memory_read_data  (dl1_read_data)
  );

  sram_128x64 u_dl1 (
    .clk        (gated_clock),
    .enable     (dl1_write | dl1_read),
    .write      (dl1_write),
    .address    (dl1_address),
    .write_data (dl1_write_data),
    .read_data  (dl1_read_data)
  );

  fft_twiddle #(.WIDTH(16), .PAIR(0)) u_twiddle0 (
    .clk      (gated_clock),
    .position (twiddle_position0),
    .in_re    (stage1_re),
    .in_im    (stage1_im),
    .out_re   (twiddle0_re),
    .out_im   (twiddle0_im)
  );

  // PAIR 1
  logic signed [15:0] stage2_re;
  logic signed [15:0] stage2_im;
  logic signed [15:0] feedback2_re;
  logic signed [15:0] feedback2_im;
  logic signed [15:0] delayed2_re;
  logic signed [15:0] delayed2_im;
  logic signed [16:0] stage3_re;
  logic signed [16:0] stage3_im;
  logic signed [16:0] feedback3_re;
  logic signed [16:0] feedback3_im;
  logic signed [16:0] delayed3_re;
  logic signed [16:0] delayed3_im;
  logic signed [16:0] twiddle1_re;
  logic signed [16:0] twiddle1_im;
  logic               dl2_write;
  logic               dl2_read;
  logic [5:0]         dl2_address;
  logic [63:0]        dl2_write_data;
  logic [63:0]        dl2_read_data;
  logic               dl3_write;
  logic [5:0]         dl3_write_address;
  logic [63:0]        dl3_write_data;
  logic               dl3_read;
  logic [5:0]         dl3_read_address;
  logic [63:0]        dl3_read_data;

  fft_butterfly #(.INPUT_WIDTH(16), .OUTPUT_WIDTH(16), .SCALED(1'b1)) u_stage2 (
    .clk         (gated_clock),
    .combine     (combine2),
    .rotate      (1'b0),
    .in_re       (twiddle0_re),
    .in_im       (twiddle0_im),
    .delayed_re  (delayed2_re),
    .delayed_im  (delayed2_im),
    .feedback_re (feedback2_re),
    .feedback_im (feedback2_im),
    .out_re      (stage2_re),
    .out_im      (stage2_im)
  );

  fft_delay_packed #(.WIDTH(16), .DEPTH(128), .ADDRESS_WIDTH(6)) u_delay2 (
    .clk               (gated_clock),
    .rst_n             (rst_n),
    .in_re             (feedback2_re),
    .in_im             (feedback2_im),
    .out_re            (delayed2_re),
    .out_im            (delayed2_im),
    .memory_write      (dl2_write),
    .memory_read       (dl2_read),
    .memory_address    (dl2_address),
    .memory_write_data (dl2_write_data),
    .memory_read_data  (dl2_read_data)
  );

  regfile_64x64 u_dl2 (
    .clk           (gated_clock),
    .write         (dl2_write),
    .write_address (dl2_address),
    .write_data    (dl2_write_data),
    .read          (dl2_read),
    .read_address  (dl2_address),
    .read_data     (dl2_read_data)
  );

  fft_butterfly #(.INPUT_WIDTH(16), .OUTPUT_WIDTH(17), .SCALED(1'b0)) u_stage3 (
    .clk         (gated_clock),
    .combine     (combine3),
    .rotate      (rotate3),
    .in_re       (stage2_re),
    .in_im       (stage2_im),
    .delayed_re  (delayed3_re),
    .delayed_im  (delayed3_im),
    .feedback_re (feedback3_re),
    .feedback_im (feedback3_im),
    .out_re      (stage3_re),
    .out_im      (stage3_im)
  );

  fft_delay_single #(.WIDTH(17), .DEPTH(64), .ADDRESS_WIDTH(6), .DATA_WIDTH(64)) u_delay3 (
    .clk                  (gated_clock),
    .rst_n                (rst_n),
    .in_re                (feedback3_re),
    .in_im                (feedback3_im),
    .out_re               (delayed3_re),
    .out_im               (delayed3_im),
    .memory_write         (dl3_write),
    .memory_write_address (dl3_write_address),
    .memory_write_data    (dl3_write_data),
    .memory_read          (dl3_read),
    .memory_read_address  (dl3_read_address),
    .memory_read_data     (dl3_read_data)
  );

  regfile_64x64 u_dl3 (
    .clk           (gated_clock),
    .write         (dl3_write),
    .write_address (dl3_write_address),
    .write_data    (dl3_write_data),
    .read          (dl3_read),
    .read_address  (dl3_read_address),
    .read_data     (dl3_read_data)
  );

  fft_twiddle #(.WIDTH(17), .PAIR(1)) u_twiddle1 (
    .clk      (gated_clock),
    .position (twiddle_position1),
    .in_re    (stage3_re),
    .in_im    (stage3_im),
    .out_re   (twiddle1_re),
    .out_im   (twiddle1_im)
  );

  // PAIR 2
  logic signed [17:0] stage4_re;
  logic signed [17:0] stage4_im;
  logic signed [17:0] feedback4_re;
  logic signed [17:0] feedback4_im;
  logic signed [17:0] delayed4_re;
  logic signed [17:0] delayed4_im;
  logic signed [18:0] stage5_re;
  logic signed [18:0] stage5_im;
  logic signed [18:0] feedback5_re;
  logic signed [18:0] feedback5_im;
  logic signed [18:0] delayed5_re;
  logic signed [18:0] delayed5_im;
  logic signed [18:0] twiddle2_re;
  logic signed [18:0] twiddle2_im;
  logic               dl4_write;
  logic [4:0]         dl4_write_address;
  logic [45:0]        dl4_write_data;
  logic               dl4_read;
  logic [4:0]         dl4_read_address;
  logic [45:0]        dl4_read_data;

  fft_butterfly #(.INPUT_WIDTH(17), .OUTPUT_WIDTH(18), .SCALED(1'b0)) u_stage4 (
    .clk         (gated_clock),
    .combine     (combine4),
    .rotate      (1'b0),
    .in_re       (twiddle1_re),
    .in_im       (twiddle1_im),
    .delayed_re  (delayed4_re),
    .delayed_im  (delayed4_im),
    .feedback_re (feedback4_re),
    .feedback_im (feedback4_im),
    .out_re      (stage4_re),
    .out_im      (stage4_im)
  );

  fft_delay_single #(.WIDTH(18), .DEPTH(32), .ADDRESS_WIDTH(5), .DATA_WIDTH(46)) u_delay4 (
    .clk                  (gated_clock),
    .rst_n                (rst_n),
    .in_re                (feedback4_re),
    .in_im                (feedback4_im),
    .out_re               (delayed4_re),
    .out_im               (delayed4_im),
    .memory_write         (dl4_write),
    .memory_write_address (dl4_write_address),
    .memory_write_data    (dl4_write_data),
    .memory_read          (dl4_read),
    .memory_read_address  (dl4_read_address),
    .memory_read_data     (dl4_read_data)
  );

  regfile_32x46 u_dl4 (
    .clk           (gated_clock),
    .write         (dl4_write),
    .write_address (dl4_write_address),
    .write_data    (dl4_write_data),
    .read          (dl4_read),
    .read_address  (dl4_read_address),
    .read_data     (dl4_read_data)
  );

  fft_butterfly #(.INPUT_WIDTH(18), .OUTPUT_WIDTH(19), .SCALED(1'b0)) u_stage5 (
    .clk         (gated_clock),
    .combine     (combine5),
    .rotate      (rotate5),
    .in_re       (stage4_re),
    .in_im       (stage4_im),
    .delayed_re  (delayed5_re),
    .delayed_im  (delayed5_im),
    .feedback_re (feedback5_re),
    .feedback_im (feedback5_im),
    .out_re      (stage5_re),
    .out_im      (stage5_im)
  );

  fft_delay_flops #(.WIDTH(19), .DEPTH(16)) u_delay5 (
    .clk    (gated_clock),
    .in_re  (feedback5_re),
    .in_im  (feedback5_im),
    .out_re (delayed5_re),
    .out_im (delayed5_im)
  );

  fft_twiddle #(.WIDTH(19), .PAIR(2)) u_twiddle2 (
    .clk      (gated_clock),
    .position (twiddle_position2),
    .in_re    (stage5_re),
    .in_im    (stage5_im),
    .out_re   (twiddle2_re),
    .out_im   (twiddle2_im)
  );

  // PAIR 3
  logic signed [19:0] stage6_re;
  logic signed [19:0] stage6_im;
  logic signed [19:0] feedback6_re;
  logic signed [19:0] feedback6_im;
  logic signed [19:0] delayed6_re;
  logic signed [19:0] delayed6_im;
  logic signed [20:0] stage7_re;
  logic signed [20:0] stage7_im;
  logic signed [20:0] feedback7_re;
  logic signed [20:0] feedback7_im;
  logic signed [20:0] delayed7_re;
  logic signed [20:0] delayed7_im;
  logic signed [20:0] twiddle3_re;
  logic signed [20:0] twiddle3_im;

  fft_butterfly #(.INPUT_WIDTH(19), .OUTPUT_WIDTH(20), .SCALED(1'b0)) u_stage6 (
    .clk         (gated_clock),
    .combine     (combine6),
    .rotate      (1'b0),
    .in_re       (twiddle2_re),
    .in_im       (twiddle2_im),
    .delayed_re  (delayed6_re),
    .delayed_im  (delayed6_im),
    .feedback_re (feedback6_re),
    .feedback_im (feedback6_im),
    .out_re      (stage6_re),
    .out_im      (stage6_im)
  );

  fft_delay_flops #(.WIDTH(20), .DEPTH(8)) u_delay6 (
    .clk    (gated_clock),
    .in_re  (feedback6_re),
    .in_im  (feedback6_im),
    .out_re (delayed6_re),
    .out_im (delayed6_im)
  );

  fft_butterfly #(.INPUT_WIDTH(20), .OUTPUT_WIDTH(21), .SCALED(1'b0)) u_stage7 (
    .clk         (gated_clock),
    .combine     (combine7),
    .rotate      (rotate7),
    .in_re       (stage6_re),
    .in_im       (stage6_im),
    .delayed_re  (delayed7_re),
    .delayed_im  (delayed7_im),
    .feedback_re (feedback7_re),
    .feedback_im (feedback7_im),
    .out_re      (stage7_re),
    .out_im      (stage7_im)
  );

  fft_delay_flops #(.WIDTH(21), .DEPTH(4)) u_delay7 (
    .clk    (gated_clock),
    .in_re  (feedback7_re),
    .in_im  (feedback7_im),
    .out_re (delayed7_re),
    .out_im (delayed7_im)
  );

  fft_twiddle #(.WIDTH(21), .PAIR(3)) u_twiddle3 (
    .clk      (gated_clock),
    .position (twiddle_position3),
    .in_re    (stage7_re),
    .in_im    (stage7_im),
    .out_re   (twiddle3_re),
    .out_im   (twiddle3_im)
  );

  // PAIR 4
  logic signed [21:0] stage8_re;
  logic signed [21:0] stage8_im;
  logic signed [21:0] feedback8_re;
  logic signed [21:0] feedback8_im;
  logic signed [21:0] delayed8_re;
  logic signed [21:0] delayed8_im;
  logic signed [22:0] stage9_re;
  logic signed [22:0] stage9_im;
  logic signed [22:0] feedback9_re;
  logic signed [22:0] feedback9_im;
  logic signed [22:0] delayed9_re;
  logic signed [22:0] delayed9_im;

  fft_butterfly #(.INPUT_WIDTH(21), .OUTPUT_WIDTH(22), .SCALED(1'b0)) u_stage8 (
    .clk         (gated_clock),
    .combine     (combine8),
    .rotate      (1'b0),
    .in_re       (twiddle3_re),
    .in_im       (twiddle3_im),
    .delayed_re  (delayed8_re),
    .delayed_im  (delayed8_im),
    .feedback_re (feedback8_re),
    .feedback_im (feedback8_im),
    .out_re      (stage8_re),
    .out_im      (stage8_im)
  );

  fft_delay_flops #(.WIDTH(22), .DEPTH(2)) u_delay8 (
    .clk    (gated_clock),
    .in_re  (feedback8_re),
    .in_im  (feedback8_im),
    .out_re (delayed8_re),
    .out_im (delayed8_im)
  );

  fft_butterfly #(.INPUT_WIDTH(22), .OUTPUT_WIDTH(23), .SCALED(1'b0)) u_stage9 (
    .clk         (gated_clock),
    .combine     (combine9),
    .rotate      (rotate9),
    .in_re       (stage8_re),
    .in_im       (stage8_im),
    .delayed_re  (delayed9_re),
    .delayed_im  (delayed9_im),
    .feedback_re (feedback9_re),
    .feedback_im (feedback9_im),
    .out_re      (stage9_re),
    .out_im      (stage9_im)
  );

  fft_delay_flops #(.WIDTH(23), .DEPTH(1)) u_delay9 (
    .clk    (gated_clock),
    .in_re  (feedback9_re),
    .in_im  (feedback9_im),
    .out_re (delayed9_re),
    .out_im (delayed9_im)
  );

  assign out_re = stage9_re;
  assign out_im = stage9_im;

  // PASS TRACKING
  // A pass's start and tag wait in one of two entries, because the next pass can start before this one's output does.
  logic                 entry_active [2];
  logic [10:0]          entry_age [2];
  logic [TAG_WIDTH-1:0] entry_tag [2];
  logic                 next_entry;
  logic [1:0]           entry_due;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_due[i] = entry_active[i] && entry_age[i] == 11'(OUTPUT_OFFSET - 1);
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      next_entry <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        entry_active[i] <= 1'b0;
        entry_age[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (in_start && next_entry == 1'(i)) begin
          entry_active[i] <= 1'b1;
          entry_age[i] <= '0;
        end else if (entry_due[i]) begin
          entry_active[i] <= 1'b0;
        end else if (entry_active[i]) begin
          entry_age[i] <= entry_age[i] + 1'b1;
        end
      end
      if (in_start) begin
        next_entry <= !next_entry;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int i = 0; i < 2; i++) begin
      if (in_start && next_entry == 1'(i)) begin
        entry_tag[i] <= in_tag;
      end
    end
  end

  // OUTPUT CONTROL
  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_index <= '0;
      out_tag <= '0;
    end else begin
      out_start <= entry_due != 2'b00;
      out_valid <= entry_due != 2'b00 || (out_valid && out_index != 10'd1023);
      out_index <= ahead_output;
      if (entry_due[0]) begin
        out_tag <= entry_tag[0];
      end else if (entry_due[1]) begin
        out_tag <= entry_tag[1];
      end
    end
  end

endmodule
