// Link constants, CRC and the object records of the host bridge model, the card model and the scenarios
`timescale 1ns / 1ps

package tb_pkg;

  localparam logic [31:0] IDLE_WORD = 32'hC3C3C3C3;

  localparam logic [3:0] OPEN     = 4'h1;
  localparam logic [3:0] DATA     = 4'h2;
  localparam logic [3:0] END      = 4'h3;
  localparam logic [3:0] TXCREDIT = 4'h4;
  localparam logic [3:0] RXCREDIT = 4'h5;
  localparam logic [3:0] STATUS   = 4'h6;
  localparam logic [3:0] IDLE     = 4'h9;
  localparam logic [3:0] TRAIN    = 4'hA;

  localparam logic [15:0][31:0] TRAIN_WORDS = {
    32'hD43E091D, 32'hCCCCCCCC, 32'hAAAAAAAA, 32'hCCCCCCCC, 32'hAAAAAAAA, 32'hCCCCCCCC, 32'hAAAAAAAA, 32'hCCCCCCCC,
    32'hAAAAAAAA, 32'hCCCCCCCC, 32'hAAAAAAAA, 32'hCCCCCCCC, 32'hAAAAAAAA, 32'hCCCCCCCC, 32'hAAAAAAAA, 32'hAFF0000E};

  localparam int TX_FULL_GRANT = 8;
  localparam int RX_FULL_GRANT = 10;

  // END reasons
  localparam int REASON_LOSS      = 1;
  localparam int REASON_SLOTS     = 2;
  localparam int REASON_LENGTH    = 3;
  localparam int REASON_MORE      = 4;
  localparam int REASON_FEWER     = 5;
  localparam int REASON_DATA_SIZE = 6;
  localparam int REASON_DISABLED  = 7;

  // Loss causes
  localparam int CAUSE_CONFIG      = 0;
  localparam int CAUSE_CLOCK       = 1;
  localparam int CAUSE_WATCHDOG    = 2;
  localparam int CAUSE_CRC         = 3;
  localparam int CAUSE_FRAMING     = 4;
  localparam int CAUSE_ALIGNMENT   = 5;
  localparam int CAUSE_GAP         = 6;
  localparam int CAUSE_LINK_RESET  = 7;
  localparam int CAUSE_RX_RESET    = 8;
  localparam int CAUSE_TX_RESET    = 9;
  localparam int CAUSE_CORE_RESET  = 10;
  localparam int CAUSE_PLL         = 11;
  localparam int CAUSE_SUPERVISOR  = 12;
  localparam int CAUSE_DUPLICATE   = 13;
  localparam int CAUSE_TXCREDIT    = 14;

  // Registers
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_SCRATCH     = 7'h01;
  localparam logic [6:0] REG_SOFT_RESET  = 7'h02;
  localparam logic [6:0] REG_LANE_ENABLE = 7'h03;
  localparam logic [6:0] REG_LINK_STATUS = 7'h04;
  localparam logic [6:0] REG_FAULT       = 7'h05;
  localparam logic [6:0] REG_IRQ_ENABLE  = 7'h06;
  localparam logic [6:0] REG_IRQ_STATUS  = 7'h07;
  localparam logic [6:0] REG_SNAPSHOT    = 7'h08;
  localparam logic [6:0] REG_COMPRESSION = 7'h09;
  localparam logic [6:0] REG_LANE_BASE   = 7'h10;
  localparam logic [6:0] REG_RX_PACKETS  = 7'h20;
  localparam logic [6:0] REG_RX_ERRORS   = 7'h21;
  localparam logic [6:0] REG_TX_PACKETS  = 7'h22;
  localparam logic [6:0] REG_LINK_LOSSES = 7'h23;

  localparam logic [31:0] PRODUCT_ID = 32'h5A530011;

  // CRC-32/MPEG-2, one word from bit 31 down
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    for (int index = 31; index >= 0; index--) begin
      if (crc[31] ^ word[index]) crc = {crc[30:0], 1'b0} ^ 32'h04C11DB7;
      else crc = {crc[30:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [7:0] sequence_number,
                                         input logic [7:0] tag, input logic [1:0] lane, input logic flag,
                                         input logic [7:0] count);
    return {kind, sequence_number, tag, lane, 1'b0, flag, count};
  endfunction

  // Test object: its bytes and the frames the model makes of it with repeat-table mode on and off
  class TestCase;
    string        name;
    byte unsigned data[$];
    byte unsigned frame[$];
    byte unsigned frame_off[$];
  endclass

  typedef enum int {EXPECT_GOOD, EXPECT_ABORT, EXPECT_REASON, EXPECT_NO_END, EXPECT_ANY} expect_e;
  typedef enum int {ENDED_NOT, ENDED_GOOD, ENDED_ABORT, ENDED_BY_STATUS} ended_e;

  // One object as the host sends it, and the frame as the host receives it
  class HostObject;
    int           number;
    TestCase      source;
    int           lane;
    int           tag = -1;
    int           announced;
    int           send_bytes;
    int           extra_words;
    int           oversize_words;
    bit           empty_first;
    int           epoch_offset;
    expect_e      expect_kind = EXPECT_GOOD;
    int           expect_reason;
    bit           repeat_tables = 1'b1;
    bit           hold_data;
    bit           force_open;
    bit           retry_on_loss;
    bit           opened;
    realtime      opened_at;
    int           bytes_sent;
    int           packets_sent;
    bit           data_done;
    int           last_packet = -1;
    byte unsigned frame[$];
    int           frame_packets;
    ended_e       ended = ENDED_NOT;
    int           end_count;
    int           end_reason;
    int           end_length;
    bit           in_flight_at_loss;
    bit           must_end_abort;

    function new(int object_number, TestCase object_source, int object_lane);
      number = object_number;
      source = object_source;
      lane = object_lane;
      announced = object_source.data.size();
      send_bytes = object_source.data.size();
    endfunction

    function string describe();
      return $sformatf("object %0d (%s, lane %0d, tag 0x%02x)", number, source.name, lane, tag);
    endfunction
  endclass

  // Per-lane queues live in objects and are reached through a handle. With a queue picked from an array by a
  // variable index, Verilator 5.046 keeps only the last element that a queue method adds.
  class ObjectQueue;
    HostObject items[$];
  endclass

endpackage
