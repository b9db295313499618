// Rate run through the pins: the host bridge model of tb_top keeps all three lanes busy on long plans
`timescale 1ns / 1ps

module tb_rate_pins;
  import tb_pkg::*;

  localparam int          HOST_SEED = 5;
  localparam int unsigned RANDOM_SEED = 32'h1234567;

  string scenario = "rate";

  // Pins
  logic sb_board_reset_n = 1'b0;

`define SLICE_DUT slice_top
`include "slice_pins.svh"
`include "host_model.svh"

  `include "host_bridge.svh"
  `include "board_controller.svh"
  `include "rate_scenario.svh"

endmodule
