// Unit bench of the replica multiply with the spectrum buffer and replica store: timing, blanking and product arithmetic.
`timescale 1ns / 1ps
module replica_multiply_tb;
  import kermesite_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 fft_valid = 1'b0;
  logic [9:0]           fft_index = '0;
  logic [22:0]          fft_re = '0;
  logic [22:0]          fft_im = '0;
  logic [TAG_WIDTH-1:0] fft_tag = '0;
  logic [127:0]         detector_data;
  logic                 inverse_read;
  logic                 inverse_buffer;
  logic [7:0]           inverse_address;
  logic [127:0]         inverse_data;
  logic                 replica_write = 1'b0;
  logic [3:0]           replica_write_hop = '0;
  logic [7:0]           replica_write_address = '0;
  logic [127:0]         replica_write_data = '0;
  logic                 replica_read;
  logic [3:0]           replica_read_hop;
  logic [7:0]           replica_read_address;
  logic [127:0]         replica_read_data;
  logic                 inverse_start = 1'b0;
  logic                 inverse_spectrum = 1'b0;
  logic [3:0]           inverse_hop = '0;
  logic [1:0][63:0]     blank_mask = '0;
  logic [1:0]           mask_monitor = '0;
  logic                 product_valid;
  logic                 product_start;
  logic [15:0]          product_re;
  logic [15:0]          product_im;

  always #0.5 clk = ~clk;

  spectrum_buffer u_spectrum (
    .clk              (clk),
    .rst_n            (rst_n),
    .fft_valid        (fft_valid),
    .fft_index        (fft_index),
    .fft_re           (fft_re),
    .fft_im           (fft_im),
    .fft_tag          (fft_tag),
    .detector_read    (1'b0),
    .detector_buffer  (1'b0),
    .detector_address (8'd0),
    .detector_data    (detector_data),
    .inverse_read     (inverse_read),
    .inverse_buffer   (inverse_buffer),
    .inverse_address  (inverse_address),
    .inverse_data     (inverse_data)
  );

  replica_store u_replica (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (replica_write),
    .write_hop     (replica_write_hop),
    .write_address (replica_write_address),
    .write_data    (replica_write_data),
    .read          (replica_read),
    .read_hop      (replica_read_hop),
    .read_address  (replica_read_address),
    .read_data     (replica_read_data)
  );

  replica_multiply dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .inverse_start    (inverse_start),
    .inverse_spectrum (inverse_spectrum),
    .inverse_hop      (inverse_hop),
    .blank_mask       (blank_mask),
    .mask_monitor     (mask_monitor),
    .spectrum_read    (inverse_read),
    .spectrum_buffer  (inverse_buffer),
    .spectrum_address (inverse_address),
    .spectrum_data    (inverse_data),
    .replica_read     (replica_read),
    .replica_hop      (replica_read_hop),
    .replica_address  (replica_read_address),
    .replica_data     (replica_read_data),
    .product_valid    (product_valid),
    .product_start    (product_start),
    .product_re       (product_re),
    .product_im       (product_im)
  );

  int errors = 0;
  int checks = 0;
  int kept = 0;
  logic signed [15:0] spectrum_re [2][1024];
  logic signed [15:0] spectrum_im [2][1024];
  logic signed [15:0] replica_re [16][1024];
  logic signed [15:0] replica_im [16][1024];

  function automatic int reverse(input int value, input int bits);
    int result = 0;
    for (int i = 0; i < bits; i++) result = (result << 1) | ((value >> i) & 1);
    return result;
  endfunction

  function automatic longint saturate(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic logic [31:0] expected_product(input int buffer, input int hop, input int bin, input logic blank);
    longint s_re;
    longint s_im;
    longint r_re;
    longint r_im;
    longint p_re;
    longint p_im;
    s_re = blank ? 0 : spectrum_re[buffer][bin];
    s_im = blank ? 0 : spectrum_im[buffer][bin];
    r_re = replica_re[hop][bin];
    r_im = replica_im[hop][bin];
    p_re = saturate((s_re * r_re - s_im * r_im + 16384) >>> 15);
    p_im = saturate((s_re * r_im + s_im * r_re + 16384) >>> 15);
    return {16'(p_re), 16'(saturate(-p_im))};
  endfunction

  // Corner bins first (saturation in both parts, the conjugate of -32768), then random full-range values
  function automatic logic signed [15:0] corner(input int bin, input int part);
    logic signed [15:0] table_values [8][4] = '{
      '{-16'sd32768, 16'sd0, -16'sd32768, 16'sd0},
      '{-16'sd32768, -16'sd32768, -16'sd32768, -16'sd32768},
      '{-16'sd32768, -16'sd32768, 16'sd32767, 16'sd32767},
      '{16'sd32767, -16'sd32768, 16'sd32767, 16'sd32767},
      '{16'sd1, 16'sd0, 16'sd16384, 16'sd0},
      '{-16'sd1, 16'sd0, 16'sd16384, 16'sd0},
      '{16'sd0, 16'sd1, 16'sd0, -16'sd16384},
      '{16'sd3, -16'sd5, -16'sd16384, 16'sd16383}};
    return table_values[bin][part];
  endfunction

  task automatic load_spectrum(input int buffer);
    for (int n = 0; n < 1024; n++) begin
      spectrum_re[buffer][n] = n < 8 ? corner(n, 0) : 16'($urandom);
      spectrum_im[buffer][n] = n < 8 ? corner(n, 1) : 16'($urandom);
    end
    for (int t = 0; t < 1024; t++) begin
      @(negedge clk);
      fft_valid = 1'b1;
      fft_index = 10'(t);
      fft_re = 23'(32 * int'(spectrum_re[buffer][reverse(t, 10)]) + int'($urandom_range(31, 0)) - 16);
      fft_im = 23'(32 * int'(spectrum_im[buffer][reverse(t, 10)]) + int'($urandom_range(31, 0)) - 16);
      fft_tag = '0;
      fft_tag[TAG_BUFFER] = 1'(buffer);
    end
    @(negedge clk);
    fft_valid = 1'b0;
  endtask

  task automatic load_replica(input int hop);
    for (int n = 0; n < 1024; n++) begin
      replica_re[hop][n] = n < 8 ? corner(n, 2) : 16'($urandom);
      replica_im[hop][n] = n < 8 ? corner(n, 3) : 16'($urandom);
    end
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      replica_write = 1'b1;
      replica_write_hop = 4'(hop);
      replica_write_address = 8'(a);
      for (int j = 0; j < 4; j++) replica_write_data[32 * j +: 32] = {replica_re[hop][4 * a + j], replica_im[hop][4 * a + j]};
    end
    @(negedge clk);
    replica_write = 1'b0;
  endtask

  // One inverse pass; writes to another hop run alongside, as a replica load would. The other buffer's mask and
  // monitor bit change at random meanwhile, as the detector's next forward pass would change them.
  task automatic inverse_pass(input int buffer, input int hop, input int other_hop, input bit monitor);
    int cycle;
    int bin;
    @(negedge clk);
    inverse_start = 1'b1;
    inverse_spectrum = 1'(buffer);
    inverse_hop = 4'(hop);
    blank_mask[buffer] = {$urandom, $urandom} & {$urandom, $urandom};
    blank_mask[buffer][0] = 1'b0;
    mask_monitor[buffer] = monitor;
    @(negedge clk);
    inverse_start = 1'b0;
    inverse_spectrum = 1'(~buffer);
    inverse_hop = 4'(other_hop);
    cycle = 1;
    bin = 0;
    while (cycle < 1100) begin
      checks++;
      if (cycle < INPUT_LATENCY || cycle >= INPUT_LATENCY + 1024) begin
        if (product_valid !== 1'b0 || product_start !== 1'b0) begin
          errors++;
          $display("ERROR product_valid %b product_start %b in cycle %0d after inverse_start", product_valid, product_start, cycle);
        end
      end else begin
        logic [31:0] expected;
        expected = expected_product(buffer, hop, bin, blank_mask[buffer][bin / 16] && !monitor);
        if (blank_mask[buffer][bin / 16] && monitor) begin
          kept++;
        end
        if (product_valid !== 1'b1 || product_start !== (cycle == INPUT_LATENCY) || {product_re, product_im} !== expected) begin
          errors++;
          if (errors < 10) $display("ERROR bin %0d cycle %0d: valid %b start %b product %h expected %h",
                                    bin, cycle, product_valid, product_start, {product_re, product_im}, expected);
        end
        bin++;
      end
      replica_write = $urandom_range(1, 0) == 1;
      replica_write_hop = 4'(other_hop);
      replica_write_address = 8'($urandom);
      replica_write_data = {$urandom, $urandom, $urandom, $urandom};
      blank_mask[1 - buffer] = {$urandom, $urandom};
      mask_monitor[1 - buffer] = 1'($urandom);
      @(negedge clk);
      cycle++;
    end
    replica_write = 1'b0;
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    load_spectrum(0);
    load_spectrum(1);
    load_replica(2);
    load_replica(5);
    load_replica(7);
    inverse_pass(0, 2, 4, 1'b0);
    inverse_pass(1, 5, 3, 1'b0);
    inverse_pass(0, 7, 6, 1'b0);

    // Monitor on: masked sub-bands keep their bins, then each buffer blanks again with monitor off
    inverse_pass(1, 2, 4, 1'b1);
    inverse_pass(0, 5, 3, 1'b1);
    inverse_pass(1, 7, 6, 1'b0);
    inverse_pass(0, 2, 4, 1'b0);
    $display("replica_multiply_tb: %0d checks, %0d errors, %0d masked bins kept by monitor", checks, errors, kept);
    if (errors == 0 && checks == 7 * 1099 && kept > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
