`timescale 1ns/1ps

module xprop_reset_tb;

  parameter int RESET_CYCLES = 16;
  parameter int CHECK_CYCLES = 64;

  logic core_clk = 0;
  logic cell_clk = 0;
  logic core_rst_n = 0;
  logic cell_rst_n = 0;

  wire         pkt_in_ready;
  wire         pkt_out_valid;
  wire [127:0] pkt_out_data;
  wire         pkt_out_sop;
  wire         pkt_out_eop;
  wire [3:0]   pkt_out_bytes;
  wire         cell_out_valid;
  wire [127:0] cell_out_data;
  wire         cell_out_sop;
  wire [1:0]   cell_out_plane;
  wire [11:0]  scan_out;

  sar_slice_ports dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cell_clk(cell_clk),
    .cell_rst_n(cell_rst_n),
    .pkt_in_valid(1'b0),
    .pkt_in_ready(pkt_in_ready),
    .pkt_in_data(128'd0),
    .pkt_in_sop(1'b0),
    .pkt_in_eop(1'b0),
    .pkt_in_bytes(4'd0),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(1'b1),
    .pkt_out_data(pkt_out_data),
    .pkt_out_sop(pkt_out_sop),
    .pkt_out_eop(pkt_out_eop),
    .pkt_out_bytes(pkt_out_bytes),
    .cell_in_valid(1'b0),
    .cell_in_data(128'd0),
    .cell_in_sop(1'b0),
    .cell_out_valid(cell_out_valid),
    .cell_out_ready(1'b1),
    .cell_out_data(cell_out_data),
    .cell_out_sop(cell_out_sop),
    .cell_out_plane(cell_out_plane),
    .cell_xoff(4'd0),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  always #0.4715 core_clk = ~core_clk;
  always #0.5 cell_clk = ~cell_clk;

  int unknown = 0;

  task automatic check_one(input string name, input logic value, input string when);
    if (value !== 1'b0 && value !== 1'b1) begin
      $display("%s is %b %s", name, value, when);
      unknown++;
    end
  endtask

  task automatic check(input string when);
    check_one("pkt_in_ready", pkt_in_ready, when);
    check_one("pkt_out_valid", pkt_out_valid, when);
    check_one("pkt_out_sop", pkt_out_sop, when);
    check_one("pkt_out_eop", pkt_out_eop, when);
    for (int k = 0; k < 4; k++) begin
      check_one($sformatf("pkt_out_bytes[%0d]", k), pkt_out_bytes[k], when);
    end
    check_one("cell_out_valid", cell_out_valid, when);
    check_one("cell_out_sop", cell_out_sop, when);
    for (int k = 0; k < 2; k++) begin
      check_one($sformatf("cell_out_plane[%0d]", k), cell_out_plane[k], when);
    end
  endtask

  // a test of the check itself holds one domain out of reset with +skip_cell_reset
  initial begin
    if ($test$plusargs("skip_cell_reset")) begin
      cell_rst_n = 1;
    end
    repeat (RESET_CYCLES) @(posedge core_clk);
    check("at the end of reset");
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge cell_clk);
    cell_rst_n = 1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      #0.2;
      check($sformatf("%0d cycles after reset", cycle));
    end
    $display("xprop reset %s, %0d unknown samples", unknown == 0 ? "PASS" : "FAIL", unknown);
    $finish;
  end

endmodule
