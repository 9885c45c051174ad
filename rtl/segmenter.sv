module segmenter
  import sar_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_in,
  input  logic                        scan_en,

  input  logic                        seg_valid,
  output logic                        seg_ready,
  input  logic [127:0]                seg_data,
  input  logic                        seg_sop,
  input  logic                        seg_close,
  input  logic                        seg_eop,
  input  logic [3:0]                  seg_bytes,
  output logic                        seg_empty,

  input  logic                        tx_slot_valid,
  input  logic [IDX_W-1:0]            tx_slot,
  output logic                        tx_slot_take,
  output logic [1:0]                  tx_take_plane,
  input  logic [PLANES-1:0][6:0]      plane_count,

  output logic                        txw_valid,
  output logic [8:0]                  txw_slot,
  output logic [1:0]                  txw_beat,
  output logic [127:0]                txw_data,
  output logic [3:0]                  txw_info,
  input  logic                        txw_ready,

  input  logic                        cfg_tx_enable,
  input  logic [15:0]                 cfg_discard_limit,
  input  logic [CONTEXTS-1:0][1:0]    cfg_ctx_plane,

  output logic [PLANES-1:0]           plane_discarding,
  output logic [SEG_EVENTS-1:0]       events
);

  localparam int LAST_BEAT = 575;
  localparam int BEAT_DEPTH = 8;
  localparam int CELL_DEPTH = 4;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst_in;
  end

  // input register, invalid bytes cleared
  logic [4:0]   in_size;
  logic [127:0] in_data;

  assign in_size = (seg_eop && seg_bytes != 4'd0) ? {1'b0, seg_bytes} : 5'd16;

  for (genvar k = 0; k < 16; k++) begin : g_input_mask
    assign in_data[8*k +: 8] = (in_size > 5'(k)) ? seg_data[8*k +: 8] : 8'h00;
  end

  logic         head_valid;
  logic         head_pop;
  logic [127:0] head_data;
  logic         head_sop;
  logic         head_close;
  logic         head_eop;
  logic [4:0]   head_size;
  logic         head_upper;

  skid_register #(
    .WIDTH (136)
  ) u_input_register (
    .clk       (clk),
    .reset     (reset),
    .stop      (1'b0),
    .in_valid  (seg_valid),
    .in_ready  (seg_ready),
    .in_data   ({in_data, seg_sop, seg_close, seg_eop, in_size}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  ({head_data, head_sop, head_close, head_eop, head_size})
  );

  assign head_upper = head_size > 5'd8;

  // the spare entry is only ever full behind a full output entry
  assign seg_empty = !head_valid;

  // plane status
  logic [PLANES-1:0] plane_below_cap;
  logic [PLANES-1:0] plane_below_full;
  logic [PLANES-1:0] plane_empty;
  logic [PLANES-1:0] plane_expired;
  logic [PLANES-1:0] drain_expired;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      plane_below_cap[p] <= plane_count[p] < 7'(PLANE_CAP - 1);
      plane_below_full[p] <= plane_count[p] < 7'(PLANE_CAP);
      plane_empty[p] <= plane_count[p] == 7'd0;
    end
  end

  // context table
  logic [CONTEXTS-1:0]            context_clock;
  logic [CONTEXTS-1:0][SEQ_W-1:0] context_sequence;
  logic [CONTEXTS-1:0][1:0]       context_plane;
  logic                           table_write;
  logic [CTX_W-1:0]               table_context;
  logic [SEQ_W-1:0]               table_sequence;
  logic [1:0]                     table_plane;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    clock_gate u_gate (
      .clk     (clk),
      .enable  (reset || (table_write && table_context == CTX_W'(c))),
      .scan_en (scan_en),
      .gclk    (context_clock[c])
    );

    logic [SEQ_W-1:0] sequence_entry;
    logic [1:0]       plane_entry;

    always_ff @(posedge context_clock[c]) begin
      if (reset) begin
        sequence_entry <= '0;
        plane_entry <= 2'(c);
      end else begin
        sequence_entry <= table_sequence;
        plane_entry <= table_plane;
      end
    end

    assign context_sequence[c] = sequence_entry;
    assign context_plane[c] = plane_entry;
  end

  // tag of the packet at the head
  logic [CTX_W-1:0] head_context;
  logic             head_context_ok;
  logic [SEQ_W-1:0] head_sequence;
  logic [1:0]       head_plane;
  logic [1:0]       head_new_plane;

  assign head_context = head_data[TAG_CTX_LSB +: CTX_W];
  assign head_context_ok = head_context < CTX_W'(CONTEXTS);

  always_comb begin
    head_sequence = '0;
    head_plane = '0;
    head_new_plane = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (head_context == CTX_W'(c)) begin
        head_sequence = context_sequence[c];
        head_plane = context_plane[c];
        head_new_plane = cfg_ctx_plane[c];
      end
    end
  end

  // packet and cell state
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DATA = 2'd1;
  localparam logic [1:0] FLUSH = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  logic [1:0]       mode;
  logic [2:0]       phase;
  logic [9:0]       beat_index;
  logic [1:0]       next_beat;
  logic             after_flush;
  logic             discard_counted;
  logic             cell_first;
  logic             cell_last;
  logic             cell_abort;
  logic             kept_place;
  logic             change_pending;
  logic [1:0]       packet_plane;
  logic [1:0]       new_plane;
  logic [DEST_W-1:0] packet_destination;
  logic [CTX_W-1:0] packet_context;
  logic [SEQ_W-1:0] packet_sequence;
  logic [SEQ_W-1:0] cell_sequence;
  logic [IDX_W-1:0] cell_slot;
  logic [5:0]       cell_bytes;
  logic [63:0]      first_payload;
  logic [63:0]      hold;
  logic             hold_valid;
  logic [16:0]      wait_count;
  logic             over_limit;

  // step decode
  logic start;
  logic start_cells;
  logic start_short;
  logic cut;
  logic data_step;
  logic open_step;
  logic even_step;
  logic forced;
  logic head_end;
  logic emit_request;
  logic need_take;
  logic beat_space;
  logic [1:0] plane_select;
  logic draining;
  logic place_ok;
  logic take_ok;
  logic at_once;
  logic waiting;
  logic waited_out;
  logic expire;
  logic emit;
  logic close;
  logic discard_pop;

  // a close beat cuts the open packet like a sop and is then dropped in IDLE
  assign start = mode == IDLE && head_valid && head_sop && !head_close;
  assign start_short = head_eop && !head_upper;
  assign start_cells = start && head_context_ok && cfg_tx_enable && !start_short;
  assign cut = mode == DATA && head_valid && head_sop;
  assign data_step = mode == DATA && head_valid && !head_sop;
  assign open_step = data_step && phase == 3'd4;
  assign even_step = phase == 3'd1 || phase == 3'd2 || phase == 3'd3;
  assign forced = beat_index == 10'(LAST_BEAT) && !head_eop;
  assign head_end = head_eop || forced;

  assign emit_request = (data_step && phase != 3'd4) || mode == FLUSH;
  assign need_take = emit_request && next_beat == 2'd1;

  // ordinary cells stop one short of the cap, the last place is kept for a closing cell
  assign plane_select = change_pending ? new_plane : packet_plane;
  assign place_ok = kept_place ? plane_below_full[packet_plane]
                               : plane_below_cap[plane_select] && (!change_pending || plane_empty[packet_plane]);
  assign take_ok = tx_slot_valid && place_ok;

  // A packet belongs to the plane it is placed on: its old plane while a pending change waits for that plane to
  // empty (draining), its new or only plane otherwise. It is discarded at once while that plane is at its cap
  // after an expiry, and a draining packet also after one draining wait has expired, because an old plane held
  // by XOFF may never empty.
  assign draining = change_pending && !plane_empty[packet_plane];
  assign at_once = need_take && cell_first
                   && (draining ? drain_expired[packet_plane]
                                  || (plane_expired[packet_plane] && !plane_below_cap[packet_plane])
                                : plane_expired[plane_select] && !plane_below_cap[plane_select]);
  assign waiting = need_take && beat_space && !take_ok && !kept_place && !at_once;
  assign waited_out = waiting && over_limit;
  assign expire = waited_out || at_once;

  assign emit = emit_request && beat_space && (!need_take || take_ok);
  assign close = emit && next_beat == 2'd3;
  assign tx_slot_take = emit && need_take;
  assign tx_take_plane = plane_select;

  assign discard_pop = mode == DISCARD && head_valid && !head_sop;
  assign head_pop = (mode == IDLE && head_valid) || open_step || (data_step && emit) || discard_pop;

  // beat to emit
  logic [127:0] emit_data;

  always_comb begin
    if (mode == FLUSH) begin
      emit_data = {64'd0, hold_valid ? hold : 64'd0};
    end else if (even_step) begin
      emit_data = head_data;
    end else begin
      emit_data = {head_data[63:0], hold};
    end
  end

  // header of a closing cell
  logic [5:0]  close_length;
  logic        close_last;
  logic        close_abort;
  logic [47:0] close_header;

  always_comb begin
    if (mode == FLUSH) begin
      close_length = cell_bytes;
      close_last = cell_last;
      close_abort = cell_abort;
    end else if (phase == 3'd3) begin
      close_length = cell_bytes + 6'(head_size);
      close_last = head_end;
      close_abort = forced;
    end else begin
      close_length = cell_bytes + (head_upper ? 6'd8 : 6'(head_size));
      close_last = head_end && !head_upper;
      close_abort = 1'b0;
    end
  end

  assign close_header = {7'd0, close_length, packet_plane, close_abort, close_last, cell_first,
                         cell_sequence, packet_context, packet_destination};

  // control state
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= IDLE;
      phase <= '0;
      beat_index <= '0;
      next_beat <= 2'd1;
      after_flush <= 1'b0;
      discard_counted <= 1'b0;
      cell_first <= 1'b0;
      cell_last <= 1'b0;
      cell_abort <= 1'b0;
      kept_place <= 1'b0;
      change_pending <= 1'b0;
      packet_plane <= '0;
      hold_valid <= 1'b0;
    end else if (expire) begin
      if (cell_first) begin
        mode <= (mode == DATA || after_flush) ? DISCARD : IDLE;
        discard_counted <= 1'b1;
      end else begin
        mode <= FLUSH;
        after_flush <= mode == DATA || after_flush;
        cell_last <= 1'b1;
        cell_abort <= 1'b1;
        kept_place <= 1'b1;
        hold_valid <= 1'b0;
      end
    end else begin
      if (tx_slot_take) begin
        change_pending <= 1'b0;
        packet_plane <= plane_select;
      end

      case (mode)
        IDLE: begin
          if (start_cells) begin
            mode <= head_eop ? FLUSH : DATA;
            phase <= 3'd1;
            beat_index <= 10'd1;
            next_beat <= 2'd1;
            after_flush <= 1'b0;
            cell_first <= 1'b1;
            cell_last <= head_eop;
            cell_abort <= 1'b0;
            kept_place <= 1'b0;
            hold_valid <= 1'b0;
            packet_plane <= head_plane;
            change_pending <= head_new_plane != head_plane;
          end else if (start && !head_eop) begin
            mode <= DISCARD;
            discard_counted <= 1'b0;
          end
        end

        DATA: begin
          if (cut) begin
            mode <= FLUSH;
            after_flush <= 1'b0;
            cell_last <= 1'b1;
            cell_abort <= 1'b1;
            if (phase == 3'd4) begin
              next_beat <= 2'd1;
              hold_valid <= 1'b0;
              kept_place <= 1'b0;
            end
          end else if (open_step) begin
            phase <= 3'd5;
            beat_index <= beat_index + 10'd1;
            next_beat <= 2'd1;
            kept_place <= 1'b0;
            hold_valid <= head_upper;
            cell_last <= head_end;
            cell_abort <= forced;
            if (head_end) begin
              mode <= FLUSH;
              after_flush <= forced;
            end
          end else if (emit) begin
            phase <= (phase == 3'd6) ? 3'd0 : phase + 3'd1;
            beat_index <= beat_index + 10'd1;
            next_beat <= close ? 2'd1 : next_beat + 2'd1;
            if (phase == 3'd3) begin
              cell_first <= 1'b0;
              if (head_end) begin
                mode <= forced ? DISCARD : IDLE;
                discard_counted <= 1'b1;
              end
            end else if (phase == 3'd0) begin
              cell_first <= 1'b0;
              hold_valid <= 1'b0;
              cell_last <= head_end;
              cell_abort <= 1'b0;
              kept_place <= 1'b0;
              after_flush <= 1'b0;
              if (!head_upper) begin
                mode <= IDLE;
              end else if (head_end) begin
                mode <= FLUSH;
              end
            end else begin
              if (!even_step) begin
                hold_valid <= head_upper;
              end
              if (head_end) begin
                mode <= FLUSH;
                cell_last <= 1'b1;
                cell_abort <= forced;
                after_flush <= forced;
              end
            end
          end
        end

        FLUSH: begin
          if (emit) begin
            hold_valid <= 1'b0;
            next_beat <= close ? 2'd1 : next_beat + 2'd1;
            if (close) begin
              mode <= after_flush ? DISCARD : IDLE;
              discard_counted <= 1'b1;
              cell_first <= 1'b0;
              kept_place <= 1'b0;
            end
          end
        end

        DISCARD: begin
          if (head_valid && (head_sop || head_eop)) begin
            mode <= IDLE;
          end
        end
      endcase
    end
  end

  // packet and cell data
  always_ff @(posedge clk) begin
    if (start_cells) begin
      packet_destination <= head_data[TAG_DEST_LSB +: DEST_W];
      packet_context <= head_context;
      packet_sequence <= head_sequence;
      new_plane <= head_new_plane;
      first_payload <= head_data[127:64];
      cell_bytes <= 6'(head_size) - 6'd8;
    end else if (expire || (cut && phase == 3'd4)) begin
      first_payload <= '0;
      cell_bytes <= 6'd1;
    end else if (open_step) begin
      first_payload <= head_data[63:0];
      hold <= head_data[127:64];
      cell_bytes <= 6'(head_size);
    end else if (data_step && emit) begin
      if (phase == 3'd0) begin
        first_payload <= head_data[127:64];
        cell_bytes <= 6'(head_size) - 6'd8;
      end else begin
        cell_bytes <= cell_bytes + 6'(head_size);
      end
      if (!even_step) begin
        hold <= head_data[127:64];
      end
    end

    if (tx_slot_take) begin
      cell_slot <= tx_slot;
      cell_sequence <= packet_sequence;
      packet_sequence <= packet_sequence + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    table_context <= packet_context;
    table_sequence <= packet_sequence + 1'b1;
    table_plane <= plane_select;
    if (reset) begin
      table_write <= 1'b0;
    end else begin
      table_write <= tx_slot_take;
    end
  end

  // discard limit
  always_ff @(posedge clk) begin
    if (reset || !waiting) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 1'b1;
    end
    if (reset) begin
      over_limit <= 1'b0;
    end else begin
      over_limit <= waiting && wait_count >= {1'b0, cfg_discard_limit};
    end
  end

  // only a wait that ran out starts either discard rule, since a packet discarded at once has not waited
  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      if (reset) begin
        plane_expired[p] <= 1'b0;
      end else if (waited_out && (draining ? packet_plane : plane_select) == 2'(p)) begin
        plane_expired[p] <= 1'b1;
      end else if (plane_below_cap[p]) begin
        plane_expired[p] <= 1'b0;
      end

      if (reset) begin
        drain_expired[p] <= 1'b0;
      end else if (waited_out && draining && packet_plane == 2'(p)) begin
        drain_expired[p] <= 1'b1;
      end else if (plane_empty[p]) begin
        drain_expired[p] <= 1'b0;
      end
    end
  end

  assign plane_discarding = plane_expired | drain_expired;

  // emitted beat, CRC input and beat queue input
  logic         emit_valid;
  logic         emit_close;
  logic [127:0] emit_beat_data;
  logic [1:0]   emit_beat;
  logic [IDX_W-1:0] emit_slot;
  logic [3:0]   emit_info;
  logic [47:0]  closing_header;
  logic [63:0]  closing_payload;

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_valid <= 1'b0;
      emit_close <= 1'b0;
    end else begin
      emit_valid <= emit;
      emit_close <= close;
    end
    emit_beat_data <= emit_data;
    emit_beat <= next_beat;
    emit_slot <= tx_slot_take ? tx_slot : cell_slot;
    emit_info <= {close_abort, close_last, packet_plane};
    if (close) begin
      closing_header <= close_header;
      closing_payload <= first_payload;
    end
  end

  // the CRC is split by linearity, so the header is folded in once last and length are known.
  // Payload beats 1-3 run from zero, and header bytes 0-5 with payload bytes 0-7 run from 0xFFFF through 48 zero bytes.
  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  function automatic logic [143:0] beat_mask(input int index);
    logic [143:0] state [16];
    logic [143:0] feedback;
    for (int i = 0; i < 16; i++) begin
      state[i] = 144'(1) << (128 + i);
    end
    for (int k = 0; k < 16; k++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = state[15] ^ (144'(1) << (8*k + b));
        for (int i = 15; i > 0; i--) begin
          state[i] = POLYNOMIAL[i] ? (state[i-1] ^ feedback) : state[i-1];
        end
        state[0] = feedback;
      end
    end
    return state[index];
  endfunction

  function automatic logic [112:0] header_mask(input int index);
    logic [112:0] state [16];
    logic [112:0] feedback;
    for (int i = 0; i < 16; i++) begin
      state[i] = 113'(1) << 112;
    end
    for (int k = 0; k < 62; k++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = state[15];
        if (k < 14) begin
          feedback = feedback ^ (113'(1) << (8*k + b));
        end
        for (int i = 15; i > 0; i--) begin
          state[i] = POLYNOMIAL[i] ? (state[i-1] ^ feedback) : state[i-1];
        end
        state[0] = feedback;
      end
    end
    return state[index];
  endfunction

  logic [15:0]  crc_beat;
  logic [15:0]  crc_next;
  logic [15:0]  header_crc;
  logic [15:0]  header_crc_next;
  logic [143:0] beat_vector;
  logic [112:0] header_vector;

  assign beat_vector = {(emit_beat == 2'd1) ? 16'd0 : crc_beat, emit_beat_data};
  assign header_vector = {1'b1, closing_payload, closing_header};

  for (genvar i = 0; i < 16; i++) begin : g_crc
    localparam logic [143:0] BEAT_MASK = beat_mask(i);
    localparam logic [112:0] HEADER_MASK = header_mask(i);

    assign crc_next[i] = ^(beat_vector & BEAT_MASK);
    assign header_crc_next[i] = ^(header_vector & HEADER_MASK);
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      crc_beat <= crc_next;
    end
    if (emit_close) begin
      header_crc <= header_crc_next;
    end
  end

  // beat queue
  logic [BEAT_DEPTH-1:0]            beat_clock;
  logic [BEAT_DEPTH-1:0][127:0]     beat_queue;
  logic [2:0]                       beat_write;
  logic [BEAT_DEPTH-1:0]            beat_read;
  logic [3:0]                       beat_reserved;

  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_beat_queue
    clock_gate u_gate (
      .clk     (clk),
      .enable  (emit_valid && beat_write == 3'(i)),
      .scan_en (scan_en),
      .gclk    (beat_clock[i])
    );

    logic [127:0] entry;

    always_ff @(posedge beat_clock[i]) begin
      entry <= emit_beat_data;
    end

    assign beat_queue[i] = entry;
  end

  assign beat_space = beat_reserved != 4'(BEAT_DEPTH);

  // cell queue, beat 0 written two cycles after close
  logic [CELL_DEPTH-1:0]              cell_clock;
  logic [CELL_DEPTH-1:0][IDX_W-1:0]   cell_queue_slot;
  logic [CELL_DEPTH-1:0][3:0]         cell_queue_info;
  logic [CELL_DEPTH-1:0][127:0]       cell_queue_beat;
  logic [CELL_DEPTH-1:0]              cell_queue_ready;
  logic [1:0]                         cell_write;
  logic [CELL_DEPTH-1:0]              cell_read;
  logic [2:0]                         cell_count;
  logic                               finish_valid;
  logic [1:0]                         finish_index;

  always_ff @(posedge clk) begin
    if (emit_close) begin
      cell_queue_slot[cell_write] <= emit_slot;
      cell_queue_info[cell_write] <= emit_info;
    end
    finish_index <= cell_write;
  end

  for (genvar i = 0; i < CELL_DEPTH; i++) begin : g_cell_queue
    clock_gate u_gate (
      .clk     (clk),
      .enable  (finish_valid && finish_index == 2'(i)),
      .scan_en (scan_en),
      .gclk    (cell_clock[i])
    );

    logic [127:0] entry;

    always_ff @(posedge cell_clock[i]) begin
      entry <= {closing_payload, header_crc ^ crc_beat, closing_header};
    end

    assign cell_queue_beat[i] = entry;
  end

  // write port
  // a cell starts only once it is closed, because info (last, abort) is sampled with its first beat
  logic       output_free;
  logic       load_payload;
  logic       load_header;
  logic [1:0] write_beat;

  assign output_free = !txw_valid || txw_ready;
  assign load_payload = output_free && write_beat != 2'd0 && cell_count != 3'd0;
  assign load_header = output_free && write_beat == 2'd0 && |(cell_queue_ready & cell_read);

  // one-hot read selects keep the 128-bit queue read within a few gate levels
  logic [IDX_W-1:0] head_slot;
  logic [3:0]       head_info;
  logic [127:0]     head_header_beat;
  logic [127:0]     head_payload_beat;

  always_comb begin
    head_slot = '0;
    head_info = '0;
    head_header_beat = '0;
    head_payload_beat = '0;
    for (int i = 0; i < CELL_DEPTH; i++) begin
      head_slot = head_slot | (cell_queue_slot[i] & {IDX_W{cell_read[i]}});
      head_info = head_info | (cell_queue_info[i] & {4{cell_read[i]}});
      head_header_beat = head_header_beat | (cell_queue_beat[i] & {128{cell_read[i]}});
    end
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      head_payload_beat = head_payload_beat | (beat_queue[i] & {128{beat_read[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (load_payload || load_header) begin
      txw_slot <= {1'b0, head_slot};
      txw_beat <= write_beat;
      txw_data <= load_header ? head_header_beat : head_payload_beat;
      txw_info <= head_info;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      txw_valid <= 1'b0;
      write_beat <= 2'd1;
      beat_write <= '0;
      beat_read <= BEAT_DEPTH'(1);
      beat_reserved <= '0;
      cell_write <= '0;
      cell_read <= CELL_DEPTH'(1);
      cell_count <= '0;
      cell_queue_ready <= '0;
      finish_valid <= 1'b0;
    end else begin
      txw_valid <= load_payload || load_header || !output_free;
      if (load_payload || load_header) begin
        write_beat <= write_beat + 2'd1;
      end

      if (emit_valid) begin
        beat_write <= beat_write + 3'd1;
      end
      if (load_payload) begin
        beat_read <= {beat_read[BEAT_DEPTH-2:0], beat_read[BEAT_DEPTH-1]};
      end
      beat_reserved <= beat_reserved + 4'(emit) - 4'(load_payload);

      finish_valid <= emit_close;
      if (emit_close) begin
        cell_write <= cell_write + 2'd1;
      end
      if (load_header) begin
        cell_read <= {cell_read[CELL_DEPTH-2:0], cell_read[CELL_DEPTH-1]};
      end
      cell_count <= cell_count + 3'(emit_close) - 3'(load_header);

      for (int i = 0; i < CELL_DEPTH; i++) begin
        if (finish_valid && finish_index == 2'(i)) begin
          cell_queue_ready[i] <= 1'b1;
        end else if (load_header && cell_read[i]) begin
          cell_queue_ready[i] <= 1'b0;
        end
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
    end else begin
      events[EV_SEG_CELL] <= close;
      events[EV_SEG_PACKET] <= close && close_last && !close_abort;
      events[EV_SEG_OVERSIZE] <= mode == DATA && head_pop && forced;
      events[EV_SEG_CUT_SHORT] <= cut;
      events[EV_SEG_DISCARD] <= expire || (start && head_context_ok && cfg_tx_enable && start_short);
      events[EV_SEG_DROP_BEAT] <= (discard_pop && discard_counted)
                                  || (start && head_context_ok && cfg_tx_enable && start_short);
      events[EV_SEG_BAD_CONTEXT] <= start && !head_context_ok;
      events[EV_SEG_DISABLED] <= start && head_context_ok && !cfg_tx_enable;
    end
  end

endmodule
