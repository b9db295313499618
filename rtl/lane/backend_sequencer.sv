// Back-end sequencer: takes the ring's blocks in order and runs each through the recode pass
// (only when the committed history differs from the block's speculative one), the table
// builder and the encoder, decides raw or compressed, and has the block emitted. It also
// starts each frame with its header and ends it with the checksum, or with an abort end
// once an aborted object has no blocks left. The repeat mode comes from each block's descriptor,
// and the table builder's held tables are cleared when a frame's first block is taken.
module backend_sequencer
  import ring_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // ring
  input  logic        head_valid,
  input  logic [1:0]  head_object,
  input  logic        head_last,
  input  logic        head_repeat_mode,
  input  logic        head_first_block,
  input  logic [13:0] head_size,
  input  logic [13:0] head_literals,
  input  logic [10:0] head_sequences,
  input  history_t    head_history_start,
  output logic        release_sequences,
  output logic [10:0] release_count,
  output logic        release_block,

  input  logic        object_valid,
  input  logic [1:0]  object_id,
  input  logic        object_aborted,
  output logic        object_pop,

  input  logic        digest_valid,
  input  logic [31:0] digest,
  output logic        digest_pop,
  output logic [31:0] checksum,

  // recode pass
  output logic        recode_start,
  output history_t    recode_history,
  input  logic        recode_done,
  input  history_t    recoded_history,
  output logic        recoded,

  // table builder
  output logic        tables_start,
  input  logic        tables_done,
  input  logic [2:0]  rle,
  input  logic [2:0]  repeated,
  input  logic [2:0][6:0] table_bytes,
  output logic        repeat_enable,
  output logic        records_clear,
  output logic        decide,
  output logic        decide_compressed,

  // encoder
  output logic        encoder_start,
  input  logic        encoder_done,
  input  logic [13:0] stream_bytes,
  input  logic        overflow,

  // emission
  output logic        emit_start,
  output logic [2:0]  emit_kind,
  input  logic        emit_done,
  output logic [13:0] body_size,

  output logic [31:0] frames_good,
  output logic [31:0] frames_aborted
);

  localparam logic [2:0] KIND_HEADER     = 3'd0;
  localparam logic [2:0] KIND_RAW        = 3'd1;
  localparam logic [2:0] KIND_COMPRESSED = 3'd2;
  localparam logic [2:0] KIND_CHECKSUM   = 3'd3;
  localparam logic [2:0] KIND_ABORT      = 3'd4;

  typedef enum logic [3:0] {
    IDLE, HEADER, BLOCK, RECODE, TABLES, ENCODE, DECIDE, EMIT, CHECKSUM, CHECKSUM_WAIT, ABORT_WAIT, SIZE
  } state_t;

  state_t   state;
  logic     frame_open;
  logic     history_differs;
  history_t committed;
  logic     synced;
  logic     compressed;

  // Compressed body size, summed in steps: the headers and literals when the block is taken,
  // the descriptions once the tables are built, and the bitstream after the encoder. A repeated
  // code has no description.
  logic [14:0] fixed_size, size_sum;
  logic [8:0]  tables_size;
  logic [1:0]  literals_header_bytes;

  function automatic logic [8:0] description_bytes(input logic code_rle, input logic code_repeated,
                                                   input logic [6:0] code_bytes);
    description_bytes = code_rle ? 9'd1 : code_repeated ? 9'd0 : 9'(code_bytes);
  endfunction

  assign literals_header_bytes = head_literals < 14'd32 ? 2'd1 : head_literals < 14'd4096 ? 2'd2 : 2'd3;

  always_ff @(posedge clk) begin
    if (state == BLOCK)
      fixed_size <= 15'(literals_header_bytes) + 15'(head_literals) + (head_sequences < 11'd128 ? 15'd2 : 15'd3);
    if (state == ENCODE)
      tables_size <= description_bytes(rle[0], repeated[0], table_bytes[0]) +
                     description_bytes(rle[1], repeated[1], table_bytes[1]) +
                     description_bytes(rle[2], repeated[2], table_bytes[2]);
    if (state == SIZE)
      size_sum <= fixed_size + 15'(tables_size) + 15'(stream_bytes);
  end

  assign recode_history = committed;

  // A block's speculative history at its end is the next block's at its start, so after a block
  // sent compressed without a recode the committed history is simply the next block's start
  // history, and synced marks that. A frame starts synced, because its first block starts from the
  // initial history. A raw block copies the start history into the register and clears the flag.
  // The head block, the committed history and the flag are all steady in the cycle before BLOCK,
  // so the compare is registered there.
  always_ff @(posedge clk) history_differs <= !synced && committed != head_history_start;

  // The ring shows no head block in the cycle after a release, so an aborted object is not ended
  // in that cycle. Otherwise its frame would end while later closed blocks of it wait in the ring.
  logic released, abort_ready;

  always_ff @(posedge clk) begin
    if (reset) released <= 1'b0;
    else       released <= release_block;
  end

  assign abort_ready = object_aborted && digest_valid && !released;

  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= IDLE;
      frame_open        <= 1'b0;
      recoded           <= 1'b0;
      frames_good       <= '0;
      frames_aborted    <= '0;
    end else begin
      case (state)
        IDLE:
          if (object_valid) begin
            if (!frame_open) begin
              frame_open <= 1'b1;
              committed  <= INITIAL_HISTORY;
              synced     <= 1'b1;
              state      <= HEADER;
            end else if (head_valid && head_object == object_id) begin
              state <= BLOCK;
            end else if (abort_ready) begin
              state <= ABORT_WAIT;
            end
          end
        HEADER:
          if (emit_done) state <= IDLE;
        BLOCK: begin
          recoded <= 1'b0;
          if (head_sequences == 11'd0) begin
            compressed <= 1'b0;
            state      <= EMIT;
          end else if (history_differs) begin
            recoded <= 1'b1;
            state   <= RECODE;
          end else begin
            state <= TABLES;
          end
        end
        RECODE:
          if (recode_done) state <= TABLES;
        TABLES:
          if (tables_done) state <= ENCODE;
        ENCODE:
          if (encoder_done) state <= SIZE;
        SIZE:
          state <= DECIDE;
        DECIDE: begin
          compressed <= decide_compressed;
          body_size  <= 14'(size_sum);
          if (decide_compressed) begin
            if (recoded) committed <= recoded_history;
            synced <= !recoded;
          end else if (synced) begin
            committed <= head_history_start;
            synced    <= 1'b0;
          end
          state <= EMIT;
        end
        EMIT:
          if (emit_done) state <= head_last ? CHECKSUM : IDLE;
        CHECKSUM:
          if (digest_valid) state <= CHECKSUM_WAIT;
        CHECKSUM_WAIT:
          if (emit_done) begin
            frame_open  <= 1'b0;
            frames_good <= frames_good + 32'd1;
            state       <= IDLE;
          end
        ABORT_WAIT:
          if (emit_done) begin
            frame_open     <= 1'b0;
            frames_aborted <= frames_aborted + 32'd1;
            state          <= IDLE;
          end
        default: state <= IDLE;
      endcase
    end
  end

  // one-cycle starts on entry to each step
  state_t previous;
  logic   entered;

  always_ff @(posedge clk) begin
    if (reset) previous <= IDLE;
    else       previous <= state;
  end

  assign entered = state != previous;

  assign recode_start  = entered && state == RECODE;
  assign tables_start  = entered && state == TABLES;
  assign encoder_start = entered && state == ENCODE;

  // repeat-table records
  // The clear comes in the one cycle of BLOCK, so it is never with tables_start, and it comes for
  // a first block without sequences too, which never runs the table builder.
  assign repeat_enable     = head_repeat_mode;
  assign records_clear     = state == BLOCK && head_first_block;
  assign decide            = state == DECIDE;
  assign decide_compressed = !overflow && size_sum < 15'(head_size);

  always_comb begin
    emit_start = entered && (state == HEADER || state == EMIT || state == CHECKSUM_WAIT || state == ABORT_WAIT);
    case (state)
      HEADER:        emit_kind = KIND_HEADER;
      CHECKSUM_WAIT: emit_kind = KIND_CHECKSUM;
      ABORT_WAIT:    emit_kind = KIND_ABORT;
      default:       emit_kind = compressed ? KIND_COMPRESSED : KIND_RAW;
    endcase
  end

  // Ring releases: sequences once encoded, a cycle late, and bytes and the slot once emitted.
  // The block release must not be late, because the ring drops its head in the next cycle.
  always_ff @(posedge clk) begin
    if (reset) release_sequences <= 1'b0;
    else       release_sequences <= (state == ENCODE && encoder_done) || (state == BLOCK && head_sequences == 11'd0);
    release_count <= head_sequences;
  end

  assign release_block = state == EMIT && emit_done;

  assign digest_pop = (state == CHECKSUM && digest_valid) || (state == IDLE && object_valid && frame_open &&
                      !(head_valid && head_object == object_id) && abort_ready);
  always_ff @(posedge clk) begin
    if (digest_pop) checksum <= digest;
  end

  assign object_pop = (state == CHECKSUM_WAIT || state == ABORT_WAIT) && emit_done;

endmodule
