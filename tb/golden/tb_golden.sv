// Golden image testbench: the product testbench's host bridge and board controller on the pins of golden_top
`timescale 1ns / 1ps

module tb_golden;
  import tb_pkg::*;

  localparam logic [31:0] GOLDEN_ID = 32'h5A538010;

  localparam int          HOST_SEED = 7;
  localparam int unsigned RANDOM_SEED = 32'h7654321;

  string scenario = "id";

  // Pins
  logic sb_board_reset_n = 1'b0;

`define SLICE_DUT golden_top
`include "slice_pins.svh"
`include "host_model.svh"

  // Every output but MISO is a constant, so any change of one of them after time 0 is counted
  int tx_edges;
  int tx_data_edges;
  int sideband_edges;
  int miso_outside_reads;

  always @(posedge tx_clk_p or negedge tx_clk_p) if ($realtime > 0.0) tx_edges++;
  always @(tx_data_p) if ($realtime > 0.0) tx_data_edges++;
  always @(sb_rx_trained or sb_link_up or sb_irq_n) if ($realtime > 0.0) sideband_edges++;
  always @(posedge spi_miso) if (spi_cs_n) miso_outside_reads++;

  // TRAIN packets the host has started
  int train_packets;

  always @(host_word_strobe) #0.1 if (host_next_word == TRAIN_WORDS[0]) train_packets++;

  `include "host_bridge.svh"
  `include "board_controller.svh"
  `include "golden_scenarios.svh"

endmodule
