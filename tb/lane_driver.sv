module lane_driver #(
  parameter int LANE = 0
) (
  input  logic       power_on_reset_n,
  output logic       rx_clk,
  output logic [1:0] rx_data,
  output logic       rx_frame,
  output logic       rst_rx_n
);
  timeunit 1ns;
  timeprecision 1ps;
  import kermesite_pc_tb_pkg::*;

  typedef enum {SAMPLE, RESET, STOP, FINISH} lane_kind_t;

  typedef struct {
    lane_kind_t  kind;
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    int          frame_length;                   // unit intervals with the frame bit high
    int          periods;                        // sample periods of a reset or stop
    int          line;
  } lane_item_t;

  lane_item_t  items[$];
  string       path;

  // STATE SEEN BY THE REST OF THE BENCH
  int unsigned sent_count = 0;
  bit          configured = 0;
  bit          start_request = 0;
  bit          finished = 0;
  real         stream_ns = 0.0;
  real         last_sample_ns = 0.0;

  // TIMING
  real         unit_interval = 1.0;
  real         edge_time = 0.0;
  real         first_edge_ns = 0.0;
  logic        directive_reset_n = 1'b1;

  // RESET SWEEP
  // Before the case, the resets run streams generated normal frames with a marker every 32 samples and asks for
  // lane resets at chosen offsets from a sample boundary.
  bit          sweep_active = 0;
  int unsigned sweep_count = 0;
  bit          sweep_reset_request = 0;
  real         sweep_reset_shift_ns = 0.0;
  logic [31:0] random_state = 32'h1234_5678 + LANE;

  assign rst_rx_n = power_on_reset_n & directive_reset_n;

  task automatic wait_until(real target);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // CASE FILE
  task automatic load(string file_name);
    int          fd;
    int          line_number;
    string       line;
    string       keyword;
    string       frame_kind;
    lane_item_t  item;
    int          fields;

    path = file_name;
    fd = open_case_file(path);
    line_number = 0;
    while (!$feof(fd) && failures == 0) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      line_number++;
      if (comment_or_blank(line))
        continue;
      item = '{kind: FINISH, in_phase: 16'h0, quadrature: 16'h0, frame_length: 0, periods: 0, line: line_number};
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      if (keyword == "s") begin
        fields = $sscanf(line, "%s %h %h %s", keyword, item.in_phase, item.quadrature, frame_kind);
        item.kind = SAMPLE;
        if (fields != 4)
          bench_fail($sformatf("%s:%0d: cannot read sample line", path, line_number));
        case (frame_kind)
          "n": item.frame_length = 8;
          "m": item.frame_length = 12;
          "b": item.frame_length = 4;
          default: bench_fail($sformatf("%s:%0d: unknown frame kind '%s'", path, line_number, frame_kind));
        endcase
        stream_ns += 16.0 * unit_interval;
      end else if (keyword == "reset" || keyword == "stop") begin
        fields = $sscanf(line, "%s %d", keyword, item.periods);
        if (fields != 2 || item.periods < 1)
          bench_fail($sformatf("%s:%0d: cannot read %s directive", path, line_number, keyword));
        item.kind = (keyword == "reset") ? RESET : STOP;
        if (item.kind == STOP)
          stream_ns += 16.0 * unit_interval * item.periods;
      end else if (keyword == "end") begin
        item.kind = FINISH;
      end else begin
        bench_fail($sformatf("%s:%0d: unknown line '%s'", path, line_number, keyword));
      end
      items.push_back(item);
      if (item.kind == FINISH)
        break;
    end
    close_case_file(fd);
    if (failures == 0 && (items.size() == 0 || items[items.size() - 1].kind != FINISH))
      bench_fail($sformatf("%s: no end line", path));
  endtask

  // A second case reuses the driver: the script before it is dropped and the clock runs on from its present edge.
  task automatic configure(string file_name, real period_ns, real drift_ppm, real phase_ns);
    start_request = 0;
    finished = 0;
    sent_count = 0;
    stream_ns = 0.0;
    items.delete();
    unit_interval = period_ns / 2.0 * (1.0 + drift_ppm * 1.0e-6);
    first_edge_ns = phase_ns;
    load(file_name);
    configured = 1;
  endtask

  // RESET DIRECTIVES
  task automatic place_reset(int periods, real assert_time);
    real release_time;
    release_time = assert_time + 16.0 * unit_interval * periods;
    fork
      begin
        wait_until(assert_time);
        directive_reset_n = 1'b0;
        wait_until(release_time);
        directive_reset_n = 1'b1;
      end
    join_none
  endtask

  // UNIT INTERVALS
  // Data changes half a unit interval ahead of the clock edge that captures it (centre-aligned).
  task automatic drive_unit(logic clock_level, logic [1:0] data, logic frame);
    wait_until(edge_time - unit_interval / 2.0);
    rx_data = data;
    rx_frame = frame;
    wait_until(edge_time);
    rx_clk = clock_level;
    edge_time += unit_interval;
  endtask

  task automatic send_frame(logic [15:0] in_phase, logic [15:0] quadrature, int frame_length);
    for (int unit = 0; unit < 16; unit++)
      drive_unit(unit % 2 == 0, {quadrature[15 - unit], in_phase[15 - unit]}, unit < frame_length);
    last_sample_ns = $realtime;
  endtask

  task automatic send_sample(int index);
    lane_item_t item;
    item = items[index];
    send_frame(item.in_phase, item.quadrature, item.frame_length);
    sent_count++;
  endtask

  // A requested reset moves earlier than the sample boundary by the requested shift and keeps its 16 ns length, so
  // it lands inside the sample that is being sent.
  task automatic send_sweep_sample();
    if (sweep_reset_request) begin
      sweep_reset_request = 0;
      place_reset(1, edge_time + 15.5 * unit_interval - sweep_reset_shift_ns);
    end
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    send_frame(random_state[31:16], random_state[15:0], (sweep_count % 32 == 31) ? 12 : 8);
    sweep_count++;
  endtask

  // STREAM
  // After its script the lane idles with the clock running until the bench takes the start request back.
  initial begin
    int index;
    rx_clk = 1'b0;
    rx_data = 2'b00;
    rx_frame = 1'b0;
    wait (configured);
    edge_time = first_edge_ns;

    forever begin
      while (!start_request) begin
        if (sweep_active) begin
          send_sweep_sample();
        end else begin
          drive_unit(1'b1, 2'b00, 1'b0);
          drive_unit(1'b0, 2'b00, 1'b0);
        end
      end

      index = 0;
      while (items[index].kind != FINISH) begin
        case (items[index].kind)
          SAMPLE: send_sample(index);
          RESET: place_reset(items[index].periods, edge_time - unit_interval / 2.0);
          STOP: edge_time += 16.0 * unit_interval * items[index].periods;
          default: ;
        endcase
        index++;
      end
      finished = 1;
      if ($test$plusargs("verbose"))
        $display("%0.3f ns: lane %0d ends after %0d samples", $realtime, LANE, sent_count);

      while (start_request) begin
        drive_unit(1'b1, 2'b00, 1'b0);
        drive_unit(1'b0, 2'b00, 1'b0);
      end
    end
  end

endmodule
