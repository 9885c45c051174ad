`timescale 1ns / 1ps

package sar_tb_pkg;

  localparam int CONTEXTS = 16;
  localparam int PAYLOAD = 56;
  localparam int MAX_PACKET = 9216;
  localparam int COUNTERS = 28;

  // the handshake takes about ten core cycles, and a bound of four times that still finds a reset that waits for a port
  localparam int RESET_READY_CYCLES = 24;

  // A packet discarded at once has its beats taken at the input's rate. This bound on the cycles from its sop to
  // its last beat leaves room for the input register and the segmenter's decision, and lies far below any discard
  // limit that a run sets.
  localparam int AT_ONCE_CYCLES = 50;

  // counter indices
  localparam int C_DATA_IN = 0;
  localparam int C_CONFIG_IN = 1;
  localparam int C_CELLS_QUEUED = 2;
  localparam int C_PACKETS_QUEUED = 3;
  localparam int C_OVERSIZE = 4;
  localparam int C_CUT_SHORT = 5;
  localparam int C_DISCARDED = 6;
  localparam int C_DROP_BEATS = 7;
  localparam int C_TX_BAD_CONTEXT = 8;
  localparam int C_TX_DISABLED = 9;
  localparam int C_CELLS_SENT = 10;
  localparam int C_RX_CELLS = 11;
  localparam int C_RUNTS = 12;
  localparam int C_BAD_CRC = 13;
  localparam int C_RX_BAD_CONTEXT = 14;
  localparam int C_MALFORMED = 15;
  localparam int C_UNEXPECTED = 16;
  localparam int C_RESTARTS = 17;
  localparam int C_GAPS = 18;
  localparam int C_TIMEOUTS = 19;
  localparam int C_NO_SLOT = 20;
  localparam int C_ABORTS = 21;
  localparam int C_RELEASED = 22;
  localparam int C_RX_DISABLED = 23;
  localparam int C_PACKETS_OUT = 24;
  localparam int C_RESPONSES = 25;
  localparam int C_CONFIG_ERRORS = 26;
  localparam int C_SLOTS_FREED = 27;

  // register map
  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_CONTROL = 16'h0004;
  localparam logic [15:0] R_TIMEOUT = 16'h0008;
  localparam logic [15:0] R_DISCARD = 16'h000C;
  localparam logic [15:0] R_XOFF = 16'h0010;
  localparam logic [15:0] R_FREE = 16'h0014;
  localparam logic [15:0] R_ADMISSION = 16'h0018;
  localparam logic [15:0] R_PLANE = 16'h0100;
  localparam logic [15:0] R_STATUS = 16'h0200;
  localparam logic [15:0] R_COUNTER = 16'h0400;

  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [7:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      if (c[15] ^ data[i]) c = {c[14:0], 1'b0} ^ 16'h1021;
      else c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

  class Frame;
    logic [7:0] bytes[$];
    int id;
    int cut_beats;
    int gap_percent;
    bit stray;
    bit lossable;
    bit discardable;
    int cells;

    // core cycles at which pkt_in took the sop and the last beat
    longint sop_cycle;
    longint end_cycle;

    function int length();
      return bytes.size();
    endfunction

    function bit is_config();
      return bytes[0][0];
    endfunction

    function int dest();
      return {bytes[3][3:0], bytes[2]};
    endfunction

    function int context_id();
      return int'(bytes[4][5:0]);
    endfunction

    function bit same_bytes(Frame other);
      if (other.bytes.size() != bytes.size()) return 0;
      foreach (bytes[i]) if (bytes[i] !== other.bytes[i]) return 0;
      return 1;
    endfunction
  endclass

  class Cell;
    int dest;
    int context_id;
    int sequence_number;
    bit first;
    bit last;
    bit abort;
    int plane;
    int length;
    logic [7:0] payload[PAYLOAD];
    logic [15:0] crc;
    bit crc_ok;
    bit reserved_ok;
    bit padding_ok;
    logic [127:0] beats[4];
    int packet_id;
    bit lossable;
    bit discardable;
    int index;
    int cells_in_packet;

    function new();
      foreach (payload[i]) payload[i] = 8'h00;
      crc_ok = 1;
      reserved_ok = 1;
      padding_ok = 1;
      packet_id = -1;
    endfunction

    function logic [63:0] header_without_crc();
      logic [63:0] h;
      h = '0;
      h[11:0] = dest[11:0];
      h[17:12] = context_id[5:0];
      h[29:18] = sequence_number[11:0];
      h[30] = first;
      h[31] = last;
      h[32] = abort;
      h[34:33] = plane[1:0];
      h[40:35] = length[5:0];
      return h;
    endfunction

    function logic [15:0] compute_crc(logic [63:0] h);
      logic [15:0] c;
      c = 16'hFFFF;
      for (int k = 0; k < 6; k++) c = crc16_step(c, h[8*k +: 8]);
      for (int k = 0; k < PAYLOAD; k++) c = crc16_step(c, payload[k]);
      return c;
    endfunction

    function void build(bit corrupt_crc = 0);
      logic [63:0] h;
      h = header_without_crc();
      crc = compute_crc(h);
      if (corrupt_crc) crc = crc ^ 16'h0100;
      h[63:48] = crc;
      beats[0] = '0;
      beats[0][63:0] = h;
      for (int k = 0; k < 8; k++) beats[0][64 + 8*k +: 8] = payload[k];
      for (int b = 1; b < 4; b++) begin
        for (int k = 0; k < 16; k++) beats[b][8*k +: 8] = payload[16*b - 8 + k];
      end
    endfunction

    function void decode();
      logic [63:0] h;
      h = beats[0][63:0];
      dest = int'(h[11:0]);
      context_id = int'(h[17:12]);
      sequence_number = int'(h[29:18]);
      first = h[30];
      last = h[31];
      abort = h[32];
      plane = int'(h[34:33]);
      length = int'(h[40:35]);
      reserved_ok = (h[47:41] == 7'd0);
      crc = h[63:48];
      for (int k = 0; k < 8; k++) payload[k] = beats[0][64 + 8*k +: 8];
      for (int b = 1; b < 4; b++) begin
        for (int k = 0; k < 16; k++) payload[16*b - 8 + k] = beats[b][8*k +: 8];
      end
      crc_ok = (compute_crc(h) == crc);
      padding_ok = 1;
      for (int k = length; k < PAYLOAD; k++) if (payload[k] != 8'h00) padding_ok = 0;
    endfunction

    function bit is_closing();
      if (!(last && abort && length == 1 && payload[0] == 8'h00)) return 0;
      return 1;
    endfunction

    function string text();
      return $sformatf("ctx %0d dest %03h seq %0d first %0b last %0b abort %0b plane %0d len %0d",
                       context_id, dest, sequence_number, first, last, abort, plane, length);
    endfunction

    // compares everything but the sequence, which the caller checks
    function string differs(Cell other);
      if (dest != other.dest) return "destination";
      if (context_id != other.context_id) return "context";
      if (first != other.first) return "first";
      if (last != other.last) return "last";
      if (abort != other.abort) return "abort";
      if (plane != other.plane) return "plane";
      if (length != other.length) return "length";
      for (int k = 0; k < PAYLOAD; k++) if (payload[k] !== other.payload[k]) return $sformatf("payload byte %0d", k);
      return "";
    endfunction
  endclass

  class Expected;
    Frame frame;
    int packet_id;
    bit lossable;
  endclass

endpackage

module sar_slice_tb;
  import sar_tb_pkg::*;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         cell_clk;
  logic         cell_rst_n;
  logic         pkt_in_valid;
  logic         pkt_in_ready;
  logic [127:0] pkt_in_data;
  logic         pkt_in_sop;
  logic         pkt_in_eop;
  logic [3:0]   pkt_in_bytes;
  logic         pkt_out_valid;
  logic         pkt_out_ready;
  logic [127:0] pkt_out_data;
  logic         pkt_out_sop;
  logic         pkt_out_eop;
  logic [3:0]   pkt_out_bytes;
  logic         cell_in_valid;
  logic [127:0] cell_in_data;
  logic         cell_in_sop;
  logic         cell_out_valid;
  logic         cell_out_ready;
  logic [127:0] cell_out_data;
  logic         cell_out_sop;
  logic [1:0]   cell_out_plane;
  logic [3:0]   cell_xoff;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  sar_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cell_clk       (cell_clk),
    .cell_rst_n     (cell_rst_n),
    .pkt_in_valid   (pkt_in_valid),
    .pkt_in_ready   (pkt_in_ready),
    .pkt_in_data    (pkt_in_data),
    .pkt_in_sop     (pkt_in_sop),
    .pkt_in_eop     (pkt_in_eop),
    .pkt_in_bytes   (pkt_in_bytes),
    .pkt_out_valid  (pkt_out_valid),
    .pkt_out_ready  (pkt_out_ready),
    .pkt_out_data   (pkt_out_data),
    .pkt_out_sop    (pkt_out_sop),
    .pkt_out_eop    (pkt_out_eop),
    .pkt_out_bytes  (pkt_out_bytes),
    .cell_in_valid  (cell_in_valid),
    .cell_in_data   (cell_in_data),
    .cell_in_sop    (cell_in_sop),
    .cell_out_valid (cell_out_valid),
    .cell_out_ready (cell_out_ready),
    .cell_out_data  (cell_out_data),
    .cell_out_sop   (cell_out_sop),
    .cell_out_plane (cell_out_plane),
    .cell_xoff      (cell_xoff),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.943;
  real cell_period = 1.0;
  real drive_delay = 0.1;
  int limit_ns = 200000;
  int errors = 0;
  bit finished = 0;

  // +test may name several tests, separated by commas, which run one after another from a reset
  string current_test = "";
  realtime test_start = 0;
  int test_budget_ns = 200000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("MISMATCH %0.1f ns: %s", $realtime, message);
  endfunction

  longint core_cycles = 0;
  longint cell_cycles = 0;

  // inputs change drive_delay after a rising edge of their own clock, so a run changes a core input
  // only after core_wait and a cell input only after cell_wait
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(drive_delay);
  endtask

  task automatic cell_wait(int cycles);
    repeat (cycles) @(posedge cell_clk);
    #(drive_delay);
  endtask

  // Runs set the *_next copies, and module processes apply them. A value written from a class method does not
  // wake the verilated logic that reads it combinationally, so a DUT input must never be written there.
  logic core_rst_n_next = 1'b0;
  logic cell_rst_n_next = 1'b0;
  logic pkt_out_ready_next = 1'b1;
  logic cell_out_ready_next = 1'b1;
  logic [3:0] cell_xoff_next = 4'h0;
  bit pkt_out_random = 0;

  // monitors judge nothing until reset has acted
  bit monitors_on = 0;
  bit core_in_reset = 1;
  bit cell_in_reset = 1;

  // transmit reference
  Frame pkt_in_queue[$];
  int frame_ids = 0;
  bit tx_enable_model = 1;
  int ctx_plane_model[64];
  int tx_sequence[64];
  Cell tx_expect[64][$];
  int tx_last_sequence[64];
  localparam int SEQUENCE_UNKNOWN = -2;
  bit tx_consecutive_mode = 0;
  bit tx_loss_window = 0;
  bit tx_discard_plane[4] = '{0, 0, 0, 0};
  int expected_counter[COUNTERS];
  bit counter_known[COUNTERS];
  int data_frames_accepted = 0;
  int cells_out_base = 0;
  int packets_out_base = 0;
  bit tx_model_on = 1;
  bit pkt_in_flush = 0;
  realtime last_activity = 0;
  int loop_packet_id[64];
  int config_frames_accepted = 0;

  Frame stray_frame;

  // cell output monitor
  logic [127:0] out_beats[4];
  int out_beat_count = 0;
  logic [1:0] out_plane = 0;
  longint tx_beats_window = 0;
  bit window_open = 0;
  bit loopback = 0;
  int cells_out = 0;
  int closing_cells = 0;
  int discarded_whole = 0;
  bit allow_cut_cell = 0;
  int plane_cells[4] = '{0, 0, 0, 0};
  longint pkt_in_beats = 0;

  // control outputs must stay low from a reset until the first beat after it
  bit cell_out_quiet = 0;
  bit pkt_out_quiet = 0;

  typedef struct {
    logic valid;
    logic sop;
    logic [127:0] data;
    int packet_id;
  } beat_t;

  beat_t cell_in_queue[$];

  // reassembly reference
  typedef enum int {IDLE = 0, ACTIVE = 1, DISCARD = 2} rx_state_t;

  rx_state_t rx_state[64];
  int rx_expected_sequence[64];
  logic [7:0] rx_payload[64][$];
  int rx_dest[64];
  int rx_packet[64];
  int rx_cells_stored[64];
  int rx_send_sequence[64];
  Expected rx_expect[64][$];
  bit rx_enable_model = 1;
  bit rx_loss_window = 0;
  bit rx_packet_lossy[int];
  int rx_window_cells[int];
  int rx_cells_of_packet[int];
  int rx_packet_ids = 100000;
  int rx_delivered = 0;
  bit rx_packet_delivered[int];
  longint rx_beats_delivered_window = 0;
  int rx_cells_fed = 0;

  class RxPacket;
    Cell cells[$];
    int packet_id;
  endclass

  // packet output monitor
  Frame out_frame;
  Frame responses[$];
  bit out_in_packet = 0;
  bit pkt_out_stall = 0;
  logic [127:0] stalled_data;
  logic stalled_sop;
  logic stalled_eop;
  logic [3:0] stalled_bytes;
  bit rx_tolerant = 0;
  int rx_skipped = 0;
  int data_packets_out = 0;

  // configuration access
  typedef struct {
    logic [15:0] address;
    logic [7:0] opcode;
    logic [31:0] data;
  } command_t;

  typedef struct {
    logic [15:0] address;
    logic [7:0] status;
    logic [31:0] data;
  } response_t;

  int response_wait_ns = 60000;

  // counters, compared where this run knows them
  logic [31:0] counter_value[COUNTERS];

  // traffic
  bit tx_traffic_on = 0;
  int tx_traffic_max = MAX_PACKET;
  int tx_traffic_gap = 0;
  int tx_traffic_planes = 4'hF;
  bit rx_traffic_on = 0;
  int rx_traffic_max = MAX_PACKET;
  int rx_next_context = 0;

  // reference vectors
  logic [135:0] vectors_in[0:16383];
  logic [135:0] vectors_out[0:16383];

  // Module tasks are inlined into their callers when the bench is verilated, which made the run process one
  // function too large to compile in reasonable time. Class methods are never inlined, so the models and runs live here.
  class Bench;

    function void count_event(int index, int amount = 1);
      expected_counter[index] += amount;
    endfunction

    function Frame make_frame(bit config_type, int dest, int context_id, int length);
      Frame frame = new();
      frame.id = frame_ids++;
      for (int k = 0; k < length; k++) frame.bytes.push_back(8'($urandom));
      for (int k = 0; k < 8 && k < length; k++) frame.bytes[k] = 8'h00;
      frame.bytes[0] = {7'd0, config_type};
      frame.bytes[2] = 8'(dest);
      frame.bytes[3] = {4'd0, 4'(dest >> 8)};
      frame.bytes[4] = {2'd0, 6'(context_id)};
      return frame;
    endfunction

    // segmentation reference, run when the start beat is accepted
    function void tx_model(Frame frame);
      int context_id;
      int length;
      int sent_bytes;
      int payload_bytes;
      int cells;
      bit truncated;
      bit boundary_close;
      context_id = frame.context_id();
      length = frame.length();
      sent_bytes = frame.cut_beats > 0 ? 16 * frame.cut_beats : length;
      count_event(C_DATA_IN);
      if (context_id >= CONTEXTS) begin
        count_event(C_TX_BAD_CONTEXT);
        return;
      end
      if (!tx_enable_model) begin
        count_event(C_TX_DISABLED);
        return;
      end
      truncated = 0;
      boundary_close = 0;
      if (frame.cut_beats > 0) begin
        truncated = 1;
        count_event(C_CUT_SHORT);
      end else if (length > MAX_PACKET) begin
        truncated = 1;
        sent_bytes = MAX_PACKET;
        count_event(C_OVERSIZE);
        count_event(C_DROP_BEATS, (length + 15) / 16 - MAX_PACKET / 16);
      end
      payload_bytes = sent_bytes - 8;
      cells = (payload_bytes + PAYLOAD - 1) / PAYLOAD;
      if (frame.cut_beats > 0 && payload_bytes % PAYLOAD == 0) boundary_close = 1;
      frame.cells = cells + boundary_close;
      for (int c = 0; c < cells + boundary_close; c++) begin
        Cell cell_record = new();
        cell_record.dest = frame.dest();
        cell_record.context_id = context_id;
        cell_record.sequence_number = tx_sequence[context_id] & 12'hFFF;
        tx_sequence[context_id]++;
        cell_record.first = (c == 0);
        cell_record.last = (c == cells + boundary_close - 1);
        cell_record.abort = truncated && cell_record.last;
        cell_record.plane = ctx_plane_model[context_id];
        if (c == cells) begin
          cell_record.length = 1;
        end else begin
          cell_record.length = (c == cells - 1) ? payload_bytes - PAYLOAD * c : PAYLOAD;
          for (int k = 0; k < cell_record.length; k++) cell_record.payload[k] = frame.bytes[8 + PAYLOAD * c + k];
        end
        cell_record.packet_id = frame.id;
        cell_record.index = c;
        cell_record.cells_in_packet = cells + boundary_close;
        cell_record.lossable = tx_loss_window || frame.lossable;
        cell_record.discardable = tx_discard_plane[cell_record.plane];
        tx_expect[context_id].push_back(cell_record);
        count_event(C_CELLS_QUEUED);
      end
      if (!truncated) count_event(C_PACKETS_QUEUED);
    endfunction

    function void tx_check(Cell cell_record);
      int context_id = cell_record.context_id;
      if (!cell_record.crc_ok) fail($sformatf("cell_out CRC wrong: %s", cell_record.text()));
      if (!cell_record.reserved_ok) fail($sformatf("cell_out reserved header bits set: %s", cell_record.text()));
      if (!cell_record.padding_ok) fail($sformatf("cell_out padding not zero: %s", cell_record.text()));
      if (cell_record.length < 1 || cell_record.length > PAYLOAD) fail($sformatf("cell_out length out of range: %s", cell_record.text()));
      if (cell_record.plane != int'(out_plane)) fail($sformatf("cell_out_plane %0d differs from header: %s", out_plane, cell_record.text()));
      if (context_id >= CONTEXTS) begin
        fail($sformatf("cell_out context out of range: %s", cell_record.text()));
        return;
      end
      forever begin
        Cell head;
        string difference;
        if (tx_expect[context_id].size() == 0) begin
          fail($sformatf("unexpected cell on cell_out: %s", cell_record.text()));
          return;
        end
        head = tx_expect[context_id][0];
        difference = cell_record.differs(head);
        if (difference == "" && (tx_consecutive_mode || cell_record.sequence_number == head.sequence_number)) begin
          void'(tx_expect[context_id].pop_front());
          break;
        end
        if (cell_record.is_closing() && head.discardable && head.index > 0) begin
          while (tx_expect[context_id].size() > 0 && tx_expect[context_id][0].packet_id == head.packet_id)
            void'(tx_expect[context_id].pop_front());
          closing_cells++;
          if (cell_record.first || cell_record.plane != head.plane)
            fail($sformatf("closing cell fields wrong: %s", cell_record.text()));
          break;
        end
        if (head.lossable) begin
          void'(tx_expect[context_id].pop_front());
          continue;
        end
        if (head.discardable && head.index == 0) begin
          while (tx_expect[context_id].size() > 0 && tx_expect[context_id][0].packet_id == head.packet_id)
            void'(tx_expect[context_id].pop_front());
          discarded_whole++;
          continue;
        end
        if (difference == "") difference = $sformatf("sequence (expected %0d)", head.sequence_number);
        fail($sformatf("cell_out %s differs in %s from expected %s", cell_record.text(), difference, head.text()));
        void'(tx_expect[context_id].pop_front());
        break;
      end
      if (tx_consecutive_mode) begin
        int expected_sequence = (tx_last_sequence[context_id] + 1) & 12'hFFF;
        if (tx_last_sequence[context_id] != SEQUENCE_UNKNOWN && cell_record.sequence_number != expected_sequence)
          fail($sformatf("cell_out sequence not consecutive (expected %0d): %s", expected_sequence, cell_record.text()));
      end
      tx_last_sequence[context_id] = cell_record.sequence_number;
    endfunction

    function void rx_release(int context_id);
      Expected entry = new();
      Frame frame = new();
      for (int k = 0; k < 8; k++) frame.bytes.push_back(8'h00);
      frame.bytes[2] = 8'(rx_dest[context_id]);
      frame.bytes[3] = {4'd0, 4'(rx_dest[context_id] >> 8)};
      frame.bytes[4] = {2'd0, 6'(context_id)};
      foreach (rx_payload[context_id][k]) frame.bytes.push_back(rx_payload[context_id][k]);
      entry.frame = frame;
      entry.packet_id = rx_packet[context_id];
      entry.lossable = 0;
      rx_expect[context_id].push_back(entry);
      count_event(C_RELEASED);
    endfunction

    function void rx_start(Cell cell_record);
      int context_id = cell_record.context_id;
      rx_state[context_id] = ACTIVE;
      rx_payload[context_id].delete();
      rx_dest[context_id] = cell_record.dest;
      rx_packet[context_id] = cell_record.packet_id;
      rx_expected_sequence[context_id] = cell_record.sequence_number;
    endfunction

    function void rx_append(Cell cell_record);
      int context_id = cell_record.context_id;
      for (int k = 0; k < cell_record.length; k++) rx_payload[context_id].push_back(cell_record.payload[k]);
      rx_expected_sequence[context_id] = (cell_record.sequence_number + 1) & 12'hFFF;
      if (cell_record.last) begin
        rx_state[context_id] = IDLE;
        if (cell_record.abort) count_event(C_ABORTS);
        else rx_release(context_id);
      end
    endfunction

    function void rx_model(Cell cell_record);
      int context_id = cell_record.context_id;
      bit malformed;
      if (!cell_record.crc_ok) begin
        count_event(C_BAD_CRC);
        return;
      end
      if (!rx_enable_model) begin
        count_event(C_RX_DISABLED);
        return;
      end
      if (context_id >= CONTEXTS) begin
        count_event(C_RX_BAD_CONTEXT);
        return;
      end
      malformed = cell_record.length == 0 || cell_record.length > PAYLOAD || (cell_record.length != PAYLOAD && !cell_record.last) || (cell_record.abort && !cell_record.last);
      if (malformed) begin
        count_event(C_MALFORMED);
        rx_state[context_id] = cell_record.last ? IDLE : DISCARD;
        return;
      end
      if (cell_record.first) begin
        if (rx_state[context_id] == ACTIVE) count_event(C_RESTARTS);
        rx_start(cell_record);
        rx_append(cell_record);
      end else if (rx_state[context_id] == IDLE) begin
        count_event(C_UNEXPECTED);
      end else if (rx_state[context_id] == ACTIVE) begin
        if (cell_record.sequence_number == rx_expected_sequence[context_id]) begin
          rx_append(cell_record);
        end else begin
          count_event(C_GAPS);
          rx_state[context_id] = cell_record.last ? IDLE : DISCARD;
        end
      end else if (cell_record.last) begin
        rx_state[context_id] = IDLE;
      end
    endfunction

    // feeds one cell, through the reference, to cell_in
    function void feed_cell(Cell cell_record, int idle_after = 0);
      beat_t beat;
      rx_model(cell_record);
      rx_cells_fed++;
      for (int b = 0; b < 4; b++) begin
        beat.valid = 1'b1;
        beat.sop = (b == 0);
        beat.data = cell_record.beats[b];
        beat.packet_id = cell_record.packet_id;
        cell_in_queue.push_back(beat);
      end
      for (int k = 0; k < idle_after; k++) feed_idle();
    endfunction

    function void feed_idle();
      beat_t beat;
      beat.valid = 1'b0;
      beat.sop = 1'b0;
      beat.data = '0;
      beat.packet_id = -1;
      cell_in_queue.push_back(beat);
    endfunction

    function void feed_raw(logic sop, logic [127:0] data);
      beat_t beat;
      beat.valid = 1'b1;
      beat.sop = sop;
      beat.data = data;
      beat.packet_id = -1;
      cell_in_queue.push_back(beat);
    endfunction

    function void loop_cell(Cell cell_record);
      Cell copy = new();
      copy.beats = cell_record.beats;
      copy.decode();
      if (copy.first) loop_packet_id[copy.context_id] = rx_packet_ids++;
      copy.packet_id = loop_packet_id[copy.context_id];
      feed_cell(copy);
    endfunction

    // cells of one packet as a far slice would send them
    function Cell make_cell(int context_id, int dest, int packet_id, int index, int cells,
                                      logic [7:0] payload[$], int payload_bytes);
      Cell cell_record = new();
      cell_record.dest = dest;
      cell_record.context_id = context_id;
      cell_record.sequence_number = rx_send_sequence[context_id & 63] & 12'hFFF;
      rx_send_sequence[context_id & 63]++;
      cell_record.first = (index == 0);
      cell_record.last = (index == cells - 1);
      cell_record.abort = 0;
      cell_record.plane = context_id % 4;
      cell_record.length = (index == cells - 1) ? payload_bytes - PAYLOAD * index : PAYLOAD;
      for (int k = 0; k < cell_record.length; k++) cell_record.payload[k] = payload[PAYLOAD * index + k];
      cell_record.packet_id = packet_id;
      cell_record.build();
      return cell_record;
    endfunction

    function RxPacket make_rx_packet(int context_id, int length);
      RxPacket packet = new();
      logic [7:0] payload[$];
      int payload_bytes = length - 8;
      int cells = (payload_bytes + PAYLOAD - 1) / PAYLOAD;
      int dest = $urandom_range(4095);
      packet.packet_id = rx_packet_ids++;
      for (int k = 0; k < payload_bytes; k++) payload.push_back(8'($urandom));
      for (int c = 0; c < cells; c++) packet.cells.push_back(make_cell(context_id, dest, packet.packet_id, c, cells, payload, payload_bytes));
      rx_cells_of_packet[packet.packet_id] = cells;
      return packet;
    endfunction

    task send_rx_packet(int context_id, int length);
      RxPacket packet = make_rx_packet(context_id, length);
      foreach (packet.cells[c]) feed_cell(packet.cells[c]);
    endtask

    function void rx_check(Frame frame);
      int context_id = frame.context_id();
      if (frame.length() < 9) begin
        fail($sformatf("pkt_out packet of %0d bytes", frame.length()));
        return;
      end
      forever begin
        Expected head;
        bit lossy;
        if (rx_expect[context_id].size() == 0) begin
          fail($sformatf("unexpected packet on pkt_out: context %0d, %0d bytes", context_id, frame.length()));
          return;
        end
        head = rx_expect[context_id][0];
        if (frame.same_bytes(head.frame)) begin
          void'(rx_expect[context_id].pop_front());
          rx_delivered++;
          rx_packet_delivered[head.packet_id] = 1;
          if (rx_window_cells.exists(head.packet_id)) rx_beats_delivered_window += 4 * rx_window_cells[head.packet_id];
          return;
        end
        lossy = head.lossable || rx_tolerant || (rx_packet_lossy.exists(head.packet_id));
        if (lossy) begin
          void'(rx_expect[context_id].pop_front());
          rx_skipped++;
          continue;
        end
        fail($sformatf("pkt_out packet on context %0d (%0d bytes) differs from expected (%0d bytes)",
                       context_id, frame.length(), head.frame.length()));
        void'(rx_expect[context_id].pop_front());
        return;
      end
    endfunction

    function Frame config_frame(command_t commands[$], int extra_bytes = 0);
      Frame frame;
      int dest = $urandom_range(4095);
      int context_id = $urandom_range(63);
      frame = make_frame(1, dest, context_id, 8 + 8 * commands.size() + extra_bytes);
      frame.bytes[5] = 8'($urandom);
      frame.bytes[7] = 8'($urandom);
      foreach (commands[i]) begin
        logic [63:0] word = {commands[i].data, 8'h00, commands[i].opcode, commands[i].address};
        for (int k = 0; k < 8; k++) frame.bytes[8 + 8 * i + k] = word[8*k +: 8];
      end
      return frame;
    endfunction

    task config_packet(command_t commands[$], output response_t results[$], input int extra_bytes = 0);
      Frame frame = config_frame(commands, extra_bytes);
      pkt_in_queue.push_back(frame);
      config_response(frame, commands, results);
    endtask

    // takes the next response and checks it against the request
    task config_response(Frame frame, command_t commands[$], output response_t results[$]);
      Frame response;
      int expected;
      realtime start;
      start = $realtime;
      while (responses.size() == 0) begin
        core_wait(1);
        if ($realtime - start > response_wait_ns) begin
          fail("no configuration response");
          results.delete();
          return;
        end
      end
      response = responses.pop_front();
      expected = commands.size() > 8 ? 8 : commands.size();
      if (response.length() != 8 + 8 * expected) begin
        fail($sformatf("configuration response of %0d bytes for %0d commands", response.length(), expected));
      end
      for (int k = 1; k < 8; k++) begin
        if (response.bytes[k] !== frame.bytes[k]) fail("configuration response tag not copied from the request");
      end
      results.delete();
      for (int i = 0; i < expected && 8 + 8 * i + 7 < response.length(); i++) begin
        response_t result;
        logic [63:0] word;
        for (int k = 0; k < 8; k++) word[8*k +: 8] = response.bytes[8 + 8 * i + k];
        result.address = word[15:0];
        result.status = word[23:16];
        result.data = word[63:32];
        if (word[31:24] != 0) fail("configuration response reserved byte set");
        if (result.address != commands[i].address) fail($sformatf("configuration response address %04h for %04h", result.address, commands[i].address));
        results.push_back(result);
      end
    endtask

    task write_register(logic [15:0] address, logic [31:0] data);
      command_t commands[$];
      response_t results[$];
      commands.push_back('{address, 8'h02, data});
      config_packet(commands, results);
      if (results.size() != 1 || results[0].status != 8'h82 || results[0].data != data)
        fail($sformatf("write of %04h not acknowledged", address));
    endtask

    task read_registers(logic [15:0] addresses[$], output logic [31:0] values[$]);
      values.delete();
      for (int start = 0; start < addresses.size(); start += 8) begin
        command_t commands[$];
        response_t results[$];
        for (int i = start; i < start + 8 && i < addresses.size(); i++) commands.push_back('{addresses[i], 8'h01, 32'h0});
        config_packet(commands, results);
        for (int i = 0; i < commands.size(); i++) begin
          if (i < results.size()) begin
            if (results[i].status != 8'h81) fail($sformatf("read of %04h gave status %02h", commands[i].address, results[i].status));
            values.push_back(results[i].data);
          end else begin
            values.push_back(32'hxxxxxxxx);
          end
        end
      end
    endtask

    task read_register(logic [15:0] address, output logic [31:0] value);
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      addresses.push_back(address);
      read_registers(addresses, values);
      value = values[0];
    endtask

    task check_register(logic [15:0] address, logic [31:0] expected, string name);
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected) fail($sformatf("%s register %04h reads %08h, expected %08h", name, address, value, expected));
    endtask

    task read_counters();
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      for (int k = 0; k < COUNTERS; k++) addresses.push_back(R_COUNTER + 16'(4 * k));
      read_registers(addresses, values);
      for (int k = 0; k < COUNTERS; k++) counter_value[k] = values[k];
    endtask

    task check_counters();
      read_counters();
      for (int k = 0; k < COUNTERS; k++) begin
        if (counter_known[k] && counter_value[k] !== 32'(expected_counter[k]))
          fail($sformatf("counter %0d reads %0d, expected %0d", k, counter_value[k], expected_counter[k]));
      end
    endtask

    function void know_counters(int list[$]);
      foreach (list[i]) counter_known[list[i]] = 1;
    endfunction

    task check_free_slots();
      check_register(R_FREE, 32'h0100_0100, "free slots");
    endtask

    // resets
    task reset_both(int cycles = 20);
      core_wait(1);
      core_rst_n_next = 1'b0;
      core_in_reset = 1;
      cell_wait(1);
      cell_rst_n_next = 1'b0;
      cell_in_reset = 1;
      monitors_on = 0;
      core_wait(cycles);
      monitors_on = 1;
      cell_out_quiet = 1;
      pkt_out_quiet = 1;
      for (int k = 0; k < cycles; k++) begin
        core_wait(1);
        if (pkt_in_ready !== 1'b0) fail("pkt_in_ready high in reset");
      end
      core_wait(1);
      core_rst_n_next = 1'b1;
      core_in_reset = 0;
      cell_wait(1);
      cell_rst_n_next = 1'b1;
      cell_in_reset = 0;
      clear_models(1);
      cells_out_base = cells_out;
      packets_out_base = data_packets_out;

      // cell_in is discarded until both sides have left the reset handshake
      while (pkt_in_ready !== 1'b1) core_wait(1);
      cell_wait(16);
    endtask

    function void clear_models(bit core_domain);
      for (int c = 0; c < 64; c++) begin
        if (core_domain) begin
          tx_sequence[c] = 0;
          tx_last_sequence[c] = -1;
          ctx_plane_model[c] = c % 4;
          rx_state[c] = IDLE;
        end
      end
      if (core_domain) begin
        tx_enable_model = 1;
        rx_enable_model = 1;
        foreach (expected_counter[k]) expected_counter[k] = 0;
      end
    endfunction

    function void mark_open_rx_lossy();
      for (int c = 0; c < 64; c++) if (rx_state[c] != IDLE) rx_packet_lossy[rx_packet[c]] = 1;
    endfunction

    function void mark_all_lossable();
      for (int c = 0; c < 64; c++) begin
        foreach (tx_expect[c][i]) tx_expect[c][i].lossable = 1;
        foreach (rx_expect[c][i]) rx_expect[c][i].lossable = 1;
      end
    endfunction

    // traffic
    function int mixed_length();
      int pick = $urandom_range(99);
      if (pick < 30) return 64;
      if (pick < 40) return 65;
      if (pick < 55) return $urandom_range(200, 9);
      if (pick < 75) return $urandom_range(1500, 201);
      if (pick < 90) return $urandom_range(9215, 1501);
      return MAX_PACKET;
    endfunction

    function void send_frame(int context_id, int length, int gap_percent = 0);
      Frame frame = make_frame(0, $urandom_range(4095), context_id, length);
      frame.gap_percent = gap_percent;
      pkt_in_queue.push_back(frame);
    endfunction

    // One-cell packets, sixteen in a row on each plane, each sent a growing number of cycles after the last
    // beat of the one before. Somewhere in each row an enqueue meets the dequeue of the only cell queued.
    task send_spaced_cells(int packets);
      for (int k = 0; k < packets; k++) begin
        int plane = (k / 16) % 4;
        int candidates[$];
        for (int c = 0; c < CONTEXTS; c++) if (ctx_plane_model[c] == plane) candidates.push_back(c);
        send_frame(candidates[k % candidates.size()], 9 + $urandom_range(PAYLOAD - 1));
        while (pkt_in_queue.size() > 0) core_wait(1);
        core_wait(k % 16);
      end
    endtask

    function int pending_tx(bit strict_only);
      int count = 0;
      for (int c = 0; c < 64; c++) begin
        foreach (tx_expect[c][i]) if (!strict_only || !(tx_expect[c][i].lossable || tx_expect[c][i].discardable)) count++;
      end
      return count;
    endfunction

    function int pending_rx(bit strict_only);
      int count = 0;
      for (int c = 0; c < 64; c++) begin
        foreach (rx_expect[c][i]) begin
          Expected e = rx_expect[c][i];
          if (!strict_only || !(e.lossable || rx_tolerant || rx_packet_lossy.exists(e.packet_id))) count++;
        end
      end
      return count;
    endfunction

    // waits until every input is consumed and every expected output has left
    task drain(int timeout_ns = 40000);
      realtime start = $realtime;
      while (pkt_in_queue.size() > 0 || cell_in_queue.size() > 0 || pending_tx(1) > 0 || pending_rx(1) > 0
             || ((pending_tx(0) > 0 || pending_rx(0) > 0) && $realtime - last_activity < 3000.0)) begin
        core_wait(16);
        if ($realtime - start > timeout_ns) break;
      end
      core_wait(200);
      for (int c = 0; c < 64; c++) begin
        foreach (tx_expect[c][i]) if (tx_expect[c][i].discardable && tx_expect[c][i].index == 0) discarded_whole++;
      end
      if (pending_tx(1) > 0) fail($sformatf("%0d expected cells never left on cell_out", pending_tx(1)));
      if (pending_rx(1) > 0) fail($sformatf("%0d expected packets never left on pkt_out", pending_rx(1)));
      for (int c = 0; c < 64; c++) begin
        tx_expect[c].delete();
        rx_expect[c].delete();
      end
    endtask

    task finish_run();
      finished = 1;
      $display("FIGURE errors %0d", errors);
      $display("FIGURE cycles %0d", core_cycles);
      if (errors > 0) $display("BENCH FAIL");
      else $display("BENCH PASS");
      $finish;
    endtask

    function bit file_exists(string name);
      int handle = $fopen(name, "r");
      if (handle == 0) return 0;
      $fclose(handle);
      return 1;
    endfunction

    // the reference vectors replace the bench's own segmentation and reassembly models
    task directed_tx_vectors();
      Frame frames[$];
      int cells_expected = 0;
      for (int i = 0; i < 16384; i++) begin
        vectors_in[i] = '1;
        vectors_out[i] = '1;
      end
      $readmemh("tests/cases/tx_directed_in.hex", vectors_in);
      $readmemh("tests/cases/tx_directed_cells.hex", vectors_out);
      for (int i = 0; i < 16383 && vectors_in[i][135:132] != 4'hF; i++) begin
        int valid_bytes = vectors_in[i][132] ? (vectors_in[i][131:128] == 0 ? 16 : int'(vectors_in[i][131:128])) : 16;
        if (vectors_in[i][133]) begin
          Frame frame = new();
          frame.id = frame_ids++;
          frames.push_back(frame);
        end
        if (frames.size() == 0) continue;
        for (int k = 0; k < valid_bytes; k++) frames[$].bytes.push_back(vectors_in[i][8*k +: 8]);
        if (!vectors_in[i][132] && (vectors_in[i + 1][133] || vectors_in[i + 1][135:132] == 4'hF))
          frames[$].cut_beats = frames[$].bytes.size() / 16;
      end
      for (int i = 0; i + 3 < 16384 && vectors_out[i][135:132] != 4'hF; i += 4) begin
        Cell cell_record = new();
        for (int b = 0; b < 4; b++) cell_record.beats[b] = vectors_out[i + b][127:0];
        cell_record.decode();
        if (cell_record.plane != int'(vectors_out[i][135:134])) fail($sformatf("reference cell %0d plane column differs from its header", i / 4));
        tx_expect[cell_record.context_id].push_back(cell_record);
        cells_expected++;
      end
      tx_model_on = 0;
      foreach (frames[f]) pkt_in_queue.push_back(frames[f]);
      drain();
      tx_model_on = 1;
      $display("FIGURE tx_vector_packets %0d", frames.size());
      $display("FIGURE tx_vector_cells %0d", cells_expected);
      if (frames.size() == 0 || cells_expected == 0) fail("reference vectors for TX are empty");
    endtask

    task directed_rx_vectors();
      int packets = 0;
      int beats = 0;
      Frame frame;
      for (int i = 0; i < 16384; i++) begin
        vectors_in[i] = '1;
        vectors_out[i] = '1;
      end
      $readmemh("tests/cases/rx_directed_cells.hex", vectors_in);
      $readmemh("tests/cases/rx_directed_out.hex", vectors_out);
      for (int i = 0; i < 16384 && vectors_out[i][135:132] != 4'hF; i++) begin
        int valid_bytes = vectors_out[i][132] ? (vectors_out[i][131:128] == 0 ? 16 : int'(vectors_out[i][131:128])) : 16;
        if (vectors_out[i][133]) frame = new();
        if (frame == null) continue;
        for (int k = 0; k < valid_bytes; k++) frame.bytes.push_back(vectors_out[i][8*k +: 8]);
        if (vectors_out[i][132]) begin
          Expected entry = new();
          entry.frame = frame;
          entry.packet_id = -1;
          rx_expect[frame.context_id()].push_back(entry);
          packets++;
          frame = null;
        end
      end
      for (int i = 0; i < 16384 && vectors_in[i][135:132] != 4'hF; i++) begin
        feed_raw(vectors_in[i][133], vectors_in[i][127:0]);
        beats++;
      end
      drain(20000);
      $display("FIGURE rx_vector_beats %0d", beats);
      $display("FIGURE rx_vector_packets %0d", packets);
      if (beats == 0) fail("reference vectors for RX are empty");
    endtask

    // sustained load in both directions
    task run_workload();
      int window_ns = 15000;
      longint cell_start;
      longint cell_window;
      real tx_rate;
      real rx_rate;
      void'($value$plusargs("window_ns=%d", window_ns));

      // lengths 16 and 64 in both directions
      for (int k = 0; k < 8; k++) begin
        send_frame(k, k % 2 == 0 ? 16 : 64);
        send_rx_packet(k + 8, k % 2 == 0 ? 16 : 64);
      end
      drain();

      tx_traffic_on = 1;
      rx_traffic_on = 1;
      #(2000.0);
      cell_wait(1);
      cell_start = cell_cycles;
      window_open = 1;
      #(real'(window_ns));
      cell_wait(1);
      window_open = 0;
      cell_window = cell_cycles - cell_start;
      tx_traffic_on = 0;
      rx_traffic_on = 0;
      drain(60000);
      tx_rate = real'(tx_beats_window) / real'(cell_window);
      rx_rate = real'(rx_beats_delivered_window) / real'(cell_window);
      $display("FIGURE tx_rate %0.4f", tx_rate);
      $display("FIGURE rx_rate %0.4f", rx_rate);
      $display("FIGURE window_cycles %0d", cell_window);
      $display("FIGURE packets_delivered %0d", rx_delivered);
      $display("FIGURE cells_out %0d", cells_out);
      if (tx_rate < 0.95) fail($sformatf("tx_rate %0.4f below 0.95", tx_rate));
      if (rx_rate < 0.95) fail($sformatf("rx_rate %0.4f below 0.95", rx_rate));
      know_counters('{C_DATA_IN, C_CELLS_QUEUED, C_PACKETS_QUEUED, C_OVERSIZE, C_CUT_SHORT, C_DISCARDED, C_TX_BAD_CONTEXT,
                      C_TX_DISABLED, C_BAD_CRC, C_RUNTS, C_UNEXPECTED, C_RESTARTS, C_GAPS, C_TIMEOUTS, C_NO_SLOT, C_ABORTS,
                      C_RELEASED, C_MALFORMED});
      expected_counter[C_CELLS_SENT] = cells_out - cells_out_base;
      expected_counter[C_PACKETS_OUT] = data_packets_out - packets_out_base;
      expected_counter[C_RX_CELLS] = rx_cells_fed;
      know_counters('{C_CELLS_SENT, C_PACKETS_OUT, C_RX_CELLS});
      check_counters();
      check_free_slots();
      check_register(R_ADMISSION, 32'd0, "admission drops at full load");
    endtask

    // one domain reset alone in mid-traffic
    task run_domain_reset(bit core_domain);
      int post_cells;
      loopback = 1;
      tx_traffic_max = 2000;
      tx_traffic_on = 1;
      #(4000.0);
      while (!(cell_out_valid === 1'b1 && !cell_out_sop)) cell_wait(1);
      tx_traffic_on = 0;
      mark_all_lossable();
      mark_open_rx_lossy();
      tx_loss_window = 1;
      rx_loss_window = 1;
      if (core_domain) begin

        // the cell on cell_out stalls through the reset and must still leave whole
        cell_out_ready_next = 1'b0;
        core_wait(1);
        core_rst_n_next = 1'b0;
        core_in_reset = 1;
        clear_models(1);
        pkt_in_flush = 1;
        for (int k = 0; k < 40; k++) begin
          core_wait(1);
          if (k >= 4 && pkt_in_ready !== 1'b0) fail("pkt_in_ready high during core reset");
          if (k == 4) pkt_out_quiet = 1;
        end
        pkt_in_queue.delete();
        pkt_in_flush = 0;
        core_wait(1);
        core_rst_n_next = 1'b1;
        core_in_reset = 0;
        tx_loss_window = 0;

        // a packet is offered in the first cycle after reset ends
        send_frame(3, 200);
        cell_wait(30);
        cell_out_ready_next = 1'b1;
      end else begin
        cell_wait(1);
        cell_rst_n_next = 1'b0;
        cell_in_reset = 1;
        allow_cut_cell = 1;
        for (int k = 0; k < 40; k++) begin
          cell_wait(1);
          if (k >= 6 && cell_out_valid !== 1'b0) fail("cell_out_valid high during cell reset");
          if (k == 6) cell_out_quiet = 1;
          if (k >= 12 && pkt_in_ready !== 1'b0) fail("pkt_in_ready high while the cell domain is in reset");
        end
        foreach (cell_in_queue[i]) if (cell_in_queue[i].packet_id >= 0) rx_packet_lossy[cell_in_queue[i].packet_id] = 1;
        cell_in_queue.delete();
        cell_wait(1);
        cell_rst_n_next = 1'b1;
        cell_in_reset = 0;
        allow_cut_cell = 0;

        // a cell arrives in the first cycle after reset ends, and may be discarded
        send_rx_packet(5, 64);
      end
      cell_wait(60);
      tx_loss_window = 0;
      rx_loss_window = 0;
      tx_traffic_on = 1;
      #(5000.0);
      tx_traffic_on = 0;
      drain(30000);
      post_cells = cells_out;
      $display("FIGURE cells_out %0d", cells_out);
      $display("FIGURE packets_delivered %0d", rx_delivered);
      $display("FIGURE packets_skipped %0d", rx_skipped);
      if (rx_delivered < 20) fail("too few packets delivered around the reset");
      loopback = 0;
      check_free_slots();
      begin
        logic [31:0] value;
        for (int c = 0; c < CONTEXTS; c += 7) begin
          read_register(R_STATUS + 16'(4 * c), value);
        end
      end
      if (core_domain) short_core_resets();
    endtask

    // Core resets of the shortest legal length while cell_in streams one-cell packets, each at another offset
    // from the start of a cell. Nothing may leave pkt_out but whole expected packets, and after the last reset
    // every cell received must have been released and sent.
    task short_core_resets();
      int delivered_before;
      for (int offset = 0; offset < 8; offset++) begin
        for (int k = 0; k < 40; k++) send_rx_packet(k % CONTEXTS, 9 + $urandom_range(PAYLOAD - 1));
        cell_wait(60 + offset);
        mark_all_lossable();
        mark_open_rx_lossy();
        rx_loss_window = 1;
        core_wait(1);
        core_rst_n_next = 1'b0;
        core_in_reset = 1;
        clear_models(1);
        core_wait(4);
        core_rst_n_next = 1'b1;
        core_in_reset = 0;
        core_wait(2);
        pkt_out_quiet = 1;
        packets_out_base = data_packets_out;
        cell_wait(40);
        rx_loss_window = 0;
        drain(20000);
      end
      delivered_before = rx_delivered;
      for (int c = 0; c < CONTEXTS; c++) send_rx_packet(c, 9 + $urandom_range(PAYLOAD - 1));
      drain();
      if (rx_delivered - delivered_before != CONTEXTS) fail("packets lost after the short core resets");
      read_counters();
      $display("FIGURE cells_after_short_reset %0d", counter_value[C_RX_CELLS]);
      if (counter_value[C_RELEASED] != counter_value[C_RX_CELLS] || counter_value[C_PACKETS_OUT] != counter_value[C_RX_CELLS])
        fail($sformatf("%0d cells received, %0d released and %0d sent after the last core reset",
                       counter_value[C_RX_CELLS], counter_value[C_RELEASED], counter_value[C_PACKETS_OUT]));
      if (counter_value[C_PACKETS_OUT] != 32'(data_packets_out - packets_out_base))
        fail($sformatf("packets out counter %0d for %0d seen", counter_value[C_PACKETS_OUT], data_packets_out - packets_out_base));
      for (int k = C_RUNTS; k <= C_NO_SLOT; k++) if (counter_value[k] != 0) fail($sformatf("counter %0d reads %0d after the last core reset", k, counter_value[k]));
      check_free_slots();
    endtask

    // reassembly errors against the reference
    task run_rx_errors();
      RxPacket packet;
      Cell cell_record;
      if (file_exists("tests/cases/rx_directed_cells.hex") && file_exists("tests/cases/rx_directed_out.hex")) begin
        directed_rx_vectors();
        reset_both();
      end else begin
        fail("reference vectors for RX missing in tests/cases");
      end

      // good packet
      send_rx_packet(1, 8 + 3 * PAYLOAD);

      // bad CRC in mid-packet, then the gap drops the packet
      packet = make_rx_packet(2, 8 + 3 * PAYLOAD);
      packet.cells[1].build(1);
      packet.cells[1].crc_ok = 0;
      foreach (packet.cells[c]) feed_cell(packet.cells[c]);
      send_rx_packet(2, 100);

      // out-of-range context
      packet = make_rx_packet(40, 60);
      foreach (packet.cells[c]) feed_cell(packet.cells[c]);
      packet = make_rx_packet(63, 30);
      foreach (packet.cells[c]) feed_cell(packet.cells[c]);

      // runt: a start of cell in beat 2
      packet = make_rx_packet(3, 8 + 2 * PAYLOAD);
      feed_raw(1'b1, packet.cells[0].beats[0]);
      feed_raw(1'b0, packet.cells[0].beats[1]);
      count_event(C_RUNTS);
      send_rx_packet(3, 80);

      // malformed cells
      packet = make_rx_packet(4, 8 + 2 * PAYLOAD);
      packet.cells[0].length = 0;
      packet.cells[0].build();
      foreach (packet.cells[c]) feed_cell(packet.cells[c]);
      packet = make_rx_packet(5, 8 + 2 * PAYLOAD);
      packet.cells[0].length = 20;
      packet.cells[0].build();
      foreach (packet.cells[c]) feed_cell(packet.cells[c]);
      packet = make_rx_packet(6, 8 + 3 * PAYLOAD);
      packet.cells[1].abort = 1;
      packet.cells[1].build();
      foreach (packet.cells[c]) feed_cell(packet.cells[c]);
      packet = make_rx_packet(7, 40);
      packet.cells[0].length = 60;
      packet.cells[0].build();
      foreach (packet.cells[c]) feed_cell(packet.cells[c]);
      send_rx_packet(4, 70);
      send_rx_packet(6, 90);

      // abort on the last cell
      packet = make_rx_packet(8, 8 + 2 * PAYLOAD + 10);
      packet.cells[2].abort = 1;
      packet.cells[2].build();
      foreach (packet.cells[c]) feed_cell(packet.cells[c]);

      // idle context and a cell that is not first
      packet = make_rx_packet(9, 8 + 3 * PAYLOAD);
      for (int c = 1; c < 3; c++) feed_cell(packet.cells[c]);

      // restart: a first cell on an active context
      packet = make_rx_packet(10, 8 + 4 * PAYLOAD);
      for (int c = 0; c < 2; c++) feed_cell(packet.cells[c]);
      send_rx_packet(10, 8 + 2 * PAYLOAD);

      // sequence gap, then the discard ends at the last cell
      packet = make_rx_packet(11, 8 + 5 * PAYLOAD);
      feed_cell(packet.cells[0]);
      feed_cell(packet.cells[1]);
      feed_cell(packet.cells[3]);
      feed_cell(packet.cells[4]);
      send_rx_packet(11, 65);
      packet = make_rx_packet(12, 8 + 4 * PAYLOAD);
      feed_cell(packet.cells[0]);
      feed_cell(packet.cells[2]);
      packet = make_rx_packet(12, 8 + 1 * PAYLOAD);
      feed_cell(packet.cells[0]);

      // interleaved contexts across all of them, with idle beats
      for (int round = 0; round < 3; round++) begin
        RxPacket packets[CONTEXTS];
        for (int c = 0; c < CONTEXTS; c++) packets[c] = make_rx_packet(c, 8 + PAYLOAD * (1 + (c + round) % 3));
        for (int index = 0; index < 3; index++) begin
          for (int c = 0; c < CONTEXTS; c++) begin
            if (index < packets[c].cells.size()) feed_cell(packets[c].cells[index], $urandom_range(2));
          end
        end
      end
      drain();

      // sequence wrap
      rx_send_sequence[13] = 4094;
      send_rx_packet(13, 8 + 4 * PAYLOAD);

      // idle beats without a start are a runt
      feed_raw(1'b0, '1);
      feed_raw(1'b0, '0);
      count_event(C_RUNTS);
      send_rx_packet(14, 64);
      drain();

      // A bad cell is dropped at once and its slot freed, possibly before its own write has left the staging, and
      // a later header can take that slot again. A long packet ahead of each group keeps pkt_out reading and TX
      // runs at full load, so the RX writer competes for the banks. The one-cell packets behind the bad cells
      // must come out with their own data.
      tx_traffic_max = 2000;
      tx_traffic_on = 1;
      #(1000.0);
      for (int round = 0; round < 96; round++) begin
        if (round % 24 == 0) send_rx_packet(round / 24, 8 + PAYLOAD * 40);
        packet = make_rx_packet(4 + round % 4, 8 + $urandom_range(PAYLOAD, 1));
        packet.cells[0].build(1);
        packet.cells[0].crc_ok = 0;
        feed_cell(packet.cells[0]);
        send_rx_packet(8 + round % 4, 8 + $urandom_range(PAYLOAD, 1));
        for (int k = 0; k < round % 4; k++) feed_idle();
      end
      while (cell_in_queue.size() > 0) cell_wait(10);
      tx_traffic_on = 0;
      drain();

      // reception disabled
      write_register(R_CONTROL, 32'h0000_00F1);
      rx_enable_model = 0;
      send_rx_packet(15, 200);
      drain();
      write_register(R_CONTROL, 32'h0000_00F3);
      rx_enable_model = 1;
      send_rx_packet(15, 200);
      drain();

      $display("FIGURE packets_delivered %0d", rx_delivered);
      know_counters('{C_RUNTS, C_BAD_CRC, C_RX_BAD_CONTEXT, C_MALFORMED, C_UNEXPECTED, C_RESTARTS, C_GAPS, C_ABORTS,
                      C_RELEASED, C_RX_DISABLED, C_TIMEOUTS, C_NO_SLOT});
      expected_counter[C_PACKETS_OUT] = data_packets_out - packets_out_base;
      counter_known[C_PACKETS_OUT] = 1;
      check_counters();
      check_free_slots();
      begin
        logic [31:0] value;
        read_register(R_STATUS + 16'(4 * 13), value);
        if (value[1:0] != 2'd0 || value[27:16] != 12'd2) fail($sformatf("context 13 status %08h after the wrap", value));
        read_register(R_STATUS + 16'(4 * 12), value);
        if (value[1:0] != 2'd0) fail($sformatf("context 12 status %08h, expected idle", value));
      end
    endtask

    // reassembly timeout
    task run_rx_timeout();
      RxPacket packet;
      RxPacket spaced;
      logic [31:0] value;
      write_register(R_TIMEOUT, 32'd2);
      packet = make_rx_packet(3, 8 + 4 * PAYLOAD);
      feed_cell(packet.cells[0]);
      feed_cell(packet.cells[1]);
      begin
        RxPacket gap_packet = make_rx_packet(7, 8 + 4 * PAYLOAD);
        feed_cell(gap_packet.cells[0]);
        feed_cell(gap_packet.cells[2]);
      end
      spaced = make_rx_packet(4, 8 + 5 * PAYLOAD);
      cell_wait(50);
      read_register(R_STATUS + 16'(4 * 3), value);
      if (value[1:0] != 2'd1) fail($sformatf("context 3 status %08h, expected active", value));
      read_register(R_STATUS + 16'(4 * 7), value);
      if (value[1:0] != 2'd2) fail($sformatf("context 7 status %08h, expected discard", value));
      foreach (spaced.cells[c]) begin
        feed_cell(spaced.cells[c]);
        #(900.0);
      end
      #(2500.0);
      read_register(R_STATUS + 16'(4 * 3), value);
      if (value[1:0] != 2'd0) fail($sformatf("context 3 status %08h, expected idle after the timeout", value));
      read_register(R_STATUS + 16'(4 * 7), value);
      if (value[1:0] != 2'd0) fail($sformatf("context 7 status %08h, expected idle after the timeout", value));
      rx_state[3] = IDLE;
      rx_state[7] = IDLE;
      count_event(C_TIMEOUTS, 2);
      feed_cell(packet.cells[2]);
      feed_cell(packet.cells[3]);
      send_rx_packet(3, 300);
      send_rx_packet(7, 64);
      drain();
      write_register(R_TIMEOUT, 32'd0);
      packet = make_rx_packet(8, 8 + 2 * PAYLOAD);
      feed_cell(packet.cells[0]);
      #(4000.0);
      feed_cell(packet.cells[1]);
      drain();
      know_counters('{C_TIMEOUTS, C_UNEXPECTED, C_RELEASED, C_GAPS, C_RESTARTS, C_NO_SLOT});
      check_counters();
      check_free_slots();
      $display("FIGURE packets_delivered %0d", rx_delivered);
      if (rx_delivered != 4) fail($sformatf("%0d packets delivered, expected 4", rx_delivered));
      timeout_races();
    endtask

    RxPacket race_packets[$];

    task wait_for_cycle(longint target);
      while (core_cycles < target) core_wait(1);
    endtask

    // Two-cell packets on every context. Cell 0 goes out 100 cycles after base, and cell 1 of context c at
    // base + 2048 + offset + spacing * c, or all back to back for a spacing of 0. With a timeout of one tick
    // the context falls due about two ticks after its cell 0, so cell 1 arrives either side of that point.
    task timeout_race(longint base, int offset, int spacing);
      RxPacket packets[CONTEXTS];
      wait_for_cycle(base + 100);
      for (int c = 0; c < CONTEXTS; c++) begin
        packets[c] = make_rx_packet(c, 8 + PAYLOAD + $urandom_range(PAYLOAD, 1));
        rx_packet_lossy[packets[c].packet_id] = 1;
        race_packets.push_back(packets[c]);
        feed_cell(packets[c].cells[0]);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (c == 0 || spacing > 0) wait_for_cycle(base + 2048 + offset + spacing * c);
        feed_cell(packets[c].cells[1]);
      end
    endtask

    function int race_delivered(int first, int count);
      int delivered = 0;
      for (int k = first; k < first + count; k++) if (rx_packet_delivered.exists(race_packets[k].packet_id)) delivered++;
      return delivered;
    endfunction

    // Timeouts that fall due while a header of the same context is read or its cell waits for commit. A pass with
    // cell 1 spread over a whole tick finds the cycle at which contexts fall due, and streams of cell 1 are then
    // swept across it. Either outcome is legal for each packet, but every packet must be released or timed out.
    task timeout_races();
      int timeouts_before;
      int unexpected_before;
      int released_before;
      int first_late = -1;
      int mixed_rounds = 0;
      int delivered;
      int late;
      longint base;
      longint due;
      write_register(R_TIMEOUT, 32'd1);
      read_counters();
      timeouts_before = counter_value[C_TIMEOUTS];
      unexpected_before = counter_value[C_UNEXPECTED];
      released_before = counter_value[C_RELEASED];
      race_packets.delete();

      // coarse pass, 72 cycles between contexts
      for (int attempt = 0; attempt < 3 && first_late < 0; attempt++) begin
        base = core_cycles + 10 + 512 * attempt;
        timeout_race(base, -918, 72);
        core_wait(600);
        for (int c = CONTEXTS - 1; c >= 0; c--) begin
          if (!rx_packet_delivered.exists(race_packets[race_packets.size() - CONTEXTS + c].packet_id)) first_late = c;
        end
      end
      if (first_late < 0) begin
        fail("no context timed out in the coarse timeout pass");
        return;
      end
      due = base + 2048 - 918 + 72 * first_late - 36;
      $display("FIGURE timeout_first_late %0d", first_late);

      // streams across the estimate
      for (int round = 0; round < 13; round++) begin
        int first = race_packets.size();
        while (due - 2048 + 90 < core_cycles) due += 1024;
        timeout_race(due - 2048, -80 + 8 * round, 0);
        due += 2048;
        core_wait(600);
        delivered = race_delivered(first, CONTEXTS);
        if (delivered > 0 && delivered < CONTEXTS) mixed_rounds++;
      end
      drain();

      read_counters();
      delivered = race_delivered(0, race_packets.size());
      late = counter_value[C_TIMEOUTS] - timeouts_before;
      $display("FIGURE timeout_race_packets %0d", race_packets.size());
      $display("FIGURE timeout_race_late %0d", late);
      $display("FIGURE timeout_race_mixed_rounds %0d", mixed_rounds);
      if (delivered + late != race_packets.size())
        fail($sformatf("%0d released and %0d timed out for %0d packets", delivered, late, race_packets.size()));
      if (counter_value[C_UNEXPECTED] - unexpected_before != late)
        fail($sformatf("%0d unexpected cells after %0d timeouts", counter_value[C_UNEXPECTED] - unexpected_before, late));
      if (counter_value[C_RELEASED] - released_before != delivered)
        fail($sformatf("%0d releases counted for %0d packets delivered", counter_value[C_RELEASED] - released_before, delivered));
      if (mixed_rounds == 0) fail("no stream of cells crossed the cycle at which the contexts fall due");
      write_register(R_TIMEOUT, 32'd0);
      check_free_slots();

      // every slot is owned once
      delivered = rx_delivered;
      for (int c = 0; c < CONTEXTS; c++) send_rx_packet(c, 8 + 3 * PAYLOAD + c);
      for (int c = 0; c < CONTEXTS; c++) send_rx_packet(c, 8 + 5 * PAYLOAD);
      drain();
      if (rx_delivered - delivered != 2 * CONTEXTS) fail("packets lost after the timeout races");
      check_free_slots();
    endtask

    // From reset the RX allocator takes the lowest free slot, alternating parity, so the cells at positions
    // 144 to 151 of a fill take slots 144 to 151. Those are given to one chain, which a gap then drops, so
    // the half has exactly these eight slots free, four of them even, and each must be taken again.
    task refill_dropped_chain();
      RxPacket chains[CONTEXTS];
      int next_cell[CONTEXTS];
      logic [31:0] no_slot_before;
      for (int c = 0; c < CONTEXTS; c++) begin
        chains[c] = make_rx_packet(c, 8 + PAYLOAD * 24);
        next_cell[c] = 0;
      end
      for (int position = 0; position < 256; position++) begin
        int c = position < 144 ? position % 9 : (position < 152 ? 15 : 9 + (position - 152) % 6);
        feed_cell(chains[c].cells[next_cell[c]++]);
      end
      while (cell_in_queue.size() > 0) cell_wait(10);
      cell_wait(100);
      check_register(R_FREE, 32'h0000_0100, "free slots with the RX half full");
      read_register(R_COUNTER + 16'(4 * C_NO_SLOT), no_slot_before);
      if (no_slot_before != 0) fail($sformatf("%0d no-slot drops while filling the RX half", no_slot_before));

      // gap on context 15
      feed_cell(chains[15].cells[next_cell[15] + 1]);
      while (cell_in_queue.size() > 0) cell_wait(10);
      cell_wait(100);
      check_register(R_FREE, 32'h0008_0100, "free slots after the gap");

      for (int c = 0; c < 8; c++) feed_cell(chains[c].cells[next_cell[c]++]);
      while (cell_in_queue.size() > 0) cell_wait(10);
      cell_wait(100);
      check_register(R_COUNTER + 16'(4 * C_NO_SLOT), 32'd0, "no-slot drops while the freed slots are taken again");
      check_register(R_FREE, 32'h0000_0100, "free slots after the refill");

      // one cell more than the half holds
      feed_cell(chains[8].cells[next_cell[8]++]);
      rx_state[8] = DISCARD;
      while (cell_in_queue.size() > 0) cell_wait(10);
      cell_wait(100);
      check_register(R_COUNTER + 16'(4 * C_NO_SLOT), 32'd1, "no-slot drops");
      reset_both();
    endtask

    // RX half full: accounting of no-slot drops
    task run_rx_slots();
      int sent;
      int delivered_before;
      logic [31:0] value;

      refill_dropped_chain();

      // a jumbo interleaved cell by cell with one-cell packets must survive
      begin
        RxPacket jumbo = make_rx_packet(0, MAX_PACKET);
        foreach (jumbo.cells[c]) begin
          feed_cell(jumbo.cells[c]);
          send_rx_packet(1 + c % (CONTEXTS - 1), 8 + $urandom_range(PAYLOAD, 1));
        end
        drain();
      end
      read_counters();
      if (counter_value[C_NO_SLOT] != 0) fail("no-slot drop with a free RX half");
      if (rx_delivered != 1 + 165) fail($sformatf("%0d packets delivered around the jumbo, expected 166", rx_delivered));

      // hold pkt_out so that interleaved packets fill the half
      core_wait(1);
      pkt_out_ready_next = 1'b0;
      rx_tolerant = 1;
      delivered_before = rx_delivered;
      sent = 0;
      for (int round = 0; round < 3; round++) begin
        RxPacket packets[6];
        int most = 0;
        for (int c = 0; c < 6; c++) begin
          packets[c] = make_rx_packet(CONTEXTS - 6 + c, 8 + PAYLOAD * $urandom_range(40, 15));
          if (packets[c].cells.size() > most) most = packets[c].cells.size();
          sent++;
        end
        for (int index = 0; index < most; index++) begin
          for (int c = 0; c < 6; c++) if (index < packets[c].cells.size()) feed_cell(packets[c].cells[index]);
        end
      end
      while (cell_in_queue.size() > 0) cell_wait(10);
      cell_wait(200);
      core_wait(1);
      pkt_out_ready_next = 1'b1;
      drain();
      rx_tolerant = 0;
      read_counters();
      $display("FIGURE no_slot_drops %0d", counter_value[C_NO_SLOT]);
      $display("FIGURE packets_sent %0d", sent);
      $display("FIGURE packets_delivered %0d", rx_delivered - delivered_before);
      if (counter_value[C_NO_SLOT] == 0) fail("the RX half never ran out of slots");
      if (rx_delivered - delivered_before + counter_value[C_NO_SLOT] != sent)
        fail($sformatf("%0d delivered and %0d no-slot drops for %0d packets", rx_delivered - delivered_before, counter_value[C_NO_SLOT], sent));
      if (counter_value[C_GAPS] != 0 || counter_value[C_UNEXPECTED] != 0 || counter_value[C_BAD_CRC] != 0)
        fail("drops other than no-slot drops");

      // recovery
      delivered_before = rx_delivered;
      for (int c = 0; c < CONTEXTS; c++) send_rx_packet(c, 8 + PAYLOAD * 3);
      drain();
      if (rx_delivered - delivered_before != CONTEXTS) fail("packets lost after the RX half drained");
      check_free_slots();

      // open chains hold all 256 RX slots, and the last cell of one of them finds none
      begin
        RxPacket chains[CONTEXTS];
        logic [31:0] no_slot_before;
        read_register(R_COUNTER + 16'(4 * C_NO_SLOT), no_slot_before);
        for (int c = 0; c < CONTEXTS; c++) chains[c] = make_rx_packet(c, 8 + PAYLOAD * 17);
        for (int index = 0; index < 16; index++) begin
          for (int c = 0; c < CONTEXTS; c++) feed_cell(chains[c].cells[index]);
        end
        while (cell_in_queue.size() > 0) cell_wait(10);
        cell_wait(100);
        check_register(R_FREE, 32'h0000_0100, "free slots with the RX half full");
        check_register(R_COUNTER + 16'(4 * C_NO_SLOT), no_slot_before, "no-slot drops with the RX half full");
        feed_cell(chains[0].cells[16]);
        void'(rx_expect[0].pop_back());
        while (cell_in_queue.size() > 0) cell_wait(10);
        cell_wait(100);
        check_register(R_COUNTER + 16'(4 * C_NO_SLOT), no_slot_before + 1, "no-slot drops");
        check_register(R_FREE, 32'h0010_0100, "free slots after the drop");
        delivered_before = rx_delivered;
        for (int c = 1; c < CONTEXTS; c++) feed_cell(chains[c].cells[16]);
        drain();
        if (rx_delivered - delivered_before != CONTEXTS - 1)
          fail($sformatf("%0d of %0d chains delivered after the RX half was full", rx_delivered - delivered_before, CONTEXTS - 1));
        check_free_slots();
      end
    endtask

    // RX FIFO admission drops while the drop walker holds the reassembler
    task run_rx_admission();
      int sent = 0;
      int delivered_before;
      logic [31:0] value;
      RxPacket chains[CONTEXTS];

      // open chains on every context hold 240 of the 256 RX slots, so each restart hands the drop walker a long chain
      for (int c = 0; c < CONTEXTS; c++) chains[c] = make_rx_packet(c, 8 + PAYLOAD * 16);
      for (int index = 0; index < 15; index++) begin
        for (int c = 0; c < CONTEXTS; c++) feed_cell(chains[c].cells[index]);
      end
      while (cell_in_queue.size() > 0) cell_wait(10);
      cell_wait(100);
      read_register(R_ADMISSION, value);
      if (value != 0) fail($sformatf("admission drops %0d while building the chains", value));
      read_register(R_FREE, value);
      $display("FIGURE rx_free_with_chains %0d", value[24:16]);
      if (value[24:16] != 9'(256 - 15 * CONTEXTS)) fail($sformatf("%0d RX slots free with the chains open, expected %0d", value[24:16], 256 - 15 * CONTEXTS));

      rx_tolerant = 1;
      delivered_before = rx_delivered;
      for (int k = 0; k < 160; k++) begin
        send_rx_packet(k % CONTEXTS, 8 + $urandom_range(PAYLOAD, 1));
        sent++;
      end
      while (cell_in_queue.size() > 0) cell_wait(10);
      drain();
      rx_tolerant = 0;
      read_register(R_ADMISSION, value);
      $display("FIGURE admission_drops %0d", value);
      $display("FIGURE packets_sent %0d", sent);
      $display("FIGURE packets_delivered %0d", rx_delivered - delivered_before);
      if (value == 0) fail("no admission drop: the reassembler never held the RX FIFO");
      if (rx_delivered - delivered_before + value != sent)
        fail($sformatf("%0d delivered and %0d admission drops for %0d one-cell packets", rx_delivered - delivered_before, value, sent));

      // every chain restarted once, then all contexts deliver again
      delivered_before = rx_delivered;
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          send_rx_packet(c, round == 0 ? 8 + PAYLOAD + 5 : 100);
          for (int k = 0; k < 40; k++) feed_idle();
        end
      end
      drain();
      if (rx_delivered - delivered_before != 2 * CONTEXTS) fail("packets lost after the admission drops");
      read_counters();
      if (counter_value[C_RESTARTS] != CONTEXTS) fail($sformatf("%0d restarts for %0d partial chains", counter_value[C_RESTARTS], CONTEXTS));
      if (counter_value[C_GAPS] != 0 || counter_value[C_NO_SLOT] != 0) fail("drops other than admission drops and restarts");

      // Restarts back to back on contexts with long open chains. The later ones stall on the full drop queue
      // while their own one-cell packet is written, and each release must still leave.
      for (int round = 0; round < 2; round++) begin
        int contexts = round == 0 ? 6 : 8;
        int cells = round == 0 ? 40 : 30;
        int restarts_before = counter_value[C_RESTARTS];
        logic [31:0] drops_before;
        read_register(R_ADMISSION, drops_before);
        for (int c = 0; c < contexts; c++) chains[c] = make_rx_packet(c, 8 + PAYLOAD * (cells + 1));
        for (int index = 0; index < cells; index++) begin
          for (int c = 0; c < contexts; c++) feed_cell(chains[c].cells[index]);
        end
        while (cell_in_queue.size() > 0) cell_wait(10);
        cell_wait(100);
        delivered_before = rx_delivered;
        for (int c = 0; c < contexts; c++) send_rx_packet(c, 8 + $urandom_range(PAYLOAD, 1));
        drain();
        if (rx_delivered - delivered_before != contexts)
          fail($sformatf("%0d of %0d restart packets delivered behind a full drop queue", rx_delivered - delivered_before, contexts));
        read_counters();
        if (counter_value[C_RESTARTS] - restarts_before != contexts)
          fail($sformatf("%0d restarts counted for %0d", counter_value[C_RESTARTS] - restarts_before, contexts));
        read_register(R_ADMISSION, value);
        if (value != drops_before) fail($sformatf("%0d admission drops behind a full drop queue", value - drops_before));

        // the walker may still be freeing the long chains, so the half is given time to become whole
        begin
          longint start = core_cycles;
          read_register(R_FREE, value);
          while (value[24:16] != 9'd256 && core_cycles - start < 8000) read_register(R_FREE, value);
          $display("FIGURE rx_free_wait_cycles %0d", core_cycles - start);
        end
        check_free_slots();
      end
    endtask

    // XOFF held on one plane
    task run_xoff();
      longint start_cycles;
      longint busy_start;
      real busy;
      logic [31:0] value;
      tx_consecutive_mode = 1;
      cell_wait(1);
      cell_xoff_next = 4'b0010;
      tx_discard_plane[1] = 1;
      cell_wait(10);
      check_register(R_XOFF, 32'h2, "xoff status");

      // a jumbo on plane 1 fills its queue, and the discard limit closes it
      send_frame(1, MAX_PACKET);
      send_frame(5, 200);
      for (int k = 0; k < 10; k++) send_frame(4 * k % CONTEXTS + (k % 2 == 0 ? 0 : 2), mixed_length() > 2000 ? 2000 : 300);
      while (pkt_in_queue.size() > 0) core_wait(10);

      // other planes keep the port busy while plane 1 is held
      tx_traffic_planes = 4'b1101;
      tx_traffic_max = 3000;
      tx_traffic_on = 1;
      #(1500.0);
      busy_start = tx_beats_window;
      start_cycles = cell_cycles;
      window_open = 1;
      for (int k = 0; k < 6; k++) begin
        #(800.0);
        send_frame(1 + 4 * (k % 4), 64 + 200 * k);
      end
      window_open = 0;
      busy = real'(tx_beats_window - busy_start) / real'(cell_cycles - start_cycles);
      $display("FIGURE xoff_busy %0.4f", busy);
      if (busy < 0.9) fail($sformatf("cell_out busy %0.4f with one plane held", busy));
      tx_traffic_on = 0;
      while (pkt_in_queue.size() > 0) core_wait(10);
      core_wait(200);
      read_register(R_FREE, value);
      $display("FIGURE tx_free_held %0d", value[8:0]);

      // release, and plane 1 carries whole packets again
      cell_wait(1);
      cell_xoff_next = 4'b0000;
      tx_discard_plane[1] = 0;
      cell_wait(300);
      for (int k = 0; k < 4; k++) send_frame(1 + 4 * k, 64 * (k + 1) + 1);
      drain();
      $display("FIGURE closing_cells %0d", closing_cells);
      $display("FIGURE discarded_whole %0d", discarded_whole);
      if (closing_cells < 1) fail("no closing cell for the packet cut by the discard limit");
      if (discarded_whole < 1) fail("no later plane 1 packet was discarded");
      read_counters();
      if (counter_value[C_DISCARDED] != 32'(closing_cells + discarded_whole))
        fail($sformatf("discarded packets counter %0d for %0d closed and %0d whole", counter_value[C_DISCARDED], closing_cells, discarded_whole));
      check_free_slots();
      plane_cap_rounds();
      strays_while_held();
    endtask

    task hold_plane_one(bit discard);
      cell_wait(1);
      cell_xoff_next = 4'b0010;
      tx_discard_plane[1] = discard;
      cell_wait(10);
    endtask

    task release_plane_one();
      core_wait(100);
      cell_wait(1);
      cell_xoff_next = 4'b0000;
      tx_discard_plane[1] = 0;
      drain();
    endtask

    // Plane 1 is held and filled to its cap, so the discard limit expires with 0, 20, 62 or 63 cells queued
    // ahead of a jumbo. The closing cell must take the kept place, and the plane must never pass 64 cells.
    task plane_cap_rounds();
      int queued[4] = '{0, 20, 62, 63};
      logic [31:0] discarded;
      logic [31:0] cut_short;
      write_register(R_DISCARD, 32'd300);
      foreach (queued[i]) begin
        int cells_before = plane_cells[1];
        int closing_before = closing_cells;
        int whole_before = discarded_whole;
        int expected_cells = queued[i] == 63 ? 63 : 64;
        read_register(R_COUNTER + 16'(4 * C_DISCARDED), discarded);
        hold_plane_one(1);
        if (queued[i] > 0) send_frame(1, 8 + PAYLOAD * queued[i]);
        send_frame(5, MAX_PACKET);
        send_frame(9, 200);
        while (pkt_in_queue.size() > 0) core_wait(10);
        release_plane_one();
        if (plane_cells[1] - cells_before != expected_cells)
          fail($sformatf("%0d cells left plane 1 after its cap with %0d queued ahead, expected %0d", plane_cells[1] - cells_before, queued[i], expected_cells));
        if (closing_cells - closing_before != (queued[i] < 63 ? 1 : 0))
          fail($sformatf("%0d closing cells with %0d cells queued ahead", closing_cells - closing_before, queued[i]));
        if (discarded_whole - whole_before != (queued[i] < 63 ? 1 : 2))
          fail($sformatf("%0d packets discarded whole with %0d cells queued ahead", discarded_whole - whole_before, queued[i]));
        check_register(R_COUNTER + 16'(4 * C_DISCARDED), discarded + 2, "discarded packets");
      end

      // A packet cut by a new start exactly at a cell boundary after 63 cells. Its closing cell is the next cell
      // of the packet and finds the plane at its cap, so it waits for the discard limit, and the packet that
      // cut it is then discarded at once.
      begin
        Frame frame = make_frame(0, $urandom_range(4095), 1, 4000);
        int cells_before = plane_cells[1];
        int whole_before = discarded_whole;
        frame.cut_beats = (8 + 63 * PAYLOAD) / 16;
        read_register(R_COUNTER + 16'(4 * C_DISCARDED), discarded);
        read_register(R_COUNTER + 16'(4 * C_CUT_SHORT), cut_short);
        hold_plane_one(1);
        pkt_in_queue.push_back(frame);
        send_frame(5, 100);
        while (pkt_in_queue.size() > 0) core_wait(10);
        release_plane_one();
        if (plane_cells[1] - cells_before != 64)
          fail($sformatf("%0d cells left plane 1 for a packet cut after 63 cells, expected 64", plane_cells[1] - cells_before));
        if (discarded_whole - whole_before != 1) fail("the packet behind the cut was not discarded at once");
        check_register(R_COUNTER + 16'(4 * C_DISCARDED), discarded + 2, "discarded packets");
        check_register(R_COUNTER + 16'(4 * C_CUT_SHORT), cut_short + 1, "cut-short packets");
      end
      write_register(R_DISCARD, 32'd1024);
      check_free_slots();
    endtask

    // The last cell of a packet waits at the cap of plane 1 with every beat of the packet taken. Two beats
    // without a start are then dropped, so they must not change how many beats of the next packet are taken.
    task strays_while_held();
      int taken[2];
      write_register(R_DISCARD, 32'hFFFF);
      for (int pass = 0; pass < 2; pass++) begin
        longint start;
        hold_plane_one(0);
        send_frame(1, 8 + 61 * PAYLOAD);
        send_frame(5, 128);
        while (pkt_in_queue.size() > 0) core_wait(10);
        core_wait(100);
        start = pkt_in_beats;
        for (int k = 0; k < 2 * pass; k++) begin
          Frame stray = make_frame(0, 5, 2, 16);
          stray.stray = 1;
          pkt_in_queue.push_back(stray);
        end
        send_frame(2, 200);
        core_wait(200);
        taken[pass] = int'(pkt_in_beats - start) - 2 * pass;
        release_plane_one();
      end
      $display("FIGURE beats_taken_while_held %0d", taken[0]);
      $display("FIGURE beats_taken_after_stray %0d", taken[1]);
      if (taken[1] != taken[0]) fail($sformatf("%0d beats taken behind a held segmenter after two stray beats, %0d without", taken[1], taken[0]));
      write_register(R_DISCARD, 32'd1024);
      check_free_slots();
    endtask

    // configuration access, every register
    task run_config();
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      command_t commands[$];
      response_t results[$];

      // reset values
      check_register(R_ID, 32'h5341_5202, "ID");
      check_register(R_CONTROL, 32'h0000_00F3, "control");
      check_register(R_TIMEOUT, 32'd64, "timeout");
      check_register(R_DISCARD, 32'd1024, "discard limit");
      check_register(R_XOFF, 32'd0, "xoff status");
      check_free_slots();
      check_register(R_ADMISSION, 32'd0, "admission drops");
      for (int c = 0; c < CONTEXTS; c++) begin
        addresses.push_back(R_PLANE + 16'(4 * c));
        addresses.push_back(R_STATUS + 16'(4 * c));
      end
      read_registers(addresses, values);
      for (int c = 0; c < CONTEXTS; c++) begin
        if (values[2 * c] !== 32'(c % 4)) fail($sformatf("plane register %0d reads %08h", c, values[2 * c]));
        if (values[2 * c + 1] !== 32'h0) fail($sformatf("status register %0d reads %08h", c, values[2 * c + 1]));
      end
      read_counters();
      for (int k = 0; k < COUNTERS; k++) begin
        if (k != C_CONFIG_IN && k != C_RESPONSES && counter_value[k] != 0) fail($sformatf("counter %0d reads %0d after reset", k, counter_value[k]));
      end

      // writes and read-back
      write_register(R_TIMEOUT, 32'h0000_0012);
      write_register(R_DISCARD, 32'h0000_ABCD);
      write_register(R_CONTROL, 32'h0000_0053);
      check_register(R_TIMEOUT, 32'h0000_0012, "timeout");
      check_register(R_DISCARD, 32'h0000_ABCD, "discard limit");
      check_register(R_CONTROL, 32'h0000_0053, "control");
      write_register(R_CONTROL, 32'h0000_00F3);
      write_register(R_TIMEOUT, 32'd64);
      for (int c = 0; c < CONTEXTS; c++) begin
        write_register(R_PLANE + 16'(4 * c), 32'((c + 1) % 4));
        ctx_plane_model[c] = (c + 1) % 4;
      end
      addresses.delete();
      for (int c = 0; c < CONTEXTS; c++) addresses.push_back(R_PLANE + 16'(4 * c));
      read_registers(addresses, values);
      for (int c = 0; c < CONTEXTS; c++) if (values[c] !== 32'((c + 1) % 4)) fail($sformatf("plane register %0d reads %08h", c, values[c]));

      // errors: read-only, unknown address, bad opcode
      commands.delete();
      commands.push_back('{R_ID, 8'h02, 32'h1234_5678});
      commands.push_back('{16'h001C, 8'h01, 32'h0});
      commands.push_back('{R_PLANE + 16'(4 * CONTEXTS), 8'h01, 32'h0});
      commands.push_back('{R_STATUS + 16'(4 * CONTEXTS), 8'h01, 32'h0});
      commands.push_back('{R_COUNTER + 16'(4 * COUNTERS), 8'h01, 32'h0});
      commands.push_back('{R_TIMEOUT, 8'h07, 32'h0000_0055});
      commands.push_back('{R_FREE, 8'h02, 32'h0});
      commands.push_back('{R_COUNTER, 8'h02, 32'h5});
      config_packet(commands, results);
      foreach (results[i]) begin
        if (results[i].status != 8'hC0 || results[i].data != 0) fail($sformatf("command %0d on %04h gave status %02h data %08h", i, results[i].address, results[i].status, results[i].data));
      end
      check_register(R_TIMEOUT, 32'd64, "timeout");

      // nine commands, and a trailing partial command
      commands.delete();
      for (int i = 0; i < 9; i++) commands.push_back('{R_ID, 8'h01, 32'h0});
      config_packet(commands, results);
      if (results.size() != 8) fail("nine commands did not give eight responses");
      commands.delete();
      commands.push_back('{R_DISCARD, 8'h01, 32'h0});
      config_packet(commands, results, 4);
      if (results.size() != 1 || results[0].data != 32'h0000_ABCD) fail("partial command packet answered wrongly");
      read_counters();
      if (counter_value[C_CONFIG_ERRORS] != 2) fail($sformatf("configuration errors %0d, expected 2", counter_value[C_CONFIG_ERRORS]));

      // responses meet reassembled packets on pkt_out
      write_register(R_DISCARD, 32'h0000_FFFF);
      loopback = 1;
      tx_traffic_max = 1500;
      tx_traffic_on = 1;
      for (int k = 0; k < 12; k++) begin
        logic [31:0] value;
        #(300.0);
        read_register(R_COUNTER + 16'(4 * C_CELLS_SENT), value);
        if (value > 32'(cells_out + 40) || value + 40 < 32'(cells_out)) fail($sformatf("cells sent counter %0d against %0d seen", value, cells_out));
      end
      tx_traffic_on = 0;
      drain();
      send_spaced_cells(32);
      drain();

      // a plane register changed while that context waits behind XOFF
      cell_wait(1);
      cell_xoff_next = 4'b0010;
      cell_wait(20);
      check_register(R_XOFF, 32'h2, "xoff status");
      send_frame(0, 600);
      while (pkt_in_queue.size() > 0) core_wait(10);
      core_wait(100);
      write_register(R_PLANE, 32'd2);
      ctx_plane_model[0] = 2;
      send_frame(0, 300);
      send_frame(2, 300);
      #(2000.0);
      if (tx_expect[0].size() != 11 + 6) fail($sformatf("context 0 cells left behind XOFF: %0d pending", tx_expect[0].size()));
      cell_wait(1);
      cell_xoff_next = 4'b0000;
      drain();
      loopback = 0;
      write_register(R_DISCARD, 32'd1024);
      $display("FIGURE packets_delivered %0d", rx_delivered);
      $display("FIGURE cells_out %0d", cells_out);
      check_free_slots();
    endtask

    // random pkt_out_ready with many short packets behind a jumbo
    task run_backpressure();
      pkt_out_random = 1;
      send_rx_packet(0, MAX_PACKET);
      for (int k = 0; k < 48; k++) send_rx_packet(1 + k % (CONTEXTS - 1), 64);
      tx_traffic_max = 1000;
      tx_traffic_on = 1;
      #(3000.0);
      tx_traffic_on = 0;
      drain(60000);
      for (int round = 0; round < 4; round++) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          int length = $urandom_range(400, 9);
          send_rx_packet(k, length);
          for (int idle = 0; idle < length / 4; idle++) feed_idle();
        end
      end
      drain(60000);
      if (rx_delivered != 49 + 4 * CONTEXTS) fail($sformatf("%0d packets delivered, expected %0d", rx_delivered, 49 + 4 * CONTEXTS));

      // Short packets with a growing gap, so that a release joins the list in the cycle in which the packet
      // output takes the last listed cell. Once with the random pkt_out_ready, once with it held high.
      for (int pass = 0; pass < 2; pass++) begin
        int delivered_before = rx_delivered;
        if (pass == 1) begin
          pkt_out_random = 0;
          core_wait(4);
        end
        for (int k = 0; k < 64; k++) begin
          send_rx_packet(k % CONTEXTS, 8 + (k % 5 == 4 ? PAYLOAD : 0) + $urandom_range(PAYLOAD, 1));
          for (int idle = 0; idle < k % 8; idle++) feed_idle();
        end
        drain();
        if (rx_delivered - delivered_before != 64) fail($sformatf("%0d of 64 short packets delivered", rx_delivered - delivered_before));
      end

      // A one-cell packet is listed behind a long one while pkt_out is stalled. The next packet enters a growing
      // number of cycles after pkt_out_ready rises, so that in one of the passes its release joins as that cell is taken.
      for (int delay = 0; delay < 48; delay++) begin
        int delivered_before = rx_delivered;
        pkt_out_ready_next = 1'b0;
        send_rx_packet(delay % CONTEXTS, 8 + 11 * PAYLOAD + $urandom_range(PAYLOAD, 1));
        send_rx_packet((delay + 1) % CONTEXTS, 8 + $urandom_range(PAYLOAD, 1));
        while (cell_in_queue.size() > 0) cell_wait(1);
        core_wait(100);
        pkt_out_ready_next = 1'b1;
        core_wait(delay);
        send_rx_packet((delay + 2) % CONTEXTS, 8 + $urandom_range(PAYLOAD, 1));
        drain();
        if (rx_delivered - delivered_before != 3) fail($sformatf("%0d of 3 packets delivered after a stall of pkt_out", rx_delivered - delivered_before));
      end
      $display("FIGURE packets_delivered %0d", rx_delivered);
      know_counters('{C_RELEASED, C_NO_SLOT, C_GAPS, C_UNEXPECTED, C_TX_BAD_CONTEXT, C_OVERSIZE});
      expected_counter[C_PACKETS_OUT] = data_packets_out - packets_out_base;
      expected_counter[C_CELLS_SENT] = cells_out - cells_out_base;
      know_counters('{C_PACKETS_OUT, C_CELLS_SENT});
      check_counters();
      check_free_slots();
    endtask

    // segmentation errors
    task run_tx_errors();
      Frame frame;
      if (file_exists("tests/cases/tx_directed_in.hex") && file_exists("tests/cases/tx_directed_cells.hex")) begin
        directed_tx_vectors();
        reset_both();
      end else begin
        fail("reference vectors for TX missing in tests/cases");
      end

      // cells come back on cell_in, so closing cells reach the reassembler
      loopback = 1;

      // short and boundary lengths
      begin
        int lengths[10] = '{9, 16, 17, 63, 64, 65, 120, 121, 176, 177};
        foreach (lengths[i]) send_frame(7, lengths[i], 20);
      end

      // over-length, then the context goes on
      send_frame(3, 9300);
      send_frame(3, 100);
      send_frame(9, 9216 + 16 * 3 + 5);

      // cut short by a new start, in mid-cell and at a cell boundary
      frame = make_frame(0, 12, 4, 400);
      frame.cut_beats = 10;
      pkt_in_queue.push_back(frame);
      send_frame(4, 150);
      frame = make_frame(0, 13, 6, 400);
      frame.cut_beats = 4;
      pkt_in_queue.push_back(frame);
      send_frame(6, 64);

      // bad context
      send_frame(40, 300);
      send_frame(63, 64);
      send_frame(2, 200);
      drain();

      // a beat without a start outside a packet is dropped
      stray_frame = make_frame(0, 5, 2, 16);
      stray_frame.stray = 1;
      pkt_in_queue.push_back(stray_frame);
      while (pkt_in_queue.size() > 0) core_wait(1);
      drain();

      // beats without a start that read as a tag, after a data packet, a packet dropped whole and a configuration packet
      for (int round = 0; round < 3; round++) begin
        logic [31:0] value;
        if (round == 0) send_frame(2, 100);
        if (round == 1) send_frame(40, 64);
        stray_frame = make_frame(0, 7, 3, 40);
        stray_frame.stray = 1;
        pkt_in_queue.push_back(stray_frame);
        if (round == 2) begin
          read_register(R_ID, value);
          stray_frame = make_frame(0, 7, 3, 40);
          stray_frame.stray = 1;
          pkt_in_queue.push_back(stray_frame);
        end
        send_frame(3, 70);
      end
      drain();

      // transmission disabled
      write_register(R_CONTROL, 32'h0000_00F2);
      tx_enable_model = 0;
      send_frame(2, 500);
      send_frame(5, 64);
      while (pkt_in_queue.size() > 0) core_wait(1);
      core_wait(20);
      write_register(R_CONTROL, 32'h0000_00F3);
      tx_enable_model = 1;
      send_frame(2, 500);
      send_frame(5, 64);
      drain();

      send_spaced_cells(64);
      drain();
      loopback = 0;

      $display("FIGURE cells_out %0d", cells_out);
      $display("FIGURE packets_delivered %0d", rx_delivered);
      know_counters('{C_DATA_IN, C_CELLS_QUEUED, C_OVERSIZE, C_CUT_SHORT, C_DROP_BEATS, C_TX_BAD_CONTEXT, C_TX_DISABLED,
                      C_DISCARDED, C_ABORTS, C_RELEASED, C_GAPS, C_UNEXPECTED, C_MALFORMED});
      expected_counter[C_CELLS_SENT] = cells_out - cells_out_base;
      counter_known[C_CELLS_SENT] = 1;
      check_counters();
      check_free_slots();
    endtask

    // register 0x0010
    function logic [31:0] xoff_word(logic [3:0] xoff, logic [3:0] discarding);
      return {24'd0, discarding, xoff};
    endfunction

    function Frame queue_frame(int context_id, int length);
      Frame frame = make_frame(0, $urandom_range(4095), context_id, length);
      pkt_in_queue.push_back(frame);
      return frame;
    endfunction

    task wait_taken(Frame frame);
      bit queued = 1;
      while (queued) begin
        queued = 0;
        foreach (pkt_in_queue[i]) if (pkt_in_queue[i] == frame) queued = 1;
        if (queued) core_wait(1);
      end
    endtask

    // core cycles from offering a packet until its last beat is taken
    task send_timed(int context_id, int length, output longint cycles);
      Frame frame = queue_frame(context_id, length);
      longint start = core_cycles;
      wait_taken(frame);
      cycles = core_cycles - start;
    endtask

    task hold_planes(logic [3:0] planes);
      cell_wait(1);
      cell_xoff_next = planes;
      for (int p = 0; p < 4; p++) if (planes[p]) tx_discard_plane[p] = 1;
      cell_wait(10);
    endtask

    task wait_plane_cells(int plane, int target, string name);
      realtime start = $realtime;
      while (plane_cells[plane] < target && $realtime - start < 20000.0) core_wait(10);
      if (plane_cells[plane] < target) fail($sformatf("%0d of %0d cells left plane %0d %s", plane_cells[plane], target, plane, name));
      core_wait(20);
    endtask

    // cell_out_ready is high for exactly four beats
    task release_one_cell();
      int target = cells_out + 1;
      realtime start = $realtime;
      cell_wait(1);
      cell_out_ready_next = 1'b1;
      while (cells_out < target && $realtime - start < 2000.0) cell_wait(1);
      cell_out_ready_next = 1'b0;
      if (cells_out != target) fail("no single cell left cell_out");
    endtask

    task wait_mid_cell(string name);
      int cycles = 0;
      while (!(cell_out_valid === 1'b1 && cell_out_ready === 1'b1 && !cell_out_sop) && cycles < 2000) begin
        cell_wait(1);
        cycles++;
      end
      if (cycles == 2000) fail($sformatf("no cell on cell_out at the %s", name));
    endtask

    // the cells that a reset may have lost hide the next sequence number
    function void forget_sequences();
      for (int c = 0; c < 64; c++) tx_last_sequence[c] = SEQUENCE_UNKNOWN;
    endfunction

    // plane 2 held in mid-traffic on the other planes
    task discard_bit_in_traffic();
      Frame last;
      logic [31:0] discarded;
      int plane_before = plane_cells[2];
      int closing_before = closing_cells;
      read_register(R_COUNTER + 16'(4 * C_DISCARDED), discarded);
      hold_planes(4'b0100);
      tx_traffic_planes = 4'b1011;
      tx_traffic_max = 2000;
      tx_traffic_on = 1;
      #(1000.0);
      check_register(R_XOFF, xoff_word(4'b0100, 4'b0000), "xoff status before any expiry");

      // a jumbo fills plane 2 and expires, and the packets behind it are discarded at once
      send_frame(2, MAX_PACKET);
      send_frame(6, 300);
      last = queue_frame(10, 64);
      wait_taken(last);
      check_register(R_XOFF, xoff_word(4'b0100, 4'b0100), "discard bit after the expiry");
      #(1000.0);
      check_register(R_XOFF, xoff_word(4'b0100, 4'b0100), "discard bit with plane 2 still full");

      // plane 2 drains while the others stay loaded
      cell_wait(1);
      cell_xoff_next = 4'b0000;
      wait_plane_cells(2, plane_before + 64, "after the release");
      check_register(R_XOFF, xoff_word(4'b0000, 4'b0000), "discard bit after plane 2 drained");
      tx_discard_plane[2] = 0;
      tx_traffic_planes = 4'hF;
      #(1500.0);
      check_register(R_XOFF, xoff_word(4'b0000, 4'b0000), "discard bits with every plane loaded");
      tx_traffic_on = 0;
      drain();
      if (closing_cells - closing_before != 1) fail($sformatf("%0d closing cells for the jumbo on plane 2", closing_cells - closing_before));
      check_register(R_COUNTER + 16'(4 * C_DISCARDED), discarded + 3, "discarded packets on plane 2");
    endtask

    // Plane 1 fills to 64 cells behind a full TX FIFO and is then let out one cell at a time, so that the
    // free-slot count gives its queue at each read.
    task discard_bit_boundary();
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      int cells;
      int clear_at = -1;
      bit seen_63 = 0;
      bit seen_62 = 0;
      logic [31:0] expected;
      write_register(R_DISCARD, 32'd300);
      tx_discard_plane[1] = 1;
      cell_wait(1);
      cell_out_ready_next = 1'b0;
      send_frame(1, 8 + 4 * PAYLOAD);
      while (pkt_in_queue.size() > 0) core_wait(10);
      core_wait(200);
      hold_planes(4'b0010);
      send_frame(5, 8 + 20 * PAYLOAD);
      send_frame(9, MAX_PACKET);
      while (pkt_in_queue.size() > 0) core_wait(10);
      core_wait(100);
      addresses.push_back(R_XOFF);
      addresses.push_back(R_FREE);
      read_registers(addresses, values);
      if (values[0] !== xoff_word(4'b0010, 4'b0010) || values[1] !== 32'h0100_00C0)
        fail($sformatf("plane 1 full after its expiry: xoff %08h free %08h, expected %08h and 010000c0", values[0], values[1], xoff_word(4'b0010, 4'b0010)));

      // XOFF released, but the FIFO is full
      cell_wait(1);
      cell_xoff_next = 4'b0000;
      cell_wait(20);
      core_wait(100);
      for (int step = 0; step < 8; step++) begin
        read_registers(addresses, values);
        cells = 256 - int'(values[1][8:0]);
        if (cells < 63 && clear_at < 0) clear_at = cells;
        expected = xoff_word(4'b0000, clear_at < 0 ? 4'b0010 : 4'b0000);
        if (values[0] !== expected)
          fail($sformatf("register 0010 reads %08h with %0d cells on plane 1, expected %08h", values[0], cells, expected));
        if (cells == 63) seen_63 = 1;
        if (cells == 62) seen_62 = 1;
        release_one_cell();
        core_wait(100);
      end
      $display("FIGURE discard_bit_clear_cells %0d", clear_at);
      if (!seen_63 || !seen_62) fail("plane 1 was not read at 63 and at 62 cells");
      cell_wait(1);
      cell_out_ready_next = 1'b1;
      tx_discard_plane[1] = 0;
      drain();
      check_register(R_XOFF, 32'd0, "xoff status after plane 1 drained");
    endtask

    // Context 0 moves from plane 0 to plane 1 while both are full. Until one of its cells is queued on plane 1,
    // its packets are judged by plane 0 while plane 0 holds cells, and by plane 1 once plane 0 is empty.
    task discard_bit_plane_change();
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      logic [31:0] discarded;
      longint waited;
      int plane_before;
      hold_planes(4'b0011);
      send_frame(4, 8 + 63 * PAYLOAD);
      send_frame(5, 8 + 63 * PAYLOAD);
      while (pkt_in_queue.size() > 0) core_wait(10);
      core_wait(100);
      addresses.push_back(R_XOFF);
      addresses.push_back(R_FREE);
      addresses.push_back(R_COUNTER + 16'(4 * C_DISCARDED));
      read_registers(addresses, values);
      if (values[0] !== xoff_word(4'b0011, 4'b0000) || values[1] !== 32'h0100_0082)
        fail($sformatf("planes 0 and 1 at 63 cells: xoff %08h free %08h, expected %08h and 01000082", values[0], values[1], xoff_word(4'b0011, 4'b0000)));
      discarded = values[2];
      write_register(R_PLANE, 32'd1);
      ctx_plane_model[0] = 1;

      // the expiry charges the old plane, whose queue is full
      send_timed(0, 200, waited);
      if (waited < 300) fail($sformatf("packet with a plane change pending taken in %0d cycles, before the discard limit", waited));
      read_registers(addresses, values);
      if (values[0] !== xoff_word(4'b0011, 4'b0001))
        fail($sformatf("register 0010 reads %08h after an expiry with a plane change pending, expected %08h", values[0], xoff_word(4'b0011, 4'b0001)));
      if (values[2] !== discarded + 1) fail($sformatf("discarded packets %0d, expected %0d", values[2], discarded + 1));

      // plane 0 is now discarding, so a context that stays there is discarded at once
      send_timed(8, 200, waited);
      if (waited >= 100) fail($sformatf("packet on a discarding plane taken in %0d cycles", waited));
      check_register(R_COUNTER + 16'(4 * C_DISCARDED), discarded + 2, "discarded packets");

      // held plane 0 cannot empty, so after that expiry context 0 is discarded at once too
      send_timed(0, 200, waited);
      if (waited >= 100) fail($sformatf("packet waiting to leave held plane 0 after an expiry there taken in %0d cycles, expected at once", waited));
      check_register(R_COUNTER + 16'(4 * C_DISCARDED), discarded + 3, "discarded packets");

      // plane 0 drains and its bit clears, while context 0 still waits for plane 1
      plane_before = plane_cells[0];
      cell_wait(1);
      cell_xoff_next = 4'b0010;
      tx_discard_plane[0] = 0;
      wait_plane_cells(0, plane_before + 63, "after the release of plane 0");
      read_registers(addresses, values);
      if (values[0] !== xoff_word(4'b0010, 4'b0000) || values[1] !== 32'h0100_00C1)
        fail($sformatf("plane 0 drained: xoff %08h free %08h, expected %08h and 010000c1", values[0], values[1], xoff_word(4'b0010, 4'b0000)));
      send_timed(0, 200, waited);
      if (waited < 300) fail($sformatf("packet waiting for its new plane taken in %0d cycles, before the discard limit", waited));
      read_registers(addresses, values);
      if (values[0] !== xoff_word(4'b0010, 4'b0010))
        fail($sformatf("register 0010 reads %08h after an expiry waiting for full plane 1, expected %08h", values[0], xoff_word(4'b0010, 4'b0010)));
      if (values[2] !== discarded + 4) fail($sformatf("discarded packets %0d, expected %0d", values[2], discarded + 4));

      // plane 1 now discards, and so judges context 0's next packet
      send_timed(0, 200, waited);
      if (waited >= 100) fail($sformatf("packet waiting for discarding plane 1 taken in %0d cycles, expected at once", waited));
      check_register(R_COUNTER + 16'(4 * C_DISCARDED), discarded + 5, "discarded packets");

      // plane 1 drains and context 0 moves to it
      plane_before = plane_cells[1];
      cell_wait(1);
      cell_xoff_next = 4'b0000;
      tx_discard_plane[1] = 0;
      wait_plane_cells(1, plane_before + 63, "after the release of plane 1");
      plane_before = plane_cells[1];
      send_frame(0, 200);
      drain();
      if (plane_cells[1] - plane_before != 4) fail($sformatf("%0d cells of context 0 on plane 1, expected 4", plane_cells[1] - plane_before));
      check_register(R_XOFF, 32'd0, "xoff status after the plane change");
      check_free_slots();
    endtask

    // Traffic on planes 0 to 2 while plane 3 is held, and a packet on plane 3 expires.
    task fill_plane_three();
      Frame last;
      hold_planes(4'b1000);
      tx_traffic_planes = 4'b0111;
      tx_traffic_max = 300;
      tx_traffic_on = 1;
      #(500.0);
      last = queue_frame(3, MAX_PACKET);
      wait_taken(last);
      check_register(R_XOFF, xoff_word(4'b1000, 4'b1000), "discard bit of plane 3 in traffic");
      #(1500.0);
      tx_traffic_on = 0;
      while (pkt_in_queue.size() > 0) core_wait(1);
    endtask

    // cell_rst_n alone leaves the core side, its plane queues and their discard bits as they are
    task discard_bit_cell_reset();
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      int held_cells;
      fill_plane_three();
      held_cells = plane_cells[3];
      wait_mid_cell("cell reset");
      mark_all_lossable();
      tx_loss_window = 1;
      cell_wait(1);
      cell_rst_n_next = 1'b0;
      cell_in_reset = 1;
      allow_cut_cell = 1;
      for (int k = 0; k < 40; k++) begin
        cell_wait(1);
        if (k == 6) cell_out_quiet = 1;
        if (k >= 12 && pkt_in_ready !== 1'b0) fail("pkt_in_ready high while the cell domain is in reset");
      end
      cell_wait(1);
      cell_rst_n_next = 1'b1;
      cell_in_reset = 0;
      allow_cut_cell = 0;
      forget_sequences();

      // a read in the first cycle after the reset
      addresses.push_back(R_XOFF);
      addresses.push_back(R_ID);
      read_registers(addresses, values);
      if (values[0] !== xoff_word(4'b1000, 4'b1000)) fail($sformatf("register 0010 reads %08h after the cell reset, expected %08h", values[0], xoff_word(4'b1000, 4'b1000)));
      if (values[1] !== 32'h5341_5202) fail($sformatf("ID reads %08h after the cell reset", values[1]));
      cell_wait(60);
      tx_loss_window = 0;
      if (plane_cells[3] != held_cells) fail($sformatf("%0d cells left plane 3 while XOFF held it", plane_cells[3] - held_cells));

      cell_wait(1);
      cell_xoff_next = 4'b0000;
      tx_discard_plane[3] = 0;
      drain();
      check_register(R_XOFF, 32'd0, "xoff status after plane 3 drained");
      check_free_slots();
    endtask

    // core_rst_n alone clears the plane queues and their discard bits, and XOFF still shows the held plane
    task discard_bit_core_reset();
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      int held_cells;
      fill_plane_three();
      held_cells = plane_cells[3];
      wait_mid_cell("core reset");
      mark_all_lossable();
      tx_loss_window = 1;
      core_wait(1);
      core_rst_n_next = 1'b0;
      core_in_reset = 1;
      clear_models(1);
      forget_sequences();
      pkt_in_flush = 1;
      for (int k = 0; k < 40; k++) begin
        core_wait(1);
        if (k >= 4 && pkt_in_ready !== 1'b0) fail("pkt_in_ready high during core reset");
        if (k == 4) pkt_out_quiet = 1;
      end
      pkt_in_queue.delete();
      pkt_in_flush = 0;
      core_wait(1);
      core_rst_n_next = 1'b1;
      core_in_reset = 0;

      // No cell of plane 3 can be in flight, so its contexts start again at sequence 0.
      tx_last_sequence[3] = -1;
      tx_last_sequence[7] = -1;

      // a read in the first cycle after the reset
      addresses.push_back(R_XOFF);
      addresses.push_back(R_ID);
      addresses.push_back(R_DISCARD);
      read_registers(addresses, values);
      if (values[0] !== xoff_word(4'b1000, 4'b0000)) fail($sformatf("register 0010 reads %08h after the core reset, expected %08h", values[0], xoff_word(4'b1000, 4'b0000)));
      if (values[1] !== 32'h5341_5202) fail($sformatf("ID reads %08h after the core reset", values[1]));
      if (values[2] !== 32'd1024) fail($sformatf("discard limit reads %0d after the core reset", values[2]));
      cell_wait(60);
      tx_loss_window = 0;
      if (plane_cells[3] != held_cells) fail($sformatf("%0d cells left plane 3 while XOFF held it", plane_cells[3] - held_cells));

      cell_wait(1);
      cell_xoff_next = 4'b0000;
      tx_discard_plane[3] = 0;
      send_frame(3, 500);
      send_frame(7, 64);
      drain();
      check_register(R_XOFF, 32'd0, "xoff status after the core reset");
      know_counters('{C_DATA_IN, C_CELLS_QUEUED, C_PACKETS_QUEUED, C_DISCARDED});
      check_counters();
      check_free_slots();
    endtask

    // discard bits of register 0x0010
    task run_plane_discard();
      tx_consecutive_mode = 1;
      discard_bit_in_traffic();
      discard_bit_boundary();
      discard_bit_plane_change();
      discard_bit_cell_reset();
      discard_bit_core_reset();
      $display("FIGURE cells_out %0d", cells_out);
      $display("FIGURE closing_cells %0d", closing_cells);
      $display("FIGURE discarded_whole %0d", discarded_whole);
    endtask

    // a reset between the tests of one run
    task next_test();
      pkt_in_flush = 1;
      core_wait(2);
      pkt_in_queue.delete();
      pkt_in_flush = 0;
      cell_in_queue.delete();
      tx_traffic_on = 0;
      rx_traffic_on = 0;
      tx_traffic_planes = 4'hF;
      tx_traffic_max = MAX_PACKET;
      tx_traffic_gap = 0;
      rx_traffic_max = MAX_PACKET;
      tx_consecutive_mode = 0;
      tx_loss_window = 0;
      rx_loss_window = 0;
      rx_tolerant = 0;
      loopback = 0;
      window_open = 0;
      pkt_out_random = 0;
      pkt_out_ready_next = 1'b1;
      cell_out_ready_next = 1'b1;
      cell_xoff_next = 4'h0;
      foreach (tx_discard_plane[p]) tx_discard_plane[p] = 0;
      foreach (counter_known[k]) counter_known[k] = 0;
      rx_cells_fed = 0;
      for (int c = 0; c < 64; c++) begin
        tx_expect[c].delete();
        rx_expect[c].delete();
      end
      reset_both();
    endtask

    function string state_name(int state);
      case (state)
        0: return "0 (idle)";
        1: return "1 (active)";
        2: return "2 (discard)";
        default: return $sformatf("%0d (undefined)", state);
      endcase
    endfunction

    // reassembly timeouts judged at the ports

    longint last_cell[64];
    int timeout_ticks = 64;
    longint timeout_written = 0;

    task set_timeout(int ticks);
      write_register(R_TIMEOUT, 32'(ticks));
      timeout_ticks = ticks;
      timeout_written = core_cycles;
    endtask

    function void feed_timed(Cell cell_record);
      feed_cell(cell_record);
      last_cell[cell_record.context_id] = core_cycles;
    endfunction

    // A context that the reference holds open must read so while it has had a cell within the timeout, and
    // idle once it has had none for 1.5 ticks more (one tick of aging granularity and half a tick of margin).
    // In between either state is accepted. A cell is timed from when it is handed to the cell_in driver, and
    // reaches its context up to 64 core cycles later. A timeout seen is taken into the reference.
    task judge_states(int contexts[$]);
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      longint asked;
      longint answered;
      foreach (contexts[i]) addresses.push_back(R_STATUS + 16'(4 * contexts[i]));
      asked = core_cycles;
      read_registers(addresses, values);
      answered = core_cycles;
      foreach (contexts[i]) begin
        int c = contexts[i];
        int held = int'(rx_state[c]);
        int seen = int'(values[i][1:0]);
        longint early = last_cell[c] + 1024 * longint'(timeout_ticks);
        longint late = early + 1536 + 64;
        real ticks = real'(asked - last_cell[c]) / 1024.0;
        if (timeout_written + 1536 + 64 > late) late = timeout_written + 1536 + 64;
        if (held == IDLE || timeout_ticks == 0 || answered < early) begin
          if (seen != held)
            fail($sformatf("context %0d reads state %s %0.2f ticks after its last cell, with a timeout of %0d ticks; expected %s",
                           c, state_name(seen), ticks, timeout_ticks, state_name(held)));
        end else if (asked > late) begin
          if (seen != IDLE)
            fail($sformatf("context %0d reads state %s %0.2f ticks after its last cell, with a timeout of %0d ticks; expected %s after its timeout",
                           c, state_name(seen), ticks, timeout_ticks, state_name(IDLE)));
        end else if (seen != IDLE && seen != held) begin
          fail($sformatf("context %0d reads state %s %0.2f ticks after its last cell, expected %s or a timeout",
                         c, state_name(seen), ticks, state_name(held)));
        end
        if (seen == IDLE && held != IDLE) begin
          rx_state[c] = IDLE;
          rx_packet_lossy[rx_packet[c]] = 1;
          count_event(C_TIMEOUTS);
        end
      end
    endtask

    task check_counter(int index, int expected, string name);
      logic [31:0] value;
      read_register(R_COUNTER + 16'(4 * index), value);
      if (value !== 32'(expected)) fail($sformatf("counter %0d (%s) reads %0d, expected %0d", index, name, value, expected));
    endtask

    task check_rx_free(int expected, string when);
      logic [31:0] value;
      read_register(R_FREE, value);
      if (int'(value[24:16]) != expected) fail($sformatf("%0d RX slots free %s, expected %0d", value[24:16], when, expected));
    endtask

    // The register is 8 bits wide and only 0 disables it, so 255 must fire like any other value.
    task run_rx_timeout_max();
      RxPacket packets[int];
      int contexts[4] = '{6, 5, 7, 8};
      int delivered_before = rx_delivered;
      test_budget_ns = 400000;
      foreach (contexts[i]) packets[contexts[i]] = make_rx_packet(contexts[i], 8 + 3 * PAYLOAD);

      // one tick
      set_timeout(1);
      feed_timed(packets[6].cells[0]);
      wait_for_cycle(last_cell[6] + 1024 - 400);
      judge_states('{6});
      check_rx_free(255, "with one cell held");
      wait_for_cycle(last_cell[6] + 1024 + 1536 + 100);
      judge_states('{6});
      check_counter(C_TIMEOUTS, 1, "timeouts");
      check_rx_free(256, "after the timeout");

      // 255 ticks, with context 7 two ticks and context 8 five ticks behind context 5
      set_timeout(255);
      feed_timed(packets[5].cells[0]);
      wait_for_cycle(last_cell[5] + 2 * 1024);
      feed_timed(packets[7].cells[0]);
      wait_for_cycle(last_cell[5] + 5 * 1024);
      feed_timed(packets[8].cells[0]);
      wait_for_cycle(last_cell[5] + 255 * 1024 - 400);
      judge_states('{5, 7, 8});
      check_rx_free(253, "with three cells held");
      wait_for_cycle(last_cell[5] + 255 * 1024 + 1536 + 100);
      judge_states('{5, 7, 8});
      check_counter(C_TIMEOUTS, 2, "timeouts");

      // 254 ticks, written once context 7 has waited longer than that
      set_timeout(254);
      wait_for_cycle(last_cell[8] + 254 * 1024 - 400);
      judge_states('{7, 8});
      wait_for_cycle(last_cell[8] + 254 * 1024 + 1536 + 100);
      judge_states('{5, 7, 8});
      check_counter(C_TIMEOUTS, 4, "timeouts");
      check_rx_free(256, "after the timeouts");

      // the rest of a timed-out packet is unexpected, and the context starts again
      foreach (contexts[i]) begin
        int c = contexts[i];
        if (rx_state[c] == IDLE) begin
          feed_cell(packets[c].cells[1]);
          feed_cell(packets[c].cells[2]);
        end
        send_rx_packet(c, 100);
      end
      drain();
      set_timeout(0);
      if (rx_delivered - delivered_before != 4) fail($sformatf("%0d packets delivered after the timeouts, expected 4", rx_delivered - delivered_before));
      know_counters('{C_TIMEOUTS, C_UNEXPECTED, C_RELEASED, C_RESTARTS, C_GAPS, C_NO_SLOT});
      check_counters();
      check_free_slots();
    endtask

    // Every cell that reaches a context restarts its timeout, in discard as well as when appended.
    task run_rx_discard_age();
      RxPacket packets[int];
      longint base;
      int contexts[$] = '{9, 10, 11, 12, 13, 14};
      int delivered_before = rx_delivered;
      logic [31:0] timeouts_before;
      logic [31:0] unexpected_before;
      Cell malformed;
      packets[9] = make_rx_packet(9, 8 + 20 * PAYLOAD);
      packets[10] = make_rx_packet(10, 8 + 13 * PAYLOAD + 20);
      packets[11] = make_rx_packet(11, 8 + 4 * PAYLOAD);
      packets[12] = make_rx_packet(12, 8 + 4 * PAYLOAD);
      packets[13] = make_rx_packet(13, 8 + 4 * PAYLOAD);
      packets[14] = make_rx_packet(14, 8 + 7 * PAYLOAD + 30);
      malformed = packets[13].cells[1];
      malformed.length = 20;
      malformed.build();
      set_timeout(2);
      read_register(R_COUNTER + 16'(4 * C_TIMEOUTS), timeouts_before);
      read_register(R_COUNTER + 16'(4 * C_UNEXPECTED), unexpected_before);

      // One cell every 1000 core cycles: context 9 in discard after a gap, context 10 active, context 14 in
      // discard until its last cell. Context 11 enters discard and hears nothing more, and contexts 12 and 13
      // enter it by a gap and by a malformed cell 1800 cycles after their first cell.
      base = core_cycles + 20;
      for (int step = 0; step < 15; step++) begin
        wait_for_cycle(base + 1000 * step);
        if (step == 0) begin
          feed_timed(packets[9].cells[0]);
          feed_timed(packets[11].cells[0]);
          feed_timed(packets[11].cells[2]);
          feed_timed(packets[12].cells[0]);
          feed_timed(packets[13].cells[0]);
          feed_timed(packets[14].cells[0]);
        end else begin
          if (step <= 10) feed_timed(packets[9].cells[step + 3]);
          if (step <= 6) feed_timed(packets[14].cells[step + 1]);
        end
        if (step < packets[10].cells.size()) feed_timed(packets[10].cells[step]);
        if (step == 1) begin
          wait_for_cycle(base + 1800);
          feed_timed(packets[12].cells[2]);
          feed_timed(malformed);
        end
        wait_for_cycle(base + 1000 * step + 500);
        judge_states(contexts);
      end
      wait_for_cycle(base + 15500);
      judge_states(contexts);

      check_counter(C_TIMEOUTS, timeouts_before + 4, "timeouts, once for each of contexts 9, 11, 12 and 13");
      check_counter(C_UNEXPECTED, unexpected_before, "unexpected cells, while cells in discard are dropped silently");

      foreach (contexts[i]) send_rx_packet(contexts[i], 8 + PAYLOAD + 5);
      drain();
      set_timeout(0);
      if (rx_delivered - delivered_before != 7) fail($sformatf("%0d packets delivered, expected 7", rx_delivered - delivered_before));
      know_counters('{C_GAPS, C_MALFORMED, C_RESTARTS, C_RELEASED, C_NO_SLOT});
      check_counters();
      check_free_slots();
    endtask

    // 64-byte packets of the moved context, each followed by a 1500-byte packet for each plane that XOFF does
    // not hold, with pkt_in and cell_out never stalled by the bench
    task moved_context_rate(int moved, int held, bit at_once, int window_cycles, string name);
      Frame first;
      longint first_cycles;
      int others[$];
      int planes[$];
      int turn = 0;
      longint beats_before;
      longint cell_start;
      longint window;
      real rate;
      for (int c = 0; c < CONTEXTS; c++) if (c != moved && ctx_plane_model[c] != held) others.push_back(c);
      for (int p = 0; p < 4; p++) if (p != held) planes.push_back(p);

      // The first packet is discarded at once when the plane that it belongs to is at its cap after an expiry,
      // and otherwise waits for the discard limit once. The input registers hold a 64-byte packet whole, so
      // this one has eight beats, to let a wait show on pkt_in.
      first = make_frame(0, $urandom_range(4095), moved, 120);
      first.lossable = 1;
      pkt_in_queue.push_back(first);
      wait_taken(first);
      first_cycles = first.end_cycle - first.sop_cycle;
      $display("FIGURE %s_first_cycles %0d", name, first_cycles);
      if (at_once && first_cycles > AT_ONCE_CYCLES)
        fail($sformatf("first packet of moved context %0d held pkt_in for %0d core cycles from its sop, expected a discard at once within %0d",
                       moved, first_cycles, AT_ONCE_CYCLES));
      if (!at_once && first_cycles <= 1024)
        fail($sformatf("first packet of moved context %0d taken %0d core cycles after its sop, before the discard limit of 1024",
                       moved, first_cycles));

      cell_wait(1);
      cell_start = cell_cycles + 2000;
      while (cell_cycles < cell_start + window_cycles) begin
        if (cell_cycles >= cell_start && !window_open) begin
          beats_before = tx_beats_window;
          window_open = 1;
        end
        if (pkt_in_queue.size() < 2) begin
          Frame frame;
          if (turn % 4 == 0) begin
            frame = make_frame(0, $urandom_range(4095), moved, 64);
            frame.lossable = 1;
          end else begin
            int candidates[$];
            foreach (others[i]) if (ctx_plane_model[others[i]] == planes[turn % 4 - 1]) candidates.push_back(others[i]);
            frame = make_frame(0, $urandom_range(4095), candidates[(turn / 4) % candidates.size()], 1500);
          end
          pkt_in_queue.push_back(frame);
          turn++;
        end
        core_wait(1);
      end
      window_open = 0;
      window = cell_cycles - cell_start;
      rate = real'(tx_beats_window - beats_before) / real'(window);
      while (pkt_in_queue.size() > 0) core_wait(10);
      $display("FIGURE %s_rate %0.4f", name, rate);
      if (rate < 0.95)
        fail($sformatf("cell_out carried %0.4f beats per cycle over %0d cell cycles while context %0d waited for its move to or from held plane %0d, expected 0.95 or more",
                       rate, window, moved, held));
    endtask

    // after the release the moved context keeps its order and takes its new plane
    task moved_context_settles(int moved);
      int plane_before;
      cell_wait(1);
      cell_xoff_next = 4'h0;
      drain();
      foreach (tx_discard_plane[p]) tx_discard_plane[p] = 0;
      plane_before = plane_cells[ctx_plane_model[moved]];
      send_frame(moved, 8 + 3 * PAYLOAD);
      drain();
      if (plane_cells[ctx_plane_model[moved]] - plane_before != 3)
        fail($sformatf("%0d cells of context %0d on plane %0d after the release, expected 3", plane_cells[ctx_plane_model[moved]] - plane_before, moved, ctx_plane_model[moved]));
      check_free_slots();
    endtask

    // A plane held by XOFF must not starve the others, also while a context waits to move off it or onto it.
    task run_xoff_plane_move();
      Frame last;
      tx_consecutive_mode = 1;

      // plane 0 at its cap after an expiry, with cells of context 4 queued on it
      hold_planes(4'b0001);
      send_frame(4, 8 + 30 * PAYLOAD);
      send_frame(0, MAX_PACKET);
      last = queue_frame(8, 200);
      wait_taken(last);
      check_register(R_XOFF, xoff_word(4'b0001, 4'b0001), "xoff status with plane 0 at its cap after an expiry");
      write_register(R_PLANE + 16'(4 * 4), 32'd1);
      ctx_plane_model[4] = 1;
      moved_context_rate(4, 0, 1, 30000, "plane_move_full");
      moved_context_settles(4);

      // plane 0 holding a single cell, with no cell of context 8 on it
      cell_wait(1);
      cell_xoff_next = 4'b0001;
      cell_wait(10);
      send_frame(0, 40);
      while (pkt_in_queue.size() > 0) core_wait(10);
      core_wait(100);
      write_register(R_PLANE + 16'(4 * 8), 32'd2);
      ctx_plane_model[8] = 2;
      moved_context_rate(8, 0, 0, 20000, "plane_move_one_cell");
      moved_context_settles(8);

      // plane 0 empty, and context 12 moved to plane 3, which is held at its cap after an expiry
      hold_planes(4'b1000);
      send_frame(3, MAX_PACKET);
      last = queue_frame(7, 200);
      wait_taken(last);
      check_register(R_XOFF, xoff_word(4'b1000, 4'b1000), "xoff status with plane 3 at its cap after an expiry");
      write_register(R_PLANE + 16'(4 * 12), 32'd3);
      ctx_plane_model[12] = 3;
      moved_context_rate(12, 3, 1, 20000, "plane_move_to_held");
      moved_context_settles(12);
    endtask

    // register 0x0010, free slots and the transmit counters that a discard moves
    task read_discard_state(output logic [31:0] values[$]);
      logic [15:0] addresses[$];
      int counters[5] = '{C_DATA_IN, C_CELLS_QUEUED, C_PACKETS_QUEUED, C_DISCARDED, C_DROP_BEATS};
      addresses.push_back(R_XOFF);
      addresses.push_back(R_FREE);
      foreach (counters[k]) addresses.push_back(R_COUNTER + 16'(4 * counters[k]));
      read_registers(addresses, values);
    endtask

    task check_discard_state(logic [31:0] earlier[$], logic [31:0] xoff, logic [31:0] free, int data_in, int cells,
                             int packets, int discarded, int beats, string when);
      logic [31:0] values[$];
      string names[5] = '{"data packets in", "cells queued", "packets queued", "discarded packets", "discarded beats"};
      int added[5] = '{data_in, cells, packets, discarded, beats};
      read_discard_state(values);
      if (values[0] !== xoff) fail($sformatf("register 0010 reads %08h %s, expected %08h", values[0], when, xoff));
      if (values[1] !== free) fail($sformatf("free slots read %08h %s, expected %08h", values[1], when, free));
      foreach (names[k]) begin
        if (values[k + 2] !== earlier[k + 2] + 32'(added[k]))
          fail($sformatf("counter %s reads %0d %s, expected %0d", names[k], values[k + 2], when, earlier[k + 2] + 32'(added[k])));
      end
    endtask

    // Context 2 is moved off plane 2 while XOFF holds plane 2 at 63 cells after an expiry there. Its packet
    // belongs to plane 2 until plane 2 is empty, so it is discarded at once, and the packets behind it on pkt_in
    // do not wait for the discard limit.
    task run_plane_move_discarding();
      Frame expired;
      Frame moved;
      int behind[3] = '{0, 1, 3};
      int plane_before[4];
      int whole_before;
      int behind_limit = 200;
      logic [31:0] held_state[$];
      logic [31:0] expired_state[$];
      longint cycles;
      tx_consecutive_mode = 1;

      // 63 cells of context 6 held on plane 2
      write_register(R_DISCARD, 32'd2000);
      hold_planes(4'b0100);
      for (int k = 0; k < 9; k++) send_frame(6, 8 + 7 * PAYLOAD);
      while (pkt_in_queue.size() > 0) core_wait(10);
      core_wait(100);
      read_discard_state(held_state);
      if (held_state[0] !== xoff_word(4'b0100, 4'b0000) || held_state[1] !== 32'h0100_00C1)
        fail($sformatf("plane 2 held at 63 cells: xoff %08h free %08h, expected %08h and 010000c1", held_state[0], held_state[1], xoff_word(4'b0100, 4'b0000)));

      // the next packet of context 6 finds plane 2 at 63 cells and expires
      expired = queue_frame(6, 120);
      wait_taken(expired);
      cycles = expired.end_cycle - expired.sop_cycle;
      $display("FIGURE expired_packet_cycles %0d", cycles);
      if (cycles <= 2000) fail($sformatf("packet at the cap of plane 2 taken %0d core cycles after its sop, before the discard limit of 2000", cycles));
      check_discard_state(held_state, xoff_word(4'b0100, 4'b0100), 32'h0100_00C1, 1, 0, 0, 1, 7, "after the expiry on plane 2");
      read_discard_state(expired_state);

      // Context 2 moves to plane 1. The reference keeps its packet on plane 2, where it belongs while plane 2
      // holds cells, and so expects none of its cells.
      write_register(R_PLANE + 16'(4 * 2), 32'd1);
      foreach (plane_before[p]) plane_before[p] = plane_cells[p];
      whole_before = discarded_whole;
      moved = queue_frame(2, 120);
      foreach (behind[i]) send_frame(behind[i], 8 + 4 * PAYLOAD);

      // Discarded at once, and the packets behind it go out. Their twelve cells need about 50 core cycles on
      // cell_out, and the limit adds room for the pipeline.
      wait_taken(moved);
      cycles = moved.end_cycle - moved.sop_cycle;
      $display("FIGURE moved_packet_cycles %0d", cycles);
      if (cycles > AT_ONCE_CYCLES)
        fail($sformatf("packet of context 2, moved off discarding plane 2, held pkt_in for %0d core cycles from its sop, expected a discard at once within %0d",
                       cycles, AT_ONCE_CYCLES));
      while ((plane_cells[0] - plane_before[0] < 4 || plane_cells[1] - plane_before[1] < 4 || plane_cells[3] - plane_before[3] < 4)
             && core_cycles - moved.sop_cycle < 5000)
        core_wait(1);
      cycles = core_cycles - moved.sop_cycle;
      $display("FIGURE behind_moved_cycles %0d", cycles);
      if (cycles > behind_limit)
        fail($sformatf("cells of the packets behind context 2 on planes 0, 1 and 3 took %0d core cycles from its sop to leave cell_out, expected %0d or fewer",
                       cycles, behind_limit));
      core_wait(100);
      check_discard_state(expired_state, xoff_word(4'b0100, 4'b0100), 32'h0100_00C1, 4, 12, 3, 1, 7,
                          "after the discard of the moved context");

      // plane 2 drains, and context 2 starts on plane 1 at sequence 0
      cell_wait(1);
      cell_xoff_next = 4'b0000;
      wait_plane_cells(2, plane_before[2] + 63, "after the release of plane 2");
      tx_discard_plane[2] = 0;
      check_register(R_XOFF, 32'd0, "xoff status after plane 2 drained");
      ctx_plane_model[2] = 1;
      plane_before[1] = plane_cells[1];
      send_frame(2, 120);
      drain();
      if (plane_cells[1] - plane_before[1] != 2) fail($sformatf("%0d cells of context 2 on plane 1 after the move, expected 2", plane_cells[1] - plane_before[1]));
      if (discarded_whole - whole_before != 2) fail($sformatf("%0d packets discarded whole, expected those of contexts 6 and 2", discarded_whole - whole_before));
      write_register(R_DISCARD, 32'd1024);
      check_free_slots();
    endtask

    // Context 6 waits to leave plane 2 and is discarded at once there, since plane 2 is at its cap after an
    // expiry. That discard has not waited and must not make later packets that wait to leave plane 2 discarded at
    // once. Once plane 2 falls below its cap, the next packet of context 6 waits for plane 2 to empty.
    task at_once_starts_no_drain_rule();
      Frame frame;
      int plane_before[4];
      int whole_before;
      int cells_ahead;
      logic [31:0] held_state[$];
      logic [31:0] expired_state[$];
      longint cycles;

      // 63 cells of context 10 held on plane 2
      write_register(R_DISCARD, 32'd2000);
      hold_planes(4'b0100);
      foreach (plane_before[p]) plane_before[p] = plane_cells[p];
      whole_before = discarded_whole;
      for (int k = 0; k < 9; k++) send_frame(10, 8 + 7 * PAYLOAD);
      while (pkt_in_queue.size() > 0) core_wait(10);
      core_wait(100);
      read_discard_state(held_state);

      // an expiry at the cap
      frame = queue_frame(10, 120);
      wait_taken(frame);
      cycles = frame.end_cycle - frame.sop_cycle;
      $display("FIGURE plane_two_expired_cycles %0d", cycles);
      if (cycles <= 2000) fail($sformatf("packet at the cap of plane 2 taken %0d core cycles after its sop, before the discard limit of 2000", cycles));
      check_discard_state(held_state, xoff_word(4'b0100, 4'b0100), 32'h0100_00C1, 1, 0, 0, 1, 7, "after the expiry on plane 2");
      read_discard_state(expired_state);

      // context 6 moved to plane 1 still belongs to plane 2
      write_register(R_PLANE + 16'(4 * 6), 32'd1);
      frame = queue_frame(6, 120);
      wait_taken(frame);
      cycles = frame.end_cycle - frame.sop_cycle;
      $display("FIGURE plane_two_at_once_cycles %0d", cycles);
      if (cycles > AT_ONCE_CYCLES)
        fail($sformatf("packet of context 6, moved off discarding plane 2, held pkt_in for %0d core cycles from its sop, expected a discard at once within %0d",
                       cycles, AT_ONCE_CYCLES));
      check_discard_state(expired_state, xoff_word(4'b0100, 4'b0100), 32'h0100_00C1, 1, 0, 0, 1, 7, "after the discard at once of context 6");

      // plane 2 released, and one cell out puts it below its cap
      cell_wait(1);
      cell_xoff_next = 4'b0000;
      while (plane_cells[2] == plane_before[2] && core_cycles - frame.end_cycle < 5000) core_wait(1);
      check_register(R_XOFF, 32'd0, "xoff status with plane 2 below its cap and not empty");

      // no expiry is left to discard at once, so context 6 waits for plane 2 to empty
      ctx_plane_model[6] = 1;
      frame = queue_frame(6, 120);
      wait_taken(frame);
      cycles = frame.end_cycle - frame.sop_cycle;
      $display("FIGURE plane_two_wait_cycles %0d", cycles);
      if (cycles <= AT_ONCE_CYCLES)
        fail($sformatf("packet of context 6 waiting to leave plane 2 below its cap taken %0d core cycles after its sop, expected a wait until plane 2 is empty",
                       cycles));
      while (plane_cells[1] == plane_before[1] && core_cycles - frame.sop_cycle < 5000) core_wait(1);
      cells_ahead = plane_cells[2] - plane_before[2];
      if (plane_cells[1] != plane_before[1] && cells_ahead != 63)
        fail($sformatf("first cell of context 6 on plane 1 left cell_out after %0d of the 63 cells of plane 2", cells_ahead));
      wait_plane_cells(2, plane_before[2] + 63, "after the release of plane 2");
      tx_discard_plane[2] = 0;
      drain();
      if (plane_cells[1] - plane_before[1] != 2) fail($sformatf("%0d cells of context 6 on plane 1 after plane 2 drained, expected 2", plane_cells[1] - plane_before[1]));
      if (discarded_whole - whole_before != 2) fail($sformatf("%0d packets discarded whole, expected those of contexts 10 and 6", discarded_whole - whole_before));
      check_discard_state(expired_state, 32'd0, 32'h0100_0100, 2, 2, 1, 1, 7, "after context 6 moved to plane 1");
      write_register(R_DISCARD, 32'd1024);
      check_free_slots();
    endtask

    // Context 7 waits to leave plane 3 for plane 1 and expires, and its later packets are discarded at once until
    // plane 3 is empty. Such a discard has not waited at the cap, so context 11, which stays on plane 3, must still
    // wait for the discard limit when plane 3 is at its cap.
    task at_once_starts_no_cap_rule();
      Frame frame;
      int plane_before[4];
      int whole_before;
      logic [31:0] state[$];
      longint cycles;

      // two cells of context 11 held on plane 3
      write_register(R_DISCARD, 32'd1000);
      hold_planes(4'b1000);
      foreach (plane_before[p]) plane_before[p] = plane_cells[p];
      whole_before = discarded_whole;
      send_frame(11, 120);
      while (pkt_in_queue.size() > 0) core_wait(10);
      core_wait(100);
      read_discard_state(state);

      // context 7 waits for plane 3 to empty, and expires
      write_register(R_PLANE + 16'(4 * 7), 32'd1);
      frame = queue_frame(7, 120);
      wait_taken(frame);
      cycles = frame.end_cycle - frame.sop_cycle;
      $display("FIGURE plane_three_drain_expired_cycles %0d", cycles);
      if (cycles <= 1000)
        fail($sformatf("packet of context 7 waiting to leave plane 3 taken %0d core cycles after its sop, before the discard limit of 1000", cycles));
      check_discard_state(state, xoff_word(4'b1000, 4'b1000), 32'h0100_00FE, 1, 0, 0, 1, 7, "after the expiry of context 7");

      // context 11 fills plane 3 to its cap
      for (int k = 0; k < 8; k++) send_frame(11, 8 + 7 * PAYLOAD);
      send_frame(11, 8 + 5 * PAYLOAD);
      while (pkt_in_queue.size() > 0) core_wait(10);
      core_wait(100);
      read_discard_state(state);
      if (state[0] !== xoff_word(4'b1000, 4'b1000) || state[1] !== 32'h0100_00C1)
        fail($sformatf("plane 3 held at 63 cells: xoff %08h free %08h, expected %08h and 010000c1", state[0], state[1], xoff_word(4'b1000, 4'b1000)));

      // context 7 discarded at once
      frame = queue_frame(7, 120);
      wait_taken(frame);
      cycles = frame.end_cycle - frame.sop_cycle;
      $display("FIGURE plane_three_at_once_cycles %0d", cycles);
      if (cycles > AT_ONCE_CYCLES)
        fail($sformatf("packet of context 7 waiting to leave plane 3 after an expiry there held pkt_in for %0d core cycles from its sop, expected a discard at once within %0d",
                       cycles, AT_ONCE_CYCLES));
      check_discard_state(state, xoff_word(4'b1000, 4'b1000), 32'h0100_00C1, 1, 0, 0, 1, 7, "after the discard at once of context 7");
      read_discard_state(state);

      // context 11 waits out the limit at the cap
      frame = queue_frame(11, 120);
      wait_taken(frame);
      cycles = frame.end_cycle - frame.sop_cycle;
      $display("FIGURE plane_three_cap_wait_cycles %0d", cycles);
      if (cycles <= 1000)
        fail($sformatf("packet of context 11 at the cap of plane 3 taken %0d core cycles after its sop, before the discard limit of 1000", cycles));
      check_discard_state(state, xoff_word(4'b1000, 4'b1000), 32'h0100_00C1, 1, 0, 0, 1, 7, "after the expiry of context 11");

      // plane 3 drains, and context 7 starts on plane 1
      cell_wait(1);
      cell_xoff_next = 4'b0000;
      wait_plane_cells(3, plane_before[3] + 63, "after the release of plane 3");
      tx_discard_plane[3] = 0;
      check_register(R_XOFF, 32'd0, "xoff status after plane 3 drained");
      ctx_plane_model[7] = 1;
      send_frame(7, 120);
      drain();
      if (plane_cells[1] - plane_before[1] != 2) fail($sformatf("%0d cells of context 7 on plane 1 after the move, expected 2", plane_cells[1] - plane_before[1]));
      if (discarded_whole - whole_before != 3) fail($sformatf("%0d packets discarded whole, expected two of context 7 and one of context 11", discarded_whole - whole_before));
      write_register(R_DISCARD, 32'd1024);
      check_free_slots();
    endtask

    // only an expiry starts a discard at once
    task run_discard_rule_start();
      tx_consecutive_mode = 1;
      at_once_starts_no_drain_rule();
      at_once_starts_no_cap_rule();
    endtask

    // XOFF holds two cells of the plane's own context there, below the cap, and context plane + 4 moves to the next
    // plane. Below the cap only the drain rule can discard the moved context's packets at once after its expiry.
    task drain_expiry_on_plane(int plane);
      int held = plane;
      int moved = plane + 4;
      int target = (plane + 1) % 4;
      int limit = 200;
      logic [3:0] mask = 4'(1 << plane);
      Frame frame;
      int plane_before[4];
      int whole_before;
      logic [31:0] state[$];
      longint cycles;

      // two cells held on the plane
      write_register(R_DISCARD, 32'(limit));
      cell_wait(1);
      cell_xoff_next = mask;
      cell_wait(10);
      foreach (plane_before[p]) plane_before[p] = plane_cells[p];
      whole_before = discarded_whole;
      send_frame(held, 120);
      while (pkt_in_queue.size() > 0) core_wait(10);
      core_wait(100);
      read_discard_state(state);
      if (state[0] !== xoff_word(mask, 4'b0000) || state[1] !== 32'h0100_00FE)
        fail($sformatf("plane %0d held at 2 cells: xoff %08h free %08h, expected %08h and 010000fe", plane, state[0], state[1], xoff_word(mask, 4'b0000)));

      // the moved context waits for the plane to empty, and expires
      write_register(R_PLANE + 16'(4 * moved), 32'(target));
      tx_discard_plane[plane] = 1;
      frame = queue_frame(moved, 120);
      wait_taken(frame);
      cycles = frame.end_cycle - frame.sop_cycle;
      $display("FIGURE plane%0d_drain_expired_cycles %0d", plane, cycles);
      if (cycles <= limit)
        fail($sformatf("packet of context %0d waiting to leave plane %0d taken %0d core cycles after its sop, before the discard limit of %0d",
                       moved, plane, cycles, limit));
      check_discard_state(state, xoff_word(mask, mask), 32'h0100_00FE, 1, 0, 0, 1, 7,
                          $sformatf("with plane %0d below its cap and not empty after the drain expiry of context %0d", plane, moved));
      read_discard_state(state);

      // the next packet is discarded at once
      frame = queue_frame(moved, 120);
      wait_taken(frame);
      cycles = frame.end_cycle - frame.sop_cycle;
      $display("FIGURE plane%0d_drain_at_once_cycles %0d", plane, cycles);
      if (cycles > AT_ONCE_CYCLES)
        fail($sformatf("packet of context %0d waiting to leave plane %0d after a drain expiry there held pkt_in for %0d core cycles from its sop, expected a discard at once within %0d",
                       moved, plane, cycles, AT_ONCE_CYCLES));
      check_discard_state(state, xoff_word(mask, mask), 32'h0100_00FE, 1, 0, 0, 1, 7,
                          $sformatf("after the next packet of context %0d on plane %0d", moved, plane));

      // the plane drains, its bit clears, and the moved context takes its new plane
      cell_wait(1);
      cell_xoff_next = 4'b0000;
      wait_plane_cells(plane, plane_before[plane] + 2, "after the release");
      tx_discard_plane[plane] = 0;
      check_register(R_XOFF, 32'd0, $sformatf("xoff status after plane %0d drained", plane));
      ctx_plane_model[moved] = target;
      send_frame(moved, 120);
      drain();
      if (plane_cells[target] - plane_before[target] != 2)
        fail($sformatf("%0d cells of context %0d on plane %0d after plane %0d drained, expected 2", plane_cells[target] - plane_before[target], moved, target, plane));
      if (discarded_whole - whole_before != 2)
        fail($sformatf("%0d packets discarded whole on plane %0d, expected two of context %0d", discarded_whole - whole_before, plane, moved));

      // back to the plane it had after reset
      write_register(R_PLANE + 16'(4 * moved), 32'(plane));
      ctx_plane_model[moved] = plane;
      plane_before[plane] = plane_cells[plane];
      send_frame(moved, 64);
      drain();
      if (plane_cells[plane] - plane_before[plane] != 1)
        fail($sformatf("%0d cells of context %0d on plane %0d after its move back, expected 1", plane_cells[plane] - plane_before[plane], moved, plane));
      write_register(R_DISCARD, 32'd1024);
      check_free_slots();
    endtask

    // a drain expiry on each plane in turn
    task run_drain_rule_planes();
      tx_consecutive_mode = 1;
      for (int p = 0; p < 4; p++) drain_expiry_on_plane(p);
    endtask

    // waits until every expected cell has left, then holds every port idle
    task idle_ports(int cycles, string name);
      realtime start = $realtime;
      while ((pkt_in_queue.size() > 0 || pending_tx(0) > 0) && $realtime - start < 10000.0) core_wait(1);
      if (pkt_in_queue.size() > 0 || pending_tx(0) > 0)
        fail($sformatf("%0d expected cells not out on cell_out 10000 ns after %s", pending_tx(0), name));
      core_wait(cycles);
    endtask

    // One data packet at a time, for every length of 2 to 32 beats, into a slice idle for 100 core cycles. The
    // packet follows the cells of the one before, a short packet or one of a context out of range that the
    // segmenter dropped, or a change of its context's plane.
    task run_idle_intake();
      int idle_cycles = 100;
      int checked[7] = '{C_DATA_IN, C_CELLS_QUEUED, C_PACKETS_QUEUED, C_DISCARDED, C_DROP_BEATS, C_TX_BAD_CONTEXT, C_CELLS_SENT};
      int added[COUNTERS];
      logic [31:0] start_value[COUNTERS];
      int cells_start = cells_out;
      int packets = 0;
      int longest_beats = 0;
      longint worst_cycles = 0;
      longint worst_extra = 0;

      read_counters();
      foreach (added[k]) begin
        added[k] = 0;
        start_value[k] = counter_value[k];
      end

      for (int pass = 0; pass < 4; pass++) begin
        for (int beats = 2; beats <= 32; beats++) begin
          int context_id = (5 * beats + 3 * pass) % CONTEXTS;
          int length = 16 * (beats - 1) + 1 + ((beats - 2) / 2 + 5 * pass) % 16;
          int cells = (length - 8 + PAYLOAD - 1) / PAYLOAD;
          string preceding;
          Frame frame;
          longint cycles;

          // what precedes the idle gap, itself on an idle slice
          preceding = "the cells of the packet before";
          if (pass > 0) idle_ports(idle_cycles, preceding);
          if (pass == 1) begin
            int short_length = 1 + beats % 8;
            void'(queue_frame(context_id, short_length));
            added[C_DATA_IN]++;
            added[C_DISCARDED]++;
            added[C_DROP_BEATS]++;
            preceding = $sformatf("a %0d-byte packet dropped as short", short_length);
          end else if (pass == 2) begin
            int dropped_context = CONTEXTS + (7 * beats) % (64 - CONTEXTS);
            int dropped_length = beats % 4 == 0 ? 9 + beats % 8 : 9 + (37 * beats) % 504;
            void'(queue_frame(dropped_context, dropped_length));
            added[C_DATA_IN]++;
            added[C_TX_BAD_CONTEXT]++;
            preceding = $sformatf("a packet of context %0d (%0d bytes) dropped whole", dropped_context, dropped_length);
          end else if (pass == 3) begin
            int plane = (ctx_plane_model[context_id] + 1 + beats % 3) % 4;
            write_register(R_PLANE + 16'(4 * context_id), 32'(plane));
            ctx_plane_model[context_id] = plane;
            preceding = $sformatf("a move of its context to plane %0d", plane);
          end
          idle_ports(idle_cycles, preceding);

          frame = queue_frame(context_id, length);
          wait_taken(frame);
          cycles = frame.end_cycle - frame.sop_cycle;
          if (cycles != beats - 1)
            fail($sformatf("packet of context %0d on plane %0d, %0d bytes in %0d beats, offered %0d idle core cycles after %s, had its eop taken %0d core cycles after its sop, expected %0d",
                           context_id, ctx_plane_model[context_id], length, beats, idle_cycles, preceding, cycles, beats - 1));
          else if (beats > longest_beats)
            longest_beats = beats;
          if (cycles > worst_cycles) worst_cycles = cycles;
          if (cycles - (beats - 1) > worst_extra) worst_extra = cycles - (beats - 1);
          packets++;
          added[C_DATA_IN]++;
          added[C_PACKETS_QUEUED]++;
          added[C_CELLS_QUEUED] += cells;
          added[C_CELLS_SENT] += cells;
        end
      end
      drain();

      $display("FIGURE idle_intake_packets %0d", packets);
      $display("FIGURE idle_intake_longest_beats %0d", longest_beats);
      $display("FIGURE idle_intake_worst_cycles %0d", worst_cycles);
      $display("FIGURE idle_intake_extra_cycles %0d", worst_extra);
      $display("FIGURE idle_intake_cells %0d", cells_out - cells_start);

      // the dropped packets are counted as such
      read_counters();
      foreach (checked[i]) begin
        int k = checked[i];
        if (counter_value[k] - start_value[k] != 32'(added[k]))
          fail($sformatf("counter %0d rose by %0d over the idle intake run, expected %0d", k, counter_value[k] - start_value[k], added[k]));
      end
      check_free_slots();
    endtask

    // The cell side may stop inside a cell for good, so the reset handshake must not wait for cell_in.
    int reset_ready_most = 0;

    task reset_with_partial_cell(int beats, int reset_cycles, bit core_domain, bit ports_stopped);
      RxPacket packet = make_rx_packet(1 + beats, 8 + 2 * PAYLOAD);
      int delivered_before;
      int cells_before;
      longint released;
      int waited;
      string what;
      what = $sformatf("reset of %0d cycles with cell_in stopped after %0d of a cell's 4 beats", reset_cycles, beats);
      what = {core_domain ? "core " : "cell ", what};
      if (ports_stopped) what = {what, ", pkt_in stopped inside a packet and XOFF on every plane"};
      if (ports_stopped) begin
        Frame open = make_frame(0, $urandom_range(4095), 2, 300);
        open.cut_beats = 2;
        pkt_in_queue.push_back(open);
        cell_wait(1);
        cell_xoff_next = 4'hF;
      end
      for (int b = 0; b < beats; b++) feed_raw(b == 0, packet.cells[0].beats[b]);
      while (cell_in_queue.size() > 0 || pkt_in_queue.size() > 0) cell_wait(1);
      cell_wait(10 + reset_cycles);
      mark_all_lossable();
      mark_open_rx_lossy();
      if (core_domain) begin
        core_wait(1);
        core_rst_n_next = 1'b0;
        core_in_reset = 1;
        clear_models(1);
        core_wait(reset_cycles);
        core_rst_n_next = 1'b1;
        core_in_reset = 0;
        released = core_cycles;
        core_wait(2);
        pkt_out_quiet = 1;
        packets_out_base = data_packets_out;
      end else begin
        cell_wait(1);
        cell_rst_n_next = 1'b0;
        cell_in_reset = 1;
        cell_wait(reset_cycles);
        cell_rst_n_next = 1'b1;
        cell_in_reset = 0;
        core_wait(1);
        released = core_cycles;
      end
      while (pkt_in_ready !== 1'b1 && core_cycles - released < 4000) core_wait(1);
      waited = int'(core_cycles - released);

      // nothing offered before the reset may leave after it
      for (int c = 0; c < 64; c++) begin
        tx_expect[c].delete();
        rx_expect[c].delete();
      end
      if (pkt_in_ready !== 1'b1) begin
        fail($sformatf("pkt_in_ready still low %0d core cycles after a %s; expected high within %0d cycles", waited, what, RESET_READY_CYCLES));

        // both resets together recover the slice, so the next case starts clean
        cell_xoff_next = 4'h0;
        reset_both();
        return;
      end
      if (waited > reset_ready_most) reset_ready_most = waited;
      if (waited > RESET_READY_CYCLES)
        fail($sformatf("pkt_in_ready rose %0d core cycles after a %s; expected within %0d cycles", waited, what, RESET_READY_CYCLES));

      // a read at once, then traffic in both directions
      check_register(R_ID, 32'h5341_5202, "ID right after the reset");
      cell_xoff_next = 4'h0;
      cell_wait(16);
      delivered_before = rx_delivered;
      cells_before = cells_out;
      send_frame(3, 8 + 2 * PAYLOAD);
      send_rx_packet(1 + beats, 8 + 2 * PAYLOAD);
      drain(20000);
      if (rx_delivered - delivered_before != 1) fail($sformatf("no packet left pkt_out after a %s", what));
      if (cells_out - cells_before != 2) fail($sformatf("%0d cells left cell_out after a %s, expected 2", cells_out - cells_before, what));
    endtask

    task run_core_reset_partial_cell();
      int lengths[3] = '{4, 11, 20};

      // beats 1 to 3 of a cell, and a whole cell
      for (int beats = 1; beats <= 4; beats++) begin
        foreach (lengths[i]) reset_with_partial_cell(beats, lengths[i], 1, 0);
      end
      reset_with_partial_cell(3, 4, 1, 1);
      reset_with_partial_cell(2, 6, 0, 0);
      $display("FIGURE reset_ready_cycles %0d", reset_ready_most);
      check_free_slots();
    endtask

    // A configuration sop is a new sop, so it closes an open data packet as a data sop does.
    int cuts = 0;

    task cut_by_configuration(int context_id, int length, int cut_beats, int commands, int wait_cycles);
      Frame frame = make_frame(0, $urandom_range(4095), context_id, length);
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      longint start;
      string cutter = $sformatf("a configuration packet of %0d commands", commands);
      frame.cut_beats = cut_beats;
      pkt_in_queue.push_back(frame);
      if (commands == 1) cutter = "a configuration packet of one command";
      for (int k = 0; k < commands; k++) addresses.push_back(R_ID);
      start = core_cycles;
      read_registers(addresses, values);
      cuts++;
      while (tx_expect[context_id].size() > 0 && core_cycles - start < wait_cycles) core_wait(1);
      if (tx_expect[context_id].size() > 0)
        fail($sformatf("closing cell (%s) has not left cell_out %0d core cycles after a context %0d packet was cut after %0d beats by %s; expected it queued at the cut",
                       tx_expect[context_id][$].text(), wait_cycles, context_id, cut_beats, cutter));
      check_register(R_COUNTER + 16'(4 * C_CUT_SHORT), 32'(cuts), "cut-short packets");
    endtask

    task run_config_cut();
      int held_before[4];
      int held_after;
      realtime start;
      longint released;

      // inside the first cell, and at a cell boundary
      cut_by_configuration(0, 64, 3, 1, 2000);
      send_frame(0, 100);
      drain();
      cut_by_configuration(0, 300, 4, 3, 2000);
      send_frame(0, 100);
      drain();

      // cells of planes 1 to 3 queued behind XOFF while the cut packet on plane 0 is on cell_out
      cell_wait(1);
      cell_xoff_next = 4'b1110;
      cell_wait(10);
      for (int p = 1; p < 4; p++) send_frame(p, 8 + 6 * PAYLOAD);
      while (pkt_in_queue.size() > 0) core_wait(1);
      core_wait(100);
      foreach (held_before[p]) held_before[p] = plane_cells[p];
      fork
        cut_by_configuration(4, 600, 12, 2, 4000);
        begin
          start = $realtime;
          while (plane_cells[0] == held_before[0] && $realtime - start < 2000.0) core_wait(1);
          if (plane_cells[0] == held_before[0]) fail("no cell of the packet on plane 0 left cell_out");
          cell_wait(1);
          cell_xoff_next = 4'h0;
          released = core_cycles;
        end
      join
      do begin
        held_after = 0;
        for (int p = 1; p < 4; p++) held_after += plane_cells[p] - held_before[p];
        if (held_after < 18) core_wait(1);
      end while (held_after < 18 && core_cycles - released < 3000);
      if (held_after != 18)
        fail($sformatf("%0d of 18 cells queued on planes 1 to 3 left cell_out within 3000 core cycles of their XOFF release, behind a plane 0 packet cut by a configuration packet",
                       held_after));
      send_frame(4, 100);
      drain();
      $display("FIGURE configuration_cuts %0d", cuts);
      know_counters('{C_DATA_IN, C_CELLS_QUEUED, C_PACKETS_QUEUED, C_OVERSIZE, C_CUT_SHORT, C_DISCARDED, C_TX_BAD_CONTEXT});
      expected_counter[C_CELLS_SENT] = cells_out - cells_out_base;
      counter_known[C_CELLS_SENT] = 1;
      check_counters();
      check_free_slots();
    endtask

    // Packet A of context 6 leaves a cell waiting for a place on plane 2, which XOFF holds at its cap. B of
    // context 5 follows in the next core cycle, and a short B then waits whole in the segmenter's input register
    // while the configuration packet C behind it is taken. B's sop came first, so it must meet TX enable and
    // its plane register as they were before C's write.
    int order_cases = 0;
    int order_held_responses = 0;
    longint order_release_most = 0;

    task order_case(int b_length, bit a_ends, bit plane_write, int hold_cycles);
      Frame a;
      Frame b;
      Frame c;
      Frame last;
      command_t commands[$];
      response_t results[$];
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      int counters[7] = '{C_DATA_IN, C_CELLS_QUEUED, C_PACKETS_QUEUED, C_CUT_SHORT, C_DISCARDED, C_TX_DISABLED, C_CELLS_SENT};
      int plane_before[4];
      int queued = a_ends ? 61 : 62;
      longint released;
      longint answered = -1;
      string a_text = "cut after 5 beats";
      string c_text = "TX enable 0";
      string what;
      foreach (plane_before[p]) plane_before[p] = plane_cells[p];

      // plane 2 held with 62 cells of context 6, or 61 when A ends
      cell_wait(1);
      cell_xoff_next = 4'b0100;
      cell_wait(10);
      for (int k = 0; k < 6; k++) send_frame(6, 8 + 10 * PAYLOAD);
      last = queue_frame(6, 8 + (queued - 60) * PAYLOAD);
      wait_taken(last);
      core_wait(50);

      // A, B and C back to back
      a = make_frame(0, $urandom_range(4095), 6, a_ends ? 121 + b_length % 8 : 400);
      if (!a_ends) a.cut_beats = 5;
      b = make_frame(0, $urandom_range(4095), 5, b_length);
      if (plane_write) commands.push_back('{R_PLANE + 16'(4 * 5), 8'h02, 32'd3});
      else commands.push_back('{R_CONTROL, 8'h02, 32'h0000_00F2});
      c = config_frame(commands);
      pkt_in_queue.push_back(a);
      pkt_in_queue.push_back(b);
      pkt_in_queue.push_back(c);
      if (a_ends) a_text = $sformatf("of %0d bytes with its last cell waiting", a.length());
      if (plane_write) c_text = "plane 3 for context 5";
      what = $sformatf("B of %0d bytes behind A %s, then C writing %s", b_length, a_text, c_text);

      // plane 2 stays held for hold_cycles after A's last beat
      wait_taken(a);
      while (core_cycles - a.end_cycle < hold_cycles) begin
        if (answered < 0 && responses.size() > 0) answered = core_cycles;
        core_wait(1);
      end
      if (b.sop_cycle != a.end_cycle + 1)
        fail($sformatf("%s: B's sop taken %0d core cycles after A's last beat, expected 1", what, b.sop_cycle - a.end_cycle));
      if (b_length <= 32 && c.sop_cycle != b.end_cycle + 1)
        fail($sformatf("%s: C's sop taken %0d core cycles after B's last beat, expected 1", what, c.sop_cycle - b.end_cycle));
      if (plane_cells[2] != plane_before[2])
        fail($sformatf("%s: %0d cells left plane 2 while XOFF held it", what, plane_cells[2] - plane_before[2]));
      cell_wait(1);
      cell_xoff_next = 4'b0000;
      released = core_cycles;

      // C's response
      while (answered < 0 && core_cycles - released < 2000) begin
        if (responses.size() > 0) answered = core_cycles;
        else core_wait(1);
      end
      config_response(c, commands, results);
      if (answered < 0) answered = core_cycles;
      if (results.size() != 1 || results[0].status != 8'h82 || results[0].data != commands[0].data)
        fail($sformatf("%s: C's write not acknowledged", what));
      if (answered < released) order_held_responses++;
      else if (answered - released > order_release_most) order_release_most = answered - released;
      if (answered - released > 200)
        fail($sformatf("%s: C's response left %0d core cycles after plane 2 was released, expected within 200", what, answered - released));

      // B has started once A's last cell is out, and only then is the register set back
      while (tx_expect[6].size() > 0 && core_cycles - released < 3000) core_wait(4);
      if (plane_write) begin
        ctx_plane_model[5] = 3;
        write_register(R_PLANE + 16'(4 * 5), 32'd1);
        ctx_plane_model[5] = 1;
      end else begin
        tx_enable_model = 0;
        write_register(R_CONTROL, 32'h0000_00F3);
        tx_enable_model = 1;
      end

      // every cell checked by the TX model
      while (pending_tx(0) > 0 && core_cycles - released < 3000) core_wait(4);
      if (pending_tx(0) > 0)
        fail($sformatf("%s: %0d expected cells not out on cell_out 3000 core cycles after plane 2 was released", what, pending_tx(0)));

      // A cell that never left took no sequence number, and a counter that differs is taken as read, so that
      // every case is judged on its own.
      for (int k = 0; k < 64; k++) begin
        tx_sequence[k] -= tx_expect[k].size();
        tx_expect[k].delete();
      end
      core_wait(20);
      if (plane_cells[2] - plane_before[2] != queued + a.cells)
        fail($sformatf("%s: %0d cells on plane 2, expected %0d", what, plane_cells[2] - plane_before[2], queued + a.cells));
      if (plane_cells[1] - plane_before[1] != b.cells)
        fail($sformatf("%s: %0d cells on plane 1, expected B's %0d", what, plane_cells[1] - plane_before[1], b.cells));
      if (plane_cells[0] != plane_before[0] || plane_cells[3] != plane_before[3])
        fail($sformatf("%s: %0d cells on plane 0 and %0d on plane 3, expected none", what,
                       plane_cells[0] - plane_before[0], plane_cells[3] - plane_before[3]));

      // counters of the transmit side
      expected_counter[C_CELLS_SENT] = cells_out - cells_out_base;
      foreach (counters[k]) addresses.push_back(R_COUNTER + 16'(4 * counters[k]));
      read_registers(addresses, values);
      foreach (counters[k]) begin
        if (values[k] !== 32'(expected_counter[counters[k]])) begin
          fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, counters[k], values[k], expected_counter[counters[k]]));
          expected_counter[counters[k]] = int'(values[k]);
        end
      end
      order_cases++;
    endtask

    task run_config_order();
      int controls[4] = '{33, 48, 64, 200};
      int frames_before = data_frames_accepted;
      test_budget_ns = 400000;
      write_register(R_DISCARD, 32'd4000);

      // B of one or two beats, and longer ones that C cannot pass at the input
      for (int length = 9; length <= 32; length++) begin
        for (int variant = 0; variant < 4; variant++) order_case(length, variant[1], variant[0], 150 + (37 * order_cases) % 251);
      end
      foreach (controls[i]) begin
        for (int variant = 0; variant < 4; variant++) order_case(controls[i], variant[1], variant[0], 150 + (37 * order_cases) % 251);
      end

      $display("FIGURE config_order_cases %0d", order_cases);
      $display("FIGURE config_order_packets %0d", data_frames_accepted - frames_before);
      $display("FIGURE config_order_cells %0d", cells_out - cells_out_base);
      $display("FIGURE config_order_responses_while_held %0d", order_held_responses);
      $display("FIGURE config_order_response_after_release_most %0d", order_release_most);
      write_register(R_DISCARD, 32'd1024);
      know_counters('{C_DATA_IN, C_CELLS_QUEUED, C_PACKETS_QUEUED, C_OVERSIZE, C_CUT_SHORT, C_DISCARDED, C_TX_BAD_CONTEXT, C_TX_DISABLED});
      expected_counter[C_CELLS_SENT] = cells_out - cells_out_base;
      counter_known[C_CELLS_SENT] = 1;
      check_counters();
      check_free_slots();
    endtask

  endclass

  Bench bench = new();

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("limit_ns=%d", limit_ns));
  end

  // clocks
  initial begin
    core_clk = 1'b0;
    #0.2;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    cell_clk = 1'b0;
    #0.35;
    forever begin
      #(cell_period / 2.0);
      cell_clk = ~cell_clk;
    end
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  always @(posedge cell_clk) cell_cycles <= cell_cycles + 1;

  // inputs set by the runs
  initial begin
    forever begin
      @(posedge core_clk);
      #(2.0 * drive_delay);
      core_rst_n = core_rst_n_next;
      pkt_out_ready = pkt_out_random ? $urandom_range(99) < 30 : pkt_out_ready_next;
    end
  end

  initial begin
    forever begin
      @(posedge cell_clk);
      #(2.0 * drive_delay);
      cell_rst_n = cell_rst_n_next;
      cell_out_ready = cell_out_ready_next;
      cell_xoff = cell_xoff_next;
    end
  end

  // watchdog, restarted by every test of a run
  initial begin
    #1;
    forever begin
      #(1000.0);
      if (!finished && $realtime - test_start > real'(test_budget_ns)) begin
        $display("MISMATCH watchdog expired after %0d ns in test %s", test_budget_ns, current_test);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // packet input driver, handshake sampled at the rising edge
  initial begin
    Frame frame;
    int beats;
    int beat;
    pkt_in_valid = 1'b0;
    pkt_in_data = '0;
    pkt_in_sop = 1'b0;
    pkt_in_eop = 1'b0;
    pkt_in_bytes = '0;
    frame = null;
    forever begin
      bit fire;
      @(posedge core_clk);
      fire = pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1;
      #(drive_delay);

      // account for the beat taken at this edge
      if (fire) pkt_in_beats++;
      if (fire && frame != null) begin
        if (beat == 0) frame.sop_cycle = core_cycles;
        if (beat == 0 && !frame.stray) begin
          if (frame.is_config()) config_frames_accepted++;
          else begin
            data_frames_accepted++;
            if (tx_model_on) bench.tx_model(frame);
          end
        end
        beat++;
        if (beat == beats) begin
          frame.end_cycle = core_cycles;
          if (pkt_in_queue.size() > 0 && pkt_in_queue[0] == frame) void'(pkt_in_queue.pop_front());
          frame = null;
        end
      end

      if (pkt_in_flush) begin
        if (frame != null && pkt_in_queue.size() > 0 && pkt_in_queue[0] == frame) void'(pkt_in_queue.pop_front());
        frame = null;
      end else if (frame == null && pkt_in_queue.size() > 0) begin
        frame = pkt_in_queue[0];
        beats = frame.cut_beats > 0 ? frame.cut_beats : (frame.length() + 15) / 16;
        beat = 0;
      end

      // next beat
      if (frame == null) begin
        pkt_in_valid = 1'b0;
        pkt_in_sop = 1'b0;
        pkt_in_eop = 1'b0;
      end else if (frame.gap_percent > 0 && $urandom_range(99) < frame.gap_percent) begin
        pkt_in_valid = 1'b0;
      end else begin
        pkt_in_valid = 1'b1;
        pkt_in_sop = (beat == 0) && !frame.stray;
        pkt_in_eop = (beat == beats - 1) && frame.cut_beats == 0;
        pkt_in_bytes = pkt_in_eop ? 4'(frame.length() % 16) : 4'd0;
        for (int k = 0; k < 16; k++) begin
          automatic int index = 16 * beat + k;
          pkt_in_data[8*k +: 8] = (index < frame.length() && (!pkt_in_eop || k < (frame.length() - 1) % 16 + 1))
                                  ? frame.bytes[index] : 8'h00;
        end
      end
    end
  end

  // cell output monitor
  initial begin
    forever begin
      @(posedge cell_clk);

      if (cell_out_quiet) begin
        if (cell_out_valid === 1'b1 && !cell_in_reset) cell_out_quiet = 0;
        else if (cell_out_valid !== 1'b0 || cell_out_sop !== 1'b0 || cell_out_plane !== 2'd0)
          fail($sformatf("cell_out valid %b sop %b plane %b in or after a cell-domain reset", cell_out_valid, cell_out_sop, cell_out_plane));
      end

      // beats before a cell-domain reset has acted are not judged
      if (cell_in_reset && out_beat_count > 0) begin
        if (!allow_cut_cell) fail("cell_out cell cut by a cell-domain reset");
        out_beat_count = 0;
      end
      if (monitors_on && !cell_in_reset && cell_out_valid === 1'b1 && cell_out_ready) begin
        last_activity = $realtime;
        if (window_open) tx_beats_window++;
        if (cell_out_sop !== (out_beat_count == 0)) begin
          fail($sformatf("cell_out_sop %b in beat %0d of a cell", cell_out_sop, out_beat_count));
          if (cell_out_sop) out_beat_count = 0;
        end
        if (cell_out_sop) out_plane = cell_out_plane;
        if (cell_out_sop || out_beat_count > 0) begin
          out_beats[out_beat_count] = cell_out_data;
          out_beat_count++;
        end
        if (out_beat_count == 4) begin
          automatic Cell cell_record = new();
          cell_record.beats = out_beats;
          cell_record.decode();
          out_beat_count = 0;
          cells_out++;
          plane_cells[out_plane]++;
          bench.tx_check(cell_record);
          if (loopback) bench.loop_cell(cell_record);
        end
      end else if (monitors_on && cell_out_valid !== 1'b0 && cell_out_valid !== 1'b1 && !cell_in_reset && !core_in_reset) begin
        fail("cell_out_valid unknown");
      end
    end
  end

  // cell input driver
  initial begin
    cell_in_valid = 1'b0;
    cell_in_sop = 1'b0;
    cell_in_data = '0;
    forever begin
      @(posedge cell_clk);
      #(drive_delay);
      if (cell_in_queue.size() > 0) begin
        automatic beat_t beat = cell_in_queue.pop_front();
        cell_in_valid = beat.valid;
        cell_in_sop = beat.sop;
        cell_in_data = beat.data;
        if (beat.valid && beat.sop && beat.packet_id >= 0) begin
          if (rx_loss_window) rx_packet_lossy[beat.packet_id] = 1;
          if (window_open) begin
            if (rx_window_cells.exists(beat.packet_id)) rx_window_cells[beat.packet_id]++;
            else rx_window_cells[beat.packet_id] = 1;
          end
        end
      end else begin
        cell_in_valid = 1'b0;
        cell_in_sop = 1'b0;
        cell_in_data = '0;
      end
    end
  end

  // packet output monitor
  initial begin
    forever begin
      @(posedge core_clk);
      if (monitors_on && pkt_out_stall) begin
        if (pkt_out_valid !== 1'b1 || pkt_out_data !== stalled_data || pkt_out_sop !== stalled_sop
            || pkt_out_eop !== stalled_eop || pkt_out_bytes !== stalled_bytes)
          fail("pkt_out beat changed while pkt_out_ready was low");
      end
      pkt_out_stall = 0;
      if (pkt_out_quiet) begin
        if (pkt_out_valid === 1'b1 && !core_in_reset) pkt_out_quiet = 0;
        else if (pkt_out_valid !== 1'b0 || pkt_out_sop !== 1'b0 || pkt_out_eop !== 1'b0 || pkt_out_bytes !== 4'd0)
          fail($sformatf("pkt_out valid %b sop %b eop %b bytes %h in or after a core reset", pkt_out_valid, pkt_out_sop, pkt_out_eop, pkt_out_bytes));
      end
      if (monitors_on && pkt_out_valid === 1'b1 && !pkt_out_ready && !core_in_reset) begin
        pkt_out_stall = 1;
        stalled_data = pkt_out_data;
        stalled_sop = pkt_out_sop;
        stalled_eop = pkt_out_eop;
        stalled_bytes = pkt_out_bytes;
      end
      if (core_in_reset) begin
        out_in_packet = 0;
        pkt_out_stall = 0;
      end
      if (monitors_on && !core_in_reset && pkt_out_valid === 1'b1 && pkt_out_ready) begin
        int valid_bytes;
        last_activity = $realtime;
        valid_bytes = pkt_out_eop ? (pkt_out_bytes == 0 ? 16 : int'(pkt_out_bytes)) : 16;
        if (pkt_out_sop) begin
          if (out_in_packet) fail("pkt_out start inside a packet");
          out_frame = new();
          out_in_packet = 1;
        end
        if (!out_in_packet) begin
          fail("pkt_out beat outside a packet");
        end else begin
          for (int k = 0; k < valid_bytes; k++) out_frame.bytes.push_back(pkt_out_data[8*k +: 8]);
          if (pkt_out_eop) begin
            out_in_packet = 0;
            if (out_frame.bytes[0][0]) begin
              responses.push_back(out_frame);
            end else begin
              for (int k = 1; k < 8; k++) begin
                if (k != 2 && k != 3 && k != 4 && out_frame.bytes[k] != 8'h00) fail("pkt_out tag reserved bits set");
              end
              if (out_frame.bytes[3][7:4] != 0 || out_frame.bytes[4][7:6] != 0) fail("pkt_out tag reserved bits set");
              data_packets_out++;
              bench.rx_check(out_frame);
            end
          end
        end
      end
    end
  end

  // traffic
  initial begin
    forever begin
      core_wait(1);
      if (tx_traffic_on && pkt_in_queue.size() < 2) begin
        int context_id;
        int length;
        do context_id = $urandom_range(CONTEXTS - 1); while (!tx_traffic_planes[ctx_plane_model[context_id]]);
        length = bench.mixed_length();
        if (length > tx_traffic_max) length = $urandom_range(tx_traffic_max, 9);
        bench.send_frame(context_id, length, tx_traffic_gap);
      end
    end
  end

  initial begin
    forever begin
      cell_wait(1);
      if (rx_traffic_on && cell_in_queue.size() < 8) begin
        automatic int length = bench.mixed_length();
        if (length > rx_traffic_max) length = $urandom_range(rx_traffic_max, 9);
        bench.send_rx_packet(rx_next_context, length);
        rx_next_context = (rx_next_context + 1) % CONTEXTS;
      end
    end
  end

  // runs
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_rst_n = 1'b0;
    cell_rst_n = 1'b0;
    pkt_out_ready = 1'b1;
    cell_out_ready = 1'b1;
    cell_xoff = 4'h0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int c = 0; c < 64; c++) begin
      tx_sequence[c] = 0;
      tx_last_sequence[c] = -1;
      ctx_plane_model[c] = c % 4;
      rx_state[c] = IDLE;
      rx_send_sequence[c] = $urandom_range(4095);
      loop_packet_id[c] = -1;
    end
    foreach (expected_counter[k]) begin
      expected_counter[k] = 0;
      counter_known[k] = 0;
    end
    begin
      logic [15:0] c = 16'hFFFF;
      string digits = "123456789";
      for (int k = 0; k < 9; k++) c = crc16_step(c, digits[k]);
      if (c != 16'h29B1) fail("bench CRC reference wrong");
    end
    bench.reset_both();
    begin
      string tests[$];
      int from = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          tests.push_back(test_name.substr(from, k - 1));
          from = k + 1;
        end
      end
      foreach (tests[i]) begin
        if (i > 0) bench.next_test();
        current_test = tests[i];
        test_start = $realtime;
        test_budget_ns = limit_ns;
        case (current_test)
          "workload": bench.run_workload();
          "core_reset": bench.run_domain_reset(1);
          "cell_reset": bench.run_domain_reset(0);
          "rx_errors": bench.run_rx_errors();
          "rx_timeout": bench.run_rx_timeout();
          "rx_slots": bench.run_rx_slots();
          "rx_admission": bench.run_rx_admission();
          "xoff": bench.run_xoff();
          "config": bench.run_config();
          "backpressure": bench.run_backpressure();
          "tx_errors": bench.run_tx_errors();
          "plane_discard": bench.run_plane_discard();
          "rx_timeout_max": bench.run_rx_timeout_max();
          "rx_discard_age": bench.run_rx_discard_age();
          "xoff_plane_move": bench.run_xoff_plane_move();
          "plane_move_discarding": bench.run_plane_move_discarding();
          "discard_rule_start": bench.run_discard_rule_start();
          "drain_rule_planes": bench.run_drain_rule_planes();
          "idle_intake": bench.run_idle_intake();
          "core_reset_partial_cell": bench.run_core_reset_partial_cell();
          "config_cut": bench.run_config_cut();
          "config_order": bench.run_config_order();
          default: fail($sformatf("unknown test %s", current_test));
        endcase
      end
    end
    bench.finish_run();
  end

endmodule
