// Simulation model of the ECP5 DP16KD block RAM for netlist runs (not for synthesis)
//
// Both ports act on the rising edge of their clock when CE is high. A write stores the
// word under its byte enables and sets the port's output by WRITEMODE: NORMAL holds it,
// WRITETHROUGH gives the new word and READBEFOREWRITE the old one. Width 36 is the
// pseudo dual-port form (port A writes, port B reads on DOA and DOB). Only the forms that
// yosys makes are modelled: no output register, no chip-select decode, and a width
// that is the same on both ports. Anything else stops the simulation.
//
// A read on one port and a write on the other to the same address at the same time has no
// defined result in the device, so the model gives the reading port the old word, the new
// word or the inverse of the old word (+dp16kd_collision=old|new|invert, default invert).
// Two writes to the same bits at the same time leave the inverse of the last one written.
// Ports of 9 bits or less that share a stored word but not its bits do not collide.
// With +dp16kd_report every such collision is printed, and +dp16kd_scope=TEXT keeps the chosen mode
// to the instances whose path contains TEXT (the others give the old word).
`timescale 1ns / 1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter WID = 0;
  parameter INIT_DATA = "STATIC";

  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  localparam WIDE = DATA_WIDTH_A == 36;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clka = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clkb = CLKBMUX == "INV" ? !CLKB : CLKB;

  reg  [17:0] doa, dob;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  ecp5_sim_ram_array #(.WIDE(WIDE), .INITVAL({
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  })) array ();

  // A width of 1 to 4 addresses the 16 data bits of a word and skips the two parity bits.
  function integer data_bit(input integer index);
    data_bit = index < 8 ? index : index + 1;
  endfunction

  integer collision_mode;
  reg     report;
  integer column;
  string  scope, path;
  reg     in_scope;

  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        (WIDE ? DATA_WIDTH_B != 36 : DATA_WIDTH_A != DATA_WIDTH_B) ||
        !(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 ||
          DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)) begin
      $display("FAIL DP16KD %m: form not modelled (widths %0d and %0d, %s, %s)", DATA_WIDTH_A, DATA_WIDTH_B,
               REGMODE_A, REGMODE_B);
      $fatal(1);
    end
    collision_mode = 2;
    if ($test$plusargs("dp16kd_collision=old")) collision_mode = 0;
    if ($test$plusargs("dp16kd_collision=new")) collision_mode = 1;
    report = $test$plusargs("dp16kd_report");
    path = $sformatf("%m");
    if ($value$plusargs("dp16kd_scope=%s", scope)) begin
      in_scope = 1'b0;
      for (column = 0; column + scope.len() <= path.len(); column = column + 1)
        if (path.substr(column, column + scope.len() - 1) == scope) in_scope = 1'b1;
      if (!in_scope) collision_mode = 0;
    end
    doa = 18'd0;
    dob = 18'd0;
  end

  // Word of an access, the data bits it covers, and its write data in place. A word is 18
  // bits, or 36 bits (two stored words) in the wide form.
  task access(input integer width, input [13:0] address, input [35:0] data_in,
              output integer word, output [35:0] mask, output [35:0] placed);
    integer unit, k;
    begin
      mask = 36'd0;
      placed = 36'd0;
      case (width)
        36: begin
          word = address[13:5];
          mask = {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}};
          placed = data_in;
        end
        18: begin
          word = address[13:4];
          mask = {18'd0, {9{address[1]}}, {9{address[0]}}};
          placed = {18'd0, data_in[17:0]};
        end
        9: begin
          word = address[13:4];
          mask = address[3] ? {18'd0, 9'h1FF, 9'h000} : {18'd0, 9'h000, 9'h1FF};
          placed = address[3] ? {18'd0, data_in[8:0], 9'h000} : {27'd0, data_in[8:0]};
        end
        default: begin
          word = address[13:4];
          unit = address[3:0] / width;
          for (k = 0; k < width; k = k + 1) begin
            mask[data_bit(unit * width + k)] = 1'b1;
            placed[data_bit(unit * width + k)] = data_in[k];
          end
        end
      endcase
    end
  endtask

  function [17:0] narrow(input integer width, input [13:0] address, input [35:0] stored);
    integer unit, k;
    begin
      narrow = 18'd0;
      case (width)
        18: narrow = stored[17:0];
        9: narrow = address[3] ? {9'h000, stored[17:9]} : {9'h000, stored[8:0]};
        default: begin
          unit = address[3:0] / width;
          for (k = 0; k < width; k = k + 1) narrow[k] = stored[data_bit(unit * width + k)];
        end
      endcase
    end
  endfunction

  // Ports. Both sit in one block so that a collision is seen whichever clock edge comes
  // first within a time step. The last access of each port is kept for that check.
  reg        a_armed, b_armed;
  realtime   a_time, b_time;
  integer    a_word, b_word;
  reg        a_wrote, b_wrote;
  reg [35:0] a_mask, b_mask, a_old, b_old, a_new, b_new;

  initial begin
    a_armed = 1'b1;
    b_armed = 1'b1;
    a_time = -1.0;
    b_time = -1.0;
  end

  always @(negedge clka) a_armed <= 1'b1;
  always @(negedge clkb) b_armed <= 1'b1;

  task port_a;
    reg [35:0] placed;
    begin
      access(DATA_WIDTH_A, ada, {dib, dia}, a_word, a_mask, placed);
      a_time = $realtime;
      a_wrote = WEA && a_mask != 36'd0;
      a_old = array.fetch(a_word);
      a_new = array.merge(a_old, placed, a_mask);
      if (WEA) array.store(a_word, a_new);

      // byte enables narrow a write only, a read covers the whole word
      if (!WEA && DATA_WIDTH_A >= 18) a_mask = {36{1'b1}};
      if (!WIDE) begin
        if (!WEA) doa <= narrow(DATA_WIDTH_A, ada, a_old);
        else if (WRITEMODE_A == "WRITETHROUGH") doa <= narrow(DATA_WIDTH_A, ada, a_new);
        else if (WRITEMODE_A == "READBEFOREWRITE") doa <= narrow(DATA_WIDTH_A, ada, a_old);
      end
    end
  endtask

  task port_b;
    reg [35:0] placed;
    begin
      access(DATA_WIDTH_B, adb, {18'd0, dib}, b_word, b_mask, placed);
      b_time = $realtime;
      b_wrote = !WIDE && WEB && b_mask != 36'd0;
      b_old = array.fetch(b_word);
      b_new = array.merge(b_old, placed, b_mask);
      if (b_wrote) array.store(b_word, b_new);
      if ((WIDE || !WEB) && DATA_WIDTH_B >= 18) b_mask = {36{1'b1}};
      if (WIDE) {dob, doa} <= b_old;
      else if (!WEB) dob <= narrow(DATA_WIDTH_B, adb, b_old);
      else if (WRITEMODE_B == "WRITETHROUGH") dob <= narrow(DATA_WIDTH_B, adb, b_new);
      else if (WRITEMODE_B == "READBEFOREWRITE") dob <= narrow(DATA_WIDTH_B, adb, b_old);
    end
  endtask

  // Called for the second access of a pair. It overrides what the first one stored or read.
  task collide(input second_is_a);
    reg [35:0] seen;
    begin
      if (a_wrote && b_wrote) begin
        if ((a_mask & b_mask) != 36'd0) begin
          array.store(a_word, ~(second_is_a ? a_new : b_new));
          if (report) $display("%0t DP16KD collision: two writes, word %0d in %m", $time, a_word);
        end
      end else if ((a_wrote || b_wrote) && (a_mask & b_mask) != 36'd0) begin
        seen = collision_mode == 0 ? (a_wrote ? a_old : b_old) :
               collision_mode == 1 ? (a_wrote ? a_new : b_new) : ~(a_wrote ? a_old : b_old);
        if (WIDE) {dob, doa} <= seen;
        else if (a_wrote) dob <= narrow(DATA_WIDTH_B, adb, seen);
        else doa <= narrow(DATA_WIDTH_A, ada, seen);
        if (report) $display("%0t DP16KD collision: port %s writes and port %s reads, word %0d in %m", $time,
                             a_wrote ? "A" : "B", a_wrote ? "B" : "A", a_word);
      end
    end
  endtask

  always @(posedge clka or posedge clkb) begin
    if (clka && a_armed) begin
      a_armed <= 1'b0;
      if (CEA) begin
        if (RESETMODE == "SYNC" && RSTA && !WIDE) doa <= 18'd0;
        else begin
          port_a;
          if (b_time == $realtime && b_word == a_word) collide(1'b1);
        end
      end
    end
    if (clkb && b_armed) begin
      b_armed <= 1'b0;
      if (CEB) begin
        if (RESETMODE == "SYNC" && RSTB) begin
          dob <= 18'd0;
          if (WIDE) doa <= 18'd0;
        end else begin
          port_b;
          if (a_time == $realtime && a_word == b_word) collide(1'b0);
        end
      end
    end
  end

  // The asynchronous output reset is not used by yosys, so it only has to stop the run.
  always @(posedge RSTA or posedge RSTB)
    if (RESETMODE == "ASYNC") begin
      $display("FAIL DP16KD %m: asynchronous output reset is not modelled");
      $fatal(1);
    end

endmodule
