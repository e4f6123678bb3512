// Blanking, spectrum times replica and conjugation for the inverse pass.
module replica_multiply (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              inverse_start,
  input  logic              inverse_spectrum,
  input  logic [3:0]        inverse_hop,
  input  logic [1:0][63:0]  blank_mask,
  input  logic [1:0]        mask_monitor,

  output logic              spectrum_read,
  output logic              spectrum_buffer,
  output logic [7:0]        spectrum_address,
  input  logic [127:0]      spectrum_data,

  output logic              replica_read,
  output logic [3:0]        replica_hop,
  output logic [7:0]        replica_address,
  input  logic [127:0]      replica_data,

  output logic              product_valid,
  output logic              product_start,
  output logic [15:0]       product_re,
  output logic [15:0]       product_im
);

  // Bin n is addressed in cycle n + 1 after inverse_start and leaves seven cycles later.
  localparam int PIPELINE_DEPTH = 7;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // BIN COUNTER
  logic       active;
  logic [9:0] bin;
  logic       spectrum;
  logic [3:0] hop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      bin <= 10'd0;
    end else if (inverse_start) begin
      active <= 1'b1;
      bin <= 10'd0;
    end else if (active) begin
      active <= bin != 10'd1023;
      bin <= bin + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_start) begin
      spectrum <= inverse_spectrum;
      hop <= inverse_hop;
    end
  end

  // READS
  // SPEC word rev8(n[7:0]) holds bin n in lane rev2(n[9:8]); REP word n[9:2] is read once for its four bins.
  assign spectrum_read = active;
  assign spectrum_buffer = spectrum;
  assign spectrum_address = {bin[0], bin[1], bin[2], bin[3], bin[4], bin[5], bin[6], bin[7]};
  assign replica_read = active & (bin[1:0] == 2'd0);
  assign replica_hop = hop;
  assign replica_address = bin[9:2];

  // PIPELINE FLAGS
  logic [PIPELINE_DEPTH:1] stage_valid;
  logic [PIPELINE_DEPTH:1] stage_start;
  logic [1:0]              spectrum_lane;
  logic [1:0]              replica_lane [3];
  logic                    blank [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_start <= '0;
    end else begin
      stage_valid <= {stage_valid[PIPELINE_DEPTH-1:1], active};
      stage_start <= {stage_start[PIPELINE_DEPTH-1:1], active & (bin == 10'd0)};
    end
  end

  always_ff @(posedge clk) begin
    spectrum_lane <= {bin[8], bin[9]};
    replica_lane[1] <= bin[1:0];
    replica_lane[2] <= replica_lane[1];
    blank[1] <= blank_mask[spectrum][bin[9:4]] & ~mask_monitor[spectrum];
    blank[2] <= blank[1];
  end

  // OPERANDS
  logic [31:0]        spectrum_bin;
  logic signed [15:0] spectrum_re;
  logic signed [15:0] spectrum_im;
  logic signed [15:0] replica_re;
  logic signed [15:0] replica_im;

  always_ff @(posedge clk) begin
    spectrum_bin <= spectrum_data[32*spectrum_lane +: 32];
  end

  always_ff @(posedge clk) begin
    spectrum_re <= blank[2] ? 16'sd0 : spectrum_bin[31:16];
    spectrum_im <= blank[2] ? 16'sd0 : spectrum_bin[15:0];
    replica_re <= replica_data[32*replica_lane[2]+16 +: 16];
    replica_im <= replica_data[32*replica_lane[2] +: 16];
  end

  // PRODUCTS
  logic signed [31:0] re_re;
  logic signed [31:0] im_im;
  logic signed [31:0] re_im;
  logic signed [31:0] im_re;

  signed_multiplier u_re_re (
    .clk     (clk),
    .a       (spectrum_re),
    .b       (replica_re),
    .product (re_re)
  );

  signed_multiplier u_im_im (
    .clk     (clk),
    .a       (spectrum_im),
    .b       (replica_im),
    .product (im_im)
  );

  signed_multiplier u_re_im (
    .clk     (clk),
    .a       (spectrum_re),
    .b       (replica_im),
    .product (re_im)
  );

  signed_multiplier u_im_re (
    .clk     (clk),
    .a       (spectrum_im),
    .b       (replica_re),
    .product (im_re)
  );

  // ROUNDING
  logic signed [32:0] real_sum;
  logic signed [32:0] imaginary_sum;
  logic signed [17:0] real_rounded;
  logic signed [17:0] imaginary_rounded;

  assign real_sum = 33'(re_re) - 33'(im_im) + 33'sd16384;
  assign imaginary_sum = 33'(re_im) + 33'(im_re) + 33'sd16384;

  always_ff @(posedge clk) begin
    real_rounded <= real_sum[32:15];
    imaginary_rounded <= imaginary_sum[32:15];
  end

  // SATURATION AND CONJUGATE
  // The negated imaginary part saturates again: -(-32768) becomes 32767.
  logic [15:0] imaginary_saturated;

  assign imaginary_saturated = saturate(imaginary_rounded);

  always_ff @(posedge clk) begin
    product_re <= saturate(real_rounded);
    product_im <= imaginary_saturated == 16'h8000 ? 16'h7fff : 16'd0 - imaginary_saturated;
  end

  assign product_valid = stage_valid[PIPELINE_DEPTH];
  assign product_start = stage_start[PIPELINE_DEPTH];

endmodule
