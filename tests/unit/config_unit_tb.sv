`timescale 1ns / 1ps

module config_unit_tb;
  import sar_pkg::*;

  logic clk = 1'b0;
  logic rst_in = 1'b1;
  logic scan_en = 1'b0;

  always #1 clk = !clk;

  logic                      cfg_valid = 1'b0;
  logic                      cfg_ready;
  logic [127:0]              cfg_data = '0;
  logic                      cfg_sop = 1'b0;
  logic                      cfg_eop = 1'b0;
  logic [3:0]                cfg_bytes = '0;
  logic                      rsp_valid;
  logic                      rsp_ready = 1'b0;
  logic [127:0]              rsp_data;
  logic                      rsp_sop;
  logic                      rsp_eop;
  logic [3:0]                rsp_bytes;
  logic                      cfg_tx_enable;
  logic                      cfg_rx_enable;
  logic [PLANES-1:0]         cfg_plane_enable;
  logic [7:0]                cfg_timeout;
  logic [15:0]               cfg_discard_limit;
  logic [CONTEXTS-1:0][1:0]  cfg_ctx_plane;
  logic [PLANES-1:0]         xoff = '0;
  logic [PLANES-1:0]         plane_discarding = '0;
  logic [8:0]                tx_free_count = '0;
  logic [8:0]                rx_free_count = '0;
  logic [CONTEXTS-1:0][13:0] ctx_status = '0;
  logic [COUNT_W-1:0]        rx_admission_drops = '0;
  logic [IN_EVENTS-1:0]      in_events = '0;
  logic [SEG_EVENTS-1:0]     seg_events = '0;
  logic [PM_EVENTS-1:0]      pm_events = '0;
  logic [RX_EVENTS-1:0]      rx_events = '0;
  logic [OUT_EVENTS-1:0]     out_events = '0;

  config_unit dut (.*);

  int errors = 0;
  int checks = 0;
  int ready_percent = 70;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // reference register file
  logic [31:0] model_control;
  logic [31:0] model_timeout;
  logic [31:0] model_discard;
  logic [1:0]  model_plane [CONTEXTS];
  logic [31:0] model_counter [28];

  task automatic model_reset();
    model_control = 32'h0000_00F3;
    model_timeout = 32'd64;
    model_discard = 32'd1024;
    for (int c = 0; c < CONTEXTS; c++) begin
      model_plane[c] = 2'(c % 4);
    end
    for (int k = 0; k < 28; k++) begin
      model_counter[k] = '0;
    end
  endtask

  function automatic logic [63:0] model_command(input logic [63:0] command);
    logic [15:0] address;
    logic [7:0]  opcode;
    logic [31:0] value;
    logic [5:0]  index;
    bit          known;
    bit          writable;
    logic [31:0] read_data;
    logic [13:0] status;

    address = command[15:0];
    opcode = command[23:16];
    value = command[63:32];
    index = address[7:2];
    known = 1'b0;
    writable = 1'b0;
    read_data = '0;

    if (address[1:0] == 2'd0) begin
      case (address[15:8])
        8'h00: begin
          case (index)
            6'd0: begin known = 1; read_data = 32'h5341_5202; end
            6'd1: begin known = 1; writable = 1; read_data = model_control; end
            6'd2: begin known = 1; writable = 1; read_data = model_timeout; end
            6'd3: begin known = 1; writable = 1; read_data = model_discard; end
            6'd4: begin known = 1; read_data = {24'd0, plane_discarding, xoff}; end
            6'd5: begin known = 1; read_data = {7'd0, rx_free_count, 7'd0, tx_free_count}; end
            6'd6: begin known = 1; read_data = rx_admission_drops; end
            default: ;
          endcase
        end
        8'h01: begin
          if (index < CONTEXTS) begin
            known = 1;
            writable = 1;
            read_data = {30'd0, model_plane[index]};
          end
        end
        8'h02: begin
          if (index < CONTEXTS) begin
            known = 1;
            status = ctx_status[index];
            read_data = {4'd0, status[11:0], 14'd0, status[13:12]};
          end
        end
        8'h04: begin
          if (index < 28) begin
            known = 1;
            read_data = model_counter[index];
          end
        end
        default: ;
      endcase
    end

    if (opcode == 8'h01 && known) begin
      return {read_data, 8'h00, 8'h81, address};
    end
    if (opcode == 8'h02 && writable) begin
      if (address == 16'h0004) model_control = value & 32'h0000_00F3;
      if (address == 16'h0008) model_timeout = value & 32'h0000_00FF;
      if (address == 16'h000C) model_discard = value & 32'h0000_FFFF;
      if (address[15:8] == 8'h01) model_plane[index] = value[1:0];
      return {value, 8'h00, 8'h82, address};
    end
    return {32'd0, 8'h00, 8'hC0, address};
  endfunction

  // response collector
  logic [63:0] received [$];
  int          response_beats = 0;
  bit          response_done = 1'b0;
  bit          response_open = 1'b0;

  always @(negedge clk) begin
    rsp_ready = $urandom_range(0, 99) < ready_percent;
  end

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      if (rsp_sop == response_open) begin
        fail("response sop out of place");
      end
      response_open = !rsp_eop;
      if (!rsp_eop && rsp_bytes != 4'd0) begin
        fail("byte count on a beat before the end");
      end
      received.push_back(rsp_data[63:0]);
      if (!rsp_eop || rsp_bytes == 4'd0) begin
        received.push_back(rsp_data[127:64]);
      end else if (rsp_bytes != 4'd8) begin
        fail($sformatf("response end beat with %0d bytes", rsp_bytes));
      end
      if (rsp_eop) begin
        response_done = 1'b1;
      end
    end
  end

  // one configuration packet, its commands and any trailing bytes
  task automatic send_packet(input logic [63:0] tag, input logic [63:0] commands [$], input int extra);
    byte unsigned bytes [$];
    logic [63:0]  expected [$];
    int           beats;
    int           used;

    for (int i = 0; i < 8; i++) bytes.push_back(tag[8*i +: 8]);
    foreach (commands[k]) begin
      logic [63:0] command;
      command = commands[k];
      for (int i = 0; i < 8; i++) bytes.push_back(command[8*i +: 8]);
    end
    for (int i = 0; i < extra; i++) bytes.push_back(8'($urandom));

    expected.push_back({tag[63:1], 1'b1});
    foreach (commands[k]) begin
      if (k < 8) begin
        expected.push_back(model_command(commands[k]));
      end
    end
    if (commands.size() > 8 || extra != 0) begin
      model_counter[26]++;
    end

    received.delete();
    response_done = 1'b0;
    beats = (bytes.size() + 15) / 16;
    used = 0;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_sop = b == 0;
      cfg_eop = b == beats - 1;
      cfg_bytes = cfg_eop ? 4'(bytes.size() - 16 * b) : 4'd0;
      cfg_data = '0;
      for (int i = 0; i < 16 && 16 * b + i < bytes.size(); i++) begin
        cfg_data[8*i +: 8] = bytes[16 * b + i];
      end
      @(posedge clk);
      while (!cfg_ready) @(posedge clk);
    end
    @(negedge clk);
    cfg_valid = 1'b0;

    for (int t = 0; t < 2000 && !response_done; t++) @(posedge clk);
    checks++;
    if (!response_done) begin
      fail("no response");
    end else if (received.size() != expected.size()) begin
      fail($sformatf("response of %0d words, expected %0d", received.size(), expected.size()));
    end else begin
      foreach (expected[k]) begin
        if (received[k] !== expected[k]) begin
          fail($sformatf("word %0d is %h, expected %h", k, received[k], expected[k]));
        end
      end
    end
  endtask

  function automatic logic [63:0] read_command(input logic [15:0] address);
    return {32'd0, 8'h00, 8'h01, address};
  endfunction

  function automatic logic [63:0] write_command(input logic [15:0] address, input logic [31:0] value);
    return {value, 8'h00, 8'h02, address};
  endfunction

  // run a list of commands in packets of up to eight
  task automatic run_commands(input logic [63:0] commands [$]);
    logic [63:0] packet [$];
    while (commands.size() != 0) begin
      packet.delete();
      while (commands.size() != 0 && packet.size() < 8) packet.push_back(commands.pop_front());
      send_packet({$urandom, $urandom}, packet, 0);
    end
  endtask

  task automatic check_outputs();
    checks++;
    if (cfg_tx_enable !== model_control[0] || cfg_rx_enable !== model_control[1] ||
        cfg_plane_enable !== model_control[7:4] || cfg_timeout !== model_timeout[7:0] ||
        cfg_discard_limit !== model_discard[15:0]) begin
      fail("register outputs differ from the model");
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (cfg_ctx_plane[c] !== model_plane[c]) begin
        fail($sformatf("context %0d plane output %0d, expected %0d", c, cfg_ctx_plane[c], model_plane[c]));
      end
    end
  endtask

  // event pulses, counted into the model
  task automatic pulse_events(input int count);
    logic [27:0] vector;
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      vector = 28'($urandom) & ~(28'd1 << 26);
      {pm_events[EV_PM_RX_FREED], out_events, rx_events, pm_events[EV_PM_TX_CELL], seg_events, in_events} =
        {vector[27], vector[25:24], vector[23:0]};
      for (int k = 0; k < 28; k++) begin
        if (vector[k]) model_counter[k]++;
      end
    end
    @(negedge clk);
    {pm_events, out_events, rx_events, seg_events, in_events} = '0;
    repeat (3) @(posedge clk);
  endtask

  task automatic read_everything();
    logic [63:0] commands [$];
    for (int w = 0; w < 7; w++) commands.push_back(read_command(16'(4 * w)));
    for (int c = 0; c < CONTEXTS; c++) commands.push_back(read_command(16'h0100 + 16'(4 * c)));
    for (int c = 0; c < CONTEXTS; c++) commands.push_back(read_command(16'h0200 + 16'(4 * c)));
    for (int k = 0; k < 28; k++) commands.push_back(read_command(16'h0400 + 16'(4 * k)));
    run_commands(commands);
  endtask

  // discard bits beside XOFF
  task automatic sweep_plane_status();
    logic [63:0] commands [$];
    logic [7:0]  patterns [8] = '{8'h10, 8'h20, 8'h40, 8'h80, 8'h0F, 8'h5A, 8'hA5, 8'hC3};
    foreach (patterns[i]) begin
      @(negedge clk);
      {plane_discarding, xoff} = patterns[i];
      repeat (3) @(posedge clk);
      commands.delete();
      commands.push_back(read_command(16'h0010));
      commands.push_back(read_command(16'h0000));
      run_commands(commands);
    end
  endtask

  initial begin
    #400000;
    $display("FAIL config_unit_tb watchdog, %0d errors", errors);
    $finish;
  end

  initial begin
    logic [63:0] commands [$];

    model_reset();
    repeat (4) @(negedge clk);
    rst_in = 1'b0;
    repeat (2) @(posedge clk);

    // reset values of every register and output
    check_outputs();
    read_everything();

    // read-only status inputs
    sweep_plane_status();
    xoff = 4'hA;
    plane_discarding = 4'h6;
    tx_free_count = 9'd256;
    rx_free_count = 9'd17;
    rx_admission_drops = 32'hDEAD_BEEF;
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_status[c] = 14'($urandom);
    end
    pulse_events(200);
    read_everything();

    // writes and read-back of every writable register
    commands.delete();
    commands.push_back(write_command(16'h0004, 32'hFFFF_FF5C));
    commands.push_back(read_command(16'h0004));
    commands.push_back(write_command(16'h0008, 32'h1234_5600));
    commands.push_back(read_command(16'h0008));
    commands.push_back(write_command(16'h000C, 32'hABCD_0001));
    commands.push_back(read_command(16'h000C));
    for (int c = 0; c < CONTEXTS; c++) begin
      commands.push_back(write_command(16'h0100 + 16'(4 * c), $urandom));
    end
    run_commands(commands);
    check_outputs();
    read_everything();

    // writes to read-only, unknown addresses and bad opcodes
    commands.delete();
    commands.push_back(write_command(16'h0000, 32'h1));
    commands.push_back(write_command(16'h0010, 32'h1));
    commands.push_back(write_command(16'h0014, 32'h1));
    commands.push_back(write_command(16'h0018, 32'h1));
    commands.push_back(write_command(16'h0204, 32'h1));
    commands.push_back(write_command(16'h0400, 32'h1));
    commands.push_back(write_command(16'h046C, 32'h1));
    commands.push_back(read_command(16'h001C));
    commands.push_back(read_command(16'h0006));
    commands.push_back(write_command(16'h0005, 32'h0));
    commands.push_back(read_command(16'h0100 + 16'(4 * CONTEXTS)));
    commands.push_back(write_command(16'h0100 + 16'(4 * CONTEXTS), 32'h1));
    commands.push_back(read_command(16'h0200 + 16'(4 * CONTEXTS)));
    commands.push_back(read_command(16'h0470));
    commands.push_back(read_command(16'h0300));
    commands.push_back(read_command(16'hFFFC));
    commands.push_back(read_command(16'h0800));
    commands.push_back({32'h5, 8'h00, 8'h03, 16'h0004});
    commands.push_back({32'h5, 8'h00, 8'h00, 16'h0004});
    commands.push_back({32'h5, 8'h00, 8'h81, 16'h0004});
    run_commands(commands);
    check_outputs();

    // command counts from none to eight, then too many and a partial command
    for (int n = 0; n <= 8; n++) begin
      commands.delete();
      for (int k = 0; k < n; k++) commands.push_back(read_command(16'h0400 + 16'(4 * ($urandom % 28))));
      send_packet({$urandom, $urandom}, commands, 0);
    end
    for (int n = 9; n <= 14; n++) begin
      commands.delete();
      for (int k = 0; k < n; k++) commands.push_back(write_command(16'h0008, 32'(k + 10 * n)));
      send_packet({$urandom, $urandom}, commands, 0);
    end
    for (int extra = 1; extra < 8; extra++) begin
      commands.delete();
      for (int k = 0; k < extra % 4 + 1; k++) commands.push_back(read_command(16'h000C));
      send_packet({$urandom, $urandom}, commands, extra);
    end
    commands.delete();
    for (int k = 0; k < 8; k++) commands.push_back(read_command(16'h0004));
    send_packet({$urandom, $urandom}, commands, 3);
    commands.delete();
    send_packet({$urandom, $urandom}, commands, 5);
    check_outputs();

    // a new packet waits while the response is held
    ready_percent = 0;
    commands.delete();
    commands.push_back(read_command(16'h0000));
    fork
      send_packet(64'h1, commands, 0);
      begin
        repeat (60) @(posedge clk);
        checks++;
        if (cfg_ready) begin
          fail("cfg_ready high while a response is held");
        end
        ready_percent = 100;
      end
    join
    ready_percent = 70;

    // counters wrap at 32 bits
    dut.counter[5] = 32'hFFFF_FFFF;
    model_counter[5] = 32'hFFFF_FFFF;
    @(negedge clk);
    seg_events[EV_SEG_CUT_SHORT] = 1'b1;
    model_counter[5]++;
    @(negedge clk);
    seg_events = '0;
    repeat (3) @(posedge clk);
    commands.delete();
    commands.push_back(read_command(16'h0414));
    run_commands(commands);

    // final sweep with random traffic on the events
    pulse_events(300);
    read_everything();

    if (errors == 0) begin
      $display("PASS config_unit_tb %0d responses checked", checks);
    end else begin
      $display("FAIL config_unit_tb %0d errors", errors);
    end
    $finish;
  end

endmodule
