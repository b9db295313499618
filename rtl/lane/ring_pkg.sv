// Sequence codes and repeat-offset history rules shared by the ring and the back end
package ring_pkg;

  typedef logic [2:0][14:0] history_t;

  localparam history_t INITIAL_HISTORY = {15'd8, 15'd4, 15'd1};

  // Closed block as the back end sees it, offsets counted from the block start. The repeat mode
  // is the object's, sampled at its start, and first_block marks the block that opens the frame.
  typedef struct packed {
    logic [1:0]  object_id;
    logic        repeat_mode;
    logic        first_block;
    logic        last;
    logic [13:0] size;
    logic [13:0] literals;
    logic [10:0] sequences;
    logic [13:0] raw_base;
    logic [10:0] sequence_base;
    logic [13:0] literal_first;
    logic [13:0] literal_end;
    history_t    history_start;
  } block_t;

  function automatic logic [3:0] top_bit(input logic [14:0] value);
    top_bit = 4'd0;
    for (int i = 1; i < 15; i++)
      if (value[i]) top_bit = 4'(i);
  endfunction

  // The range tests are written as bit tests, because a compare with a constant otherwise
  // becomes a carry chain.
  function automatic logic [5:0] ll_code(input logic [13:0] literal_length);
    logic below_16, below_32, below_64;
    below_16 = literal_length[13:4] == '0;
    below_32 = literal_length[13:5] == '0;
    below_64 = literal_length[13:6] == '0;
    if (below_16)                            ll_code = literal_length[5:0];
    else if (below_32 && !literal_length[3]) ll_code = 6'd16 + {4'd0, literal_length[2:1]};
    else if (below_32)                       ll_code = 6'd20 + {5'd0, literal_length[2]};
    else if (below_64 && !literal_length[4]) ll_code = 6'd22 + {5'd0, literal_length[3]};
    else if (below_64)                       ll_code = 6'd24;
    else                                     ll_code = 6'd19 + {2'd0, top_bit({1'b0, literal_length})};
  endfunction

  function automatic logic [5:0] ml_code(input logic [13:0] match_length);
    logic [13:0] base;
    logic        below_32, below_64, below_128;
    base      = match_length - 14'd3;
    below_32  = base[13:5] == '0;
    below_64  = base[13:6] == '0;
    below_128 = base[13:7] == '0;
    if (below_32)                            ml_code = base[5:0];
    else if (below_64 && base[4:3] == 2'b00) ml_code = 6'd32 + {4'd0, base[2:1]};
    else if (below_64 && !base[4])           ml_code = 6'd36 + {5'd0, base[2]};
    else if (below_64)                       ml_code = 6'd38 + {5'd0, base[3]};
    else if (below_128 && !base[5])          ml_code = 6'd40 + {5'd0, base[4]};
    else if (below_128)                      ml_code = 6'd42;
    else                                     ml_code = 6'd36 + {2'd0, top_bit({1'b0, base})};
  endfunction

  function automatic logic [3:0] of_code(input logic [14:0] offset_value);
    of_code = top_bit(offset_value);
  endfunction

  // Repeat codes: 0 is a new offset (distance + 3), 1 to 3 are offset values 1 to 3
  function automatic logic [1:0] repeat_code(input logic [14:0] distance, input logic literals_zero,
                                             input history_t history);
    repeat_code = 2'd0;
    if (!literals_zero) begin
      if (distance == history[0])              repeat_code = 2'd1;
      else if (distance == history[1])         repeat_code = 2'd2;
      else if (distance == history[2])         repeat_code = 2'd3;
    end else begin
      if (distance == history[1])              repeat_code = 2'd1;
      else if (distance == history[2])         repeat_code = 2'd2;
      else if (distance == history[0] - 15'd1) repeat_code = 2'd3;
    end
  endfunction

  // History after a sequence, from its repeat code, as the format's decoder updates it
  function automatic history_t next_history(input history_t history, input logic [1:0] code,
                                            input logic literals_zero, input logic [14:0] distance);
    logic [2:0] index;
    index = {1'b0, code} + {2'b0, literals_zero};
    if (code == 2'd0)       next_history = {history[1], history[0], distance};
    else if (index == 3'd1) next_history = history;
    else if (index == 3'd2) next_history = {history[2], history[0], history[1]};
    else if (index == 3'd3) next_history = {history[1], history[0], history[2]};
    else                    next_history = {history[1], history[0], history[0] - 15'd1};
  endfunction

endpackage
