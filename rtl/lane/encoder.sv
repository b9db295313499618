// Backward encoder and bit packer for one block.
// The block's sequences are read last to first, one per cycle, and each goes through the code
// stage, the three state recursions and the field merge into the packer, which fills the 8 KB
// staging buffer. One item more than the sequence count runs down the same pipeline to write the
// final states and the end bit, so a block takes its sequence count plus a fixed latency.
module encoder #(
  parameter int SEQUENCE_LATENCY   = 1,
  parameter int STAGE_ADDRESS_BITS = 10
) (
  input  logic             clk,
  input  logic             rst,

  // block
  input  logic             start,
  input  logic [10:0]      sequence_count,
  input  logic [3:0]       ll_table_log,
  input  logic [3:0]       ml_table_log,
  input  logic [3:0]       of_table_log,
  input  logic             ll_rle,
  input  logic             ml_rle,
  input  logic             of_rle,
  output logic             busy,
  output logic             done,
  output logic [13:0]      stream_bytes,
  output logic             overflow,

  // sequence store
  output logic             sequence_read,
  output logic [9:0]       sequence_address,
  input  logic [12:0]      sequence_ll,
  input  logic [13:0]      sequence_ml,
  input  logic [14:0]      sequence_ov,

  // table writes, index 0 literal length, 1 match length, 2 offset
  input  logic [2:0]       symbol_write,
  input  logic [2:0][5:0]  symbol_address,
  input  logic [2:0][22:0] symbol_data,
  input  logic [2:0]       state_write_a,
  input  logic [2:0][9:0]  state_address_a,
  input  logic [2:0][12:0] state_data_a,
  input  logic [2:0]       state_write_b,
  input  logic [2:0][9:0]  state_address_b,
  input  logic [2:0][12:0] state_data_b,

  // staging buffer
  input  logic [STAGE_ADDRESS_BITS-1:0] stage_address,
  output logic [63:0]      stage_data
);

  // block settings
  logic [10:0] count;
  logic [3:0]  ll_log;
  logic [3:0]  ml_log;
  logic [3:0]  of_log;
  logic        ll_rle_mode;
  logic        ml_rle_mode;
  logic        of_rle_mode;

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      count       <= sequence_count;
      ll_log      <= ll_table_log;
      ml_log      <= ml_table_log;
      of_log      <= of_table_log;
      ll_rle_mode <= ll_rle;
      ml_rle_mode <= ml_rle;
      of_rle_mode <= of_rle;
    end
  end

  // item issue
  // Items run without a gap, because the state RAM output of one item is the address of the next.
  logic        running;
  logic        empty;
  logic [10:0] item;
  logic        item_valid;
  logic        item_opening;
  logic        item_first_move;
  logic        item_finish;
  logic        packer_done;
  logic [13:0] packer_bytes;
  logic        packer_overflow;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      running       <= 1'b0;
      empty         <= 1'b0;
      item_valid    <= 1'b0;
      sequence_read <= 1'b0;
      stream_bytes  <= 14'd0;
      overflow      <= 1'b0;
    end else begin
      done  <= 1'b0;
      empty <= 1'b0;

      if (start && !busy) begin
        busy    <= 1'b1;
        running <= sequence_count != 11'd0;
        empty   <= sequence_count == 11'd0;
      end

      item_valid    <= running;
      sequence_read <= running && item != count;
      if (running && item == count)
        running <= 1'b0;

      if (empty) begin
        busy         <= 1'b0;
        done         <= 1'b1;
        stream_bytes <= 14'd0;
        overflow     <= 1'b0;
      end else if (packer_done) begin
        busy         <= 1'b0;
        done         <= 1'b1;
        stream_bytes <= packer_bytes;
        overflow     <= packer_overflow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy)
      item <= 11'd0;
    else if (running)
      item <= item + 11'd1;

    item_opening     <= item == 11'd0;
    item_first_move  <= item == 11'd1;
    item_finish      <= item == count;
    sequence_address <= 10'(count - 11'd1 - item);
  end

  // sequence store latency
  // The read data is registered before any logic, so that the store may drive it straight from a
  // block RAM output.
  logic [3:0]                      issued_tag;
  logic [4*SEQUENCE_LATENCY+3:0]   tag_delay;
  logic [12:0]                     literal_length;
  logic [13:0]                     match_length;
  logic [14:0]                     offset_value;

  assign issued_tag = tag_delay[4*SEQUENCE_LATENCY+3 -: 4];

  always_ff @(posedge clk) begin
    tag_delay      <= {tag_delay[4*SEQUENCE_LATENCY-1:0], item_valid, item_opening, item_first_move,
                       item_finish};
    literal_length <= sequence_ll;
    match_length   <= sequence_ml;
    offset_value   <= sequence_ov;
  end

  // codes
  logic [3:0]  code_tag;
  logic [5:0]  ll_code;
  logic [5:0]  ml_code;
  logic [4:0]  of_code;
  logic [11:0] ll_extra;
  logic [3:0]  ll_extra_bits;
  logic [11:0] ml_extra;
  logic [3:0]  ml_extra_bits;
  logic [13:0] of_extra;
  logic [3:0]  of_extra_bits;

  enc_codes #(.TAG_BITS(4)) codes (
    .clk,
    .in_tag         (issued_tag),
    .literal_length,
    .match_length,
    .offset_value,
    .out_tag        (code_tag),
    .ll_code,
    .ml_code,
    .of_code,
    .ll_extra,
    .ll_extra_bits,
    .ml_extra,
    .ml_extra_bits,
    .of_extra,
    .of_extra_bits
  );

  logic code_valid;
  logic code_opening;
  logic code_first_move;
  logic code_finish;

  assign {code_valid, code_opening, code_first_move, code_finish} = code_tag;

  // state recursions
  logic [8:0] ll_state_value;
  logic [3:0] ll_state_length;
  logic [8:0] ml_state_value;
  logic [3:0] ml_state_length;
  logic [8:0] of_state_value;
  logic [3:0] of_state_length;

  enc_state_path #(.SYMBOL_BITS(6)) ll_path (
    .clk,
    .busy,
    .table_log       (ll_log),
    .rle             (ll_rle_mode),
    .symbol_write    (symbol_write[0]),
    .symbol_address  (symbol_address[0]),
    .symbol_data     (symbol_data[0]),
    .state_write_a   (state_write_a[0]),
    .state_address_a (state_address_a[0]),
    .state_data_a    (state_data_a[0]),
    .state_write_b   (state_write_b[0]),
    .state_address_b (state_address_b[0]),
    .state_data_b    (state_data_b[0]),
    .item_valid      (code_valid),
    .opening         (code_opening),
    .first_move      (code_first_move),
    .finish          (code_finish),
    .symbol          (ll_code),
    .field_value     (ll_state_value),
    .field_length    (ll_state_length)
  );

  enc_state_path #(.SYMBOL_BITS(6)) ml_path (
    .clk,
    .busy,
    .table_log       (ml_log),
    .rle             (ml_rle_mode),
    .symbol_write    (symbol_write[1]),
    .symbol_address  (symbol_address[1]),
    .symbol_data     (symbol_data[1]),
    .state_write_a   (state_write_a[1]),
    .state_address_a (state_address_a[1]),
    .state_data_a    (state_data_a[1]),
    .state_write_b   (state_write_b[1]),
    .state_address_b (state_address_b[1]),
    .state_data_b    (state_data_b[1]),
    .item_valid      (code_valid),
    .opening         (code_opening),
    .first_move      (code_first_move),
    .finish          (code_finish),
    .symbol          (ml_code),
    .field_value     (ml_state_value),
    .field_length    (ml_state_length)
  );

  enc_state_path #(.SYMBOL_BITS(5)) of_path (
    .clk,
    .busy,
    .table_log       (of_log),
    .rle             (of_rle_mode),
    .symbol_write    (symbol_write[2]),
    .symbol_address  (symbol_address[2][4:0]),
    .symbol_data     (symbol_data[2]),
    .state_write_a   (state_write_a[2]),
    .state_address_a (state_address_a[2]),
    .state_data_a    (state_data_a[2]),
    .state_write_b   (state_write_b[2]),
    .state_address_b (state_address_b[2]),
    .state_data_b    (state_data_b[2]),
    .item_valid      (code_valid),
    .opening         (code_opening),
    .first_move      (code_first_move),
    .finish          (code_finish),
    .symbol          (of_code),
    .field_value     (of_state_value),
    .field_length    (of_state_length)
  );

  // extra bits, delayed to meet the state fields
  localparam int PATH_LATENCY = 5;

  localparam int EXTRAS_BITS = 52;

  logic [EXTRAS_BITS-1:0]              extras;
  logic [PATH_LATENCY*EXTRAS_BITS-1:0] extras_delay;
  logic                                aligned_valid;
  logic                                aligned_finish;
  logic [11:0]                         aligned_ll_extra;
  logic [3:0]                          aligned_ll_bits;
  logic [11:0]                         aligned_ml_extra;
  logic [3:0]                          aligned_ml_bits;
  logic [13:0]                         aligned_of_extra;
  logic [3:0]                          aligned_of_bits;

  assign extras = {code_valid, code_finish, ll_extra, ll_extra_bits, ml_extra, ml_extra_bits, of_extra,
                   of_extra_bits};
  assign {aligned_valid, aligned_finish, aligned_ll_extra, aligned_ll_bits, aligned_ml_extra, aligned_ml_bits,
          aligned_of_extra, aligned_of_bits} = extras_delay[PATH_LATENCY*EXTRAS_BITS-1 -: EXTRAS_BITS];

  always_ff @(posedge clk)
    extras_delay <= {extras_delay[(PATH_LATENCY-1)*EXTRAS_BITS-1:0], extras};

  // field order
  // A sequence writes the offset, match length and literal length state moves and then the literal
  // length, match length and offset extra bits. The finish item writes the match length, offset and
  // literal length final states and the end bit.
  logic [8:0]  merge_value_0;
  logic [3:0]  merge_length_0;
  logic [8:0]  merge_value_1;
  logic [3:0]  merge_length_1;
  logic [11:0] merge_value_3;
  logic [3:0]  merge_length_3;
  logic [11:0] merge_value_4;
  logic [3:0]  merge_length_4;
  logic [13:0] merge_value_5;
  logic [3:0]  merge_length_5;

  always_comb begin
    if (aligned_finish) begin
      merge_value_0  = ml_state_value;
      merge_length_0 = ml_state_length;
      merge_value_1  = of_state_value;
      merge_length_1 = of_state_length;
      merge_value_3  = 12'd1;
      merge_length_3 = 4'd1;
      merge_value_4  = 12'd0;
      merge_length_4 = 4'd0;
      merge_value_5  = 14'd0;
      merge_length_5 = 4'd0;
    end else begin
      merge_value_0  = of_state_value;
      merge_length_0 = of_state_length;
      merge_value_1  = ml_state_value;
      merge_length_1 = ml_state_length;
      merge_value_3  = aligned_ll_extra;
      merge_length_3 = aligned_ll_bits;
      merge_value_4  = aligned_ml_extra;
      merge_length_4 = aligned_ml_bits;
      merge_value_5  = aligned_of_extra;
      merge_length_5 = aligned_of_bits;
    end
  end

  logic        packed_valid;
  logic        packed_last;
  logic [63:0] packed_value;
  logic [6:0]  packed_length;

  enc_field_merge merge (
    .clk,
    .in_valid   (aligned_valid),
    .in_last    (aligned_finish),
    .value_0    (merge_value_0),
    .length_0   (merge_length_0),
    .value_1    (merge_value_1),
    .length_1   (merge_length_1),
    .value_2    (ll_state_value),
    .length_2   (ll_state_length),
    .value_3    (merge_value_3),
    .length_3   (merge_length_3),
    .value_4    (merge_value_4),
    .length_4   (merge_length_4),
    .value_5    (merge_value_5),
    .length_5   (merge_length_5),
    .out_valid  (packed_valid),
    .out_last   (packed_last),
    .out_value  (packed_value),
    .out_length (packed_length)
  );

  // packer and staging buffer
  logic        stage_write;
  logic [STAGE_ADDRESS_BITS-1:0] stage_write_address;
  logic [63:0] stage_write_data;

  enc_packer #(.WORD_ADDRESS_BITS(STAGE_ADDRESS_BITS)) packer (
    .clk,
    .rst,
    .clear         (start && !busy),
    .in_valid      (packed_valid),
    .in_last       (packed_last),
    .in_value      (packed_value),
    .in_length     (packed_length),
    .write         (stage_write),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .done          (packer_done),
    .stream_bytes  (packer_bytes),
    .overflow      (packer_overflow)
  );

  enc_staging_ram #(.ADDRESS_BITS(STAGE_ADDRESS_BITS)) staging (
    .clk,
    .write         (stage_write),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .read_address  (stage_address),
    .read_data     (stage_data)
  );

`ifndef SYNTHESIS
  // Input ranges that keep a sequence within 64 bits. The check waits 32 cycles from the start of the
  // simulation, because until the lane's reset state has reached it the tag pipeline, which has no reset,
  // holds the simulator's start values.
  logic        check_valid;
  int unsigned cycles_since_start;

  initial cycles_since_start = 0;

  assign check_valid = issued_tag[3] && !issued_tag[0] && cycles_since_start >= 32;

  always_ff @(posedge clk) begin
    if (cycles_since_start < 32) cycles_since_start <= cycles_since_start + 1;
    if (check_valid && (match_length < 14'd3 || match_length > 14'd8194 || offset_value == 15'd0))
      $error("sequence out of range: ll %0d ml %0d ov %0d", literal_length, match_length, offset_value);
  end
`endif

endmodule
