// Dual-channel pulse compressor with interference blanking.
module kermesite_pc
  import kermesite_pkg::*;
#(
  parameter int REPLICA_COUNT = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        rx_clk0,
  input  logic [1:0]  rx_data0,
  input  logic        rx_frame0,
  input  logic        rst_rx0_n,
  input  logic        rx_clk1,
  input  logic [1:0]  rx_data1,
  input  logic        rx_frame1,
  input  logic        rst_rx1_n,

  input  logic        scan_clk,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [3:0]  m_axis_tuser,
  input  logic        m_axis_tready
);

  // CLOCKS
  logic core_clock;
  logic lane_clock [2];

  clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clock)
  );

  clock_mux u_lane_clock_mux0 (
    .clk_func (rx_clk0),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (lane_clock[0])
  );

  clock_mux u_lane_clock_mux1 (
    .clk_func (rx_clk1),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (lane_clock[1])
  );

  // RESETS
  logic core_rst_n;
  logic lane_rst_n [2];
  logic lane_core_rst_n [2];
  logic core_lane_rst_n [2];
  logic lane_reset_active [2];

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_lane_reset_sync0 (
    .clk       (lane_clock[0]),
    .rst_in_n  (rst_rx0_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n[0])
  );

  reset_sync u_lane_reset_sync1 (
    .clk       (lane_clock[1]),
    .rst_in_n  (rst_rx1_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n[1])
  );

  reset_sync u_lane_core_reset_sync0 (
    .clk       (lane_clock[0]),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (lane_core_rst_n[0])
  );

  reset_sync u_lane_core_reset_sync1 (
    .clk       (lane_clock[1]),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (lane_core_rst_n[1])
  );

  reset_sync u_core_lane_reset_sync0 (
    .clk       (core_clock),
    .rst_in_n  (rst_rx0_n),
    .test_mode (test_mode),
    .rst_out_n (core_lane_rst_n[0])
  );

  reset_sync u_core_lane_reset_sync1 (
    .clk       (core_clock),
    .rst_in_n  (rst_rx1_n),
    .test_mode (test_mode),
    .rst_out_n (core_lane_rst_n[1])
  );

  // The lane resets assert the core side of their FIFOs at once, as resets. The channel logic reads them as data (a
  // lane going down), so it takes them two clk_core edges later from a synchronizer, the same in every flop.
  sync_bit u_core_lane_reset_level0 (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .d     (~core_lane_rst_n[0]),
    .q     (lane_reset_active[0])
  );

  sync_bit u_core_lane_reset_level1 (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .d     (~core_lane_rst_n[1]),
    .q     (lane_reset_active[1])
  );

  // LANES
  logic                       capture_valid [2];
  logic [LANE_WORD_WIDTH-1:0] capture_word [2];
  logic                       lane_valid [2];
  logic [LANE_WORD_WIDTH-1:0] lane_word [2];

  lane_receiver u_lane_receiver0 (
    .clk        (lane_clock[0]),
    .rst_n      (lane_rst_n[0]),
    .rx_data    (rx_data0),
    .rx_frame   (rx_frame0),
    .word_valid (capture_valid[0]),
    .word       (capture_word[0])
  );

  lane_receiver u_lane_receiver1 (
    .clk        (lane_clock[1]),
    .rst_n      (lane_rst_n[1]),
    .rx_data    (rx_data1),
    .rx_frame   (rx_frame1),
    .word_valid (capture_valid[1]),
    .word       (capture_word[1])
  );

  lane_fifo u_lane_fifo0 (
    .write_clk   (lane_clock[0]),
    .write_rst_n (lane_rst_n[0] & lane_core_rst_n[0]),
    .write_valid (capture_valid[0]),
    .write_word  (capture_word[0]),
    .read_clk    (core_clock),
    .read_rst_n  (core_rst_n & core_lane_rst_n[0]),
    .read_valid  (lane_valid[0]),
    .read_word   (lane_word[0])
  );

  lane_fifo u_lane_fifo1 (
    .write_clk   (lane_clock[1]),
    .write_rst_n (lane_rst_n[1] & lane_core_rst_n[1]),
    .write_valid (capture_valid[1]),
    .write_word  (capture_word[1]),
    .read_clk    (core_clock),
    .read_rst_n  (core_rst_n & core_lane_rst_n[1]),
    .read_valid  (lane_valid[1]),
    .read_word   (lane_word[1])
  );

  // CONTROL STREAM
  logic        descriptor_taken;
  logic        port_credit;
  logic        descriptor_valid;
  logic        descriptor_ready;
  logic        descriptor_channel;
  logic        descriptor_restart;
  logic [3:0]  descriptor_hop;
  logic        descriptor_hop_ok;
  logic [5:0]  descriptor_segments;
  logic [15:0] descriptor_delay;
  logic [7:0]  descriptor_threshold;
  logic        descriptor_monitor;
  logic [15:0] hop_busy;
  logic        replica_write;
  logic [3:0]  replica_write_hop;
  logic [7:0]  replica_write_address;
  logic [127:0] replica_write_data;

  control_input #(
    .REPLICA_COUNT (REPLICA_COUNT)
  ) u_control_input (
    .clk                   (core_clock),
    .rst_n                 (core_rst_n),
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

  // SCHEDULER AND SEGMENT BUFFER
  logic                 read_start;
  logic                 read_channel;
  logic [10:0]          read_position;
  logic [1:0][17:0]     written_count;
  logic                 forward_valid;
  logic                 forward_start;
  logic [15:0]          forward_re;
  logic [15:0]          forward_im;
  logic [TAG_WIDTH-1:0] pass_tag;
  logic                 inverse_start;
  logic                 inverse_spectrum;
  logic                 inverse_output;
  logic [3:0]           inverse_hop;
  logic                 count_clear;
  logic                 count_clear_channel;
  logic [5:0]           count_clear_from;
  logic [1:0]           output_release;
  logic                 event_valid;
  logic                 event_ready;
  logic                 event_terminator;
  logic                 event_channel;
  logic                 event_end_of_sweep;

  pass_scheduler u_pass_scheduler (
    .clk                  (core_clock),
    .rst_n                (core_rst_n),
    .lane_valid           ({lane_valid[1], lane_valid[0]}),
    .lane_marker          ({lane_word[1][LANE_MARKER], lane_word[0][LANE_MARKER]}),
    .lane_lock_lost       ({lane_word[1][LANE_LOCK_LOST], lane_word[0][LANE_LOCK_LOST]}),
    .lane_reset_active    ({lane_reset_active[1], lane_reset_active[0]}),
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
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .lane_valid    ({lane_valid[1], lane_valid[0]}),
    .lane_lock_lost ({lane_word[1][LANE_LOCK_LOST], lane_word[0][LANE_LOCK_LOST]}),
    .lane_sample   ({lane_word[1][31:0], lane_word[0][31:0]}),
    .written_count (written_count),
    .read_start    (read_start),
    .read_channel  (read_channel),
    .read_position (read_position),
    .forward_valid (forward_valid),
    .forward_start (forward_start),
    .forward_re    (forward_re),
    .forward_im    (forward_im)
  );

  // FFT
  logic                 product_valid;
  logic                 product_start;
  logic [15:0]          product_re;
  logic [15:0]          product_im;
  logic                 fft_in_valid;
  logic                 fft_in_start;
  logic [15:0]          fft_in_re;
  logic [15:0]          fft_in_im;
  logic                 fft_out_valid;
  logic                 fft_out_start;
  logic [9:0]           fft_out_index;
  logic [22:0]          fft_out_re;
  logic [22:0]          fft_out_im;
  logic [TAG_WIDTH-1:0] fft_out_tag;

  // Forward and inverse streams never overlap: each starts INPUT_LATENCY cycles into its own slot.
  assign fft_in_valid = forward_valid | product_valid;
  assign fft_in_start = forward_start | product_start;
  assign fft_in_re = forward_valid ? forward_re : product_re;
  assign fft_in_im = forward_valid ? forward_im : product_im;

  fft_pipeline u_fft_pipeline (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .test_enable (scan_enable),
    .in_valid    (fft_in_valid),
    .in_start    (fft_in_start),
    .in_re       (fft_in_re),
    .in_im       (fft_in_im),
    .in_tag      (pass_tag),
    .out_valid   (fft_out_valid),
    .out_start   (fft_out_start),
    .out_index   (fft_out_index),
    .out_re      (fft_out_re),
    .out_im      (fft_out_im),
    .out_tag     (fft_out_tag)
  );

  // SPECTRUM, DETECTOR AND REPLICAS
  logic         detector_read;
  logic         detector_buffer;
  logic [7:0]   detector_address;
  logic [127:0] detector_data;
  logic         inverse_read;
  logic         inverse_buffer;
  logic [7:0]   inverse_address;
  logic [127:0] inverse_data;
  logic [1:0][63:0] blank_mask;
  logic [1:0]   mask_monitor;
  logic         replica_read;
  logic [3:0]   replica_read_hop;
  logic [7:0]   replica_read_address;
  logic [127:0] replica_read_data;

  spectrum_buffer u_spectrum_buffer (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .fft_valid        (fft_out_valid),
    .fft_index        (fft_out_index),
    .fft_re           (fft_out_re),
    .fft_im           (fft_out_im),
    .fft_tag          (fft_out_tag),
    .detector_read    (detector_read),
    .detector_buffer  (detector_buffer),
    .detector_address (detector_address),
    .detector_data    (detector_data),
    .inverse_read     (inverse_read),
    .inverse_buffer   (inverse_buffer),
    .inverse_address  (inverse_address),
    .inverse_data     (inverse_data)
  );

  interference_detector u_interference_detector (
    .clk                 (core_clock),
    .rst_n               (core_rst_n),
    .fft_valid           (fft_out_valid),
    .fft_start           (fft_out_start),
    .fft_index           (fft_out_index),
    .fft_tag             (fft_out_tag),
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

  replica_store #(
    .REPLICA_COUNT (REPLICA_COUNT)
  ) u_replica_store (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .write         (replica_write),
    .write_hop     (replica_write_hop),
    .write_address (replica_write_address),
    .write_data    (replica_write_data),
    .read          (replica_read),
    .read_hop      (replica_read_hop),
    .read_address  (replica_read_address),
    .read_data     (replica_read_data)
  );

  replica_multiply u_replica_multiply (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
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

  // OUTPUT
  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_blank;

  output_reorder u_output_reorder (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .inverse_start    (inverse_start),
    .inverse_spectrum (inverse_spectrum),
    .inverse_output   (inverse_output),
    .blank_mask       (blank_mask),
    .fft_valid        (fft_out_valid),
    .fft_index        (fft_out_index),
    .fft_re           (fft_out_re),
    .fft_im           (fft_out_im),
    .fft_tag          (fft_out_tag),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_blank       (beat_blank),
    .output_release   (output_release)
  );

  result_output u_result_output (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_terminator   (event_terminator),
    .event_channel      (event_channel),
    .event_end_of_sweep (event_end_of_sweep),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_blank         (beat_blank),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tready      (m_axis_tready)
  );

  // SCAN
  // The chains are stitched after synthesis; until then the outputs are held low.
  assign scan_out = '0;

endmodule
