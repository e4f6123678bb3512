module kermesite_pc_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import kermesite_pc_tb_pkg::*;

  // TOP PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        rx_clk0;
  logic        rx_clk1;
  logic [1:0]  rx_data0;
  logic [1:0]  rx_data1;
  logic        rx_frame0;
  logic        rx_frame1;
  logic        rst_rx0_n;
  logic        rst_rx1_n;
  logic        scan_clk = 1'b0;
  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [17:0] scan_in = 18'h0;
  logic [17:0] scan_out;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [3:0]  m_axis_tuser;
  logic        m_axis_tready;

  kermesite_pc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rx_clk0       (rx_clk0),
    .rx_data0      (rx_data0),
    .rx_frame0     (rx_frame0),
    .rx_clk1       (rx_clk1),
    .rx_data1      (rx_data1),
    .rx_frame1     (rx_frame1),
    .rst_rx0_n     (rst_rx0_n),
    .rst_rx1_n     (rst_rx1_n),
    .scan_clk      (scan_clk),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // BENCH PARTS
  logic power_on_core_n = 1'b1;
  logic power_on_lane_n = 1'b1;
  logic control_reset_n;

  assign rst_core_n = power_on_core_n & control_reset_n;

  lane_driver #(.LANE(0)) lane_0 (
    .power_on_reset_n (power_on_lane_n),
    .rx_clk           (rx_clk0),
    .rx_data          (rx_data0),
    .rx_frame         (rx_frame0),
    .rst_rx_n         (rst_rx0_n)
  );

  lane_driver #(.LANE(1)) lane_1 (
    .power_on_reset_n (power_on_lane_n),
    .rx_clk           (rx_clk1),
    .rx_data          (rx_data1),
    .rx_frame         (rx_frame1),
    .rst_rx_n         (rst_rx1_n)
  );

  control_driver control (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .sent_count0   (lane_0.sent_count),
    .sent_count1   (lane_1.sent_count),
    .core_reset_n  (control_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready)
  );

  result_monitor monitor (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .stall_count   (control.stall_count),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // RUN SETTINGS
  // A run executes the case of +test and then, with +next, a second case after a reset of every domain.
  string test = "workload";
  string next = "";
  string cases = "tests/cases";
  string name;
  string folder;
  real   period_ns = 1.0;
  real   lane_period_ns = 2.0;
  real   power_on_ns = 40.0;
  int    seed = 1;
  int    ready_percent = 60;
  bit    random_ready = 0;
  bit    reset_sweep = 0;
  bit    throughput = 0;
  bit    settings_ready = 0;
  bit    started = 0;
  bit    case_started = 0;
  real   start_ns = 0.0;
  real   limit_ns = 0.0;

  // Each lane runs at its own phase and a slightly different rate, so the phases between the three clocks drift.
  // Lanes at twice the nominal rate load the pipeline fully, so both run a little slow rather than fast.
  real   lane_drift_ppm [2] = '{113.0, -89.0};
  real   fast_lane_drift_ppm [2] = '{41.0, 97.0};
  real   lane_phase_ns [2] = '{0.337, 1.161};

  task automatic read_settings();
    string ready_mode;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("next=%s", next));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    if ($value$plusargs("ready=%s", ready_mode))
      random_ready = ready_mode == "random";
    monitor.verbose = $test$plusargs("verbose");
  endtask

  task automatic configure_case(string case_name);
    real drift [2];
    name = case_name;
    folder = {cases, "/", name};
    throughput = name == "throughput";
    reset_sweep = name == "resets";
    power_on_ns = reset_sweep ? 16.0 : 40.0;
    control.configure({folder, "/control.txt"});
    lane_period_ns = control.lane_period_ps / 1000.0;
    if (lane_period_ns < 2.0)
      drift = fast_lane_drift_ppm;
    else
      drift = lane_drift_ppm;
    lane_0.configure({folder, "/lane0.txt"}, lane_period_ns, drift[0], lane_phase_ns[0]);
    lane_1.configure({folder, "/lane1.txt"}, lane_period_ns, drift[1], lane_phase_ns[1]);
    monitor.configure({folder, "/expected0.txt"}, {folder, "/expected1.txt"}, random_ready, throughput);
    monitor.ready_percent = ready_percent;
  endtask

  // CORE CLOCK
  initial begin
    wait (settings_ready);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // RESET CHECKS
  // Both stream handshakes must be low from the asynchronous assertion of the core reset until its release.
  always @(negedge rst_core_n) begin
    #0.05;
    if (!rst_core_n && (s_axis_tready || m_axis_tvalid))
      bench_fail($sformatf("s_axis_tready %0b m_axis_tvalid %0b just after rst_core_n fell", s_axis_tready,
                           m_axis_tvalid));
  end

  always @(negedge clk_core) begin
    if (started && !rst_core_n && (s_axis_tready || m_axis_tvalid))
      bench_fail($sformatf("s_axis_tready %0b m_axis_tvalid %0b while rst_core_n is low", s_axis_tready,
                           m_axis_tvalid));
  end

  // Resets start and end 250 ps after a rising edge of clk_core
  task automatic reset_all();
    @(posedge clk_core);
    #0.25;
    power_on_core_n = 1'b0;
    power_on_lane_n = 1'b0;
    #(power_on_ns);
    power_on_core_n = 1'b1;
    power_on_lane_n = 1'b1;
    #10.0;
  endtask

  // RESET SWEEP
  // Ahead of its case, the resets run resets each lane sixteen times and the core sixteen times in mid-traffic, at
  // 16 ns, each placed one core cycle later than the one before against a lane sample boundary, so that together
  // they meet every core cycle of a sample's transfer through the lane FIFO. A threshold word goes in the first cycle
  // after each core reset. After each reset both channels take a descriptor with restart for hop 15, which is never
  // resident, and each must answer with exactly one terminator at its next marker: the lanes relocked, markers crossed
  // and both streams work. A final reset of all domains together then leaves the state that the case starts from.
  localparam logic [31:0] SWEEP_DESCRIPTOR0 = 32'h1BC1_0000;
  localparam logic [31:0] SWEEP_DESCRIPTOR1 = 32'h1FC1_0000;
  localparam logic [31:0] SWEEP_THRESHOLD = 32'h2000_00FF;

  task automatic wait_sweep_samples(int unsigned count);
    int unsigned target;
    target = lane_0.sweep_count + count;
    wait (lane_0.sweep_count >= target);
  endtask

  task automatic sweep_check(string what);
    int  expected [2];
    real deadline;
    expected[0] = monitor.sweep_terminators[0] + 1;
    expected[1] = monitor.sweep_terminators[1] + 1;
    wait_sweep_samples(8);
    control.send_word(SWEEP_DESCRIPTOR0, 1'b1);
    control.send_word(SWEEP_DESCRIPTOR1, 1'b1);
    deadline = $realtime + 80.0 * 16.0 * lane_period_ns / 2.0;
    while ($realtime < deadline && (monitor.sweep_terminators[0] < expected[0] ||
                                    monitor.sweep_terminators[1] < expected[1]))
      @(posedge clk_core);
    if (monitor.sweep_terminators[0] != expected[0] || monitor.sweep_terminators[1] != expected[1])
      bench_fail($sformatf("reset sweep, %s: %0d and %0d terminators, expected one on each channel", what,
                           monitor.sweep_terminators[0] - expected[0] + 1,
                           monitor.sweep_terminators[1] - expected[1] + 1));
  endtask

  task automatic run_reset_sweep();
    int unsigned sample;
    real         offered;
    monitor.sweep_phase = 1;
    lane_0.sweep_active = 1;
    lane_1.sweep_active = 1;
    limit_ns = $realtime + 200000.0;
    started = 1;
    wait_sweep_samples(32);

    for (int step = 0; step < 16; step++) begin
      lane_0.sweep_reset_shift_ns = step * period_ns;
      lane_1.sweep_reset_shift_ns = ((step + 8) % 16) * period_ns;
      lane_0.sweep_reset_request = 1;
      lane_1.sweep_reset_request = 1;
      wait_sweep_samples(24);
      sweep_check($sformatf("lane resets %0d ns and %0d ns before a sample boundary", step, (step + 8) % 16));
    end

    for (int step = 0; step < 16; step++) begin
      sample = lane_0.sweep_count;
      wait (lane_0.sweep_count != sample);
      control.pulse_core_reset(step, 16);
      offered = $realtime;
      control.send_word(SWEEP_THRESHOLD, 1'b1);
      if (monitor.verbose)
        $display("%0.3f ns: core reset %0d cycles after a lane 0 sample, threshold word taken after %0.0f ns",
                 $realtime, step, $realtime - offered);
      sweep_check($sformatf("core reset %0d cycles after a lane 0 sample", step));
    end

    lane_0.sweep_active = 0;
    lane_1.sweep_active = 0;
    #(20.0 * lane_period_ns);
    monitor.sweep_phase = 0;
    $display("run %s: reset sweep done at %0.1f us, %0d and %0d terminators", name, $realtime / 1000.0,
             monitor.sweep_terminators[0], monitor.sweep_terminators[1]);
  endtask

  // SEQUENCE
  // Every case begins with a reset of every domain together, with all clocks running: the power-on reset for the
  // first, and for a second case the reset that clears what the first left behind.
  task automatic run_case(string case_name);
    configure_case(case_name);
    reset_all();
    if (reset_sweep) begin
      run_reset_sweep();
      reset_all();
    end

    started = 1;
    case_started = 1;
    start_ns = $realtime;
    monitor.armed = 1;
    if (monitor.verbose)
      $display("%0.3f ns: lanes start", $realtime);
    lane_0.start_request = 1;
    lane_1.start_request = 1;
    control.start_request = 1;
    $display("run %s: lanes at %0.3f ns, %0d and %0d lane lines, %0d control lines, %0d and %0d expected items",
             name, lane_period_ns, lane_0.items.size(), lane_1.items.size(), control.items.size(),
             monitor.items[0].size(), monitor.items[1].size());

    wait (lane_0.finished && lane_1.finished && control.finished && monitor.consumed);

    // Anything that still arrives is an extra beat
    repeat (3000)
      @(posedge clk_core);

    case_started = 0;
    $display("run %s: %0d and %0d segments, %0d and %0d terminators, %0d control words, %0d cycles held, %0.1f us",
             name, monitor.segments_seen[0], monitor.segments_seen[1], monitor.terminators_seen[0],
             monitor.terminators_seen[1], control.accepted_words, monitor.held_cycles, $realtime / 1000.0);
    if (throughput) begin
      if (monitor.cycles_per_segment() < 0)
        bench_fail("fewer than two segments after each channel's first, so no throughput figure");
      else
        $display("FIGURE cycles_per_segment %0d", monitor.cycles_per_segment());
    end
  endtask

  initial begin
    read_settings();
    void'($urandom(seed));
    settings_ready = 1;
    run_case(test);
    if (next != "")
      run_case(next);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  // The case must end within its lane streams, its stalls and 100 us, the reset sweep within 200 us, and something
  // must move every 40 us beyond the longest stall.
  function automatic string run_state();
    return $sformatf("control item %0d of %0d (%s line %0d), lane samples %0d and %0d, expected at %s and %s",
                     control.index, control.items.size(), control.path, control.items[control.index].line,
                     lane_0.sent_count, lane_1.sent_count, monitor.where(0), monitor.where(1));
  endfunction

  initial begin
    real progress_ns;
    wait (started);
    forever begin
      #1000.0;
      if (case_started)
        limit_ns = start_ns + ((lane_0.stream_ns > lane_1.stream_ns) ? lane_0.stream_ns : lane_1.stream_ns) +
                   control.total_stall_ns + 100000.0;
      progress_ns = lane_0.last_sample_ns;
      if (lane_1.last_sample_ns > progress_ns)
        progress_ns = lane_1.last_sample_ns;
      if (control.last_accept_ns > progress_ns)
        progress_ns = control.last_accept_ns;
      if (monitor.last_beat_ns > progress_ns)
        progress_ns = monitor.last_beat_ns;
      if ($realtime > limit_ns)
        bench_fail($sformatf("watchdog: run past %0.1f us; %s", limit_ns / 1000.0, run_state()));
      if ($realtime - progress_ns > 40000.0 + control.longest_stall_ns)
        bench_fail($sformatf("watchdog: nothing moved for %0.1f us; %s", ($realtime - progress_ns) / 1000.0,
                             run_state()));
    end
  end

endmodule
