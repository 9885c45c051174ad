`timescale 1ns / 1ps

module segmenter_tb;
  import sar_pkg::*;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_BYTES = 65536;
  localparam int MAX_PACKETS = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // stimulus and device
  logic         hold = 1'b0;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_ready;
  logic [127:0] pkt_in_data = '0;
  logic         pkt_in_sop = 1'b0;
  logic         pkt_in_eop = 1'b0;
  logic [3:0]   pkt_in_bytes = '0;

  logic         seg_valid;
  logic         seg_ready;
  logic [127:0] seg_data;
  logic         seg_sop;
  logic         seg_close;
  logic         seg_eop;
  logic [3:0]   seg_bytes;
  logic         seg_empty;
  logic         cfg_valid;
  logic         cfg_ready = 1'b1;
  logic [127:0] cfg_data;
  logic         cfg_sop;
  logic         cfg_eop;
  logic [3:0]   cfg_bytes;
  logic [IN_EVENTS-1:0] in_events;

  logic                          tx_slot_valid;
  logic [IDX_W-1:0]              tx_slot;
  logic                          tx_slot_take;
  logic [1:0]                    tx_take_plane;
  logic [PLANES-1:0][6:0]        plane_count;
  logic                          txw_valid;
  logic [8:0]                    txw_slot;
  logic [1:0]                    txw_beat;
  logic [127:0]                  txw_data;
  logic [3:0]                    txw_info;
  logic                          txw_ready = 1'b0;
  logic                          cfg_tx_enable = 1'b1;
  logic [15:0]                   cfg_discard_limit = 16'd1024;
  logic [CONTEXTS-1:0][1:0]      cfg_ctx_plane;
  logic [PLANES-1:0]             plane_discarding;
  logic [SEG_EVENTS-1:0]         seg_events;

  packet_input u_packet_input (
    .clk          (clk),
    .rst_in       (rst),
    .hold         (hold),
    .pkt_in_valid (pkt_in_valid),
    .pkt_in_ready (pkt_in_ready),
    .pkt_in_data  (pkt_in_data),
    .pkt_in_sop   (pkt_in_sop),
    .pkt_in_eop   (pkt_in_eop),
    .pkt_in_bytes (pkt_in_bytes),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_data     (seg_data),
    .seg_sop      (seg_sop),
    .seg_close    (seg_close),
    .seg_eop      (seg_eop),
    .seg_bytes    (seg_bytes),
    .seg_empty    (seg_empty),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_data     (cfg_data),
    .cfg_sop      (cfg_sop),
    .cfg_eop      (cfg_eop),
    .cfg_bytes    (cfg_bytes),
    .events       (in_events)
  );

  segmenter u_segmenter (
    .clk               (clk),
    .rst_in            (rst),
    .scan_en           (1'b0),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_data          (seg_data),
    .seg_sop           (seg_sop),
    .seg_close         (seg_close),
    .seg_eop           (seg_eop),
    .seg_bytes         (seg_bytes),
    .seg_empty         (seg_empty),
    .tx_slot_valid     (tx_slot_valid),
    .tx_slot           (tx_slot),
    .tx_slot_take      (tx_slot_take),
    .tx_take_plane     (tx_take_plane),
    .plane_count       (plane_count),
    .txw_valid         (txw_valid),
    .txw_slot          (txw_slot),
    .txw_beat          (txw_beat),
    .txw_data          (txw_data),
    .txw_info          (txw_info),
    .txw_ready         (txw_ready),
    .cfg_tx_enable     (cfg_tx_enable),
    .cfg_discard_limit (cfg_discard_limit),
    .cfg_ctx_plane     (cfg_ctx_plane),
    .plane_discarding  (plane_discarding),
    .events            (seg_events)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // reference CRC, byte at a time
  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] result;
    result = crc ^ {value, 8'h00};
    for (int i = 0; i < 8; i++) begin
      result = result[15] ? ((result << 1) ^ 16'h1021) : (result << 1);
    end
    return result;
  endfunction

  // packets
  logic [7:0]   packet_store [MAX_BYTES];
  int           store_used = 0;
  int           packet_offset [MAX_PACKETS];
  int           packet_length [MAX_PACKETS];
  int           packet_context [MAX_PACKETS];
  int           packet_plane [MAX_PACKETS];
  int           packet_beats [MAX_PACKETS];
  int           expect_payload [MAX_PACKETS];
  int           expect_tail_abort [MAX_PACKETS];
  int           expect_closing [MAX_PACKETS];
  int           cells_seen [MAX_PACKETS];
  int           sop_cycle [MAX_PACKETS];
  int           eop_cycle [MAX_PACKETS];
  int           packets_used = 0;

  logic [133:0] beat_queue [MAX_BEATS];
  int           beat_packet [MAX_BEATS];
  int           beats_written = 0;
  int           beats_sent = 0;

  // a send_beats count below the full count cuts the packet short without an eop
  task automatic add_packet(output int id, input int length, input int context_id, input int plane,
                            input int type_bit, input int send_beats);
    int beats;
    logic [127:0] data;
    id = packets_used;
    packets_used++;
    packet_offset[id] = store_used;
    packet_length[id] = length;
    packet_context[id] = context_id;
    packet_plane[id] = plane;
    cells_seen[id] = 0;
    for (int i = 0; i < length; i++) begin
      packet_store[store_used + i] = 8'($urandom);
    end
    packet_store[store_used + 0] = 8'(type_bit);
    packet_store[store_used + 1] = 8'h00;
    packet_store[store_used + 2] = 8'(id);
    packet_store[store_used + 3] = 8'((id >> 8) & 15);
    packet_store[store_used + 4] = 8'(context_id);
    packet_store[store_used + 5] = 8'h00;
    packet_store[store_used + 6] = 8'h00;
    packet_store[store_used + 7] = 8'h00;
    beats = (length + 15) / 16;
    if (send_beats > 0) begin
      beats = send_beats;
    end
    packet_beats[id] = beats;
    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < 16; k++) begin
        // bytes past the end carry noise that the segmenter must clear
        data[8*k +: 8] = (16*b + k < length) ? packet_store[store_used + 16*b + k] : 8'($urandom);
      end
      beat_queue[beats_written] = {data, b == 0, send_beats == 0 && b == beats - 1, 4'(length % 16)};
      beat_packet[beats_written] = id;
      beats_written++;
    end
    store_used += length;
    expect_payload[id] = length - 8;
    expect_tail_abort[id] = 0;
    expect_closing[id] = 0;
  endtask

  task automatic add_stray_beat();
    beat_queue[beats_written] = {128'hdead_beef, 1'b0, 1'b0, 4'd0};
    beat_packet[beats_written] = -1;
    beats_written++;
  endtask

  // input driver with random gaps
  logic input_gaps = 1'b1;
  int   next;
  logic ready_always = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      pkt_in_valid <= 1'b0;
    end else begin
      next = beats_sent;
      if (pkt_in_valid && pkt_in_ready) begin
        if (beat_packet[beats_sent] >= 0 && pkt_in_sop) begin
          sop_cycle[beat_packet[beats_sent]] = cycle;
        end
        if (beat_packet[beats_sent] >= 0) begin
          eop_cycle[beat_packet[beats_sent]] = cycle;
        end
        next = beats_sent + 1;
        beats_sent <= next;
      end
      if (!pkt_in_valid || pkt_in_ready) begin
        if (next < beats_written && (!input_gaps || ($urandom % 100) < 85)) begin
          pkt_in_valid <= 1'b1;
          {pkt_in_data, pkt_in_sop, pkt_in_eop, pkt_in_bytes} <= beat_queue[next];
        end else begin
          pkt_in_valid <= 1'b0;
        end
      end
    end
  end

  // slot pool and plane queues
  logic [255:0] slot_free;
  logic [255:0] slot_written;
  logic [1:0]   slot_plane [256];
  int           queue_slot [PLANES][256];
  int           queue_head [PLANES];
  int           queue_tail [PLANES];
  logic [PLANES-1:0] plane_stall = '0;
  int           rotate = 0;
  logic [PLANES-1:0][6:0] count;
  logic [255:0] free;

  always_comb begin
    tx_slot_valid = 1'b0;
    tx_slot = '0;
    for (int i = 255; i >= 0; i--) begin
      if (slot_free[(i + rotate) % 256]) begin
        tx_slot_valid = 1'b1;
        tx_slot = 8'((i + rotate) % 256);
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      slot_free <= '1;
      slot_written <= '0;
      plane_count <= '0;
      for (int p = 0; p < PLANES; p++) begin
        queue_head[p] = 0;
        queue_tail[p] = 0;
      end
    end else begin
      count = plane_count;
      free = slot_free;
      rotate <= $urandom % 256;
      if (tx_slot_take) begin
        if (!tx_slot_valid) begin
          fail("slot taken while none offered");
        end
        free[tx_slot] = 1'b0;
        slot_plane[tx_slot] = tx_take_plane;
        count[tx_take_plane] = count[tx_take_plane] + 7'd1;
        if (plane_count[tx_take_plane] >= 7'd64) begin
          fail("plane count above 64");
        end
      end
      for (int p = 0; p < PLANES; p++) begin
        if (!plane_stall[p] && queue_head[p] != queue_tail[p] && ($urandom % 3) == 0) begin
          free[queue_slot[p][queue_head[p] % 256]] = 1'b1;
          queue_head[p]++;
          count[p] = count[p] - 7'd1;
        end
      end
      slot_free <= free;
      plane_count <= count;
    end
  end

  always @(posedge clk) begin
    txw_ready <= ready_always || ($urandom % 100) < 70;
  end

  // write port checker
  int          context_sequence [64];
  logic [127:0] cell_data [4];
  int          cell_slot_seen = -1;
  int          next_write_beat = 1;
  logic [3:0]  cell_info;
  int          cells_total = 0;
  int          write_plane;

  task automatic check_cell(input int slot, input logic [3:0] info);
    logic [63:0] header;
    logic [7:0]  payload [56];
    logic [15:0] crc;
    int id;
    int index;
    int length;
    int expected_cells;
    int data_cells;
    int expected_length;
    logic expected_last;
    logic expected_abort;
    logic closing;
    header = cell_data[0][63:0];
    for (int k = 0; k < 8; k++) begin
      payload[k] = cell_data[0][64 + 8*k +: 8];
    end
    for (int b = 1; b < 4; b++) begin
      for (int k = 0; k < 16; k++) begin
        payload[16*b - 8 + k] = cell_data[b][8*k +: 8];
      end
    end
    crc = 16'hFFFF;
    for (int k = 0; k < 6; k++) begin
      crc = crc_update(crc, header[8*k +: 8]);
    end
    for (int k = 0; k < 56; k++) begin
      crc = crc_update(crc, payload[k]);
    end
    if (crc != header[63:48]) begin
      fail($sformatf("slot %0d CRC %h, expected %h", slot, header[63:48], crc));
    end
    id = int'(header[11:0]);
    if (id >= packets_used) begin
      fail($sformatf("cell with unknown destination %0d", id));
      return;
    end
    index = cells_seen[id];
    cells_seen[id]++;
    cells_total++;
    length = int'(header[40:35]);
    data_cells = (expect_payload[id] + 55) / 56;
    expected_cells = data_cells + expect_closing[id];
    closing = expect_closing[id] != 0 && index == data_cells;
    if (index >= expected_cells) begin
      fail($sformatf("packet %0d has more than %0d cells", id, expected_cells));
      return;
    end
    if (closing) begin
      expected_length = 1;
    end else begin
      expected_length = (expect_payload[id] - 56*index > 56) ? 56 : expect_payload[id] - 56*index;
    end
    expected_last = index == expected_cells - 1;
    expected_abort = expected_last && (closing || expect_tail_abort[id] != 0);
    if (int'(header[17:12]) != packet_context[id]) begin
      fail($sformatf("packet %0d cell %0d context %0d", id, index, header[17:12]));
    end
    if (int'(header[29:18]) != context_sequence[packet_context[id]]) begin
      fail($sformatf("packet %0d cell %0d sequence %0d, expected %0d", id, index, header[29:18],
                     context_sequence[packet_context[id]]));
    end
    context_sequence[packet_context[id]] = (context_sequence[packet_context[id]] + 1) % 4096;
    if (header[30] != (index == 0) || header[31] != expected_last || header[32] != expected_abort) begin
      fail($sformatf("packet %0d cell %0d first/last/abort %b%b%b", id, index, header[30], header[31],
                     header[32]));
    end
    if (int'(header[34:33]) != packet_plane[id]) begin
      fail($sformatf("packet %0d cell %0d plane %0d, expected %0d", id, index, header[34:33],
                     packet_plane[id]));
    end
    if (length != expected_length) begin
      fail($sformatf("packet %0d cell %0d length %0d, expected %0d", id, index, length, expected_length));
    end
    if (header[47:41] != 7'd0) begin
      fail("reserved header bits set");
    end
    if (info != {header[32], header[31], header[34:33]}) begin
      fail($sformatf("packet %0d cell %0d info %b", id, index, info));
    end
    for (int k = 0; k < 56; k++) begin
      logic [7:0] expected;
      expected = 8'h00;
      if (!closing && k < expected_length) begin
        expected = packet_store[packet_offset[id] + 8 + 56*index + k];
      end
      if (payload[k] != expected) begin
        fail($sformatf("packet %0d cell %0d byte %0d is %h, expected %h", id, index, k, payload[k], expected));
        break;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst && txw_valid && txw_ready) begin
      if (txw_slot[8] || (cell_slot_seen >= 0 && int'(txw_slot) != cell_slot_seen)) begin
        fail($sformatf("beat for slot %0d inside the cell of slot %0d", txw_slot, cell_slot_seen));
      end
      if (int'(txw_beat) != next_write_beat) begin
        fail($sformatf("beat %0d written, expected %0d", txw_beat, next_write_beat));
      end
      if (next_write_beat == 1) begin
        cell_slot_seen = int'(txw_slot);
        cell_info = txw_info;
        if (slot_free[txw_slot[7:0]] || slot_written[txw_slot[7:0]]) begin
          fail($sformatf("write to slot %0d that is not allocated", txw_slot));
        end
      end else if (txw_info != cell_info) begin
        fail("info changed within a cell");
      end
      cell_data[txw_beat] = txw_data;
      next_write_beat = (next_write_beat + 1) % 4;
      if (txw_beat == 2'd0) begin
        write_plane = int'(slot_plane[txw_slot[7:0]]);
        check_cell(int'(txw_slot), txw_info);
        if (write_plane != int'(txw_info[1:0])) begin
          fail("cell written with another plane than taken");
        end
        queue_slot[write_plane][queue_tail[write_plane] % 256] = int'(txw_slot[7:0]);
        queue_tail[write_plane]++;
        cell_slot_seen = -1;
      end
    end
  end

  // write port rate
  int rate_beats = 0;
  int rate_first = -1;
  int rate_last = 0;

  always @(posedge clk) begin
    if (!rst && txw_valid && txw_ready) begin
      rate_beats <= rate_beats + 1;
      rate_last <= cycle;
      if (rate_first < 0) begin
        rate_first <= cycle;
      end
    end
  end

  task automatic measure_rate(input string name, input int length, input int count, input real minimum);
    real rate;
    int id;
    wait_idle();
    rate_beats = 0;
    rate_first = -1;
    for (int i = 0; i < count; i++) begin
      add_packet(id, length, i % 4, (i % 4 == 2) ? 3 : i % 4, 0, 0);
    end
    wait_idle();
    rate = real'(rate_beats) / real'(rate_last - rate_first + 1);
    $display("  write rate %-14s %0.3f beats per cycle", name, rate);
    if (rate < minimum) begin
      fail($sformatf("%s write rate %0.3f below %0.3f", name, rate, minimum));
    end
  endtask

  // Discard flags, cycle by cycle. An expiry sets the flag of the plane that the test names, and a plane
  // that held fewer than 63 cells two cycles before clears it, as the count is registered once on the way.
  // An expiry of a plane change that waits for its old plane (drain_plane) sets a second flag, which clears
  // only once that plane is empty.
  int                     expiry_plane = -1;
  int                     drain_plane = -1;
  logic [PLANES-1:0]      discarding_expected = '0;
  logic [PLANES-1:0]      drain_expected = '0;
  logic [PLANES-1:0][6:0] count_delayed [2];
  int                     discarding_cycles [PLANES] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < PLANES; p++) begin
        if (seg_events[EV_SEG_DISCARD] && expiry_plane == p) begin
          discarding_expected[p] = 1'b1;
        end else if (count_delayed[1][p] < 7'd63) begin
          discarding_expected[p] = 1'b0;
        end
        if (seg_events[EV_SEG_DISCARD] && drain_plane == p) begin
          drain_expected[p] = 1'b1;
        end else if (count_delayed[1][p] == 7'd0) begin
          drain_expected[p] = 1'b0;
        end
        discarding_cycles[p] += int'(plane_discarding[p] === 1'b1);
      end
      if (seg_events[EV_SEG_DISCARD] && expiry_plane < 0) begin
        fail("discard where no expiry was expected");
      end
      if (plane_discarding !== (discarding_expected | drain_expected)) begin
        fail($sformatf("plane_discarding %b, expected %b", plane_discarding, discarding_expected | drain_expected));
      end
    end
    count_delayed[1] = count_delayed[0];
    count_delayed[0] = plane_count;
  end

  task automatic check_discarding(input string name, input logic [PLANES-1:0] expected);
    if (plane_discarding !== expected) begin
      fail($sformatf("%s: plane_discarding %b, expected %b", name, plane_discarding, expected));
    end else begin
      $display("  %-22s %b", name, plane_discarding);
    end
  endtask

  // event counts
  int seg_event_count [SEG_EVENTS];
  int in_event_count [IN_EVENTS];
  int config_beats = 0;
  logic hold_previous = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int e = 0; e < SEG_EVENTS; e++) begin
        seg_event_count[e] += int'(seg_events[e]);
      end
      for (int e = 0; e < IN_EVENTS; e++) begin
        in_event_count[e] += int'(in_events[e]);
      end
      if (cfg_valid && cfg_ready) begin
        config_beats++;
      end
      hold_previous <= hold;
      if (hold && hold_previous && pkt_in_ready) begin
        fail("pkt_in_ready high during hold");
      end
    end
  end

  function automatic logic queues_drained();
    for (int p = 0; p < PLANES; p++) begin
      if (!plane_stall[p] && queue_head[p] != queue_tail[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (beats_sent == beats_written && !txw_valid && !seg_valid && !u_segmenter.head_valid && queues_drained()) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic check_count(input string name, input int seen, input int expected);
    if (seen != expected) begin
      fail($sformatf("%s: %0d, expected %0d", name, seen, expected));
    end else begin
      $display("  %-22s %0d", name, seen);
    end
  endtask

  function automatic int drop_beats_after(input int id, input int waiting_cell);
    return packet_beats[id] - ((8 + 56*waiting_cell) / 16 + 1);
  endfunction

  int lengths [12] = '{9, 15, 16, 17, 63, 64, 65, 120, 121, 1500, 9216, 9300};
  int id;
  int full_packets;
  int expected_cells;
  int drop_beats;
  int discards;
  int cut_shorts;
  int xoff_packet;
  int at_once_packet;
  int change_packet;
  int flag_cycles;

  initial begin
    logic [15:0] check;
    check = 16'hFFFF;
    for (int k = 0; k < 9; k++) begin
      check = crc_update(check, 8'h31 + 8'(k));
    end
    if (check != 16'h29B1) begin
      fail($sformatf("reference CRC check value %h", check));
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      cfg_ctx_plane[c] = 2'(c % 4);
    end
    for (int c = 0; c < 64; c++) begin
      context_sequence[c] = 0;
    end
    for (int e = 0; e < SEG_EVENTS; e++) begin
      seg_event_count[e] = 0;
    end
    for (int e = 0; e < IN_EVENTS; e++) begin
      in_event_count[e] = 0;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // lengths, cut-short, over-length, stray beat, bad context, configuration
    full_packets = 0;
    expected_cells = 0;
    drop_beats = 0;
    cut_shorts = 0;
    add_stray_beat();
    foreach (lengths[i]) begin
      add_packet(id, lengths[i], i % 4, i % 4, 0, 0);
      if (lengths[i] > 9216) begin
        expect_payload[id] = 9208;
        expect_tail_abort[id] = 1;
        drop_beats += packet_beats[id] - 576;
      end else begin
        full_packets++;
      end
      expected_cells += (expect_payload[id] + 55) / 56;
    end
    add_packet(id, 200, 1, 1, 0, 7);
    expect_payload[id] = 7 * 16 - 8;
    expect_tail_abort[id] = 1;
    expected_cells += 2;
    cut_shorts++;
    add_packet(id, 300, 2, 2, 0, 4);
    expect_payload[id] = 56;
    expect_closing[id] = 1;
    expected_cells += 2;
    cut_shorts++;
    add_packet(id, 100, 3, 3, 0, 0);
    full_packets++;
    expected_cells += 2;
    add_packet(id, 40, 1, 1, 0, 1);
    expect_payload[id] = 8;
    expect_tail_abort[id] = 1;
    expected_cells += 1;
    cut_shorts++;
    add_packet(id, 65, 40, 0, 0, 0);
    expect_payload[id] = 0;
    add_packet(id, 40, 0, 0, 1, 0);
    expect_payload[id] = 0;
    add_packet(id, 177, 0, 0, 0, 0);
    full_packets++;
    expected_cells += 4;

    fork
      begin
        repeat (300) @(posedge clk);
        hold <= 1'b1;
        repeat (20) @(posedge clk);
        hold <= 1'b0;
      end
    join_none
    wait_idle();

    $display("lengths, cut-short, over-length: %0d cells", cells_total);
    check_count("cells", seg_event_count[EV_SEG_CELL], expected_cells);
    check_count("packets", seg_event_count[EV_SEG_PACKET], full_packets);
    check_count("over-length", seg_event_count[EV_SEG_OVERSIZE], 1);
    check_count("cut-short", seg_event_count[EV_SEG_CUT_SHORT], cut_shorts);
    check_count("dropped beats", seg_event_count[EV_SEG_DROP_BEAT], drop_beats);
    check_count("bad context", seg_event_count[EV_SEG_BAD_CONTEXT], 1);
    check_count("discards", seg_event_count[EV_SEG_DISCARD], 0);
    check_count("data packets in", in_event_count[EV_IN_DATA], packets_used - 1);
    check_count("config packets in", in_event_count[EV_IN_CONFIG], 1);
    check_count("config beats", config_beats, 3);

    // TX disabled drops whole packets
    cfg_tx_enable <= 1'b0;
    add_packet(id, 500, 0, 0, 0, 0);
    expect_payload[id] = 0;
    wait_idle();
    cfg_tx_enable <= 1'b1;
    check_count("disabled", seg_event_count[EV_SEG_DISABLED], 1);

    // plane 1 held: two packets fill 54 places, the third queues 9 cells and waits at the cap
    cfg_discard_limit <= 16'd100;
    plane_stall[1] <= 1'b1;
    expiry_plane = 1;
    discards = seg_event_count[EV_SEG_DISCARD];
    drop_beats = seg_event_count[EV_SEG_DROP_BEAT];
    add_packet(id, 1500, 1, 1, 0, 0);
    add_packet(id, 1500, 5, 1, 0, 0);
    add_packet(xoff_packet, 1500, 1, 1, 0, 0);
    expect_payload[xoff_packet] = 9 * 56;
    expect_closing[xoff_packet] = 1;
    add_packet(at_once_packet, 200, 5, 1, 0, 0);
    expect_payload[at_once_packet] = 0;
    add_packet(id, 300, 0, 0, 0, 0);
    wait_idle();
    $display("plane 1 held at its cap");
    check_count("plane 1 count", int'(plane_count[1]), 64);
    check_count("discards", seg_event_count[EV_SEG_DISCARD] - discards, 2);
    check_count("dropped beats", seg_event_count[EV_SEG_DROP_BEAT] - drop_beats,
                drop_beats_after(xoff_packet, 9) + drop_beats_after(at_once_packet, 0));
    if (eop_cycle[at_once_packet] - sop_cycle[at_once_packet] >= 100) begin
      fail("packet for an expired plane waited for the discard limit");
    end
    check_discarding("plane 1 discarding", 4'b0010);

    // released plane takes packets again, sequence continues past the closing cell
    plane_stall[1] <= 1'b0;
    repeat (400) @(posedge clk);
    add_packet(id, 500, 1, 1, 0, 0);
    add_packet(id, 64, 5, 1, 0, 0);
    wait_idle();
    check_count("plane 1 count", int'(plane_count[1]), 0);
    check_discarding("plane 1 drained", 4'b0000);
    expiry_plane = -1;

    // plane change waits until the old plane has drained
    cfg_discard_limit <= 16'd2000;
    plane_stall[2] <= 1'b1;
    add_packet(id, 300, 6, 2, 0, 0);
    wait_idle();
    cfg_ctx_plane[2] <= 2'd3;
    add_packet(change_packet, 400, 2, 3, 0, 0);
    repeat (300) @(posedge clk);
    if (cells_seen[change_packet] != 0) begin
      fail("plane change did not wait for the old plane");
    end
    plane_stall[2] <= 1'b0;
    wait_idle();
    add_packet(id, 100, 2, 3, 0, 0);
    wait_idle();

    // context 4 moves from plane 0 to plane 3 while both are full, and its expiry charges plane 0 until it is empty
    cfg_discard_limit <= 16'd100;
    plane_stall[0] <= 1'b1;
    plane_stall[3] <= 1'b1;
    add_packet(id, 8 + 63 * 56, 0, 0, 0, 0);
    add_packet(id, 8 + 63 * 56, 3, 3, 0, 0);
    wait_idle();
    $display("planes 0 and 3 full, context 4 moved to plane 3");
    check_count("plane 0 count", int'(plane_count[0]), 63);
    check_count("plane 3 count", int'(plane_count[3]), 63);
    check_discarding("both planes full", 4'b0000);
    cfg_ctx_plane[4] <= 2'd3;
    discards = seg_event_count[EV_SEG_DISCARD];
    expiry_plane = 0;
    drain_plane = 0;
    add_packet(change_packet, 300, 4, 3, 0, 0);
    expect_payload[change_packet] = 0;
    wait_idle();
    check_discarding("old plane charged", 4'b0001);
    if (eop_cycle[change_packet] - sop_cycle[change_packet] < 100) begin
      fail("packet with a plane change pending discarded before the discard limit");
    end
    add_packet(change_packet, 300, 4, 3, 0, 0);
    expect_payload[change_packet] = 0;
    wait_idle();
    check_discarding("old plane still full", 4'b0001);
    if (eop_cycle[change_packet] - sop_cycle[change_packet] >= 100) begin
      fail("packet with a plane change pending waited again for a held old plane");
    end

    // plane 0 drains, and the next packet waits for plane 3 and charges it
    plane_stall[0] <= 1'b0;
    wait_idle();
    check_count("plane 0 count", int'(plane_count[0]), 0);
    check_discarding("old plane drained", 4'b0000);
    flag_cycles = discarding_cycles[0];
    expiry_plane = 3;
    drain_plane = -1;
    add_packet(change_packet, 300, 4, 3, 0, 0);
    expect_payload[change_packet] = 0;
    wait_idle();
    check_count("plane 0 flag cycles", discarding_cycles[0] - flag_cycles, 0);
    check_discarding("new plane charged", 4'b1000);
    if (eop_cycle[change_packet] - sop_cycle[change_packet] < 100) begin
      fail("packet waiting for its new plane discarded before the discard limit");
    end

    // the new plane is discarding at its cap, so the next packet of context 4 goes at once
    add_packet(change_packet, 300, 4, 3, 0, 0);
    expect_payload[change_packet] = 0;
    wait_idle();
    check_discarding("new plane still full", 4'b1000);
    check_count("discards", seg_event_count[EV_SEG_DISCARD] - discards, 4);
    if (eop_cycle[change_packet] - sop_cycle[change_packet] >= 100) begin
      fail("packet waiting for a discarding new plane waited for the discard limit");
    end

    // plane 3 drains and context 4 moves to it
    expiry_plane = -1;
    plane_stall[3] <= 1'b0;
    wait_idle();
    add_packet(id, 200, 4, 3, 0, 0);
    wait_idle();
    check_count("plane 3 count", int'(plane_count[3]), 0);

    // full rate with no input gaps and the write port always ready
    input_gaps <= 1'b0;
    ready_always <= 1'b1;
    measure_rate("1500 bytes", 1500, 8, 0.97);
    measure_rate("64 bytes", 64, 40, 0.97);
    measure_rate("65 bytes", 65, 30, 0.97);
    measure_rate("9 bytes", 9, 40, 0.97);
    input_gaps <= 1'b1;
    ready_always <= 1'b0;

    // every packet accounted for
    for (int i = 0; i < packets_used; i++) begin
      expected_cells = (expect_payload[i] + 55) / 56 + expect_closing[i];
      if (cells_seen[i] != expected_cells) begin
        fail($sformatf("packet %0d: %0d cells, expected %0d", i, cells_seen[i], expected_cells));
      end
    end
    check_count("cells written", cells_total, seg_event_count[EV_SEG_CELL]);

    if (errors == 0) begin
      $display("PASS segmenter_tb: %0d packets, %0d cells", packets_used, cells_total);
    end else begin
      $display("FAIL segmenter_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL segmenter_tb: timeout");
    $finish;
  end

endmodule
