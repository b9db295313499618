// Host link words, packet types, loss causes and the packet CRC
package link_pkg;

  localparam logic [31:0] IDLE_WORD = 32'hC3C3_C3C3;

  // Packet types
  localparam logic [3:0] TYPE_OPEN     = 4'h1;
  localparam logic [3:0] TYPE_DATA     = 4'h2;
  localparam logic [3:0] TYPE_TXCREDIT = 4'h4;
  localparam logic [3:0] TYPE_STATUS   = 4'h6;
  localparam logic [3:0] TYPE_IDLE     = 4'h9;
  localparam logic [3:0] TYPE_TRAIN    = 4'hA;

  // Causes of a loss found by the receiver
  localparam logic [3:0] CAUSE_CRC       = 4'd3;
  localparam logic [3:0] CAUSE_FRAMING   = 4'd4;
  localparam logic [3:0] CAUSE_ALIGNMENT = 4'd5;
  localparam logic [3:0] CAUSE_SEQUENCE  = 4'd6;
  localparam logic [3:0] CAUSE_OVERRUN   = 4'd15;

  // TRAIN packet: header, pattern words and the CRC of words 0 to 14
  localparam logic [31:0] TRAIN_HEADER = 32'hAFF0_000E;
  localparam logic [31:0] TRAIN_CRC    = 32'hD43E_091D;

  function automatic logic [31:0] train_word(input logic [3:0] index);
    if (index == 4'd0) return TRAIN_HEADER;
    if (index == 4'd15) return TRAIN_CRC;
    return index[0] ? 32'hAAAA_AAAA : 32'hCCCC_CCCC;
  endfunction

  // CRC-32/MPEG-2 step over one word, bit 31 first. The word enters the register the
  // way the old CRC does, so a step is one linear map of the two XORed together:
  // crc_step(crc, word) == crc_shift(crc ^ word). The map is built once as a matrix
  // and applied as one balanced XOR per bit, which maps to far fewer LUT levels than
  // the bit loop.
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] next;
    next = crc;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      next = {next[30:0], 1'b0} ^ ((next[31] ^ word[bit_index]) ? 32'h04C1_1DB7 : 32'h0);
    end
    return next;
  endfunction

  function automatic logic [31:0][31:0] crc_rows();
    logic [31:0] column;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = crc_step(32'h0, 32'h1 << input_bit);
      for (int output_bit = 0; output_bit < 32; output_bit++) crc_rows[output_bit][input_bit] = column[output_bit];
    end
  endfunction

  localparam logic [31:0][31:0] CRC_ROWS = crc_rows();

  function automatic logic [31:0] crc_shift(input logic [31:0] value);
    for (int output_bit = 0; output_bit < 32; output_bit++) crc_shift[output_bit] = ^(value & CRC_ROWS[output_bit]);
  endfunction

  localparam logic [31:0] CRC_INITIAL_SHIFT = crc_step(32'hFFFF_FFFF, 32'h0);

  // Counters that cross between clocks
  function automatic logic [7:0] to_gray(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int index = 6; index >= 0; index--) binary[index] = binary[index + 1] ^ gray[index];
    return binary;
  endfunction

endpackage
