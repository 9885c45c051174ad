module config_unit
  import sar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_in,
  input  logic                          scan_en,

  input  logic                          cfg_valid,
  output logic                          cfg_ready,
  input  logic [127:0]                  cfg_data,
  input  logic                          cfg_sop,
  input  logic                          cfg_eop,
  input  logic [3:0]                    cfg_bytes,

  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic [127:0]                  rsp_data,
  output logic                          rsp_sop,
  output logic                          rsp_eop,
  output logic [3:0]                    rsp_bytes,

  output logic                          cfg_tx_enable,
  output logic                          cfg_rx_enable,
  output logic [PLANES-1:0]             cfg_plane_enable,
  output logic [7:0]                    cfg_timeout,
  output logic [15:0]                   cfg_discard_limit,
  output logic [CONTEXTS-1:0][1:0]      cfg_ctx_plane,

  input  logic [PLANES-1:0]             xoff,
  input  logic [PLANES-1:0]             plane_discarding,
  input  logic [8:0]                    tx_free_count,
  input  logic [8:0]                    rx_free_count,
  input  logic [CONTEXTS-1:0][13:0]     ctx_status,
  input  logic [COUNT_W-1:0]            rx_admission_drops,

  input  logic [IN_EVENTS-1:0]          in_events,
  input  logic [SEG_EVENTS-1:0]         seg_events,
  input  logic [PM_EVENTS-1:0]          pm_events,
  input  logic [RX_EVENTS-1:0]          rx_events,
  input  logic [OUT_EVENTS-1:0]         out_events
);

  localparam int COMMANDS = 8;
  localparam int COUNTERS = 28;
  localparam int MISC_REGISTERS = 7;
  localparam int WORDS = 256;
  localparam int GROUPS = WORDS / 8;
  localparam logic [31:0] DEVICE_ID = 32'h5341_5202;

  // word numbers of the read mux, {page, index}
  localparam int PAGE_PLANE = 64;
  localparam int PAGE_STATUS = 128;
  localparam int PAGE_COUNTER = 192;

  typedef enum logic [1:0] {
    COLLECT,
    EXECUTE,
    RESPOND
  } state_t;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst_in;
  end

  state_t state;

  // request parsing
  logic       accept;
  logic       in_packet;
  logic [2:0] beat_index;
  logic [2:0] current_beat;
  logic       low_complete;
  logic       high_complete;
  logic       high_present;
  logic       store_low;
  logic       store_high;
  logic       format_error;
  logic       beat_error;
  logic [3:0] command_count;
  logic       parse_done;

  assign accept = cfg_valid && cfg_ready;
  assign current_beat = cfg_sop ? 3'd0 : beat_index;
  assign low_complete = !cfg_eop || cfg_bytes == 4'd0 || cfg_bytes >= 4'd8;
  assign high_complete = !cfg_eop || cfg_bytes == 4'd0;
  assign high_present = !cfg_eop || cfg_bytes == 4'd0 || cfg_bytes > 4'd8;
  assign store_low = accept && (cfg_sop || in_packet) && current_beat != 3'd0 && current_beat <= 3'd4 && low_complete;
  assign store_high = accept && (cfg_sop || in_packet) && current_beat <= 3'd3 && high_complete;
  assign parse_done = accept && (cfg_sop || in_packet) && cfg_eop;

  // Beat 4 holds the eighth command in its low half, so a command in its high
  // half or any later beat is one too many. A trailing partial command shows
  // as an end beat whose byte count is not a multiple of 8.
  always_comb begin
    beat_error = 1'b0;
    if (current_beat == 3'd4 && high_present) begin
      beat_error = 1'b1;
    end
    if (current_beat > 3'd4) begin
      beat_error = 1'b1;
    end
    if (cfg_eop && cfg_bytes != 4'd0 && cfg_bytes != 4'd8) begin
      beat_error = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      beat_index <= 3'd0;
      format_error <= 1'b0;
      command_count <= 4'd0;
    end else if (accept && (cfg_sop || in_packet)) begin
      in_packet <= !cfg_eop;
      if (current_beat != 3'd7) begin
        beat_index <= current_beat + 3'd1;
      end
      format_error <= (format_error && !cfg_sop) || beat_error;
      if (store_high) begin
        command_count <= {current_beat, 1'b1};
      end else if (store_low) begin
        command_count <= {current_beat, 1'b0};
      end else if (cfg_sop) begin
        command_count <= 4'd0;
      end
    end
  end

  // request tag
  logic        tag_clock;
  logic [63:0] tag;

  clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (accept && cfg_sop),
    .scan_en (scan_en),
    .gclk    (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    tag <= cfg_data[63:0];
  end

  // execution sequence
  logic [2:0] command_index;
  logic [1:0] step;
  logic       last_command;

  assign last_command = {1'b0, command_index} == command_count - 4'd1;

  // command and response entries, {data, opcode or status, address}
  logic [COMMANDS-1:0]       entry_clock;
  logic [COMMANDS-1:0]       entry_parse;
  logic [COMMANDS-1:0]       entry_result;
  logic [55:0]               entry [COMMANDS];
  logic [55:0]               result;

  for (genvar k = 0; k < COMMANDS; k++) begin : g_entry
    logic [63:0] half;
    logic [55:0] stored;

    if (k % 2 == 0) begin : g_high
      assign entry_parse[k] = store_high && current_beat == 3'(k / 2);
      assign half = cfg_data[127:64];
    end else begin : g_low
      assign entry_parse[k] = store_low && current_beat == 3'((k + 1) / 2);
      assign half = cfg_data[63:0];
    end

    assign entry_result[k] = state == EXECUTE && step == 2'd3 && command_index == 3'(k);

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_parse[k] || entry_result[k]),
      .scan_en (scan_en),
      .gclk    (entry_clock[k])
    );

    always_ff @(posedge entry_clock[k]) begin
      if (entry_parse[k]) begin
        stored <= {half[63:32], half[23:0]};
      end else begin
        stored <= result;
      end
    end

    assign entry[k] = stored;
  end

  // status snapshot
  logic                      snapshot_clock;
  logic [PLANES-1:0]         xoff_held;
  logic [8:0]                tx_free_held;
  logic [8:0]                rx_free_held;
  logic [COUNT_W-1:0]        drops_held;
  logic [CONTEXTS-1:0][13:0] status_held;

  // Status inputs come from units across the die, so they are sampled into a
  // local bank in step 0 of each command and read from there.
  clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (state == EXECUTE && step == 2'd0),
    .scan_en (scan_en),
    .gclk    (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    xoff_held <= xoff;
    tx_free_held <= tx_free_count;
    rx_free_held <= rx_free_count;
    drops_held <= rx_admission_drops;
    status_held <= ctx_status;
  end

  // address decode
  logic [55:0] selected;
  logic [15:0] address;
  logic [7:0]  page;
  logic [5:0]  index;
  logic        aligned;
  logic        misc_hit;
  logic        plane_hit;
  logic        status_hit;
  logic        counter_hit;

  logic        decode_known;
  logic        decode_writable;
  logic        decode_read;
  logic        decode_write;
  logic [7:0]  decode_number;
  logic [31:0] decode_data;

  assign selected = entry[command_index];
  assign address = selected[15:0];
  assign page = address[15:8];
  assign index = address[7:2];
  assign aligned = address[1:0] == 2'd0;
  assign misc_hit = page == 8'h00 && index < 6'(MISC_REGISTERS);
  assign plane_hit = page == 8'h01 && index < 6'(CONTEXTS);
  assign status_hit = page == 8'h02 && index < 6'(CONTEXTS);
  assign counter_hit = page == 8'h04 && index < 6'(COUNTERS);

  always_ff @(posedge clk) begin
    if (state == EXECUTE && step == 2'd0) begin
      decode_known <= aligned && (misc_hit || plane_hit || status_hit || counter_hit);
      decode_writable <= aligned && ((misc_hit && index >= 6'd1 && index <= 6'd3) || plane_hit);
      decode_read <= selected[23:16] == OP_READ;
      decode_write <= selected[23:16] == OP_WRITE;
      decode_number <= {page[2] | page[1], page[2] | page[0], index};
      decode_data <= selected[55:24];
    end
  end

  // register writes
  logic write_enable;

  assign write_enable = state == EXECUTE && step == 2'd1 && decode_write && decode_writable;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_tx_enable <= 1'b1;
      cfg_rx_enable <= 1'b1;
      cfg_plane_enable <= '1;
      cfg_timeout <= 8'd64;
      cfg_discard_limit <= 16'd1024;
    end else if (write_enable) begin
      if (decode_number == 8'd1) begin
        cfg_tx_enable <= decode_data[0];
        cfg_rx_enable <= decode_data[1];
        cfg_plane_enable <= decode_data[7:4];
      end
      if (decode_number == 8'd2) begin
        cfg_timeout <= decode_data[7:0];
      end
      if (decode_number == 8'd3) begin
        cfg_discard_limit <= decode_data[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        cfg_ctx_plane[c] <= 2'(c % PLANES);
      end else if (write_enable && decode_number == 8'(PAGE_PLANE + c)) begin
        cfg_ctx_plane[c] <= decode_data[1:0];
      end
    end
  end

  // event counters
  logic [COUNTERS-1:0] event_held;
  logic [COUNT_W-1:0]  counter [COUNTERS];
  logic                error_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_event <= 1'b0;
      event_held <= '0;
    end else begin
      error_event <= parse_done && (format_error && !cfg_sop || beat_error);
      event_held <= {pm_events[EV_PM_RX_FREED], error_event, out_events, rx_events,
                     pm_events[EV_PM_TX_CELL], seg_events, in_events};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (reset) begin
        counter[k] <= '0;
      end else if (event_held[k]) begin
        counter[k] <= counter[k] + 1'b1;
      end
    end
  end

  // readable words
  logic [31:0] word [WORDS];

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    if (w == 0) begin : g_id
      assign word[w] = DEVICE_ID;
    end else if (w == 1) begin : g_control
      assign word[w] = {24'd0, cfg_plane_enable, 2'd0, cfg_rx_enable, cfg_tx_enable};
    end else if (w == 2) begin : g_timeout
      assign word[w] = {24'd0, cfg_timeout};
    end else if (w == 3) begin : g_discard
      assign word[w] = {16'd0, cfg_discard_limit};
    end else if (w == 4) begin : g_xoff
      assign word[w] = {24'd0, plane_discarding, xoff_held};
    end else if (w == 5) begin : g_free
      assign word[w] = {7'd0, rx_free_held, 7'd0, tx_free_held};
    end else if (w == 6) begin : g_drops
      assign word[w] = drops_held;
    end else if (w >= PAGE_PLANE && w < PAGE_PLANE + CONTEXTS) begin : g_plane
      assign word[w] = {30'd0, cfg_ctx_plane[w - PAGE_PLANE]};
    end else if (w >= PAGE_STATUS && w < PAGE_STATUS + CONTEXTS) begin : g_status
      assign word[w] = {4'd0, status_held[w - PAGE_STATUS][11:0], 14'd0, status_held[w - PAGE_STATUS][13:12]};
    end else if (w >= PAGE_COUNTER && w < PAGE_COUNTER + COUNTERS) begin : g_counter
      assign word[w] = counter[w - PAGE_COUNTER];
    end else begin : g_unused
      assign word[w] = '0;
    end
  end

  // read mux, two stages
  logic [31:0] group_value [GROUPS];
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (state == EXECUTE && step == 2'd1) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_value[g] <= word[8 * g + int'(decode_number[2:0])];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && step == 2'd2) begin
      read_value <= group_value[decode_number[7:3]];
    end
  end

  // command result
  always_comb begin
    if (decode_read && decode_known) begin
      result = {read_value, ST_READ_OK, selected[15:0]};
    end else if (decode_write && decode_writable) begin
      result = {decode_data, ST_WRITE_OK, selected[15:0]};
    end else begin
      result = {32'd0, ST_ERROR, selected[15:0]};
    end
  end

  // response words and beats
  logic [63:0]  response_word [COMMANDS + 2];
  logic [2:0]   response_beat;
  logic [2:0]   response_last;
  logic         response_load;
  logic [127:0] beat_data;

  always_comb begin
    response_word[0] = {tag[63:1], 1'b1};
    for (int k = 0; k < COMMANDS; k++) begin
      response_word[k + 1] = {entry[k][55:24], 8'd0, entry[k][23:0]};
    end
    response_word[COMMANDS + 1] = '0;
  end

  assign beat_data = {response_word[{response_beat, 1'b1}], response_word[{response_beat, 1'b0}]};
  assign response_last = command_count[3:1];
  assign response_load = state == RESPOND && (!rsp_valid || rsp_ready) && !(rsp_valid && rsp_eop);

  always_ff @(posedge clk) begin
    if (response_load) begin
      rsp_data <= beat_data;
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= COLLECT;
      cfg_ready <= 1'b0;
      command_index <= 3'd0;
      step <= 2'd0;
      response_beat <= 3'd0;
      rsp_valid <= 1'b0;
      rsp_sop <= 1'b0;
      rsp_eop <= 1'b0;
      rsp_bytes <= 4'd0;
    end else begin
      case (state)
        COLLECT: begin
          cfg_ready <= 1'b1;
          command_index <= 3'd0;
          step <= 2'd0;
          response_beat <= 3'd0;
          if (parse_done) begin
            cfg_ready <= 1'b0;
            if (store_high || store_low || command_count != 4'd0 && !cfg_sop) begin
              state <= EXECUTE;
            end else begin
              state <= RESPOND;
            end
          end
        end

        EXECUTE: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            command_index <= command_index + 3'd1;
            if (last_command) begin
              state <= RESPOND;
            end
          end
        end

        RESPOND: begin
          if (rsp_valid && rsp_ready) begin
            rsp_valid <= 1'b0;
            if (rsp_eop) begin
              state <= COLLECT;
              cfg_ready <= 1'b1;
            end
          end
          if (response_load) begin
            rsp_valid <= 1'b1;
            rsp_sop <= response_beat == 3'd0;
            rsp_eop <= response_beat == response_last;
            rsp_bytes <= (response_beat == response_last && !command_count[0]) ? 4'd8 : 4'd0;
            response_beat <= response_beat + 3'd1;
          end
        end

        default: begin
          state <= COLLECT;
        end
      endcase
    end
  end

endmodule
