// Table descriptions of the three codes, literal lengths, offsets, match lengths in that order,
// each starting on a 32-bit word of the description area. A code in RLE mode gets its symbol
// byte. For an FSE code every count is formed again from the histogram through the code's own
// multiplier, which is idle by then, so no count store needs a second read port. The shortfall
// is added back on the largest symbol. The description is written sixteen bits at a time. While
// costing, the pass issues an item every other cycle and reads each symbol's count a second time
// for the repeat decision's cost product, and the counts and field lengths go out as they pass.
module tab_describe #(
  parameter int DELAY = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic             costing,
  output logic             busy,

  // codes, index 0 literal length, 1 match length, 2 offset
  input  logic [2:0]       rle,
  input  logic [2:0][5:0]  first_symbol,
  input  logic [2:0][5:0]  last_symbol,
  input  logic [2:0][3:0]  table_log,
  input  logic [2:0][5:0]  largest,
  input  logic [2:0][9:0]  shortfall,

  // histogram reads, and each count DELAY cycles after its read
  output logic [5:0]       address,
  input  logic [2:0][8:0]  normalized,

  // description area, in halfwords
  output logic             write,
  output logic [6:0]       write_half,
  output logic [15:0]      write_data,
  output logic [2:0][6:0]  table_bytes,
  output logic [2:0][5:0]  table_base,

  // cost reads, and the counts and field lengths for the repeat decision
  output logic             cost_read,
  output logic [1:0]       cost_code,
  output logic             count_valid,
  output logic             count_header,
  output logic [1:0]       count_code,
  output logic [5:0]       count_symbol,
  output logic [8:0]       count,
  output logic             bits_valid,
  output logic             bits_header,
  output logic             bits_end,
  output logic [1:0]       bits_code,
  output logic [3:0]       bits
);

  typedef enum logic [1:0] {
    ITEM_HEADER,
    ITEM_SYMBOL,
    ITEM_RLE,
    ITEM_END
  } item_t;

  // items: per code a header, its symbols up to the last present one and an end, or an RLE
  // byte and an end
  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_HEAD,
    ISSUE_SYMBOLS,
    ISSUE_END
  } issue_t;

  issue_t     issue;
  logic       slot;
  logic       advance;
  logic [1:0] order;
  logic [1:0] code;
  logic [5:0] symbol;
  logic       item_valid;
  item_t      item;
  logic       item_last;

  assign code    = order == 2'd0 ? 2'd0 : order == 2'd1 ? 2'd2 : 2'd1;
  assign advance = !costing || !slot;

  always_comb begin
    item_valid = issue != ISSUE_IDLE && advance;
    item_last  = issue == ISSUE_END && order == 2'd2;
    case (issue)
      ISSUE_HEAD:    item = rle[code] ? ITEM_RLE : ITEM_HEADER;
      ISSUE_SYMBOLS: item = ITEM_SYMBOL;
      default:       item = ITEM_END;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || start)
      slot <= 1'b0;
    else
      slot <= costing && !slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue <= ISSUE_IDLE;
    end else if (issue == ISSUE_IDLE) begin
      if (start) begin
        issue <= ISSUE_HEAD;
        order <= 2'd0;
      end
    end else if (advance) begin
      case (issue)
        ISSUE_HEAD: begin
          issue  <= rle[code] ? ISSUE_END : ISSUE_SYMBOLS;
          symbol <= 6'd0;
        end
        ISSUE_SYMBOLS: begin
          symbol <= symbol + 6'd1;
          if (symbol == last_symbol[code])
            issue <= ISSUE_END;
        end
        default: begin
          order <= order + 2'd1;
          issue <= order == 2'd2 ? ISSUE_IDLE : ISSUE_HEAD;
        end
      endcase
    end
  end

  // items wait for their counts
  // A symbol's cost read comes five cycles after its count read, when the decision has formed the
  // operand from that count, so the delay line is at least five cycles long.
  localparam int TAG_BITS = 12;
  localparam int DEPTH    = DELAY > 5 ? DELAY : 5;

  logic [TAG_BITS-1:0]       tag;
  logic [DEPTH*TAG_BITS-1:0] tag_delay;
  logic                      arrived_valid;
  item_t                     arrived_item;
  logic                      arrived_last;
  logic [1:0]                arrived_code;
  logic [5:0]                arrived_symbol;
  logic                      earlier_valid;
  item_t                     earlier_item;
  logic [1:0]                earlier_code;
  logic [5:0]                earlier_symbol;
  logic                      earlier_last;

  assign tag = {item_valid, item, item_last, code, symbol};
  assign {arrived_valid, arrived_item, arrived_last, arrived_code, arrived_symbol} =
         tag_delay[DELAY*TAG_BITS-1 -: TAG_BITS];
  assign {earlier_valid, earlier_item, earlier_last, earlier_code, earlier_symbol} =
         tag_delay[5*TAG_BITS-1 -: TAG_BITS];

  always_ff @(posedge clk) begin
    if (reset)
      tag_delay <= '0;
    else
      tag_delay <= {tag_delay[(DEPTH-1)*TAG_BITS-1:0], tag};
  end

  assign cost_read = costing && slot && earlier_valid && earlier_item == ITEM_SYMBOL;
  assign cost_code = earlier_code;
  assign address   = cost_read ? earlier_symbol : symbol;

  // stage 0: count of the item's code, the shortfall back on the largest symbol
  logic       valid_0;
  item_t      item_0;
  logic       last_0;
  logic [1:0] code_0;
  logic [5:0] symbol_0;
  logic [9:0] count_0;

  always_ff @(posedge clk) begin
    if (reset)
      valid_0 <= 1'b0;
    else
      valid_0 <= arrived_valid;
    item_0   <= arrived_item;
    last_0   <= arrived_last;
    code_0   <= arrived_code;
    symbol_0 <= arrived_symbol;
    count_0  <= 10'(normalized[arrived_code]) +
                (arrived_symbol == largest[arrived_code] ? shortfall[arrived_code] : 10'd0);
  end

  // The counts of FSE codes stay below 512.
  logic unused;

  assign unused       = ^{earlier_last, count_0[9]};
  assign count_valid  = valid_0 && item_0 == ITEM_SYMBOL;
  assign count_header = valid_0 && item_0 == ITEM_HEADER;
  assign count_code   = code_0;
  assign count_symbol = symbol_0;
  assign count        = count_0[8:0];

  // stage 1: zero runs and the remaining total
  // A zero count is written, and the zeros right after it are covered by two-bit repeat flags,
  // a 3 for every three of them and then the rest before the next present count.
  logic        valid_1;
  item_t       item_1;
  logic        last_1;
  logic [1:0]  code_1;
  logic [9:0]  remaining;
  logic        in_run;
  logic [1:0]  run;
  logic        value_1;
  logic [10:0] count_plus_1;
  logic [1:0]  flags_1;
  logic [1:0]  flag_bits_1;
  logic [3:0]  width_1;
  logic [3:0]  width_less_1;
  logic [9:0]  threshold_1;
  logic [7:0]  byte_1;

  // table log less five, for table logs of 5 to 9
  function automatic logic [3:0] accuracy(input logic [3:0] log);
    case (log)
      4'd6:    accuracy = 4'd1;
      4'd7:    accuracy = 4'd2;
      4'd8:    accuracy = 4'd3;
      4'd9:    accuracy = 4'd4;
      default: accuracy = 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] bit_length(input logic [9:0] value);
    bit_length = 4'd0;
    for (int i = 0; i < 10; i++)
      if (value[i]) bit_length = 4'(i + 1);
  endfunction

  always_ff @(posedge clk) begin
    if (reset)
      valid_1 <= 1'b0;
    else
      valid_1 <= valid_0;
    item_1       <= item_0;
    last_1       <= last_0;
    code_1       <= code_0;
    count_plus_1 <= 11'(count_0) + 11'd1;
    width_1      <= bit_length(remaining);
    width_less_1 <= bit_length(remaining >> 1);
    threshold_1  <= ~remaining & ~(10'h3ff << bit_length(remaining));
    byte_1       <= item_0 == ITEM_RLE ? 8'(first_symbol[code_0]) : 8'(accuracy(table_log[code_0]));
    value_1      <= 1'b0;
    flag_bits_1  <= 2'd0;
    flags_1      <= run;

    if (valid_0 && item_0 == ITEM_HEADER) begin
      remaining <= (10'd1 << table_log[code_0]) | 10'd1;
      in_run    <= 1'b0;
    end else if (valid_0 && item_0 == ITEM_SYMBOL) begin
      remaining <= remaining - count_0;
      if (count_0 == 10'd0 && in_run) begin
        run <= run == 2'd2 ? 2'd0 : run + 2'd1;
        if (run == 2'd2) begin
          flags_1     <= 2'd3;
          flag_bits_1 <= 2'd2;
        end
      end else begin
        value_1 <= 1'b1;
        in_run  <= count_0 == 10'd0;
        run     <= 2'd0;
        if (in_run)
          flag_bits_1 <= 2'd2;
      end
    end
  end

  // stage 2: the count's variable-length field after any flags
  logic       valid_2;
  item_t      item_2;
  logic       last_2;
  logic [1:0] code_2;
  logic [3:0] length_2;
  logic [9:0] code_value;
  logic [3:0] code_length;
  logic [11:0] field_2;

  always_comb begin
    if (count_plus_1 < 11'(threshold_1)) begin
      code_value  = count_plus_1[9:0];
      code_length = width_less_1;
    end else if ((count_plus_1 & (11'h7ff << width_less_1)) == 11'd0) begin
      code_value  = count_plus_1[9:0];
      code_length = width_1;
    end else begin
      code_value  = count_plus_1[9:0] + threshold_1;
      code_length = width_1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
    item_2 <= item_1;
    last_2 <= last_1;
    code_2 <= code_1;
    case (item_1)
      ITEM_HEADER: begin
        field_2  <= 12'(byte_1[3:0]);
        length_2 <= 4'd4;
      end
      ITEM_RLE: begin
        field_2  <= 12'(byte_1);
        length_2 <= 4'd8;
      end
      ITEM_SYMBOL: begin
        field_2  <= 12'(flag_bits_1 == 2'd2 ? flags_1 : 2'd0) | (value_1 ? 12'(code_value) << flag_bits_1 : 12'd0);
        length_2 <= 4'(flag_bits_1) + (value_1 ? code_length : 4'd0);
      end
      default: begin
        field_2  <= 12'd0;
        length_2 <= 4'd0;
      end
    endcase
  end

  // stage 3: bit writer, sixteen bits at a time
  logic [15:0] held;
  logic [3:0]  fill;
  logic [6:0]  half;
  logic [5:0]  code_word;
  logic [27:0] joined;
  logic [4:0]  joined_fill;
  logic        finished;

  // more than eight bits held at a code's end make two bytes
  logic two_bytes;

  assign two_bytes   = fill[3] && fill[2:0] != 3'd0;
  assign joined      = 28'(held) | (28'(field_2) << fill);
  assign joined_fill = 5'(fill) + 5'(length_2);

  always_ff @(posedge clk) begin
    if (reset) begin
      write    <= 1'b0;
      half     <= 7'd0;
      finished <= 1'b0;
      held     <= 16'd0;
      fill     <= 4'd0;
    end else begin
      write      <= 1'b0;
      finished   <= 1'b0;
      write_half <= half;
      if (start) begin
        half <= 7'd0;
        held <= 16'd0;
        fill <= 4'd0;
      end else if (valid_2 && item_2 == ITEM_END) begin
        // the code ends on a byte, and the next one starts on a word
        write                <= fill != 4'd0;
        write_data           <= held;
        half                 <= {half[6:1] + 6'(half[0] || fill != 4'd0), 1'b0};
        table_bytes[code_2]  <= {6'(half - {code_word, 1'b0} + 7'(two_bytes)), fill != 4'd0 && !two_bytes};
        table_base[code_2]   <= code_word;
        held                 <= 16'd0;
        fill                 <= 4'd0;
        finished             <= last_2;
      end else if (valid_2) begin
        if (item_2 != ITEM_SYMBOL)
          code_word <= half[6:1];
        if (joined_fill[4]) begin
          write      <= 1'b1;
          write_data <= joined[15:0];
          half       <= half + 7'd1;
          held       <= {4'd0, joined[27:16]};
          fill       <= joined_fill[3:0];
        end else begin
          held <= joined[15:0];
          fill <= joined_fill[3:0];
        end
      end
    end
  end

  // field lengths, and at a code's end the padding to a whole byte, which the bit writer knows by
  // then because a costing pass leaves a cycle between items
  assign bits_valid  = valid_2;
  assign bits_header = item_2 == ITEM_HEADER;
  assign bits_end    = item_2 == ITEM_END;
  assign bits_code   = code_2;
  assign bits        = item_2 == ITEM_END ? {1'b0, 3'(3'd0 - fill[2:0])} : length_2;

  always_ff @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (finished)
      busy <= 1'b0;
  end

endmodule
