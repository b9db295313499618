// Merger: collects each lane's frame words into its output FIFO and writes every packet to the host,
// one word per cycle. Between packets it picks a receive credit return, then an END abort for a
// rejected OPEN, then the lanes round robin, and a frame's END follows its last DATA at once. After a
// loss it writes nothing until the host's full grant, then the END aborts of the frame table, STATUS
// and the three receive grants, while the frames that were in a lane at the loss are read out and
// dropped.
module core_merger (
  input  logic              clk,
  input  logic              reset,
  input  logic              loss,

  // lanes
  input  logic [2:0]        lane_valid,
  output logic [2:0]        lane_ready,
  input  logic [2:0][31:0]  lane_data,
  input  logic [2:0][2:0]   lane_bytes,
  input  logic [2:0]        lane_last,
  input  logic [2:0]        lane_abort,

  // frame table heads
  input  logic [2:0]        head_valid,
  input  logic [2:0][7:0]   head_tag,
  input  logic [2:0][2:0]   head_reason,
  input  logic [2:0]        head_started,
  output logic [2:0]        head_pop,

  input  logic [2:0]        lane_started,
  input  logic [2:0]        credit_return,

  // TXCREDIT from the dispatcher
  input  logic              credit_valid,
  input  logic              credit_full,
  input  logic [7:0]        credit_count,

  input  logic              reject_valid,
  output logic              reject_ready,
  input  logic [7:0]        reject_tag,
  input  logic [1:0]        reject_lane,
  input  logic [2:0]        reject_reason,

  // link
  input  logic [7:0]        link_epoch,
  input  logic [3:0]        link_cause,
  input  logic              rx_trained,
  input  logic [2:0]        lane_enable,
  output logic              status_queued,
  output logic [7:0]        status_epoch,
  output logic [2:0]        lane_granted,
  output logic              credit_error,
  output logic              tx_grant,

  // packets to the host, {last, word}
  output logic              tx_valid,
  input  logic              tx_ready,
  output logic [32:0]       tx_data,

  // counted events
  output logic              count_packet,
  output logic [2:0]        count_good,
  output logic [2:0]        count_abort
);

  localparam logic [3:0] TYPE_DATA     = 4'h2;
  localparam logic [3:0] TYPE_END      = 4'h3;
  localparam logic [3:0] TYPE_RXCREDIT = 4'h5;
  localparam logic [3:0] TYPE_STATUS   = 4'h6;

  localparam logic [7:0] TX_GRANT_MAX = 8'd8;
  localparam logic [7:0] RX_GRANT     = 8'd10;

  // output FIFOs
  logic [2:0]       fifo_valid, fifo_pop, fifo_last, fifo_complete, fifo_abort;
  logic [2:0][31:0] fifo_data;
  logic [9:0]       fifo_words [3];
  logic [9:0]       fifo_frame_words [3];
  logic [20:0]      fifo_frame_bytes [3];

  for (genvar l = 0; l < 3; l++) begin : output_fifos
    core_frame_fifo fifo (
      .clk, .reset,
      .in_valid(lane_valid[l]), .in_ready(lane_ready[l]), .in_data(lane_data[l]), .in_bytes(lane_bytes[l]),
      .in_last(lane_last[l]), .in_abort(lane_abort[l]),
      .out_valid(fifo_valid[l]), .out_pop(fifo_pop[l]), .out_data(fifo_data[l]), .out_last(fifo_last[l]),
      .words(fifo_words[l]), .frame_complete(fifo_complete[l]), .frame_words(fifo_frame_words[l]),
      .frame_bytes(fifo_frame_bytes[l]), .frame_abort(fifo_abort[l])
    );
  end

  // link mode
  typedef enum logic [1:0] {DOWN, ENDS, STATUS, GRANTS} mode_t;
  logic  mode_up;
  mode_t mode;
  logic [1:0] step_lane;

  // packet being written, kept as its header fields
  typedef enum logic [1:0] {KIND_DATA, KIND_END, KIND_STATUS, KIND_CREDIT} kind_t;
  logic        busy, in_header;
  kind_t       kind;
  logic [7:0]  field_tag, field_count;
  logic [1:0]  packet_lane;
  logic        field_flag;
  logic [3:0]  field_reason;
  logic [20:0] field_bytes;
  logic [6:0]  data_left;
  logic        end_follows, pops_head;
  logic        handshake;
  logic [3:0]  packet_type;
  logic [31:0] header_word, payload_word;

  // The lane leaves whatever was in its buffer after a frame's last byte, and the link wants zeros.
  logic [31:0] last_mask;
  logic [1:0]  last_bytes;

  assign last_bytes = fifo_frame_bytes[packet_lane][1:0];
  assign last_mask  = !fifo_last[packet_lane] || last_bytes == 2'd0 ? 32'hFFFFFFFF :
                      last_bytes == 2'd1 ? 32'h000000FF : last_bytes == 2'd2 ? 32'h0000FFFF : 32'h00FFFFFF;

  always_comb begin
    case (kind)
      KIND_DATA:   packet_type = TYPE_DATA;
      KIND_END:    packet_type = TYPE_END;
      KIND_STATUS: packet_type = TYPE_STATUS;
      default:     packet_type = TYPE_RXCREDIT;
    endcase
    header_word  = {packet_type, 8'h00, field_tag, packet_lane, 1'b0, field_flag, field_count};
    payload_word = kind == KIND_STATUS ? {status_epoch, 8'd0, link_cause, 8'd0, rx_trained, lane_enable}
                                       : {field_reason, 7'd0, field_bytes};
    tx_valid = busy && !loss && (in_header || kind != KIND_DATA || fifo_valid[packet_lane]);
    if (in_header)              tx_data = {kind == KIND_CREDIT, header_word};
    else if (kind == KIND_DATA) tx_data = {data_left == 7'd1, fifo_data[packet_lane] & last_mask};
    else                        tx_data = {1'b1, payload_word};
  end

  assign handshake = tx_valid && tx_ready;

  // credits
  logic [3:0] tx_credits;
  logic [3:0] rx_return [3];
  logic       full_grant_ok;

  assign full_grant_ok = credit_valid && credit_full && !mode_up && mode == DOWN && credit_count <= TX_GRANT_MAX;
  assign credit_error  = credit_valid && !full_grant_ok &&
                         (credit_full || (mode == DOWN && !mode_up) ||
                          9'(tx_credits) + 9'(credit_count) > 9'(TX_GRANT_MAX));
  assign tx_grant      = full_grant_ok && !loss;

  // rejected OPENs waiting for their END
  logic [7:0] reject_tags [4];
  logic [1:0] reject_lanes [4];
  logic [2:0] reject_reasons [4];
  logic [1:0] reject_write, reject_read;
  logic [2:0] reject_count;
  logic       reject_push, reject_take;

  assign reject_ready = reject_count != 3'd4;
  assign reject_push  = reject_valid && reject_ready && !loss;

  // frames to drop after a loss
  logic [4:0] lane_frames [3];
  logic [4:0] discard [3];

  // choice between packets, from each lane's state registered a cycle before
  logic       choose, settled;
  logic [2:0] return_wanted, lane_end_only, lane_data_ready, lane_wanted, data_ends;
  logic [6:0] data_length [3];
  logic [1:0] return_lane, rotation, chosen_lane, table_lane;
  logic       reject_waiting;

  // A lane's fill counts are a cycle old, so after each packet we wait a cycle before choosing.
  assign choose = !busy && settled && !loss;

  always_ff @(posedge clk) begin
    settled <= !busy && !reset && !loss;
    reject_waiting <= reject_count != '0;
    for (int l = 0; l < 3; l++) begin
      return_wanted[l]   <= rx_return[l] != '0;
      lane_end_only[l]   <= discard[l] == '0 && head_valid[l] && !head_started[l] && head_reason[l] != 3'd0;
      data_ends[l]       <= fifo_complete[l] && fifo_frame_words[l] <= 10'd64;
      data_length[l]     <= fifo_complete[l] && fifo_frame_words[l] <= 10'd64 ? 7'(fifo_frame_words[l]) : 7'd64;
      lane_data_ready[l] <= discard[l] == '0 && head_valid[l] && head_started[l] && tx_credits != '0 &&
                            (fifo_complete[l] || fifo_words[l] >= 10'd64);
    end
  end

  always_comb begin
    lane_wanted = lane_end_only | lane_data_ready;
    return_lane = return_wanted[0] ? 2'd0 : return_wanted[1] ? 2'd1 : 2'd2;
    chosen_lane = rotation;
    if (!lane_wanted[rotation]) begin
      if (lane_wanted[rotation == 2'd2 ? 2'd0 : rotation + 2'd1]) chosen_lane = rotation == 2'd2 ? 2'd0 : rotation + 2'd1;
      else                                                        chosen_lane = rotation == 2'd0 ? 2'd2 : rotation - 2'd1;
    end
    table_lane = mode_up ? chosen_lane : step_lane;
  end

  // what the next packet is
  logic        take_burst, take_return, take_data, take_lane;
  logic        next_valid;
  kind_t       next_kind;
  logic [7:0]  next_tag, next_count;
  logic [1:0]  next_lane;
  logic        next_flag, next_pops;
  logic [3:0]  next_reason;

  assign take_burst  = choose && !mode_up && mode != DOWN;
  assign take_return = choose && mode_up && return_wanted != '0;
  assign reject_take = choose && mode_up && !take_return && reject_waiting;
  assign take_lane   = choose && mode_up && !take_return && !reject_take && lane_wanted != '0;
  assign take_data   = take_lane && !lane_end_only[chosen_lane];

  always_comb begin
    next_valid  = 1'b0;
    next_kind   = KIND_END;
    next_tag    = head_tag[table_lane];
    next_lane   = table_lane;
    next_flag   = 1'b1;
    next_count  = 8'd1;
    next_reason = {1'b0, head_reason[table_lane]};
    next_pops   = 1'b1;
    if (take_burst) begin
      case (mode)
        ENDS: begin
          next_valid  = head_valid[step_lane];
          next_reason = 4'd1;
        end
        STATUS: begin
          next_valid = 1'b1;
          next_kind  = KIND_STATUS;
          next_tag   = '0;
          next_lane  = '0;
          next_flag  = 1'b0;
          next_pops  = 1'b0;
        end
        default: begin
          next_valid = 1'b1;
          next_kind  = KIND_CREDIT;
          next_tag   = '0;
          next_count = RX_GRANT;
          next_pops  = 1'b0;
        end
      endcase
    end else if (take_return) begin
      next_valid = 1'b1;
      next_kind  = KIND_CREDIT;
      next_tag   = '0;
      next_lane  = return_lane;
      next_flag  = 1'b0;
      next_count = 8'(rx_return[return_lane]);
      next_pops  = 1'b0;
    end else if (reject_take) begin
      next_valid  = 1'b1;
      next_tag    = reject_tags[reject_read];
      next_lane   = reject_lanes[reject_read];
      next_reason = {1'b0, reject_reasons[reject_read]};
      next_pops   = 1'b0;
    end else if (take_lane) begin
      next_valid = 1'b1;
      if (take_data) begin
        next_kind  = KIND_DATA;
        next_flag  = 1'b0;
        next_count = 8'(data_length[chosen_lane]);
        next_pops  = 1'b0;
      end
    end
  end

  // packet writer
  always_ff @(posedge clk) begin
    if (reset || loss) begin
      busy          <= 1'b0;
      mode_up       <= 1'b0;
      mode          <= DOWN;
      status_queued <= 1'b0;
      lane_granted  <= '0;
      rotation      <= '0;
    end else begin
      if (full_grant_ok) begin
        mode      <= ENDS;
        step_lane <= '0;
      end

      // after training: END aborts lane by lane, STATUS, then the three grants
      if (take_burst) begin
        case (mode)
          ENDS: begin
            if (!head_valid[step_lane]) begin
              if (step_lane == 2'd2) mode <= STATUS;
              else                   step_lane <= step_lane + 2'd1;
            end
          end
          STATUS: begin
            status_epoch <= link_epoch;
            mode         <= GRANTS;
            step_lane    <= '0;
          end
          GRANTS: begin
            step_lane <= step_lane + 2'd1;
            if (step_lane == 2'd2) mode_up <= 1'b1;
          end
          default: ;
        endcase
      end
      if (take_lane) rotation <= chosen_lane == 2'd2 ? 2'd0 : chosen_lane + 2'd1;

      if (next_valid) begin
        busy         <= 1'b1;
        in_header    <= 1'b1;
        kind         <= next_kind;
        field_tag    <= next_tag;
        packet_lane  <= next_lane;
        field_flag   <= next_flag;
        field_count  <= next_count;
        field_reason <= next_reason;
        field_bytes  <= '0;
        pops_head    <= next_pops;
        end_follows  <= data_ends[chosen_lane];
        data_left    <= data_length[chosen_lane];
      end

      if (handshake) begin
        if (in_header) begin
          in_header <= 1'b0;
          if (kind == KIND_CREDIT) busy <= 1'b0;
          if (kind == KIND_CREDIT && field_flag) lane_granted[packet_lane] <= 1'b1;
        end else if (kind == KIND_DATA) begin
          data_left <= data_left - 7'd1;
          if (data_left == 7'd1) begin
            if (end_follows) begin
              // the END of this frame goes out next, before any other packet
              in_header    <= 1'b1;
              kind         <= KIND_END;
              field_flag   <= fifo_abort[packet_lane];
              field_count  <= 8'd1;
              field_reason <= fifo_abort[packet_lane] ? {1'b0, head_reason[packet_lane]} : 4'd0;
              field_bytes  <= fifo_abort[packet_lane] ? 21'd0 : fifo_frame_bytes[packet_lane];
              pops_head    <= 1'b1;
            end else begin
              busy <= 1'b0;
            end
          end
        end else begin
          busy <= 1'b0;
          if (kind == KIND_STATUS) status_queued <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      head_pop[l] = handshake && in_header && pops_head && packet_lane == 2'(l);
      fifo_pop[l] = !loss && ((handshake && !in_header && kind == KIND_DATA && packet_lane == 2'(l)) ||
                              (discard[l] != '0 && fifo_valid[l]));
    end
  end

  // credits, rejected OPENs and dropped frames
  always_ff @(posedge clk) begin
    if (reset || loss) begin
      tx_credits   <= '0;
      reject_write <= '0;
      reject_read  <= '0;
      reject_count <= '0;
      for (int l = 0; l < 3; l++) rx_return[l] <= '0;
    end else begin
      if (full_grant_ok) begin
        tx_credits <= 4'(credit_count);
      end else begin
        tx_credits <= tx_credits + (credit_valid && !credit_full && !credit_error ? 4'(credit_count) : 4'd0)
                      - 4'(take_data);
      end
      for (int l = 0; l < 3; l++) begin
        if (take_return && return_lane == 2'(l)) rx_return[l] <= 4'(credit_return[l]);
        else                                     rx_return[l] <= rx_return[l] + 4'(credit_return[l]);
      end
      if (reject_push) begin
        reject_tags[reject_write]    <= reject_tag;
        reject_lanes[reject_write]   <= reject_lane;
        reject_reasons[reject_write] <= reject_reason;
        reject_write <= reject_write + 2'd1;
      end
      if (reject_take) reject_read <= reject_read + 2'd1;
      reject_count <= reject_count + 3'(reject_push) - 3'(reject_take);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (reset) begin
        lane_frames[l] <= '0;
        discard[l]     <= '0;
      end else begin
        lane_frames[l] <= lane_frames[l] + 5'(lane_started[l]) - 5'(fifo_pop[l] && fifo_last[l]);
        if (loss) discard[l] <= lane_frames[l];
        else if (fifo_pop[l] && fifo_last[l] && discard[l] != '0) discard[l] <= discard[l] - 5'd1;
      end
    end
  end

  // counted events
  assign count_packet = handshake && in_header;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      count_good[l]  = handshake && in_header && packet_lane == 2'(l) && kind == KIND_END && !field_flag;
      count_abort[l] = handshake && in_header && packet_lane == 2'(l) && kind == KIND_END && field_flag;
    end
  end

endmodule
