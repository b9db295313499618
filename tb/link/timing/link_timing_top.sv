// Host link on the frozen pins with the clocks and the supervisor, for timing only. The core side is a
// loopback of the receive FIFO into the transmit FIFO, and the SPI and register pins carry stand-in logic.
module link_timing_top (
  input  logic       osc_clk,

  input  logic       rx_clk_p,
  input  logic [7:0] rx_data_p,
  output logic       tx_clk_p,
  output logic [7:0] tx_data_p,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  input  logic       sb_board_reset_n,
  input  logic       sb_link_reset_n,
  output logic       sb_rx_trained,
  output logic       sb_link_up,
  output logic       sb_irq_n
);

  // Clocks and supervisor
  logic        clk_osc;
  logic        clk_core;
  logic        clk_ctrl;
  logic        clk_tx_eclk;
  logic        clk_tx;
  logic        clk_rx;
  logic        pll_lock;
  logic        reset_osc;
  logic        pll_locked;
  logic        tx_hold;
  logic        tx_divider_reset;
  logic        tx_clock_ready;
  logic        rx_stop;
  logic        rx_divider_reset;
  logic        reset_ctrl;
  logic        reset_core;
  logic        reset_tx;
  logic        reset_rx;
  logic        rx_trained;
  logic        tx_trained;
  logic        link_up;
  logic        link_loss;
  logic [31:0] link_losses;
  logic        link_error;
  logic [3:0]  link_error_cause;
  logic        link_packet;
  logic        link_watch;
  logic [7:0]  link_epoch;
  logic [3:0]  link_cause;
  logic [1:0]  fault;
  logic [2:0]  soft_reset;
  logic [31:0] rx_packets;
  logic [31:0] tx_packets;

  clock_reset clocks (
    .osc_clk(osc_clk),
    .clk_osc(clk_osc),
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .clk_tx_eclk(clk_tx_eclk),
    .clk_tx(clk_tx),
    .pll_lock(pll_lock),
    .reset_osc(reset_osc),
    .pll_locked(pll_locked),
    .tx_hold(tx_hold),
    .tx_divider_reset(tx_divider_reset),
    .tx_clock_ready(tx_clock_ready)
  );

  supervisor supervisor (
    .clk_osc(clk_osc),
    .sb_board_reset_n(sb_board_reset_n),
    .sb_link_reset_n(sb_link_reset_n),
    .sb_rx_trained(sb_rx_trained),
    .sb_link_up(sb_link_up),
    .sb_irq_n(sb_irq_n),
    .pll_lock(pll_lock),
    .reset_osc(reset_osc),
    .pll_locked(pll_locked),
    .tx_hold(tx_hold),
    .tx_clock_ready(tx_clock_ready),
    .rx_stop(rx_stop),
    .rx_divider_reset(rx_divider_reset),
    .clk_ctrl(clk_ctrl),
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .clk_rx(clk_rx),
    .reset_ctrl(reset_ctrl),
    .reset_core(reset_core),
    .reset_lanes(),
    .reset_tx(reset_tx),
    .reset_rx(reset_rx),
    .rx_trained(rx_trained),
    .link_up(link_up),
    .link_loss(link_loss),
    .link_losses(link_losses),
    .link_error(link_error),
    .link_error_cause(link_error_cause),
    .link_packet(link_packet),
    .link_watch(link_watch),
    .link_epoch(link_epoch),
    .link_cause(link_cause),
    .ctrl_soft_reset(soft_reset),
    .ctrl_fault_clear(2'b00),
    .ctrl_fault(fault),
    .ctrl_irq_fault_enable(1'b1),
    .ctrl_irq_link(1'b0)
  );

  // Link, with the core side looped back
  logic        core_rx_valid;
  logic        core_rx_ready;
  logic [31:0] core_rx_data;
  logic        core_rx_last;
  logic        core_tx_ready;
  logic        core_link_loss;
  logic [7:0]  core_link_epoch;
  logic [3:0]  core_link_cause;
  logic        core_rx_trained;
  logic        core_grant;
  logic        core_error;

  assign core_rx_ready = core_tx_ready;

  always_ff @(posedge clk_core) begin
    core_grant  <= core_rx_valid && core_rx_data[31:28] == 4'h4 && core_rx_data[8];
    core_error  <= core_link_loss || (core_rx_valid && core_rx_data[31:28] == 4'hf);
  end

  host_link link (
    .rx_clk_p(rx_clk_p),
    .rx_data_p(rx_data_p),
    .tx_clk_p(tx_clk_p),
    .tx_data_p(tx_data_p),
    .clk_osc(clk_osc),
    .reset_osc(reset_osc),
    .rx_stop(rx_stop),
    .rx_divider_reset(rx_divider_reset),
    .link_loss(link_loss),
    .link_epoch(link_epoch),
    .link_cause(link_cause),
    .link_error(link_error),
    .link_error_cause(link_error_cause),
    .link_packet(link_packet),
    .link_watch(link_watch),
    .clk_rx(clk_rx),
    .reset_rx(reset_rx),
    .rx_trained(rx_trained),
    .rx_packets(rx_packets),
    .clk_tx_eclk(clk_tx_eclk),
    .clk_tx(clk_tx),
    .tx_divider_reset(tx_divider_reset),
    .reset_tx(reset_tx),
    .tx_trained(tx_trained),
    .link_up(link_up),
    .tx_packets(tx_packets),
    .clk_core(clk_core),
    .reset_core(reset_core),
    .core_rx_valid(core_rx_valid),
    .core_rx_ready(core_rx_ready),
    .core_rx_data(core_rx_data),
    .core_rx_last(core_rx_last),
    .core_tx_valid(core_rx_valid),
    .core_tx_ready(core_tx_ready),
    .core_tx_data(core_rx_data),
    .core_tx_last(core_rx_last),
    .core_link_loss(core_link_loss),
    .core_link_epoch(core_link_epoch),
    .core_link_cause(core_link_cause),
    .core_rx_trained(core_rx_trained),
    .core_grant_arrived(core_grant),
    .core_error(core_error),
    .core_error_cause(core_rx_data[3:0])
  );

  // Register stand-in on the ctrl clock: a shift register that reads the counters out on MISO
  logic [2:0]  sck_sync;
  logic [1:0]  cs_sync;
  logic [1:0]  mosi_sync;
  logic [31:0] shift;

  always_ff @(posedge clk_ctrl) begin
    sck_sync  <= {sck_sync[1:0], spi_sck};
    cs_sync   <= {cs_sync[0], spi_cs_n};
    mosi_sync <= {mosi_sync[0], spi_mosi};
  end

  always_ff @(posedge clk_ctrl or posedge reset_ctrl) begin
    if (reset_ctrl) begin
      shift      <= '0;
      spi_miso   <= 1'b0;
      soft_reset <= '0;
    end else begin
      if (cs_sync[1]) begin
        shift <= rx_packets ^ tx_packets ^ link_losses ^ {tx_trained, fault, 29'd0};
      end else if (sck_sync[2:1] == 2'b01) begin
        shift <= {shift[30:0], mosi_sync[1]};
      end
      spi_miso   <= shift[31];
      soft_reset <= {3{shift[31] && shift[30] && cs_sync[1]}};
    end
  end

endmodule
