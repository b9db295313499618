// Slice top-level testbench: host bridge, board controller and scoreboard on the pins of slice_top
`timescale 1ns / 1ps

module tb_top;
  import tb_pkg::*;

  localparam int          HOST_SEED = 5;
  localparam int unsigned RANDOM_SEED = 32'h1234567;

  string scenario = "smoke";
  bit    short_form;

  // Pins
  logic sb_board_reset_n = 1'b0;

`ifdef CARD_MODEL
`define SLICE_DUT card_model
`else
`define SLICE_DUT slice_top
`endif
`include "slice_pins.svh"
`include "host_model.svh"

  // Transmit pins watch for the tx reset
  int         tx_edges;
  logic [7:0] tx_levels;

  always @(posedge tx_clk_p or negedge tx_clk_p) tx_edges++;

  for (genvar pair = 0; pair < 8; pair++) begin : pair_watch
    always @(posedge tx_data_p[pair]) tx_levels[pair] = 1'b1;
  end

  `include "host_bridge.svh"
  `include "board_controller.svh"
  `include "scenarios.svh"

endmodule
