// Storage of an ECP5 block RAM for the PDPW16KD and DP16KD models, called through the instance (not for synthesis)
//
// The array holds 1,024 words of 18 bits, loaded from the INITVAL rows, where row r gives words 16r to 16r + 15
// in fields of 20 bits, the two top bits of each unused. In the 36-bit form (WIDE) a word is a pair of stored
// words, the odd one in the upper half.
`timescale 1ns / 1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off BLKSEQ */

module ecp5_sim_ram_array #(
  parameter WIDE = 0,
  parameter [20479:0] INITVAL = 20480'h0
) ();

  reg [17:0] memory [0:1023];

  integer row, column;

  initial begin
    for (row = 0; row < 64; row = row + 1)
      for (column = 0; column < 16; column = column + 1)
        memory[row * 16 + column] = INITVAL[row * 320 + column * 20 +: 18];
  end

  function [35:0] fetch(input integer word);
    fetch = WIDE ? {memory[2 * word + 1], memory[2 * word]} : {18'd0, memory[word]};
  endfunction

  task store(input integer word, input [35:0] value);
    if (WIDE) begin
      memory[2 * word] <= value[17:0];
      memory[2 * word + 1] <= value[35:18];
    end else begin
      memory[word] <= value[17:0];
    end
  endtask

  function [35:0] merge(input [35:0] old, input [35:0] data, input [35:0] mask);
    merge = (old & ~mask) | (data & mask);
  endfunction

endmodule
