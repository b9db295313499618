// Emission of frame headers, blocks, checksums and abort ends as items of up to eight bytes.
// Every item runs down the same pipeline (issue, RAM read, data register, byte places,
// compaction) into an eight-entry FIFO in front of the funnel, and one is issued only while
// the FIFO has room for everything in flight. The ring is read eight aligned bytes at a time
// and masked to the block's range, and to the literal flags for a literals section, so both
// the raw body and the literals come out at up to four bytes per cycle.
module emit_block #(
  parameter int TABLE_ADDRESS_BITS = 6
) (
  input  logic        clk,
  input  logic        reset,

  // job
  input  logic        start,
  input  logic [2:0]  kind,
  output logic        busy,
  output logic        done,

  input  logic [20:0] object_length,
  input  logic [31:0] checksum,
  input  logic        block_last,
  input  logic [13:0] block_size,
  input  logic [13:0] raw_base,
  input  logic [13:0] literals,
  input  logic [13:0] literal_first,
  input  logic [13:0] literal_end,
  input  logic [13:0] body_size,
  input  logic [10:0] sequences,
  input  logic [2:0]  rle,
  input  logic [2:0]  repeated,
  input  logic [2:0][7:0] rle_symbol,
  input  logic [2:0][6:0] table_bytes,
  input  logic [2:0][TABLE_ADDRESS_BITS-1:0] table_base,
  input  logic [13:0] stream_bytes,

  // ring, staging buffer and table descriptions, one cycle of latency each
  output logic        ring_read,
  output logic [10:0] ring_row,
  input  logic [7:0][8:0] ring_data,
  output logic [9:0]  stage_address,
  input  logic [63:0] stage_data,
  output logic [TABLE_ADDRESS_BITS-1:0] table_address,
  input  logic [31:0] table_data,

  // frame words
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [2:0]  out_bytes,
  output logic        out_last,
  output logic        out_abort
);

  localparam logic [2:0] KIND_HEADER     = 3'd0;
  localparam logic [2:0] KIND_RAW        = 3'd1;
  localparam logic [2:0] KIND_COMPRESSED = 3'd2;
  localparam logic [2:0] KIND_CHECKSUM   = 3'd3;
  localparam logic [2:0] KIND_ABORT      = 3'd4;

  localparam logic [1:0] SOURCE_IMMEDIATE = 2'd0;
  localparam logic [1:0] SOURCE_RING      = 2'd1;
  localparam logic [1:0] SOURCE_STAGE     = 2'd2;
  localparam logic [1:0] SOURCE_TABLE     = 2'd3;

  typedef enum logic [3:0] {
    IDLE, FRAME_HEADER, FRAME_LENGTH, BLOCK_HEADER, SCAN, SEQUENCES_HEADER, TABLE_START, TABLE,
    STREAM, CHECKSUM, ABORT, FINISH
  } phase_t;

  typedef struct packed {
    logic [1:0]  source;
    logic        literal_mode;
    logic [7:0]  mask;
    logic [63:0] data;
    logic        last;
    logic        abort_end;
  } item_t;

  phase_t      phase;
  logic [2:0]  job;
  logic        room;
  logic        issue;
  item_t       item;

  // frame and block headers
  logic [23:0] block_header;
  logic [23:0] literals_header;
  logic [1:0]  literals_header_bytes;
  logic [23:0] sequences_header;
  logic [1:0]  sequences_header_bytes;
  logic        compressed;
  logic [2:0][1:0] modes;

  assign compressed   = job == KIND_COMPRESSED;
  assign block_header = {7'd0, compressed ? body_size : block_size, compressed, 1'b0, block_last};

  // symbol compression modes: 1 RLE, 2 FSE, 3 repeat
  for (genvar code = 0; code < 3; code++) begin : mode_fields
    assign modes[code] = {!rle[code], rle[code] || repeated[code]};
  end

  always_comb begin
    if (literals < 14'd32) begin
      literals_header       = {16'd0, literals[4:0], 3'd0};
      literals_header_bytes = 2'd1;
    end else if (literals < 14'd4096) begin
      literals_header       = {8'd0, 8'(literals >> 4), literals[3:0], 4'b0100};
      literals_header_bytes = 2'd2;
    end else begin
      literals_header       = {6'd0, literals[13:12], literals[11:4], literals[3:0], 4'b1100};
      literals_header_bytes = 2'd3;
    end
    if (sequences < 11'd128) begin
      sequences_header       = {8'd0, modes[0], modes[2], modes[1], 2'b00, sequences[7:0]};
      sequences_header_bytes = 2'd2;
    end else begin
      sequences_header       = {modes[0], modes[2], modes[1], 2'b00, sequences[7:0], 5'b10000, sequences[10:8]};
      sequences_header_bytes = 2'd3;
    end
  end

  // scan and stream positions
  logic [10:0] row, row_last;
  logic        row_first, row_final, word_final, table_final, table_rle, literals_none;
  logic        scan_literals;
  logic [9:0]  word, word_last;
  logic [1:0]  table_index;
  logic [1:0]  table_code;
  logic [TABLE_ADDRESS_BITS-1:0] table_word, table_word_last;
  logic [7:0]  row_head, row_tail, stream_tail;
  logic [3:0]  table_tail;
  logic [7:0]  scan_mask;
  logic [7:0]  stream_mask;
  logic [3:0]  table_mask;

  // descriptions go literal lengths, offsets, match lengths, and codes are indexed 0 literal
  // length, 1 match length, 2 offset as in the encoder. A repeated code has no description and
  // only passes through TABLE_START.
  assign table_code = table_index == 2'd0 ? 2'd0 : table_index == 2'd1 ? 2'd2 : 2'd1;

  // Every run is contiguous, so only its first and last words are partial. Their byte masks are
  // set up with the run, which keeps the per-byte compares out of the issue path.
  assign scan_mask   = (row_first ? row_head : 8'hFF) & (row_final ? row_tail : 8'hFF);
  assign stream_mask = word_final ? stream_tail : 8'hFF;
  assign table_mask  = table_final ? table_tail : 4'hF;

  // item for the current phase
  always_comb begin
    item  = '0;
    issue = 1'b0;
    case (phase)
      FRAME_HEADER: begin
        issue     = room;
        item.data = {object_length[15:0], 8'h28, 8'h84, 32'hFD2FB528};
        item.mask = 8'hFF;
      end
      FRAME_LENGTH: begin
        issue     = room;
        item.data = {56'd0, 3'd0, object_length[20:16]};
        item.mask = 8'h03;
      end
      BLOCK_HEADER: begin
        issue     = room;
        item.data = compressed ? {16'd0, literals_header, block_header} : {40'd0, block_header};
        item.mask = !compressed ? 8'h07 : literals_header_bytes == 2'd1 ? 8'h0F :
                    literals_header_bytes == 2'd2 ? 8'h1F : 8'h3F;
      end
      SCAN: begin
        issue             = room;
        item.source       = SOURCE_RING;
        item.literal_mode = scan_literals;
        item.mask         = scan_mask;
      end
      SEQUENCES_HEADER: begin
        issue     = room;
        item.data = {40'd0, sequences_header};
        item.mask = sequences_header_bytes == 2'd2 ? 8'h03 : 8'h07;
      end
      TABLE: begin
        issue       = room;
        item.source = table_rle ? SOURCE_IMMEDIATE : SOURCE_TABLE;
        item.data   = {56'd0, rle_symbol[table_code]};
        item.mask   = table_rle ? 8'h01 : {4'd0, table_mask};
      end
      STREAM: begin
        issue       = room;
        item.source = SOURCE_STAGE;
        item.mask   = stream_mask;
      end
      CHECKSUM: begin
        issue     = room;
        item.data = {32'd0, checksum};
        item.mask = 8'h0F;
        item.last = 1'b1;
      end
      ABORT: begin
        issue      = room;
        item.last  = 1'b1;
        item.abort_end = 1'b1;
      end
      default: ;
    endcase
  end

  // phase sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      busy  <= 1'b0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE:
          if (start) begin
            busy <= 1'b1;
            job  <= kind;
            case (kind)
              KIND_HEADER:   phase <= FRAME_HEADER;
              KIND_CHECKSUM: phase <= CHECKSUM;
              KIND_ABORT:    phase <= ABORT;
              KIND_RAW, KIND_COMPRESSED: phase <= BLOCK_HEADER;
              default:       phase <= FINISH;
            endcase
          end
        FRAME_HEADER: if (issue) phase <= FRAME_LENGTH;
        FRAME_LENGTH: if (issue) phase <= FINISH;
        BLOCK_HEADER: if (issue) phase <= literals_none ? SEQUENCES_HEADER : SCAN;
        SCAN:         if (issue && row_final) phase <= compressed ? SEQUENCES_HEADER : FINISH;
        SEQUENCES_HEADER: if (issue) phase <= TABLE_START;
        TABLE_START:
          if (!repeated[table_code])     phase <= TABLE;
          else if (table_index == 2'd2) phase <= STREAM;
        TABLE:
          if (issue && table_final)
            phase <= table_index == 2'd2 ? STREAM : TABLE_START;
        STREAM:       if (issue && word_final) phase <= FINISH;
        CHECKSUM:     if (issue) phase <= FINISH;
        ABORT:        if (issue) phase <= FINISH;
        FINISH: begin
          phase <= IDLE;
          busy  <= 1'b0;
          done  <= 1'b1;
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // positions, with the test for the last word of each run worked out a cycle ahead
  logic [13:0] first_byte, last_byte;
  logic [12:0] stream_last;
  logic [6:0]  table_last;

  assign first_byte  = raw_base + (compressed ? literal_first : 14'd0);
  assign last_byte   = raw_base + (compressed ? literal_end : block_size) - 14'd1;
  assign stream_last = 13'(stream_bytes - 14'd1);
  assign table_last  = table_bytes[table_code] - 7'd1;

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      table_index   <= 2'd0;
      word          <= '0;
      literals_none <= kind == KIND_COMPRESSED && literals == 14'd0;
    end
    if (phase == BLOCK_HEADER) begin
      row           <= first_byte[13:3];
      row_last      <= last_byte[13:3];
      row_first     <= 1'b1;
      row_final     <= first_byte[13:3] == last_byte[13:3];
      row_head      <= 8'hFF << first_byte[2:0];
      row_tail      <= 8'hFF >> ~last_byte[2:0];
      scan_literals <= compressed;
      word_last     <= stream_last[12:3];
      word_final    <= stream_bytes <= 14'd8;
      stream_tail   <= 8'hFF >> ~stream_last[2:0];
    end else if (phase == SCAN && issue) begin
      row       <= row + 11'd1;
      row_first <= 1'b0;
      row_final <= row + 11'd1 == row_last;
    end
    if (phase == TABLE_START) begin
      if (repeated[table_code]) table_index <= table_index + 2'd1;
      table_word      <= table_base[table_code];
      table_word_last <= table_base[table_code] + TABLE_ADDRESS_BITS'(table_last >> 2);
      table_rle       <= rle[table_code];
      table_final     <= rle[table_code] || table_bytes[table_code] <= 7'd4;
      table_tail      <= 4'hF >> ~table_last[1:0];
    end else if (phase == TABLE && issue) begin
      table_word  <= table_word + 1'b1;
      table_final <= table_word + 1'b1 == table_word_last;
      if (table_final) table_index <= table_index + 2'd1;
    end
    if (phase == STREAM && issue) begin
      word       <= word + 10'd1;
      word_final <= word + 10'd1 == word_last;
    end
  end

  // read addresses
  assign ring_read     = phase == SCAN && issue;
  assign ring_row      = row;
  assign stage_address = word;
  assign table_address = table_word;

  // pipeline: read, data register, byte places, compaction
  logic        read_valid, data_valid;
  logic [1:0]  read_source;
  logic        read_literal_mode, read_last, read_abort, data_last, data_abort;
  logic [7:0]  read_mask;
  logic [63:0] read_immediate;
  logic [63:0] data_bytes;
  logic [7:0]  data_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
    end
    read_source       <= item.source;
    read_literal_mode <= item.literal_mode;
    read_mask         <= item.mask;
    read_immediate    <= item.data;
    read_last         <= item.last;
    read_abort        <= item.abort_end;
    data_last         <= read_last;
    data_abort        <= read_abort;
    case (read_source)
      SOURCE_RING:  for (int i = 0; i < 8; i++) data_bytes[8 * i +: 8] <= ring_data[i][7:0];
      SOURCE_STAGE: data_bytes <= stage_data;
      SOURCE_TABLE: data_bytes <= {32'd0, table_data};
      default:      data_bytes <= read_immediate;
    endcase
    for (int i = 0; i < 8; i++)
      data_mask[i] <= read_mask[i] && (!read_literal_mode || ring_data[i][8]);
  end

  // compaction: each kept byte's place first, then the move
  logic [63:0]     place_bytes;
  logic [7:0]      place_keep;
  logic [7:0][2:0] place_index;
  logic [3:0]      place_count;
  logic            place_valid, place_last, place_abort;

  always_ff @(posedge clk) begin
    logic [3:0] position;
    if (reset) place_valid <= 1'b0;
    else       place_valid <= data_valid;
    position = 4'd0;
    for (int i = 0; i < 8; i++) begin
      place_index[i] <= position[2:0];
      position = position + 4'(data_mask[i]);
    end
    place_count <= position;
    place_bytes <= data_bytes;
    place_keep  <= data_mask;
    place_last  <= data_last;
    place_abort <= data_abort;
  end

  logic [63:0] packed_bytes;
  logic [3:0]  packed_count;
  logic        packed_valid;
  logic        packed_last, packed_abort;
  logic [63:0] compact_bytes;

  always_comb begin
    compact_bytes = '0;
    for (int j = 0; j < 8; j++)
      for (int i = j; i < 8; i++)
        if (place_keep[i] && place_index[i] == 3'(j)) compact_bytes[8 * j +: 8] |= place_bytes[8 * i +: 8];
  end

  always_ff @(posedge clk) begin
    if (reset) packed_valid <= 1'b0;
    else       packed_valid <= place_valid;
    packed_bytes <= compact_bytes;
    packed_count <= place_count;
    packed_last  <= place_last;
    packed_abort <= place_abort;
  end

  // item FIFO, with room counted from issue to funnel
  logic        fifo_valid, fifo_pop;
  logic [69:0] fifo_data;
  logic [3:0]  fifo_count;
  logic [3:0]  occupancy;

  sync_fifo #(.WIDTH(70), .DEPTH(8)) items (
    .clk, .clear(reset),
    .push(packed_valid), .push_data({packed_bytes, packed_count, packed_last, packed_abort}),
    .pop(fifo_pop), .out_valid(fifo_valid), .out_data(fifo_data),
    .count(fifo_count)
  );

  logic unused;
  assign unused = ^fifo_count;

  assign room = occupancy < 4'd8;

  always_ff @(posedge clk) begin
    if (reset) occupancy <= '0;
    else       occupancy <= occupancy + 4'(issue) - 4'(fifo_valid && fifo_pop);
  end

  emit_funnel funnel (
    .clk, .reset,
    .item_valid(fifo_valid), .item_ready(fifo_pop),
    .item_data(fifo_data[69:6]), .item_count(fifo_data[5:2]), .item_last(fifo_data[1]),
    .item_abort(fifo_data[0]),
    .out_valid, .out_ready, .out_data, .out_bytes, .out_last, .out_abort
  );

endmodule
