// Slice pins and the design on them, for every testbench that drives slice_top or golden_top from its pins

// The includer declares sb_board_reset_n itself, because the four-state runs need it unknown until their
// first assignment, and defines SLICE_DUT as the module to place.
  logic       osc_clk = 1'b0;
  wire        rx_clk_p;
  wire  [7:0] rx_data_p;
  wire        tx_clk_p;
  wire  [7:0] tx_data_p;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  logic       sb_link_reset_n = 1'b1;
  wire        sb_rx_trained;
  wire        sb_link_up;
  wire        sb_irq_n;

  `SLICE_DUT dut (
    .osc_clk(osc_clk),
    .rx_clk_p(rx_clk_p),
    .rx_data_p(rx_data_p),
    .tx_clk_p(tx_clk_p),
    .tx_data_p(tx_data_p),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .sb_board_reset_n(sb_board_reset_n),
    .sb_link_reset_n(sb_link_reset_n),
    .sb_rx_trained(sb_rx_trained),
    .sb_link_up(sb_link_up),
    .sb_irq_n(sb_irq_n)
  );

`undef SLICE_DUT
