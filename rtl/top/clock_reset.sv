// Slice clocks: the oscillator's own buffer, the PLL, and the transmit edge clock
// with its divider. The edge clock is started in the usual ECP5 order, from the
// oscillator domain: the ECLKSYNCB is stopped, the CLKDIVF is reset and released
// while the edge clock is stopped, and the edge clock is started again. This fixes
// the phase of clk_tx against clk_tx_eclk. The sequence runs after every lock and
// again whenever tx_hold rises, and tx_clock_ready is high once it has ended.
module clock_reset #(
  parameter int STEP_CYCLES = 8,
  parameter bit CORE_CLOCK = 1'b1
) (
  input  logic osc_clk,

  output logic clk_osc,
  output logic clk_core,
  output logic clk_ctrl,
  output logic clk_tx_eclk,
  output logic clk_tx,
  output logic pll_lock,

  input  logic reset_osc,
  input  logic pll_locked,
  input  logic tx_hold,
  output logic tx_divider_reset,
  output logic tx_clock_ready
);

  // Supervisor clock. The pad net must reach nothing but the PLL and this buffer,
  // otherwise nextpnr feeds the PLL from the global network instead of its
  // dedicated input.
  DCCA osc_buffer (
    .CLKI(osc_clk),
    .CE(1'b1),
    .CLKO(clk_osc)
  );

  // PLL: 100 MHz / 2 x 5 x 3 gives a 750 MHz VCO
  logic       clk_tx_pll;
  logic [3:0] unused_pll_outputs;

  EHXPLLL #(
    .CLKI_DIV(2),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(3),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE(CORE_CLOCK ? "ENABLED" : "DISABLED"),
    .CLKOS_DIV(10),
    .CLKOS_CPHASE(9),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(15),
    .CLKOS2_CPHASE(14),
    .CLKOS2_FPHASE(0)
  ) pll (
    .CLKI(osc_clk),
    .CLKFB(clk_tx_pll),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b1),
    .ENCLKOS(CORE_CLOCK),
    .ENCLKOS2(1'b1),
    .ENCLKOS3(1'b1),
    .CLKOP(clk_tx_pll),
    .CLKOS(clk_core),
    .CLKOS2(clk_ctrl),
    .CLKOS3(unused_pll_outputs[0]),
    .LOCK(pll_lock),
    .INTLOCK(unused_pll_outputs[1]),
    .REFCLK(unused_pll_outputs[2]),
    .CLKINTFB(unused_pll_outputs[3])
  );

  // Transmit edge clock and divider
  logic tx_stop;

  ECLKSYNCB tx_eclk_sync (
    .ECLKI(clk_tx_pll),
    .STOP(tx_stop),
    .ECLKO(clk_tx_eclk)
  );

  CLKDIVF #(
    .DIV("2.0")
  ) tx_divider (
    .CLKI(clk_tx_eclk),
    .RST(tx_divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX(clk_tx)
  );

  // Start sequence, one step of STEP_CYCLES oscillator cycles each
  typedef enum logic [2:0] {
    STOPPED,
    RELEASING,
    STARTING,
    RUNNING,
    STOPPING
  } start_state_t;

  localparam int STEP_BITS = $clog2(STEP_CYCLES + 1);

  start_state_t         state;
  logic [STEP_BITS-1:0] step_count;
  logic                 step_done;
  logic                 rerun_armed;

  assign step_done = step_count == '0;

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      state            <= STOPPED;
      step_count       <= STEP_BITS'(STEP_CYCLES);
      tx_stop          <= 1'b1;
      tx_divider_reset <= 1'b1;
      tx_clock_ready   <= 1'b0;
      rerun_armed      <= 1'b0;
    end else begin
      if (!step_done) step_count <= step_count - 1'b1;
      if (!tx_hold) rerun_armed <= 1'b1;

      case (state)
        STOPPED: begin
          if (pll_locked && step_done) begin
            state            <= RELEASING;
            tx_divider_reset <= 1'b0;
            step_count       <= STEP_BITS'(STEP_CYCLES);
          end
        end

        RELEASING: begin
          if (!pll_locked) begin
            state      <= STOPPING;
            step_count <= STEP_BITS'(STEP_CYCLES);
          end else if (step_done) begin
            state      <= STARTING;
            tx_stop    <= 1'b0;
            step_count <= STEP_BITS'(STEP_CYCLES);
          end
        end

        STARTING: begin
          if (!pll_locked) begin
            state      <= STOPPING;
            tx_stop    <= 1'b1;
            step_count <= STEP_BITS'(STEP_CYCLES);
          end else if (step_done) begin
            state          <= RUNNING;
            tx_clock_ready <= 1'b1;
          end
        end

        RUNNING: begin
          if (!pll_locked || (tx_hold && rerun_armed)) begin
            state          <= STOPPING;
            tx_stop        <= 1'b1;
            tx_clock_ready <= 1'b0;
            rerun_armed    <= 1'b0;
            step_count     <= STEP_BITS'(STEP_CYCLES);
          end
        end

        default: begin
          if (step_done) begin
            state            <= STOPPED;
            tx_divider_reset <= 1'b1;
            step_count       <= STEP_BITS'(STEP_CYCLES);
          end
        end
      endcase
    end
  end

endmodule
