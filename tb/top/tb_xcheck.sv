// Four-state run of the first microseconds of the smoke test: no control output may be unknown after reset
`timescale 1ns / 1ps

module tb_xcheck;

  localparam int TRAIN_SEED = 3;

  logic sb_board_reset_n;

`define SLICE_DUT slice_top
`include "slice_pins.svh"
`include "train_host.svh"

  // Unknown outputs from 100 ns into the reset on
  integer  failures = 0;
  integer  checks = 0;
  realtime run_ns = 40000.0;
  bit      checking = 1'b0;

  task automatic check_outputs();
    logic [12:0] outputs;
    outputs = {sb_rx_trained, sb_link_up, sb_irq_n, spi_miso, tx_clk_p, tx_data_p};
    checks = checks + 1;
    if (^outputs === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10) begin
        $display("%0d ns FAIL xcheck: unknown output, sb_rx_trained %b sb_link_up %b sb_irq_n %b spi_miso %b tx_clk_p %b tx_data_p %b",
                 longint'($realtime), sb_rx_trained, sb_link_up, sb_irq_n, spi_miso, tx_clk_p, tx_data_p);
      end
    end
  endtask

  always #1.0 if (checking) check_outputs();

  // Start values 1 ns in, before any clock edge, from the checks that run.py adds to every module of the netlist
  integer start_checks = 0;
  integer start_failures = 0;

  initial begin
    if ($test$plusargs("start_values")) begin
      #2.0;
      $display("xcheck: %0d flip-flops read at 1 ns, %0d of them not at their declared start value or unknown",
               start_checks, start_failures);
      if (start_checks == 0) $display("FAIL xcheck: no flip-flop read at 1 ns");
      if (start_checks == 0 || start_failures != 0) failures = failures + 1;
      if ($test$plusargs("start_only")) begin
        if (failures == 0) $display("PASS xcheck");
        $finish;
      end
    end
  end

  // Register reads in four states through the SPI port
  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    logic [47:0] mosi;
    mosi = {1'b1, address, 40'h0};
    spi_cs_n = 1'b0;
    spi_mosi = mosi[47];
    #50.0;
    for (int edge_number = 0; edge_number < 48; edge_number++) begin
      spi_sck = 1'b1;
      if (edge_number >= 16) value[47 - edge_number] = spi_miso;
      #50.0;
      spi_sck = 1'b0;
      #5.0;
      if (edge_number < 47) spi_mosi = mosi[46 - edge_number];
      #45.0;
    end
    spi_cs_n = 1'b1;
  endtask

  // +no_board_reset leaves the reset pin high from the start, which must show unknown outputs
  initial begin
    logic [31:0] id;
    logic [31:0] link_status;
    sb_board_reset_n = $test$plusargs("no_board_reset") ? 1'b1 : 1'b0;
    #100.0;
    checking = 1'b1;
    #900.0;
    sb_board_reset_n = 1'b1;
    #(run_ns - 6000.0);
    read_register(7'h00, id);
    if (id !== 32'h5A530011) begin
      failures = failures + 1;
      $display("FAIL xcheck: ID reads %h", id);
    end
    #100.0;

    // The supervisor's epoch and flags before the first training ends: no loss, so all zero
    read_register(7'h04, link_status);
    if (link_status !== 32'h0) begin
      failures = failures + 1;
      $display("FAIL xcheck: LINK_STATUS reads %h before the first training has ended", link_status);
    end
    #100.0;
    $display("xcheck: %0d samples of sb_rx_trained, sb_link_up, sb_irq_n, spi_miso and the tx pairs from 0.1 to %0.1f us, ID %h, LINK_STATUS %h",
             checks, $realtime / 1000.0, id, link_status);
    if (failures == 0) $display("PASS xcheck");
    else $display("FAIL xcheck: %0d failures", failures);
    $finish;
  end

endmodule
