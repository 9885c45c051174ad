module rx_fifo (
  input  logic                scan_en,

  input  logic                cell_clk,
  input  logic                cell_reset,
  input  logic                cell_run,
  input  logic                cell_clear,
  input  logic                in_valid,
  input  logic [127:0]        in_data,
  input  logic                in_sop,
  output logic                idle,
  output logic [31:0]         drop_gray,

  input  logic                core_clk,
  input  logic                core_hold,
  input  logic                core_clear,
  output logic                rxf_valid,
  output logic [127:0]        rxf_data,
  output logic                rxf_sop,
  input  logic                rxf_ready
);

  localparam int DEPTH = 32;

  logic [5:0] read_pointer;
  logic [5:0] read_gray;

  // admission, cell clock
  logic [5:0]  reserve_pointer;
  logic [5:0]  read_pointer_seen;
  logic [5:0]  used;
  logic        admitted;
  logic        passing;
  logic [1:0]  beat;
  logic        admit;
  logic        refuse;
  logic        stray;
  logic        append;
  logic        write;
  logic        refused;
  logic [31:0] drop_count;

  gray_counter_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk     (cell_clk),
    .gray    (read_gray),
    .binary  (read_pointer_seen)
  );

  assign used = reserve_pointer - read_pointer_seen;

  // a cell is admitted whole at its sop or dropped whole
  assign admit = in_valid & in_sop & cell_run & (used <= 6'(DEPTH - 4));
  assign refuse = in_valid & in_sop & cell_run & !admit;

  // Beats without sop after an admitted cell are passed on while there is room,
  // because the reassembler counts them as a runt. Discarding starts and stops
  // only at a sop.
  assign stray = in_valid & !in_sop & !admitted & passing & cell_run & (used != 6'(DEPTH));
  assign append = (in_valid & !in_sop & admitted) | stray;
  assign write = admit | append;

  always_ff @(posedge cell_clk) begin
    if (cell_reset) begin
      admitted <= 1'b0;
      passing <= 1'b0;
      beat <= '0;
    end else begin
      if (in_valid & in_sop) begin
        passing <= admit;
      end else if (!cell_run) begin
        passing <= 1'b0;
      end

      // a stopped cell side drops the rest of a started cell, which the core reset clears anyway,
      // so the handshake never waits for beats that may not come
      if (!cell_run) begin
        admitted <= 1'b0;
      end else if (in_valid) begin
        if (in_sop) begin
          admitted <= admit;
          beat <= 2'd1;
        end else if (admitted) begin
          admitted <= beat != 2'd3;
          beat <= beat + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge cell_clk) begin
    if (cell_clear) begin
      reserve_pointer <= '0;
    end else begin
      reserve_pointer <= reserve_pointer + 6'(write);
    end
  end

  // admission drop count
  // The refusal and the count are each registered before the Gray code is
  // formed, to keep the 32-bit increment out of the crossing register's cone.
  // The count moves by at most one per cycle, so the crossing register still
  // changes one bit at a time. It is cleared with the pointers.
  always_ff @(posedge cell_clk) begin
    if (cell_clear) begin
      refused <= 1'b0;
      drop_count <= '0;
      drop_gray <= '0;
    end else begin
      refused <= refuse;
      drop_count <= drop_count + 32'(refused);
      drop_gray <= drop_count ^ (drop_count >> 1);
    end
  end

  // write stage, cell clock
  logic         stage_valid;
  logic [4:0]   stage_index;
  logic [128:0] stage_data;
  logic [5:0]   write_pointer;
  logic [5:0]   write_pointer_next;
  logic [5:0]   write_gray;
  logic [DEPTH-1:0] write_enable;

  always_ff @(posedge cell_clk) begin
    if (cell_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write;
    end
  end

  always_ff @(posedge cell_clk) begin
    if (write) begin
      stage_index <= reserve_pointer[4:0];
      stage_data <= {in_sop, in_data};
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_enable[i] = stage_valid & (stage_index == 5'(i));
    end
  end

  // the published pointer moves on the edge that writes the entry
  assign write_pointer_next = write_pointer + 6'(stage_valid);

  always_ff @(posedge cell_clk) begin
    if (cell_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  assign idle = !admitted & !stage_valid;

  // storage in the cell domain
  logic [128:0] head;

  fifo_storage #(.DEPTH(DEPTH), .WIDTH(129)) u_storage (
    .clk           (cell_clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_data    (stage_data),
    .read_index    (read_pointer[4:0]),
    .read_data     (head)
  );

  // read side, core clock
  logic [5:0] read_pointer_next;
  logic [5:0] write_pointer_seen;
  logic       load;

  gray_counter_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk     (core_clk),
    .gray    (write_gray),
    .binary  (write_pointer_seen)
  );

  assign load = !core_hold & (write_pointer_seen != read_pointer) & (!rxf_valid | rxf_ready);
  assign read_pointer_next = read_pointer + 6'(load);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      rxf_valid <= 1'b0;
      rxf_sop <= 1'b0;
    end else if (load) begin
      rxf_valid <= 1'b1;
      rxf_sop <= head[128];
    end else if (rxf_ready) begin
      rxf_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      rxf_data <= head[127:0];
    end
  end

endmodule
