// Testbench top: core_link with three lanes, the behavioural model or the real lane (REAL_LANES)
module tb_core_top (
  input  logic              clk,
  input  logic              reset,

  input  logic              rx_valid,
  output logic              rx_ready,
  input  logic [32:0]       rx_data,
  output logic              tx_valid,
  input  logic              tx_ready,
  output logic [32:0]       tx_data,

  input  logic              link_loss,
  input  logic [3:0]        link_cause,
  input  logic [7:0]        link_epoch,
  input  logic              rx_trained,
  input  logic [2:0]        lane_enable,
  output logic              tx_grant,
  output logic              protocol_loss,
  output logic [3:0]        protocol_cause,

  input  logic [2:0]        stall_in,
  input  logic [2:0]        stall_out,
  input  logic [15:0]       delay,

  output logic [2:0]        lane_taken,
  output logic [2:0]        lane_started,
  output logic [2:0]        lane_frame_end,
  output logic [2:0][31:0]  lane_objects,
  output logic [2:0][31:0]  lane_aborts,
  output logic [2:0][31:0]  lane_input_bytes,
  output logic [2:0][31:0]  lane_output_bytes,
  output logic [31:0]       rx_packets,
  output logic [31:0]       rx_protocol_errors,
  output logic [31:0]       tx_packets
);

  logic [2:0]        object_valid, object_ready, object_abort;
  logic [2:0][20:0]  object_length;
  logic [2:0]        in_valid, in_ready;
  logic [2:0][7:0]   in_byte;
  logic [2:0]        out_valid, out_ready, out_last, out_abort;
  logic [2:0][31:0]  out_data;
  logic [2:0][2:0]   out_bytes;

  // The host link gives its loss pulse with the epoch and cause, and a cycle ahead the same pulse
  // as link_loss_coming, so the host model's loss is passed on a cycle later here. The transmit
  // FIFO takes nothing in the cycle between, as the real one is held in reset then.
  logic       loss_pulse, link_tx_valid, link_tx_ready;
  logic [3:0] cause_at_pulse;
  logic [7:0] epoch_at_pulse;

  always_ff @(posedge clk) begin
    loss_pulse     <= link_loss && !reset;
    cause_at_pulse <= link_cause;
    epoch_at_pulse <= link_epoch;
  end

  assign link_tx_ready = tx_ready && !link_loss;
  assign tx_valid      = link_tx_valid && !link_loss;

  core_link link (
    .clk, .reset,
    .rx_valid, .rx_ready, .rx_data, .tx_valid(link_tx_valid), .tx_ready(link_tx_ready), .tx_data,
    .link_loss(loss_pulse), .link_loss_coming(link_loss && !reset), .link_cause(cause_at_pulse),
    .link_epoch(epoch_at_pulse), .rx_trained, .lane_enable,
    .tx_grant, .protocol_loss, .protocol_cause,
    .lane_object_valid(object_valid), .lane_object_ready(object_ready), .lane_object_length(object_length),
    .lane_object_abort(object_abort), .lane_in_valid(in_valid), .lane_in_ready(in_ready), .lane_in_byte(in_byte),
    .lane_out_valid(out_valid), .lane_out_ready(out_ready), .lane_out_data(out_data), .lane_out_bytes(out_bytes),
    .lane_out_last(out_last), .lane_out_abort(out_abort),
    .lane_objects, .lane_aborts, .lane_input_bytes, .lane_output_bytes,
    .rx_packets, .rx_protocol_errors, .tx_packets
  );

  assign lane_taken   = in_valid & in_ready;
  assign lane_started = object_valid & object_ready;
  assign lane_frame_end = out_valid & out_ready & out_last;

  for (genvar l = 0; l < 3; l++) begin : lanes
`ifdef REAL_LANES
    logic [31:0] frames_good, frames_aborted, input_bytes, output_bytes;
    logic [31:0] stall_output_cycles, stall_input_cycles, gate_wait_cycles, port_conflicts;
    logic        finder_fault;

    lane unit (
      .clk, .reset,
      .object_valid(object_valid[l]), .object_ready(object_ready[l]), .object_length(object_length[l]),
      .object_abort(object_abort[l]), .repeat_tables(1'b1),
      .in_valid(in_valid[l]), .in_ready(in_ready[l]), .in_byte(in_byte[l]),
      .out_valid(out_valid[l]), .out_ready(out_ready[l]), .out_data(out_data[l]), .out_bytes(out_bytes[l]),
      .out_last(out_last[l]), .out_abort(out_abort[l]),
      .frames_good, .frames_aborted, .input_bytes, .output_bytes,
      .stall_output_cycles, .stall_input_cycles, .gate_wait_cycles, .port_conflicts, .finder_fault
    );
`else
    tb_lane_model unit (
      .clk, .reset,
      .object_valid(object_valid[l]), .object_ready(object_ready[l]), .object_length(object_length[l]),
      .object_abort(object_abort[l]),
      .in_valid(in_valid[l]), .in_ready(in_ready[l]), .in_byte(in_byte[l]),
      .out_valid(out_valid[l]), .out_ready(out_ready[l]), .out_data(out_data[l]), .out_bytes(out_bytes[l]),
      .out_last(out_last[l]), .out_abort(out_abort[l]),
      .stall_in(stall_in[l]), .stall_out(stall_out[l]), .delay
    );
`endif
  end

endmodule
