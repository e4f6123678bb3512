module control_driver (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  int unsigned sent_count0,
  input  int unsigned sent_count1,
  output logic        core_reset_n,
  output logic [31:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  output logic        s_axis_tlast,
  input  logic        s_axis_tready
);
  timeunit 1ns;
  timeprecision 1ps;
  import kermesite_pc_tb_pkg::*;

  typedef enum {WORD, CORE_RESET, STALL, FINISH} control_kind_t;

  typedef struct {
    control_kind_t kind;
    int            lane;
    int unsigned   anchor;
    logic [31:0]   data;
    logic          last;
    int            duration_ns;
    int            line;
  } control_item_t;

  control_item_t items[$];
  string         path;

  // STATE SEEN BY THE REST OF THE BENCH
  bit            configured = 0;
  bit            start_request = 0;
  bit            finished = 0;
  int            stall_count = 0;
  int            accepted_words = 0;
  int            core_resets = 0;
  real           total_stall_ns = 0.0;
  real           longest_stall_ns = 0.0;
  real           last_accept_ns = 0.0;
  int            index = 0;
  int            lane_period_ps = 2000;

  // CASE FILE
  task automatic load(string file_name);
    int            fd;
    int            line_number;
    int            fields;
    string         line;
    string         keyword;
    string         action;
    control_item_t item;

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
      item = '{kind: FINISH, lane: 0, anchor: 0, data: 32'h0, last: 1'b0, duration_ns: 0, line: line_number};
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      if (keyword == "end") begin
        items.push_back(item);
        break;
      end
      if (keyword == "lane_period") begin
        if ($sscanf(line, "%s %d", keyword, lane_period_ps) != 2 || lane_period_ps < 500)
          bench_fail($sformatf("%s:%0d: cannot read lane period", path, line_number));
        continue;
      end
      if (keyword != "at")
        bench_fail($sformatf("%s:%0d: unknown line '%s'", path, line_number, keyword));
      fields = $sscanf(line, "%s %d %d %s", keyword, item.lane, item.anchor, action);
      if (fields != 4 || item.lane < 0 || item.lane > 1)
        bench_fail($sformatf("%s:%0d: cannot read anchor", path, line_number));
      if (action == "word") begin
        fields = $sscanf(line, "%s %d %d %s %h %d", keyword, item.lane, item.anchor, action, item.data, item.last);
        item.kind = WORD;
        if (fields != 6)
          bench_fail($sformatf("%s:%0d: cannot read word", path, line_number));
      end else if (action == "core_reset" || action == "stall") begin
        fields = $sscanf(line, "%s %d %d %s %d", keyword, item.lane, item.anchor, action, item.duration_ns);
        item.kind = (action == "stall") ? STALL : CORE_RESET;
        if (fields != 5 || item.duration_ns < 1)
          bench_fail($sformatf("%s:%0d: cannot read %s", path, line_number, action));
        if (item.kind == STALL) begin
          total_stall_ns += item.duration_ns;
          if (item.duration_ns > longest_stall_ns)
            longest_stall_ns = item.duration_ns;
        end
      end else begin
        bench_fail($sformatf("%s:%0d: unknown action '%s'", path, line_number, action));
      end
      items.push_back(item);
    end
    close_case_file(fd);
    if (failures == 0 && (items.size() == 0 || items[items.size() - 1].kind != FINISH))
      bench_fail($sformatf("%s: no end line", path));
  endtask

  task automatic configure(string file_name);
    start_request = 0;
    finished = 0;
    items.delete();
    index = 0;
    accepted_words = 0;
    core_resets = 0;
    total_stall_ns = 0.0;
    longest_stall_ns = 0.0;
    lane_period_ps = 2000;
    load(file_name);
    configured = 1;
  endtask

  function automatic bit anchor_reached(control_item_t item);
    return (item.lane == 0 ? sent_count0 : sent_count1) >= item.anchor;
  endfunction

  // DRIVE POINTS
  // Inputs change 100 ps after the rising edge and ready is sampled at the falling edge, where every output has
  // settled, so a transfer happens at the next rising edge.
  real drive_time = -1.0;

  task automatic next_drive_point();
    @(posedge clk_core);
    #0.1;
    drive_time = $realtime;
  endtask

  task automatic send_word(logic [31:0] data, logic last);
    bit taken;
    if ($realtime != drive_time)
      next_drive_point();
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    taken = 0;
    while (!taken) begin
      @(negedge clk_core);
      taken = s_axis_tready && rst_core_n;
      next_drive_point();
    end
    s_axis_tvalid = 1'b0;
    accepted_words++;
    last_accept_ns = $realtime;
  endtask

  // Core resets start and end 250 ps after a rising edge, away from the falling edge where the handshakes are sampled.
  task automatic pulse_core_reset(int delay_cycles, int duration_ns);
    if ($realtime != drive_time)
      next_drive_point();
    repeat (delay_cycles)
      next_drive_point();
    #0.15;
    core_reset_n = 1'b0;
    core_resets++;
    #(duration_ns);
    core_reset_n = 1'b1;
  endtask

  task automatic begin_stall(control_item_t item);
    if ($realtime != drive_time)
      next_drive_point();
    stall_count++;
    fork
      begin
        #(item.duration_ns);
        stall_count--;
      end
    join_none
  endtask

  // SEQUENCE
  initial begin
    control_item_t item;
    s_axis_tdata = 32'h0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    core_reset_n = 1'b1;
    forever begin
      wait (configured && start_request);
      while (items[index].kind != FINISH) begin
        item = items[index];
        if (!anchor_reached(item))
          wait ((item.lane == 0 ? sent_count0 : sent_count1) >= item.anchor);
        case (item.kind)
          WORD: send_word(item.data, item.last);
          CORE_RESET: pulse_core_reset(0, item.duration_ns);
          STALL: begin_stall(item);
          default: ;
        endcase
        index++;
      end
      finished = 1;
      wait (!start_request);
    end
  end

endmodule
