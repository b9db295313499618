// One compression lane: match finder, block buffer ring, recode pass, table builder, encoder,
// XXH64 and emission. The lane takes one object at a time and turns it into one frame on its
// 32-bit output. The match finder fills the ring while the back end works on earlier blocks,
// and the two meet only through the ring's space accounting, so a frame depends on nothing but
// its own object.
module lane
  import ring_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // object start and abort
  input  logic        object_valid,
  output logic        object_ready,
  input  logic [20:0] object_length,
  input  logic        object_abort,

  // repeat-table mode, taken with each object start
  input  logic        repeat_tables,

  // object bytes
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_byte,

  // frame words, first byte in bits 7:0
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [2:0]  out_bytes,
  output logic        out_last,
  output logic        out_abort,

  // counters
  output logic [31:0] frames_good,
  output logic [31:0] frames_aborted,
  output logic [31:0] input_bytes,
  output logic [31:0] output_bytes,
  output logic [31:0] stall_output_cycles,
  output logic [31:0] stall_input_cycles,
  output logic [31:0] gate_wait_cycles,
  output logic [31:0] port_conflicts,
  output logic        finder_fault
);

  // input side
  // An abort is acted on one cycle after the request, which keeps the input port off the ring's
  // and the match finder's clears. No byte and no start is taken in either cycle.
  logic        taking;
  logic [20:0] remaining;
  logic        accept, abort, take;
  logic        finder_object_ready, finder_in_ready, ring_object_room;

  assign object_ready = !reset && !taking && !object_abort && finder_object_ready && ring_object_room;
  assign accept       = object_valid && object_ready;
  assign in_ready     = taking && !object_abort && !abort && finder_in_ready;
  assign take         = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (reset) abort <= 1'b0;
    else       abort <= object_abort && taking && !abort;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taking <= 1'b0;
    end else if (accept) begin
      taking    <= object_length != 21'd0;
      remaining <= object_length;
    end else if (abort) begin
      taking <= 1'b0;
    end else if (take) begin
      remaining <= remaining - 21'd1;
      if (remaining == 21'd1) taking <= 1'b0;
    end
  end

  // match finder
  logic        sequence_valid, sequence_ready;
  logic [13:0] sequence_literal_length, sequence_match_length;
  logic [14:0] sequence_distance;
  logic [15:0] sequence_offset_value;
  logic        block_valid, block_ready;
  logic [20:0] block_start, block_close;
  logic [13:0] block_literals;
  logic [10:0] block_sequences;
  logic        block_last;
  history_t    block_history;
  logic        raw_valid, raw_ready, raw_literal;
  logic [7:0]  raw_byte;

  match_finder finder (
    .clk, .reset,
    .object_abort(abort),
    .object_valid(object_valid && !taking && !object_abort && ring_object_room),
    .object_ready(finder_object_ready), .object_length,
    .in_valid(in_valid && taking && !object_abort && !abort), .in_ready(finder_in_ready), .in_byte,
    .sequence_valid, .sequence_ready, .sequence_literal_length, .sequence_match_length, .sequence_distance,
    .sequence_offset_value,
    .block_valid, .block_ready, .block_start, .block_close, .block_literals, .block_sequences, .block_last,
    .block_history,
    .raw_valid, .raw_ready, .raw_byte, .raw_literal,
    .stall_input_cycles, .stall_output_cycles, .gate_wait_cycles, .port_conflicts,
    .fault(finder_fault)
  );

  // ring
  logic        raw_write, sequence_write;
  logic [13:0] raw_write_address;
  logic [8:0]  raw_write_data;
  logic [10:0] sequence_write_address;
  logic [44:0] sequence_write_data;
  logic        histogram_count, histogram_release, histogram_abort;
  logic [1:0]  histogram_slot, histogram_release_slot, histogram_abort_slot;
  logic [4:0]  histogram_ll;
  logic [5:0]  histogram_ml;
  logic [3:0]  histogram_dirty;
  logic [3:0]  histogram_of;
  logic        hash_valid, hash_room, hash_last;
  logic [7:0]  hash_byte;
  logic        head_valid;
  logic [1:0]  head_slot;
  block_t      head;
  logic        release_sequences, release_block;
  logic [10:0] release_count;
  logic        object_head_valid, object_aborted, object_pop;
  logic [1:0]  object_id;
  logic [20:0] object_head_length;

  ring_control ring (
    .clk, .reset,
    .object_start(accept), .object_length, .abort, .object_room(ring_object_room), .repeat_tables,
    .raw_valid, .raw_ready, .raw_byte, .raw_literal,
    .sequence_valid, .sequence_ready, .sequence_literal_length, .sequence_match_length, .sequence_distance,
    .sequence_offset_value,
    .block_valid, .block_ready, .block_start, .block_close, .block_literals, .block_sequences, .block_last,
    .block_history,
    .raw_write, .raw_write_address, .raw_write_data,
    .sequence_write, .sequence_write_address, .sequence_write_data,
    .histogram_count, .histogram_slot, .histogram_ll, .histogram_ml, .histogram_of,
    .histogram_release, .histogram_release_slot, .histogram_abort, .histogram_abort_slot, .histogram_dirty,
    .hash_valid, .hash_room, .hash_byte, .hash_last,
    .head_valid, .head_slot, .head_block(head),
    .release_sequences, .release_count, .release_block,
    .object_valid(object_head_valid), .object_id, .object_head_length, .object_aborted, .object_pop
  );

  logic        ring_read;
  logic [10:0] ring_row;
  logic [7:0][8:0] ring_data;

  ring_raw_ram raw_bytes (
    .clk,
    .write(raw_write), .write_address(raw_write_address), .write_data(raw_write_data),
    .read(ring_read), .read_row(ring_row), .read_data(ring_data)
  );

  logic [10:0] sequence_read_address;
  logic [44:0] sequence_read_data;

  ring_sequence_ram #(.WIDTH(45), .DEPTH(2048)) sequences (
    .clk,
    .write(sequence_write), .write_address(sequence_write_address), .write_data(sequence_write_data),
    .read_address(sequence_read_address), .read_data(sequence_read_data)
  );

  logic [5:0]  tables_ll_address, tables_ml_address;
  logic [4:0]  tables_of_address;
  logic [10:0] ll_count, ml_count, ring_of_count, recode_of_count, of_count;

  ring_histograms histograms (
    .clk, .reset,
    .count(histogram_count), .count_slot(histogram_slot), .count_ll(histogram_ll), .count_ml(histogram_ml),
    .count_of(histogram_of),
    .clear_release(histogram_release), .release_slot(histogram_release_slot),
    .clear_abort(histogram_abort), .abort_slot(histogram_abort_slot), .dirty(histogram_dirty),
    .read_slot(head_slot), .read_ll(tables_ll_address), .read_ml(tables_ml_address),
    .read_of(tables_of_address),
    .ll_count, .ml_count, .of_count(ring_of_count)
  );

  // checksum, behind a short FIFO to keep its ready off the ring's write path
  logic        hash_fifo_valid, hash_fifo_pop, hash_fifo_last;
  logic [7:0]  hash_fifo_byte;
  logic [2:0]  hash_count;
  logic        hash_in_valid, hash_in_ready, hash_in_last;
  logic [7:0]  hash_in_byte;

  sync_fifo #(.WIDTH(9), .DEPTH(4)) hash_bytes (
    .clk, .clear(reset),
    .push(hash_valid), .push_data({hash_last, hash_byte}),
    .pop(hash_fifo_pop), .out_valid(hash_fifo_valid), .out_data({hash_fifo_last, hash_fifo_byte}),
    .count(hash_count)
  );

  assign hash_room     = hash_count != 3'd4;
  assign hash_fifo_pop = !hash_in_valid || hash_in_ready;

  always_ff @(posedge clk) begin
    if (reset)              hash_in_valid <= 1'b0;
    else if (hash_fifo_pop) hash_in_valid <= hash_fifo_valid;
    if (hash_fifo_pop) begin
      hash_in_byte <= hash_fifo_byte;
      hash_in_last <= hash_fifo_last;
    end
  end

  logic        digest_ready, digest_push;
  logic [63:0] digest_full;
  logic        digest_valid, digest_pop;
  logic [31:0] digest;
  logic [2:0]  digest_count;

  // An object has at most 1,048,576 bytes, so its length fits in 21 bits.
  xxh64 #(.LENGTH_WIDTH(21)) checksum_unit (
    .clk, .rst_n(!reset),
    .in_valid(hash_in_valid), .in_ready(hash_in_ready), .in_data(hash_in_byte), .in_last(hash_in_last),
    .out_valid(digest_push), .out_ready(digest_ready), .out_digest(digest_full)
  );

  assign digest_ready = digest_count != 3'd4;

  sync_fifo #(.WIDTH(32), .DEPTH(4)) digests (
    .clk, .clear(reset),
    .push(digest_push && digest_ready), .push_data(digest_full[31:0]),
    .pop(digest_pop), .out_valid(digest_valid), .out_data(digest),
    .count(digest_count)
  );

  // back end
  logic        recode_start, recode_done, recode_busy, recoded;
  history_t    recode_history, recoded_history;
  logic [10:0] recode_read_address;
  logic        code_write;
  logic [9:0]  code_address;
  logic [1:0]  code_data;

  backend_recode recode (
    .clk, .reset,
    .start(recode_start), .sequence_base(head.sequence_base), .sequence_count(head.sequences),
    .history_in(recode_history), .busy(recode_busy), .done(recode_done), .history_out(recoded_history),
    .read_address(recode_read_address), .read_literal_length(sequence_read_data[44:31]),
    .read_distance(sequence_read_data[16:2]),
    .code_write, .code_address, .code_data,
    .histogram_address(tables_of_address), .histogram_count(recode_of_count)
  );

  assign of_count = recoded ? recode_of_count : ring_of_count;

  // encoder sequence store: ring word and repeat code registered, then the offset value
  logic        encoder_read, encoder_busy;
  logic [9:0]  encoder_address;
  logic [44:0] sequence_word;
  logic [1:0]  recoded_code, recoded_code_word;
  logic [1:0]  code_choice;
  logic [12:0] encoder_ll;
  logic [13:0] encoder_ml;
  logic [14:0] encoder_ov;

  assign sequence_read_address = recode_busy ? recode_read_address : head.sequence_base + 11'(encoder_address);

  ring_sequence_ram #(.WIDTH(2), .DEPTH(1024)) recoded_codes (
    .clk,
    .write(code_write), .write_address(code_address), .write_data(code_data),
    .read_address(encoder_address), .read_data(recoded_code)
  );

  always_ff @(posedge clk) begin
    sequence_word     <= sequence_read_data;
    recoded_code_word <= recoded_code;
  end

  assign code_choice = recoded ? recoded_code_word : sequence_word[1:0];
  assign encoder_ll  = sequence_word[43:31];
  assign encoder_ml  = sequence_word[30:17];
  assign encoder_ov  = code_choice != 2'd0 ? {13'd0, code_choice} : sequence_word[16:2] + 15'd3;

  // table builder
  logic        tables_start, tables_done;
  logic        repeat_enable, records_clear, decide, decide_compressed;
  logic [2:0]  rle, repeated;
  logic [2:0][7:0] rle_symbol;
  logic [2:0][3:0] table_log;
  logic [2:0][6:0] table_bytes;
  logic [2:0][5:0] table_base;
  logic [5:0]  table_address;
  logic [31:0] table_data;
  logic [2:0]       symbol_write;
  logic [2:0][5:0]  symbol_address;
  logic [2:0][22:0] symbol_data;
  logic [2:0]       state_write_a, state_write_b;
  logic [2:0][9:0]  state_address_a, state_address_b;
  logic [2:0][12:0] state_data_a, state_data_b;

  table_builder #(.HISTOGRAM_LATENCY(3)) tables (
    .clk, .reset,
    .start(tables_start), .sequence_count(head.sequences), .done(tables_done),
    .ll_address(tables_ll_address), .ml_address(tables_ml_address), .of_address(tables_of_address),
    .ll_count, .ml_count, .of_count,
    .rle, .rle_symbol, .table_log, .table_bytes, .table_base,
    .table_address, .table_data,
    .symbol_write, .symbol_address, .symbol_data,
    .state_write_a, .state_address_a, .state_data_a,
    .state_write_b, .state_address_b, .state_data_b,
    .repeat_enable, .records_clear, .decide, .decide_compressed, .repeated
  );

  // encoder
  logic        encoder_start, encoder_done;
  logic [13:0] stream_bytes;
  logic        overflow;
  logic [9:0]  stage_address;
  logic [63:0] stage_data;

  // The encoder resets asynchronously, so it gets its own registered copy of the reset.
  logic encoder_reset;

  always_ff @(posedge clk) encoder_reset <= reset;

  encoder #(.SEQUENCE_LATENCY(2)) coder (
    .clk, .rst(encoder_reset),
    .start(encoder_start), .sequence_count(head.sequences),
    .ll_table_log(table_log[0]), .ml_table_log(table_log[1]), .of_table_log(table_log[2]),
    .ll_rle(rle[0]), .ml_rle(rle[1]), .of_rle(rle[2]),
    .busy(encoder_busy), .done(encoder_done), .stream_bytes, .overflow,
    .sequence_read(encoder_read), .sequence_address(encoder_address),
    .sequence_ll(encoder_ll), .sequence_ml(encoder_ml), .sequence_ov(encoder_ov),
    .symbol_write, .symbol_address, .symbol_data,
    .state_write_a, .state_address_a, .state_data_a,
    .state_write_b, .state_address_b, .state_data_b,
    .stage_address, .stage_data
  );

  // sequencer and emission
  logic        emit_start, emit_done, emit_busy;
  logic [2:0]  emit_kind;
  logic [13:0] body_size;
  logic [31:0] checksum;

  backend_sequencer sequencer (
    .clk, .reset,
    .head_valid, .head_object(head.object_id), .head_last(head.last), .head_repeat_mode(head.repeat_mode),
    .head_first_block(head.first_block), .head_size(head.size),
    .head_literals(head.literals), .head_sequences(head.sequences), .head_history_start(head.history_start),
    .release_sequences, .release_count, .release_block,
    .object_valid(object_head_valid), .object_id, .object_aborted, .object_pop,
    .digest_valid, .digest, .digest_pop, .checksum,
    .recode_start, .recode_history, .recode_done, .recoded_history, .recoded,
    .tables_start, .tables_done, .rle, .repeated, .table_bytes,
    .repeat_enable, .records_clear, .decide, .decide_compressed,
    .encoder_start, .encoder_done, .stream_bytes, .overflow,
    .emit_start, .emit_kind, .emit_done, .body_size,
    .frames_good, .frames_aborted
  );

  emit_block emission (
    .clk, .reset,
    .start(emit_start), .kind(emit_kind), .busy(emit_busy), .done(emit_done),
    .object_length(object_head_length), .checksum,
    .block_last(head.last), .block_size(head.size), .raw_base(head.raw_base), .literals(head.literals),
    .literal_first(head.literal_first), .literal_end(head.literal_end), .body_size,
    .sequences(head.sequences), .rle, .repeated, .rle_symbol, .table_bytes, .table_base, .stream_bytes,
    .ring_read, .ring_row, .ring_data,
    .stage_address, .stage_data,
    .table_address, .table_data,
    .out_valid, .out_ready, .out_data, .out_bytes, .out_last, .out_abort
  );

  // status the lane does not need
  logic unused;
  assign unused = ^{encoder_read, encoder_busy, emit_busy, digest_full[63:32], sequence_word[44]};

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      input_bytes  <= '0;
      output_bytes <= '0;
    end else begin
      if (take) input_bytes <= input_bytes + 32'd1;
      if (out_valid && out_ready) output_bytes <= output_bytes + 32'(out_bytes);
    end
  end

endmodule
