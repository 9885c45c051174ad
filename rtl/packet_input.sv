module packet_input
  import sar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_in,
  input  logic                 hold,

  input  logic                 pkt_in_valid,
  output logic                 pkt_in_ready,
  input  logic [127:0]         pkt_in_data,
  input  logic                 pkt_in_sop,
  input  logic                 pkt_in_eop,
  input  logic [3:0]           pkt_in_bytes,

  output logic                 seg_valid,
  input  logic                 seg_ready,
  output logic [127:0]         seg_data,
  output logic                 seg_sop,
  output logic                 seg_close,
  output logic                 seg_eop,
  output logic [3:0]           seg_bytes,
  input  logic                 seg_empty,

  output logic                 cfg_valid,
  input  logic                 cfg_ready,
  output logic [127:0]         cfg_data,
  output logic                 cfg_sop,
  output logic                 cfg_eop,
  output logic [3:0]           cfg_bytes,

  output logic [IN_EVENTS-1:0] events
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst_in;
  end

  // input register
  logic         head_valid;
  logic         head_ready;
  logic [127:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [3:0]   head_bytes;

  // rst_in rather than reset keeps ready low from the first cycle of the registered reset
  skid_register #(
    .WIDTH (134)
  ) u_input_register (
    .clk       (clk),
    .reset     (reset),
    .stop      (hold || rst_in),
    .in_valid  (pkt_in_valid),
    .in_ready  (pkt_in_ready),
    .in_data   ({pkt_in_data, pkt_in_sop, pkt_in_eop, pkt_in_bytes}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_data, head_sop, head_eop, head_bytes})
  );

  // routing by tag type
  logic in_packet;
  logic to_config;
  logic route_config;
  logic stray;
  logic close_data;

  assign route_config = head_sop ? head_data[TAG_TYPE] : to_config;
  assign stray = !head_sop && !in_packet;

  // a configuration sop that cuts an open data packet is first shown to the segmenter as a close beat
  assign close_data = head_sop && head_data[TAG_TYPE] && in_packet && !to_config;

  // A configuration packet waits until the segmenter's input register is empty, so that every data packet taken
  // before it has started and read TX enable and its context's plane before the packet's writes land.
  assign seg_valid = head_valid && !stray && (!route_config || close_data);
  assign cfg_valid = head_valid && !stray && route_config && !close_data && seg_empty;
  assign head_ready = stray || (!close_data && (route_config ? cfg_ready && seg_empty : seg_ready));
  assign seg_close = close_data;

  assign seg_data = head_data;
  assign seg_sop = head_sop;
  assign seg_eop = head_eop;
  assign seg_bytes = head_bytes;
  assign cfg_data = head_data;
  assign cfg_sop = head_sop;
  assign cfg_eop = head_eop;
  assign cfg_bytes = head_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      to_config <= 1'b0;
      events <= '0;
    end else begin
      if (head_valid && head_ready && !stray) begin
        in_packet <= !head_eop;
        to_config <= route_config;
      end else if (seg_valid && seg_ready && close_data) begin
        in_packet <= 1'b0;
      end
      events[EV_IN_DATA] <= seg_valid && seg_ready && head_sop && !close_data;
      events[EV_IN_CONFIG] <= cfg_valid && cfg_ready && head_sop;
    end
  end

endmodule
