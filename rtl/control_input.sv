// Control stream parser: pulse descriptors, thresholds and replica loads.
module control_input #(
  parameter int REPLICA_COUNT = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         descriptor_taken,
  input  logic         port_credit,

  output logic         descriptor_valid,
  input  logic         descriptor_ready,
  output logic         descriptor_channel,
  output logic         descriptor_restart,
  output logic [3:0]   descriptor_hop,
  output logic         descriptor_hop_ok,
  output logic [5:0]   descriptor_segments,
  output logic [15:0]  descriptor_delay,
  output logic [7:0]   descriptor_threshold,
  output logic         descriptor_monitor,

  input  logic [15:0]  hop_busy,
  output logic         replica_write,
  output logic [3:0]   replica_write_hop,
  output logic [7:0]   replica_write_address,
  output logic [127:0] replica_write_data
);

  localparam logic [3:0] TYPE_DESCRIPTOR = 4'd1;
  localparam logic [3:0] TYPE_THRESHOLD = 4'd2;
  localparam logic [3:0] TYPE_REPLICA = 4'd3;
  localparam int MAXIMUM_SEGMENTS = 32;
  localparam int BIN_COUNT = 1024;

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_DROP,
    PARSE_SETTLE,
    PARSE_WAIT,
    PARSE_LOAD
  } parse_state_t;

  parse_state_t state;
  logic         pop;

  // INPUT BUFFER
  // Two entries behind a registered ready: the pins write the free entry directly, and ready
  // for the next cycle is set only if an entry is still free after this cycle's pop.
  logic [31:0] buffer_data [2];
  logic        buffer_last [2];
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        ready;
  logic        accept;
  logic        port_at_header;
  logic        load_header;
  logic        load_hold;
  logic        load_release;
  logic        load_hold_next;

  // port_credit is the pass scheduler's count of descriptors taken at the port and not yet finished, against its
  // limit; descriptor_taken is a beat that the parser will load as a descriptor (a header with TLAST and a segment
  // count of 1 to 32). rst_n gates the port as the interface's reset: ready is 1 in reset.
  assign s_axis_tready = ready & port_credit & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign descriptor_taken = accept & port_at_header & s_axis_tlast & (s_axis_tdata[31:28] == TYPE_DESCRIPTOR)
                          & (s_axis_tdata[21:16] != 6'd0) & (s_axis_tdata[21:16] <= 6'(MAXIMUM_SEGMENTS));
  assign buffer_count_next = buffer_count + 2'(accept) - 2'(pop);

  // A replica load header closes the port at once, so no bin enters before its hop is free
  assign load_header = accept & port_at_header & ~s_axis_tlast & (s_axis_tdata[31:28] == TYPE_REPLICA);
  assign load_hold_next = load_header | (load_hold & ~load_release);

  always_ff @(posedge clk) begin
    if (ready) begin
      buffer_data[buffer_write] <= s_axis_tdata;
      buffer_last[buffer_write] <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= '0;
      port_at_header <= 1'b1;
      load_hold <= 1'b0;
    end else begin
      ready <= buffer_count_next != 2'd2 && !load_hold_next;
      buffer_count <= buffer_count_next;
      load_hold <= load_hold_next;
      if (accept) begin
        buffer_write <= ~buffer_write;
        port_at_header <= s_axis_tlast;
      end
      if (pop) begin
        buffer_read <= ~buffer_read;
      end
    end
  end

  // HEAD OF THE BUFFER
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic [3:0]  head_type;
  logic        head_channel;
  logic [3:0]  head_hop;
  logic [5:0]  head_segments;
  logic        descriptor_free;

  assign head_valid = buffer_count != 2'd0;
  assign head_data = buffer_data[buffer_read];
  assign head_last = buffer_last[buffer_read];
  assign head_type = head_data[31:28];
  assign descriptor_free = !descriptor_valid || descriptor_ready;

  // FIELD CHECKS
  logic descriptor_good;
  logic threshold_good;
  logic load_good;

  assign head_segments = head_data[21:16];
  assign descriptor_good = head_last && head_segments != 6'd0 && head_segments <= 6'(MAXIMUM_SEGMENTS);
  assign threshold_good = head_last && head_data[27:10] == '0;
  assign load_good = !head_last && head_data[27:4] == '0 && head_data[3:0] < 4'(REPLICA_COUNT);

  // PARSER
  // Nothing is parsed while a descriptor waits, so that later packets wait behind it.
  logic [3:0]  load_hop;
  logic [9:0]  bin_index;
  logic        header_pop;
  logic        descriptor_load;
  logic        threshold_load;
  logic        bin_pop;

  assign header_pop = state == PARSE_HEADER && head_valid && descriptor_free;
  assign descriptor_load = header_pop && head_type == TYPE_DESCRIPTOR && descriptor_good;
  assign threshold_load = header_pop && head_type == TYPE_THRESHOLD && threshold_good;
  assign bin_pop = state == PARSE_LOAD && head_valid;
  assign pop = header_pop || (state == PARSE_DROP && head_valid) || bin_pop;
  assign load_release = (header_pop && head_type == TYPE_REPLICA && !head_last && !load_good) ||
                        (state == PARSE_WAIT && !hop_busy[load_hop]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PARSE_HEADER;
      load_hop <= '0;
      bin_index <= '0;
    end else begin
      case (state)
        PARSE_HEADER: begin
          if (header_pop && !head_last) begin
            if (head_type == TYPE_REPLICA && load_good) begin
              state <= PARSE_SETTLE;
            end else begin
              state <= PARSE_DROP;
            end
          end
          load_hop <= head_data[3:0];
          bin_index <= '0;
        end
        PARSE_DROP: begin
          if (head_valid && head_last) begin
            state <= PARSE_HEADER;
          end
        end
        // hop_busy shows a descriptor one cycle after its handshake, so it is read a cycle late
        PARSE_SETTLE: begin
          state <= PARSE_WAIT;
        end
        PARSE_WAIT: begin
          if (!hop_busy[load_hop]) begin
            state <= PARSE_LOAD;
          end
        end
        PARSE_LOAD: begin
          if (bin_pop) begin
            bin_index <= bin_index + 10'd1;
            if (head_last) begin
              state <= PARSE_HEADER;
            end else if (bin_index == 10'(BIN_COUNT - 1)) begin
              state <= PARSE_DROP;
            end
          end
        end
        default: begin
          state <= PARSE_HEADER;
        end
      endcase
    end
  end

  // THRESHOLDS, MONITOR BITS AND REPLICA VALID BITS
  logic [7:0]               threshold [2];
  logic [1:0]               monitor;
  logic [REPLICA_COUNT-1:0] replica_valid;
  logic [15:0]              replica_valid_wide;

  assign replica_valid_wide = 16'(replica_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold[0] <= 8'd255;
      threshold[1] <= 8'd255;
      monitor <= 2'b00;
      replica_valid <= '0;
    end else begin
      if (threshold_load) begin
        threshold[head_data[8]] <= head_data[7:0];
        monitor[head_data[8]] <= head_data[9];
      end
      for (int h = 0; h < REPLICA_COUNT; h++) begin
        if (bin_pop && load_hop == 4'(h) && bin_index == 10'd0) begin
          replica_valid[h] <= 1'b0;
        end
        if (bin_pop && load_hop == 4'(h) && head_last && bin_index == 10'(BIN_COUNT - 1)) begin
          replica_valid[h] <= 1'b1;
        end
      end
    end
  end

  // DESCRIPTOR PUSH
  assign head_channel = head_data[26];
  assign head_hop = head_data[25:22];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      descriptor_channel <= 1'b0;
      descriptor_restart <= 1'b0;
      descriptor_hop <= '0;
      descriptor_hop_ok <= 1'b0;
      descriptor_segments <= '0;
      descriptor_delay <= '0;
      descriptor_threshold <= '0;
      descriptor_monitor <= 1'b0;
    end else if (descriptor_load) begin
      descriptor_valid <= 1'b1;
      descriptor_channel <= head_channel;
      descriptor_restart <= head_data[27];
      descriptor_hop <= head_hop;
      descriptor_hop_ok <= head_hop < 4'(REPLICA_COUNT) && replica_valid_wide[head_hop];
      descriptor_segments <= head_segments;
      descriptor_delay <= head_data[15:0];
      descriptor_threshold <= threshold[head_channel];
      descriptor_monitor <= monitor[head_channel];
    end else if (descriptor_ready) begin
      descriptor_valid <= 1'b0;
    end
  end

  // REPLICA WRITE
  // Bins fill the output word lane by lane; the word is written whole after its fourth bin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replica_write <= 1'b0;
      replica_write_hop <= '0;
      replica_write_address <= '0;
    end else begin
      replica_write <= bin_pop && bin_index[1:0] == 2'd3;
      replica_write_hop <= load_hop;
      replica_write_address <= bin_index[9:2];
    end
  end

  // Each lane has its own constant slice, since a variable part-select on the left is read differently by some tools
  for (genvar lane = 0; lane < 4; lane++) begin : g_replica_lane
    always_ff @(posedge clk) begin
      if (bin_pop && bin_index[1:0] == 2'(lane)) begin
        replica_write_data[32*lane +: 32] <= head_data;
      end
    end
  end

endmodule
