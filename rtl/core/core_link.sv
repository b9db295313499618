// Core side of the host link: the dispatcher and the merger, and the handling of a loss of the
// link. A loss from the supervisor, or one this block raises itself on a protocol error, purges the
// merger and the input FIFOs, aborts the lanes and marks every frame in the table for an END abort.
// The link stays down until the host's TXCREDIT full grant arrives.
module core_link (
  input  logic              clk,
  input  logic              reset,

  // packets from the host link, {last, word}, header first and no CRC word
  input  logic              rx_valid,
  output logic              rx_ready,
  input  logic [32:0]       rx_data,

  // packets to the host link
  output logic              tx_valid,
  input  logic              tx_ready,
  output logic [32:0]       tx_data,

  // link state
  input  logic              link_loss,
  input  logic              link_loss_coming,
  input  logic [3:0]        link_cause,
  input  logic [7:0]        link_epoch,
  input  logic              rx_trained,
  input  logic [2:0]        lane_enable,
  output logic              tx_grant,
  output logic              protocol_loss,
  output logic [3:0]        protocol_cause,

  // lanes
  output logic [2:0]        lane_object_valid,
  input  logic [2:0]        lane_object_ready,
  output logic [2:0][20:0]  lane_object_length,
  output logic [2:0]        lane_object_abort,
  output logic [2:0]        lane_in_valid,
  input  logic [2:0]        lane_in_ready,
  output logic [2:0][7:0]   lane_in_byte,
  input  logic [2:0]        lane_out_valid,
  output logic [2:0]        lane_out_ready,
  input  logic [2:0][31:0]  lane_out_data,
  input  logic [2:0][2:0]   lane_out_bytes,
  input  logic [2:0]        lane_out_last,
  input  logic [2:0]        lane_out_abort,

  // counters
  output logic [2:0][31:0]  lane_objects,
  output logic [2:0][31:0]  lane_aborts,
  output logic [2:0][31:0]  lane_input_bytes,
  output logic [2:0][31:0]  lane_output_bytes,
  output logic [31:0]       rx_packets,
  output logic [31:0]       rx_protocol_errors,
  output logic [31:0]       tx_packets
);

  localparam logic [3:0] CAUSE_CREDIT = 4'd14;

  // loss: the supervisor's, or our own one cycle after a protocol error
  logic       dispatch_error, credit_error, raise;
  logic [3:0] dispatch_cause;
  logic       own_loss, loss, loss_coming, waiting;

  assign raise       = (dispatch_error || credit_error) && !waiting && !link_loss;
  assign loss        = link_loss || own_loss;
  assign loss_coming = link_loss_coming || (!reset && raise);

  // The request is held until the supervisor's loss arrives, and packets are dropped meanwhile,
  // because words still in the receive FIFO belong to the link before the loss.
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting        <= 1'b0;
      own_loss       <= 1'b0;
      protocol_cause <= '0;
    end else begin
      own_loss <= raise;
      if (link_loss) begin
        waiting <= 1'b0;
      end else if (raise) begin
        waiting        <= 1'b1;
        protocol_cause <= dispatch_error ? dispatch_cause : CAUSE_CREDIT;
      end
    end
  end

  assign protocol_loss = waiting;

  // dispatcher
  logic              count_rx_packet, count_rx_error, count_tx_packet;
  logic [2:0]        count_byte_in, count_good, count_abort;
  logic              status_queued;
  logic [7:0]        status_epoch;
  logic [2:0]        lane_granted;
  logic              credit_valid, credit_full;
  logic [7:0]        credit_count;
  logic              reject_valid, reject_ready;
  logic [7:0]        reject_tag;
  logic [1:0]        reject_lane;
  logic [2:0]        reject_reason;
  logic [2:0]        head_valid, head_started, head_pop;
  logic [2:0][7:0]   head_tag;
  logic [2:0][2:0]   head_reason;
  logic [2:0]        credit_return, lane_started;

  core_dispatch dispatch (
    .clk, .reset, .loss, .loss_coming, .ignore(waiting),
    .rx_valid, .rx_ready, .rx_data,
    .lane_enable, .status_queued, .status_epoch, .lane_granted,
    .credit_valid, .credit_full, .credit_count,
    .reject_valid, .reject_ready, .reject_tag, .reject_lane, .reject_reason,
    .protocol_error(dispatch_error), .protocol_cause(dispatch_cause),
    .head_valid, .head_tag, .head_reason, .head_started, .head_pop,
    .credit_return, .lane_started,
    .object_valid(lane_object_valid), .object_ready(lane_object_ready), .object_length(lane_object_length),
    .object_abort(lane_object_abort),
    .in_valid(lane_in_valid), .in_ready(lane_in_ready), .in_byte(lane_in_byte),
    .count_packet(count_rx_packet), .count_error(count_rx_error), .count_byte(count_byte_in)
  );

  // merger
  core_merger merger (
    .clk, .reset, .loss,
    .lane_valid(lane_out_valid), .lane_ready(lane_out_ready), .lane_data(lane_out_data),
    .lane_bytes(lane_out_bytes), .lane_last(lane_out_last), .lane_abort(lane_out_abort),
    .head_valid, .head_tag, .head_reason, .head_started, .head_pop,
    .lane_started, .credit_return,
    .credit_valid, .credit_full, .credit_count,
    .reject_valid, .reject_ready, .reject_tag, .reject_lane, .reject_reason,
    .link_epoch, .link_cause, .rx_trained, .lane_enable,
    .status_queued, .status_epoch, .lane_granted,
    .credit_error, .tx_grant,
    .tx_valid, .tx_ready, .tx_data,
    .count_packet(count_tx_packet), .count_good, .count_abort
  );

  // counters
  core_counters counters (
    .clk, .reset,
    .rx_packet(count_rx_packet), .rx_error(count_rx_error), .tx_packet(count_tx_packet),
    .good_end(count_good), .abort_end(count_abort), .byte_in(count_byte_in),
    .word_out(lane_out_valid & lane_out_ready), .word_bytes(lane_out_bytes),
    .lane_objects, .lane_aborts, .lane_input_bytes, .lane_output_bytes,
    .rx_packets, .rx_protocol_errors, .tx_packets
  );

endmodule
