// Rate testbench top: core_link and three real lanes on the core clock, wired as in slice_top
module tb_rate_top (
  input  logic              clk,
  input  logic              reset,

  // host side of the core link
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
  input  logic              repeat_tables,
  output logic              tx_grant,
  output logic              protocol_loss,
  output logic [3:0]        protocol_cause,

  // lane handshakes, seen from outside
  output logic [2:0]        lane_started,
  output logic [2:0]        lane_offered,
  output logic [2:0]        lane_taken,
  output logic [2:0]        lane_out_offered,
  output logic [2:0]        lane_out_taken,
  output logic [2:0]        lane_frame_end,

  // lane counters
  output logic [2:0][31:0]  frames_good,
  output logic [2:0][31:0]  frames_aborted,
  output logic [2:0][31:0]  stall_output_cycles,
  output logic [2:0][31:0]  stall_input_cycles,
  output logic [2:0][31:0]  gate_wait_cycles,
  output logic [2:0][31:0]  port_conflicts,
  output logic [2:0]        finder_fault,

  // back-end sequencer state and head block of each lane, and the ring's block closes, read
  // through the hierarchy
  output logic [2:0][3:0]   backend_state,
  output logic [2:0][10:0]  head_sequences,
  output logic [2:0][13:0]  head_size,
  output logic [2:0]        block_closed
);

  logic [2:0]       object_valid, object_ready, object_abort;
  logic [2:0][20:0] object_length;
  logic [2:0]       in_valid, in_ready;
  logic [2:0][7:0]  in_byte;
  logic [2:0]       start_valid, start_ready, start_abort;
  logic [2:0][20:0] start_length;
  logic [2:0]       byte_valid, byte_ready;
  logic [2:0][7:0]  byte_value;
  logic [2:0]       out_valid, out_ready, out_last, out_abort;
  logic [2:0][31:0] out_data;
  logic [2:0][2:0]  out_bytes;

  /* verilator lint_off PINCONNECTEMPTY */
  core_link fabric (
    .clk, .reset,
    .rx_valid, .rx_ready, .rx_data, .tx_valid, .tx_ready, .tx_data,
    .link_loss, .link_loss_coming(1'b0), .link_cause, .link_epoch, .rx_trained, .lane_enable,
    .tx_grant, .protocol_loss, .protocol_cause,
    .lane_object_valid(start_valid), .lane_object_ready(start_ready), .lane_object_length(start_length),
    .lane_object_abort(start_abort),
    .lane_in_valid(byte_valid), .lane_in_ready(byte_ready), .lane_in_byte(byte_value),
    .lane_out_valid(out_valid), .lane_out_ready(out_ready), .lane_out_data(out_data),
    .lane_out_bytes(out_bytes), .lane_out_last(out_last), .lane_out_abort(out_abort),
    .lane_objects(), .lane_aborts(), .lane_input_bytes(), .lane_output_bytes(),
    .rx_packets(), .rx_protocol_errors(), .tx_packets()
  );

  // the same register slice as in slice_top
  for (genvar index = 0; index < 3; index++) begin : lanes
    lane_input_slice slice (
      .clk, .reset,
      .object_valid(start_valid[index]), .object_ready(start_ready[index]),
      .object_length(start_length[index]), .object_abort(start_abort[index]),
      .in_valid(byte_valid[index]), .in_ready(byte_ready[index]), .in_byte(byte_value[index]),
      .lane_object_valid(object_valid[index]), .lane_object_ready(object_ready[index]),
      .lane_object_length(object_length[index]), .lane_object_abort(object_abort[index]),
      .lane_in_valid(in_valid[index]), .lane_in_ready(in_ready[index]), .lane_in_byte(in_byte[index])
    );

    lane compress (
      .clk, .reset,
      .object_valid(object_valid[index]), .object_ready(object_ready[index]),
      .object_length(object_length[index]), .object_abort(object_abort[index]), .repeat_tables,
      .in_valid(in_valid[index]), .in_ready(in_ready[index]), .in_byte(in_byte[index]),
      .out_valid(out_valid[index]), .out_ready(out_ready[index]), .out_data(out_data[index]),
      .out_bytes(out_bytes[index]), .out_last(out_last[index]), .out_abort(out_abort[index]),
      .frames_good(frames_good[index]), .frames_aborted(frames_aborted[index]),
      .input_bytes(), .output_bytes(),
      .stall_output_cycles(stall_output_cycles[index]), .stall_input_cycles(stall_input_cycles[index]),
      .gate_wait_cycles(gate_wait_cycles[index]), .port_conflicts(port_conflicts[index]),
      .finder_fault(finder_fault[index])
    );

    assign backend_state[index]  = 4'(compress.sequencer.state);
    assign head_sequences[index] = compress.head.sequences;
    assign head_size[index]      = compress.head.size;
    assign block_closed[index]   = compress.block_valid && compress.block_ready;
  end
  /* verilator lint_on PINCONNECTEMPTY */

  assign lane_started     = object_valid & object_ready;
  assign lane_offered     = in_valid;
  assign lane_taken       = in_valid & in_ready;
  assign lane_out_offered = out_valid;
  assign lane_out_taken   = out_valid & out_ready;
  assign lane_frame_end   = out_valid & out_ready & out_last;

endmodule
