// Held tables of the three codes and the repeat decision against them. For every symbol the held
// store keeps the bits a sequence pays for that symbol under the held table, (L << 4) - log2(n) in
// sixteenths of a bit, or 0 where the held table has no cells for it. A costing description pass
// brings the codes one after another. For each code we sum, in sixteenths of a bit, the
// description's bits, the new initial state less the held one, and h * (new bits - held bits) over
// the symbols, and the code may repeat when the sum is not negative.
module tab_repeat (
  input  logic            clk,
  input  logic            reset,
  input  logic            start,

  // new tables, index 0 literal length, 1 match length, 2 offset
  input  logic [2:0][3:0] table_log,
  input  logic [2:0][5:0] last_symbol,

  // counts from the description pass
  input  logic            count_valid,
  input  logic            count_header,
  input  logic [1:0]      count_code,
  input  logic [5:0]      count_symbol,
  input  logic [8:0]      count,

  // field lengths from the description pass
  input  logic            bits_valid,
  input  logic            bits_header,
  input  logic            bits_end,
  input  logic [1:0]      bits_code,
  input  logic [3:0]      bits,

  // cost products on the match length multiplier
  output logic [8:0]      cost_operand,
  input  logic            cost_valid,
  input  logic [19:0]     cost_product,

  // held tables
  input  logic [2:0]      record,
  output logic [2:0]      repeat_ok,
  output logic [2:0][3:0] held_log
);

  // log2 of a count in sixteenths: the leading one's position, then the four bits below it
  // through round(16 * log2(1 + m / 16))
  function automatic logic [7:0] log2_fixed(input logic [8:0] value);
    logic [3:0] position;
    logic [3:0] mantissa;
    logic [3:0] fraction;
    position = 4'd0;
    for (int i = 1; i < 9; i++)
      if (value[i]) position = 4'(i);
    mantissa = 4'({value, 4'd0} >> position);
    case (mantissa)
      4'd0:    fraction = 4'd0;
      4'd1:    fraction = 4'd1;
      4'd15:   fraction = 4'd15;
      default: fraction = mantissa + 4'd1;
    endcase
    log2_fixed = {position, fraction};
  endfunction

  // The length codes always share a table log.
  function automatic logic [3:0] log_of(input logic [1:0] code);
    log_of = code == 2'd2 ? table_log[2] : table_log[0];
  endfunction

  logic [2:0][5:0] held_last;
  logic [2:0][7:0] held_read;

  // symbols past the held table's last one, as the pass goes up through a code
  logic beyond;

  always_ff @(posedge clk) begin
    if (count_header)
      beyond <= 1'b0;
    else if (count_valid && count_symbol == held_last[count_code])
      beyond <= 1'b1;
  end

  // log of the new count and the held bits of each symbol
  logic       valid_1;
  logic [1:0] code_1;
  logic [5:0] symbol_1;
  logic       present_1;
  logic       beyond_1;
  logic [7:0] log_1;
  logic [7:0] held_1;

  always_ff @(posedge clk) begin
    if (reset)
      valid_1 <= 1'b0;
    else
      valid_1 <= count_valid;
    code_1    <= count_code;
    symbol_1  <= count_symbol;
    present_1 <= count != 9'd0;
    beyond_1  <= beyond;
    log_1     <= log2_fixed(count);
    held_1    <= held_read[count_code];
  end

  // bits under the new table, the operand of the cost product, and the held stores
  // A new table is recorded from the description pass that writes it, which goes through every
  // symbol up to the last present one.
  logic [7:0] new_bits;

  assign new_bits = {log_of(code_1), 4'd0} - log_1;

  always_ff @(posedge clk)
    if (valid_1) cost_operand <= 9'(new_bits) - 9'(held_1);

  for (genvar i = 0; i < 3; i++) begin : g_held
    localparam int SYMBOLS     = i == 0 ? 36 : i == 1 ? 53 : 32;
    localparam int SYMBOL_BITS = i == 2 ? 5 : 6;

    (* ram_style = "distributed" *) logic [7:0] store [SYMBOLS];

    always_ff @(posedge clk)
      if (record[i] && valid_1 && code_1 == 2'(i))
        store[symbol_1[SYMBOL_BITS-1:0]] <= present_1 ? new_bits : 8'd0;

    assign held_read[i] = store[count_symbol[SYMBOL_BITS-1:0]];

    always_ff @(posedge clk) begin
      if (record[i]) begin
        held_log[i]  <= table_log[i];
        held_last[i] <= last_symbol[i];
      end
    end
  end

  // decision, one code at a time
  // The header's field also carries the initial states' difference, which keeps it within 0 to 8
  // bits. It is formed two stages early, when the header passes the count stage, to keep that adder
  // off the sum's path. The products and the field lengths come on alternate cycles, and every
  // product of a code is in before its end, whose padding comes last.
  logic [19:0]     sum;
  logic            missing;
  logic            ending;
  logic [1:0]      ending_code;
  logic [3:0]      header_bits;

  always_ff @(posedge clk)
    if (count_header)
      header_bits <= 4'd4 + log_of(count_code) - held_log[count_code];

  always_ff @(posedge clk) begin
    ending      <= bits_valid && bits_end;
    ending_code <= bits_code;
    if (start || ending) begin
      sum     <= 20'd0;
      missing <= 1'b0;
    end else begin
      if (cost_valid)
        sum <= sum + cost_product;
      else if (bits_valid)
        sum <= sum + 20'({bits_header ? header_bits : bits, 4'd0});
      if (valid_1 && present_1 && (held_1 == 8'd0 || beyond_1))
        missing <= 1'b1;
    end
    if (ending)
      repeat_ok[ending_code] <= !missing && !sum[19];
  end

endmodule
