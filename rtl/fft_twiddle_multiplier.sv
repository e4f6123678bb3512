// Complex product x (c - j s) with rounding by 2^14 and saturation, from radix-4 Booth digits of c and s, in two stages.
module fft_twiddle_multiplier #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic [23:0]             cosine_digits,
  input  logic [23:0]             sine_digits,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  // Each digit is {negative, two, one}; eight digits cover the 16-bit coefficients.
  localparam int DIGITS = 8;
  localparam int SUM_WIDTH = WIDTH + 16;
  localparam int ROWS = 2 * DIGITS + 3;
  localparam int SHIFT = 14;

  // Each Booth row is kept as WIDTH + 1 bits with its sign bit inverted, which stands for the row minus 2^WIDTH;
  // the constant puts back those offsets and adds the rounding half.
  function automatic logic [SUM_WIDTH-1:0] row_constant();
    logic [SUM_WIDTH-1:0] total;
    total = SUM_WIDTH'(1) << (SHIFT - 1);
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (SUM_WIDTH'(2) << (WIDTH + 2 * k));
    end
    return total;
  endfunction

  function automatic logic [WIDTH:0] booth_row(logic signed [WIDTH-1:0] x, logic [2:0] digit);
    logic signed [WIDTH:0] multiple;
    logic [WIDTH:0] row;
    if (digit[0]) begin
      multiple = (WIDTH+1)'(x);
    end else if (digit[1]) begin
      multiple = {x, 1'b0};
    end else begin
      multiple = '0;
    end
    row = digit[2] ? ~multiple : multiple;
    return {~row[WIDTH], row[WIDTH-1:0]};
  endfunction

  // PARTIAL PRODUCTS
  // re = x_re c + x_im s and im = x_im c - x_re s; negating s flips the sign of each of its digits.
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_re;
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_im;

  always_comb begin
    rows_re[2*DIGITS] = '0;
    rows_re[2*DIGITS+1] = '0;
    rows_im[2*DIGITS] = '0;
    rows_im[2*DIGITS+1] = '0;
    for (int k = 0; k < DIGITS; k++) begin
      rows_re[2*k] = SUM_WIDTH'(booth_row(in_re, cosine_digits[3*k +: 3])) << (2 * k);
      rows_re[2*k+1] = SUM_WIDTH'(booth_row(in_im, sine_digits[3*k +: 3])) << (2 * k);
      rows_im[2*k] = SUM_WIDTH'(booth_row(in_im, cosine_digits[3*k +: 3])) << (2 * k);
      rows_im[2*k+1] = SUM_WIDTH'(booth_row(in_re, sine_digits[3*k +: 3] ^ 3'b100)) << (2 * k);
      rows_re[2*DIGITS][2*k] = cosine_digits[3*k+2];
      rows_re[2*DIGITS+1][2*k] = sine_digits[3*k+2];
      rows_im[2*DIGITS][2*k] = cosine_digits[3*k+2];
      rows_im[2*DIGITS+1][2*k] = !sine_digits[3*k+2];
    end
    rows_re[2*DIGITS+2] = row_constant();
    rows_im[2*DIGITS+2] = row_constant();
  end

  // CARRY SAVE
  logic [SUM_WIDTH-1:0] tree_sum_re;
  logic [SUM_WIDTH-1:0] tree_carry_re;
  logic [SUM_WIDTH-1:0] tree_sum_im;
  logic [SUM_WIDTH-1:0] tree_carry_im;
  // The tree's carry rows have bits 1 and 0 at zero for every input (tests/proofs/twiddle_carry_low.ys), so the sum's
  // two low bits never carry into bit 2 and, lying below the rounding position, never reach the product: only bits
  // SUM_WIDTH-1 to 2 are registered.
  logic [SUM_WIDTH-1:2] save_sum_re;
  logic [SUM_WIDTH-1:2] save_carry_re;
  logic [SUM_WIDTH-1:2] save_sum_im;
  logic [SUM_WIDTH-1:2] save_carry_im;

  fft_carry_save #(.WIDTH(SUM_WIDTH), .ROWS(ROWS)) u_tree_re (
    .rows  (rows_re),
    .sum   (tree_sum_re),
    .carry (tree_carry_re)
  );

  fft_carry_save #(.WIDTH(SUM_WIDTH), .ROWS(ROWS)) u_tree_im (
    .rows  (rows_im),
    .sum   (tree_sum_im),
    .carry (tree_carry_im)
  );

  always_ff @(posedge clk) begin
    save_sum_re <= tree_sum_re[SUM_WIDTH-1:2];
    save_carry_re <= tree_carry_re[SUM_WIDTH-1:2];
    save_sum_im <= tree_sum_im[SUM_WIDTH-1:2];
    save_carry_im <= tree_carry_im[SUM_WIDTH-1:2];
  end

  // FINAL ADD AND SATURATION
  logic signed [SUM_WIDTH-1:0] total_re;
  logic signed [SUM_WIDTH-1:0] total_im;
  logic signed [WIDTH-1:0]     limited_re;
  logic signed [WIDTH-1:0]     limited_im;

  assign total_re = {save_sum_re + save_carry_re, 2'b00};
  assign total_im = {save_sum_im + save_carry_im, 2'b00};

  fft_saturate #(.INPUT_WIDTH(SUM_WIDTH - SHIFT), .OUTPUT_WIDTH(WIDTH)) u_saturate_re (
    .value     (total_re[SUM_WIDTH-1:SHIFT]),
    .saturated (limited_re)
  );

  fft_saturate #(.INPUT_WIDTH(SUM_WIDTH - SHIFT), .OUTPUT_WIDTH(WIDTH)) u_saturate_im (
    .value     (total_im[SUM_WIDTH-1:SHIFT]),
    .saturated (limited_im)
  );

  always_ff @(posedge clk) begin
    out_re <= limited_re;
    out_im <= limited_im;
  end

endmodule
