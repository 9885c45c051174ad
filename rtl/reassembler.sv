module reassembler
  import sar_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_in,
  input  logic                       scan_en,
  input  logic                       hold,

  input  logic                       rxf_valid,
  input  logic [127:0]               rxf_data,
  input  logic                       rxf_sop,
  output logic                       rxf_ready,

  input  logic                       rx_slot_valid,
  input  logic [IDX_W-1:0]           rx_slot,
  output logic                       rx_slot_take,

  output logic                       rxw_valid,
  output logic [8:0]                 rxw_slot,
  output logic [1:0]                 rxw_beat,
  output logic [127:0]               rxw_data,
  output logic [3:0]                 rxw_info,
  input  logic                       rxw_ready,
  input  logic                       rxw_done,
  input  logic [8:0]                 rxw_done_slot,
  input  logic [3:0]                 rxw_done_info,

  output logic                       rxl_append,
  output logic [IDX_W-1:0]           rxl_prev,
  output logic [IDX_W-1:0]           rxl_next,

  output logic                       rel_valid,
  output logic [IDX_W-1:0]           rel_head,
  output logic [IDX_W-1:0]           rel_tail,
  output logic [8:0]                 rel_count,
  input  logic                       rel_ready,

  output logic                       drop_valid,
  output logic [IDX_W-1:0]           drop_head,
  output logic [8:0]                 drop_count,
  input  logic                       drop_ready,

  input  logic                       cfg_rx_enable,
  input  logic [7:0]                 cfg_timeout,
  output logic [CONTEXTS-1:0][13:0]  ctx_status,
  output logic [RX_EVENTS-1:0]       events
);

  localparam int INDEX_W = $clog2(CONTEXTS);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  typedef struct packed {
    logic [1:0]       state;
    logic [SEQ_W-1:0] expected;
    logic [IDX_W-1:0] head;
    logic [IDX_W-1:0] tail;
    logic [8:0]       count;
    logic [8:0]       age;
    logic             epoch;
  } context_t;

  function automatic logic [15:0] crc_bytes(input logic [15:0] crc, input logic [127:0] data, input int first, input int last);
    logic [15:0] value;
    value = crc;
    for (int k = first; k <= last; k++) begin
      value = crc16_byte(value, data[8 * k +: 8]);
    end
    return value;
  endfunction

  // one beat of the CRC as a GF(2) matrix over {data, state}, so each bit is a flat XOR tree
  function automatic logic [15:0][143:0] crc_beat_matrix();
    logic [15:0][143:0] matrix;
    logic [15:0]        state;
    logic [127:0]       data;
    logic [15:0]        column;

    for (int i = 0; i < 144; i++) begin
      state = '0;
      data = '0;
      if (i < 16) begin
        state[i] = 1'b1;
      end else begin
        data[i - 16] = 1'b1;
      end
      column = crc_bytes(state, data, 0, 15);
      for (int j = 0; j < 16; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  // the header beat skips bytes 6 and 7, the CRC field itself
  function automatic logic [15:0][127:0] crc_header_matrix();
    logic [15:0][127:0] matrix;
    logic [127:0]       data;
    logic [15:0]        column;

    for (int i = 0; i < 128; i++) begin
      data = '0;
      data[i] = 1'b1;
      column = crc_bytes(crc_bytes(16'h0000, data, 0, 5), data, 8, 15);
      for (int j = 0; j < 16; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [15:0][143:0] CRC_BEAT = crc_beat_matrix();
  localparam logic [15:0][127:0] CRC_HEADER = crc_header_matrix();
  localparam logic [15:0] CRC_HEADER_SEED = crc_bytes(crc_bytes(16'hFFFF, 128'd0, 0, 5), 128'd0, 8, 15);

  logic reset;
  logic epoch;

  always_ff @(posedge clk) begin
    reset <= rst_in;
  end

  // input register
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_sop;
  logic         consume;

  assign rxf_ready = !in_valid | consume;

  always_ff @(posedge clk) begin
    if (reset | hold) begin
      in_valid <= 1'b0;
    end else if (rxf_ready) begin
      in_valid <= rxf_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rxf_ready) begin
      in_data <= rxf_data;
      in_sop <= rxf_sop;
    end
  end

  // header fields
  logic [CTX_W-1:0]  header_context;
  logic [SEQ_W-1:0]  header_sequence;
  logic              header_first;
  logic              header_last;
  logic              header_abort;
  logic [5:0]        header_length;
  logic [15:0]       header_crc;
  logic              header_bad_context;
  logic              header_malformed;
  logic [INDEX_W-1:0] header_index;

  assign header_context = in_data[HDR_CTX_LSB +: CTX_W];
  assign header_sequence = in_data[HDR_SEQ_LSB +: SEQ_W];
  assign header_first = in_data[HDR_FIRST];
  assign header_last = in_data[HDR_LAST];
  assign header_abort = in_data[HDR_ABORT];
  assign header_length = in_data[HDR_LEN_LSB +: 6];
  assign header_crc = in_data[HDR_CRC_LSB +: 16];
  assign header_bad_context = header_context >= CTX_W'(CONTEXTS);
  assign header_index = header_context[INDEX_W-1:0];
  assign header_malformed = (header_length == 6'd0)
                          | (header_length > 6'(CELL_PAYLOAD))
                          | ((header_length != 6'(CELL_PAYLOAD)) & !header_last)
                          | (header_abort & !header_last);

  // context table
  context_t               table_entry [CONTEXTS];
  logic [CONTEXTS-1:0]    table_write;
  context_t               table_data [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic     entry_clk;
    context_t value;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (table_write[c] | reset),
      .scan_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= table_data[c];
      end
    end

    assign table_entry[c] = value;
    assign ctx_status[c] = {value.state, value.expected};
  end

  // cell in flight
  typedef enum logic [1:0] {
    WAIT_HEADER,
    BODY,
    FILL
  } phase_t;

  phase_t            phase;
  logic [1:0]        beat;
  logic              runt_run;
  logic [15:0]       crc;

  logic [INDEX_W-1:0] cell_index;
  logic [SEQ_W-1:0]  cell_sequence;
  logic              cell_first;
  logic              cell_last;
  logic              cell_abort;
  logic              cell_enable;
  logic              cell_bad_context;
  logic              cell_malformed;
  logic [15:0]       cell_crc;
  logic              cell_store;
  logic              cell_has_slot;
  logic              cell_no_slot;
  logic [IDX_W-1:0]  cell_slot;
  context_t          cell_snapshot;

  // commit stage
  logic              commit_valid;
  logic              commit_runt;
  logic              commit_crc_ok;
  logic              commit_go;
  logic              commit_blocked;

  // precomputed outcome of the cell in flight for a good CRC
  logic              outcome_write;
  context_t          outcome_entry;
  logic              outcome_append;
  logic              outcome_release;
  logic [IDX_W-1:0]  outcome_release_head;
  logic [8:0]        outcome_release_count;
  logic              outcome_drop;
  logic [IDX_W-1:0]  outcome_drop_head;
  logic [8:0]        outcome_drop_count;
  logic [RX_EVENTS-1:0] outcome_events;

  // header read with forwarding from the commit
  logic              commit_write;
  context_t          header_entry;

  assign commit_write = commit_go & !commit_runt & commit_crc_ok & outcome_write;

  always_comb begin
    if (commit_write && cell_index == header_index) begin
      header_entry = outcome_entry;
    end else begin
      header_entry = table_entry[header_index];
    end
  end

  // write delay line and write port register
  logic              write_free;
  logic [1:0]        delay_valid;
  logic              delay_header;
  logic [1:0][1:0]   delay_beat;
  logic [1:0][127:0] delay_data;
  logic              header_due;
  logic              slot_known;
  logic              write_push;

  assign write_free = !rxw_valid | rxw_ready;

  // header_due marks the one cycle in which the header waits before the write port, which is when the slot is taken
  assign slot_known = header_due ? (cell_store & rx_slot_valid) : cell_has_slot;
  assign write_push = delay_valid[1] & slot_known;
  assign rx_slot_take = header_due & cell_store & rx_slot_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      rxw_valid <= 1'b0;
    end else if (write_free) begin
      rxw_valid <= write_push;
    end
  end

  always_ff @(posedge clk) begin
    if (write_free) begin
      rxw_slot <= {1'b1, header_due ? rx_slot : cell_slot};
      rxw_beat <= delay_beat[1];
      rxw_data <= delay_data[1];
    end
  end

  assign rxw_info = '0;

  // beat processing
  logic              advance;
  logic              header_fire;
  logic              body_fire;
  logic              runt_cut;
  logic              fill_fire;
  logic              last_beat;
  logic [15:0]       crc_next;
  logic              headless;

  assign commit_blocked = commit_valid & !commit_go;
  assign advance = in_valid & write_free & !commit_blocked & !hold;
  assign header_fire = advance & (phase == WAIT_HEADER) & in_sop;
  assign headless = advance & (phase == WAIT_HEADER) & !in_sop;
  assign runt_cut = (phase == BODY) & ((in_valid & in_sop) | hold) & !commit_blocked;
  assign body_fire = advance & (phase == BODY) & !in_sop;
  assign fill_fire = (phase == FILL) & write_free & !commit_blocked;
  assign last_beat = beat == 2'd3;
  assign consume = header_fire | headless | body_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
      delay_header <= 1'b0;
      header_due <= 1'b0;
    end else begin
      header_due <= write_free & delay_header;
      if (write_free) begin
        delay_valid <= {delay_valid[0], header_fire | body_fire | fill_fire};
        delay_header <= header_fire;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_free) begin
      delay_beat[1] <= delay_beat[0];
      delay_data[1] <= delay_data[0];
      delay_beat[0] <= header_fire ? 2'd0 : beat;
      delay_data[0] <= fill_fire ? '0 : in_data;
    end
  end

  // parallel CRC
  logic [15:0] crc_beat;
  logic [15:0] crc_header;

  for (genvar j = 0; j < 16; j++) begin : g_crc
    assign crc_beat[j] = ^({in_data, crc} & CRC_BEAT[j]);
    assign crc_header[j] = CRC_HEADER_SEED[j] ^ (^(in_data & CRC_HEADER[j]));
  end

  assign crc_next = (phase == WAIT_HEADER) ? crc_header : crc_beat;

  // every cut cell is padded to four beats, because its slot is only known after the cut
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= WAIT_HEADER;
      beat <= '0;
      runt_run <= 1'b0;
    end else begin
      if (header_fire) begin
        phase <= BODY;
        beat <= 2'd1;
        runt_run <= 1'b0;
      end else if (headless) begin
        runt_run <= 1'b1;
      end else if (runt_cut) begin
        phase <= FILL;
      end else if (body_fire) begin
        beat <= beat + 2'd1;
        if (last_beat) begin
          phase <= WAIT_HEADER;
        end
      end else if (fill_fire) begin
        beat <= beat + 2'd1;
        if (last_beat) begin
          phase <= WAIT_HEADER;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_fire | body_fire) begin
      crc <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header_fire) begin
      cell_index <= header_index;
      cell_sequence <= header_sequence;
      cell_first <= header_first;
      cell_last <= header_last;
      cell_abort <= header_abort;
      cell_enable <= cfg_rx_enable;
      cell_bad_context <= header_bad_context;
      cell_malformed <= header_malformed;
      cell_crc <= header_crc;
      cell_snapshot <= header_entry;
    end
  end

  // store means the cell joins a chain if its CRC is good
  always_ff @(posedge clk) begin
    cell_store <= cell_enable
                & !cell_bad_context
                & !cell_malformed
                & !cell_abort
                & (cell_first | ((cell_snapshot.state == ACTIVE) & (cell_sequence == cell_snapshot.expected)));
  end

  always_ff @(posedge clk) begin
    if (header_due) begin
      cell_has_slot <= cell_store & rx_slot_valid;
      cell_no_slot <= cell_store & !rx_slot_valid;
      cell_slot <= rx_slot;
    end
  end

  // commit follows beat 3, or the last padding beat of a cut cell
  logic runt_done;

  assign runt_done = fill_fire & last_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
    end else if (body_fire & last_beat) begin
      commit_valid <= 1'b1;
      commit_runt <= 1'b0;
      commit_crc_ok <= crc_next == cell_crc;
    end else if (runt_done) begin
      commit_valid <= 1'b1;
      commit_runt <= 1'b1;
      commit_crc_ok <= 1'b0;
    end else if (commit_go) begin
      commit_valid <= 1'b0;
    end
  end

  // state table
  logic                 table_write_context;
  context_t             table_next;
  logic                 table_append;
  logic                 table_release;
  logic [IDX_W-1:0]     table_release_head;
  logic [8:0]           table_release_count;
  logic                 table_drop;
  logic [RX_EVENTS-1:0] table_events;

  always_comb begin
    logic drop_chain;
    logic start;
    logic append;
    logic go_idle;
    logic go_discard;

    // every cell that reaches its context restarts the timeout, in discard too
    table_next = cell_snapshot;
    table_next.age = '0;
    table_next.epoch = epoch;
    table_events = '0;
    table_events[EV_RX_CELL] = 1'b1;
    table_write_context = cell_enable & !cell_bad_context;
    drop_chain = 1'b0;
    start = 1'b0;
    append = 1'b0;
    go_idle = 1'b0;
    go_discard = 1'b0;

    if (!cell_enable) begin
      table_events[EV_RX_DISABLED] = 1'b1;
    end else if (cell_bad_context) begin
      table_events[EV_RX_BAD_CONTEXT] = 1'b1;
    end else if (cell_malformed) begin
      table_events[EV_RX_MALFORMED] = 1'b1;
      drop_chain = cell_snapshot.state == ACTIVE;
      go_discard = 1'b1;
    end else begin
      case (cell_snapshot.state)
        ACTIVE: begin
          if (cell_first) begin
            table_events[EV_RX_RESTART] = 1'b1;
            drop_chain = 1'b1;
            start = 1'b1;
          end else if (cell_sequence == cell_snapshot.expected) begin
            if (cell_abort) begin
              table_events[EV_RX_ABORT] = 1'b1;
              drop_chain = 1'b1;
              go_idle = 1'b1;
            end else if (cell_no_slot) begin
              table_events[EV_RX_NO_SLOT] = 1'b1;
              drop_chain = 1'b1;
              go_discard = 1'b1;
            end else begin
              append = 1'b1;
            end
          end else begin
            table_events[EV_RX_GAP] = 1'b1;
            drop_chain = 1'b1;
            go_discard = 1'b1;
          end
        end
        DISCARD: begin
          if (cell_first) begin
            start = 1'b1;
          end else if (cell_last) begin
            go_idle = 1'b1;
          end
        end
        default: begin
          if (cell_first) begin
            start = 1'b1;
          end else begin
            table_events[EV_RX_UNEXPECTED] = 1'b1;
          end
        end
      endcase
    end

    // a first cell starts a new chain
    if (start) begin
      if (cell_abort) begin
        table_events[EV_RX_ABORT] = 1'b1;
        go_idle = 1'b1;
      end else if (cell_no_slot) begin
        table_events[EV_RX_NO_SLOT] = 1'b1;
        go_discard = 1'b1;
      end else begin
        table_next.head = cell_slot;
        table_next.count = '0;
        append = 1'b1;
      end
    end

    if (append) begin
      table_next.tail = cell_slot;
      table_next.count = table_next.count + 9'd1;
      table_next.expected = cell_sequence + SEQ_W'(1);
      if (cell_last) begin
        table_events[EV_RX_RELEASE] = 1'b1;
        go_idle = 1'b1;
      end else begin
        table_next.state = ACTIVE;
      end
    end

    if (go_discard) begin
      table_next.state = cell_last ? IDLE : DISCARD;
      table_next.count = '0;
    end
    if (go_idle) begin
      table_next.state = IDLE;
      table_next.count = '0;
    end

    table_append = append & !start;
    table_release = append & cell_last;
    table_release_head = start ? cell_slot : cell_snapshot.head;
    table_release_count = start ? 9'd1 : cell_snapshot.count + 9'd1;
    table_drop = drop_chain & (cell_snapshot.count != 9'd0);
  end

  // the cell record is stable from the header to the commit, so the outcome is registered ahead
  always_ff @(posedge clk) begin
    outcome_write <= table_write_context;
    outcome_entry <= table_next;
    outcome_append <= table_append;
    outcome_release <= table_release;
    outcome_release_head <= table_release_head;
    outcome_release_count <= table_release_count;
    outcome_drop <= table_drop;
    outcome_drop_head <= cell_snapshot.head;
    outcome_drop_count <= cell_snapshot.count;
    outcome_events <= table_events;
  end

  // release queue, each entry waits for the write port to finish its last cell
  localparam int RELEASE_DEPTH = 4;

  logic [3:0]        cells_taken;
  logic [3:0]        cells_done;
  logic [3:0]        cell_number;

  // every slot taken is written as a whole cell, so counting takes matches the done pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      cells_taken <= '0;
      cells_done <= '0;
    end else begin
      if (rx_slot_take) begin
        cells_taken <= cells_taken + 4'd1;
      end
      if (rxw_done) begin
        cells_done <= cells_done + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (body_fire & last_beat) begin
      cell_number <= cells_taken;
    end
  end

  logic [RELEASE_DEPTH-1:0]            release_valid;
  logic [RELEASE_DEPTH-1:0][IDX_W-1:0] release_head;
  logic [RELEASE_DEPTH-1:0][IDX_W-1:0] release_tail;
  logic [RELEASE_DEPTH-1:0][8:0]       release_count;
  logic [RELEASE_DEPTH-1:0][3:0]       release_number;
  logic                                release_push;
  logic                                release_pop;
  logic [3:0]                          release_wait;

  assign release_push = commit_go & !commit_runt & commit_crc_ok & outcome_release;
  assign release_wait = cells_done - release_number[0];
  assign rel_valid = release_valid[0] & !release_wait[3];
  assign rel_head = release_head[0];
  assign rel_tail = release_tail[0];
  assign rel_count = release_count[0];
  assign release_pop = rel_valid & rel_ready;

  always_ff @(posedge clk) begin
    logic [RELEASE_DEPTH-1:0]            valids;
    logic [RELEASE_DEPTH-1:0][IDX_W-1:0] heads;
    logic [RELEASE_DEPTH-1:0][IDX_W-1:0] tails;
    logic [RELEASE_DEPTH-1:0][8:0]       counts;
    logic [RELEASE_DEPTH-1:0][3:0]       numbers;

    valids = release_valid;
    heads = release_head;
    tails = release_tail;
    counts = release_count;
    numbers = release_number;
    if (release_pop) begin
      for (int k = 0; k < RELEASE_DEPTH - 1; k++) begin
        valids[k] = valids[k + 1];
        heads[k] = heads[k + 1];
        tails[k] = tails[k + 1];
        counts[k] = counts[k + 1];
        numbers[k] = numbers[k + 1];
      end
      valids[RELEASE_DEPTH - 1] = 1'b0;
    end
    if (release_push) begin
      for (int k = RELEASE_DEPTH - 1; k >= 0; k--) begin
        if (!valids[k] && (k == 0 || valids[k - 1])) begin
          valids[k] = 1'b1;
          heads[k] = outcome_release_head;
          tails[k] = cell_slot;
          counts[k] = outcome_release_count;
          numbers[k] = cell_number;
        end
      end
    end
    if (reset) begin
      valids = '0;
    end
    release_valid <= valids;
    release_head <= heads;
    release_tail <= tails;
    release_count <= counts;
    release_number <= numbers;
  end

  // drop buffer, fed by the commit and the timeout scanner
  logic [1:0][IDX_W-1:0] dropped_head;
  logic [1:0][8:0]       dropped_count;
  logic [1:0]            dropped_valid;
  logic                  commit_drop;
  logic [IDX_W-1:0]      commit_drop_head;
  logic [8:0]            commit_drop_count;
  logic                  scan_drop;
  logic [IDX_W-1:0]      scan_drop_head;
  logic [8:0]            scan_drop_count;
  logic                  drop_pop;
  logic [1:0]            drop_used;

  always_comb begin
    commit_drop = 1'b0;
    commit_drop_head = cell_slot;
    commit_drop_count = 9'd1;
    if (commit_go) begin
      if (commit_runt | !commit_crc_ok) begin
        commit_drop = cell_has_slot;
      end else begin
        commit_drop = outcome_drop;
        commit_drop_head = outcome_drop_head;
        commit_drop_count = outcome_drop_count;
      end
    end
  end

  assign drop_valid = dropped_valid[0];
  assign drop_head = dropped_head[0];
  assign drop_count = dropped_count[0];
  assign drop_pop = drop_valid & drop_ready;
  assign drop_used = 2'(dropped_valid[0]) + 2'(dropped_valid[1]);

  // the commit needs one free place in each queue, so it is never half done
  assign commit_go = commit_valid & !dropped_valid[1] & !release_valid[RELEASE_DEPTH - 1];

  always_ff @(posedge clk) begin
    logic [1:0][IDX_W-1:0] heads;
    logic [1:0][8:0]       counts;
    logic [1:0]            valids;

    heads = dropped_head;
    counts = dropped_count;
    valids = dropped_valid;
    if (drop_pop) begin
      heads[0] = heads[1];
      counts[0] = counts[1];
      valids[0] = valids[1];
      valids[1] = 1'b0;
    end
    if (commit_drop) begin
      if (!valids[0]) begin
        heads[0] = commit_drop_head;
        counts[0] = commit_drop_count;
        valids[0] = 1'b1;
      end else begin
        heads[1] = commit_drop_head;
        counts[1] = commit_drop_count;
        valids[1] = 1'b1;
      end
    end
    if (scan_drop) begin
      if (!valids[0]) begin
        heads[0] = scan_drop_head;
        counts[0] = scan_drop_count;
        valids[0] = 1'b1;
      end else begin
        heads[1] = scan_drop_head;
        counts[1] = scan_drop_count;
        valids[1] = 1'b1;
      end
    end
    if (reset) begin
      valids = '0;
    end
    dropped_head <= heads;
    dropped_count <= counts;
    dropped_valid <= valids;
  end

  // chain append
  always_ff @(posedge clk) begin
    if (reset) begin
      rxl_append <= 1'b0;
    end else begin
      rxl_append <= commit_go & !commit_runt & commit_crc_ok & outcome_append;
    end
    rxl_prev <= cell_snapshot.tail;
    rxl_next <= cell_slot;
  end

  // timeout scanner
  logic [9:0]          tick_count;
  logic [INDEX_W-1:0]  scan_index;
  context_t            scan_entry;
  context_t            scan_next;
  logic                scan_busy;
  logic                scan_aged;
  logic                scan_expired;
  logic                scan_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
      epoch <= 1'b0;
      scan_index <= '0;
    end else begin
      tick_count <= tick_count + 10'd1;
      if (tick_count == 10'd1023) begin
        epoch <= !epoch;
      end
      if (scan_index == INDEX_W'(CONTEXTS - 1)) begin
        scan_index <= '0;
      end else begin
        scan_index <= scan_index + INDEX_W'(1);
      end
    end
  end

  // never touch a context that a header reads now or that has a cell between header and commit
  // a header that waits in the input register also blocks its context, which keeps the write port ready off this path
  assign scan_entry = table_entry[scan_index];
  assign scan_busy = (in_valid & in_sop & (phase == WAIT_HEADER) & !header_bad_context & (header_index == scan_index))
                   | (((phase != WAIT_HEADER) | commit_valid) & !cell_bad_context & (cell_index == scan_index));
  assign scan_aged = scan_entry.epoch != epoch;
  assign scan_expired = (scan_entry.state != IDLE) & (cfg_timeout != 8'd0) & (scan_entry.age > {1'b0, cfg_timeout});
  assign scan_drop = scan_write & scan_expired & (scan_entry.state == ACTIVE) & (scan_entry.count != 9'd0);
  assign scan_write = !reset & !scan_busy & (scan_aged | scan_expired)
                    & (!scan_expired | (drop_used + 2'(commit_drop) < 2'd2));

  always_comb begin
    scan_next = scan_entry;
    if (scan_aged) begin
      scan_next.epoch = epoch;
      // the age stops at 256, one past the largest timeout
      if (!scan_entry.age[8]) begin
        scan_next.age = scan_entry.age + 9'd1;
      end
    end
    if (scan_expired) begin
      scan_next.state = IDLE;
      scan_next.count = '0;
    end
  end

  assign scan_drop_head = scan_entry.head;
  assign scan_drop_count = scan_entry.count;

  // context writes
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      table_write[c] = 1'b0;
      table_data[c] = scan_next;
      if (commit_write && cell_index == INDEX_W'(c)) begin
        table_write[c] = 1'b1;
        table_data[c] = outcome_entry;
      end else if (scan_write && scan_index == INDEX_W'(c)) begin
        table_write[c] = 1'b1;
      end
    end
  end

  // event strobes
  always_ff @(posedge clk) begin
    logic [RX_EVENTS-1:0] strobe;

    strobe = '0;
    if (commit_go) begin
      if (commit_runt) begin
        strobe[EV_RX_RUNT] = 1'b1;
      end else if (!commit_crc_ok) begin
        strobe[EV_RX_CELL] = 1'b1;
        strobe[EV_RX_BAD_CRC] = 1'b1;
      end else begin
        strobe = outcome_events;
      end
    end
    if (headless & !runt_run) begin
      strobe[EV_RX_RUNT] = 1'b1;
    end
    if (scan_write & scan_expired) begin
      strobe[EV_RX_TIMEOUT] = 1'b1;
    end
    if (reset) begin
      strobe = '0;
    end
    events <= strobe;
  end

endmodule
