// Oscillator-domain supervisor. It holds every other domain in reset from
// sb_board_reset_n until the PLL has been locked for LOCK_SETTLE_CYCLES, and
// releases each through its own synchronizer. It declares every loss of the
// link, advances the link epoch and records the cause, holds rx and tx in reset
// for the loss, and runs the receive edge clock start sequence before each
// release of rx. It keeps the sticky fault bits, counts link losses and drives
// the sideband pins, so all of this keeps working while the PLL or the
// forwarded clock is gone. A STATUS reports the first loss since sb_link_up
// last rose, and every loss is counted under its own cause.
module supervisor #(
  parameter int LOCK_SETTLE_CYCLES     = 1024,
  parameter int RX_IDLE_CYCLES         = 200,
  parameter int RX_RETURN_EDGES        = 32,
  parameter int RX_RETURN_GAP          = 16,
  parameter int LINK_RESET_ASSERT      = 6,
  parameter int LINK_RESET_RELEASE     = 16,
  parameter int WATCHDOG_CYCLES        = 400,
  parameter int LOSS_HOLD_CYCLES       = 16,
  parameter int RX_STEP_CYCLES         = 8
) (
  input  logic        clk_osc,
  input  logic        sb_board_reset_n,
  input  logic        sb_link_reset_n,
  output logic        sb_rx_trained,
  output logic        sb_link_up,
  output logic        sb_irq_n,

  input  logic        pll_lock,
  output logic        reset_osc,
  output logic        pll_locked,
  output logic        tx_hold,
  input  logic        tx_clock_ready,
  output logic        rx_stop,
  output logic        rx_divider_reset,

  input  logic        clk_ctrl,
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        clk_rx,
  output logic        reset_ctrl,
  output logic        reset_core,
  output logic [2:0]  reset_lanes,
  output logic        reset_tx,
  output logic        reset_rx,

  input  logic        rx_trained,
  input  logic        link_up,
  output logic        link_loss,
  output logic [31:0] link_losses,
  output logic [31:0] rx_error_losses,
  output logic [15:0][15:0] cause_losses,
  input  logic        link_error,
  input  logic [3:0]  link_error_cause,
  input  logic        link_packet,
  input  logic        link_watch,
  output logic [7:0]  link_epoch,
  output logic [3:0]  link_cause,

  input  logic [2:0]  ctrl_soft_reset,
  input  logic [1:0]  ctrl_fault_clear,
  output logic [1:0]  ctrl_fault,
  input  logic        ctrl_irq_fault_enable,
  input  logic        ctrl_irq_link
);

  // Causes of a loss recorded here. The link and the core report the others
  // through link_error_cause.
  localparam logic [3:0] CAUSE_CONFIGURATION = 4'd0;
  localparam logic [3:0] CAUSE_CLOCK         = 4'd1;
  localparam logic [3:0] CAUSE_WATCHDOG      = 4'd2;
  localparam logic [3:0] CAUSE_LINK_RESET    = 4'd7;
  localparam logic [3:0] CAUSE_RX_RESET      = 4'd8;
  localparam logic [3:0] CAUSE_TX_RESET      = 4'd9;
  localparam logic [3:0] CAUSE_CORE_RESET    = 4'd10;
  localparam logic [3:0] CAUSE_PLL_LOCK      = 4'd11;
  localparam logic [3:0] CAUSE_BOARD_RESET   = 4'd12;

  // Board reset
  // The sideband flops in the top bank's I/O cells get a last stage of their own, so that the
  // supervisor's copy stays beside the logic it resets.
  logic reset_pins;

  reset_sync_copies #(
    .COPIES(2)
  ) osc_reset_sync (
    .clk(clk_osc),
    .reset_in(!sb_board_reset_n),
    .reset_out({reset_pins, reset_osc})
  );

  // Inputs into the oscillator domain
  logic       lock_sync;
  logic       link_reset_n_sync;
  logic       rx_trained_sync;
  logic       link_up_sync;
  logic [2:0] soft_reset_sync;
  logic       irq_fault_enable_sync;
  logic       irq_link_sync;

  cdc_sync #(
    .WIDTH(3)
  ) level_crossing (
    .clk(clk_osc),
    .reset(reset_osc),
    .d({pll_lock, rx_trained, link_up}),
    .q({lock_sync, rx_trained_sync, link_up_sync})
  );

  // The link reset pin is synchronized in its own two flops, the first of them in the pin's I/O
  // cell, so that no fabric wire from the pad counts against the Sideband section's 100 ns.
  (* syn_useioff *) logic link_reset_n_pin;

  always_ff @(posedge clk_osc or posedge reset_pins) begin
    if (reset_pins) link_reset_n_pin <= 1'b0;
    else            link_reset_n_pin <= sb_link_reset_n;
  end

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) link_reset_n_sync <= 1'b0;
    else           link_reset_n_sync <= link_reset_n_pin;
  end

  cdc_sync #(
    .WIDTH(5)
  ) register_crossing (
    .clk(clk_osc),
    .reset(reset_osc),
    .d({ctrl_soft_reset, ctrl_irq_fault_enable, ctrl_irq_link}),
    .q({soft_reset_sync, irq_fault_enable_sync, irq_link_sync})
  );

  // Lock watch
  localparam int SETTLE_BITS = $clog2(LOCK_SETTLE_CYCLES + 1);

  logic [SETTLE_BITS-1:0] settle_count;
  logic                   lock_before;
  logic                   lock_reached;
  logic                   lock_lost_event;

  assign lock_lost_event = lock_reached && lock_before && !lock_sync;

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      settle_count <= '0;
      pll_locked   <= 1'b0;
      lock_before  <= 1'b0;
      lock_reached <= 1'b0;
    end else begin
      lock_before <= lock_sync;
      if (!lock_sync) begin
        settle_count <= '0;
        pll_locked   <= 1'b0;
      end else if (settle_count != SETTLE_BITS'(LOCK_SETTLE_CYCLES)) begin
        settle_count <= settle_count + 1'b1;
      end else begin
        pll_locked   <= 1'b1;
        lock_reached <= 1'b1;
      end
    end
  end

  // Link reset pin filter. A pulse shorter than LINK_RESET_ASSERT samples is
  // ignored. The filter starts asserted so that no loss is seen at a release.
  localparam int FILTER_BITS = $clog2(LINK_RESET_RELEASE + 1);

  logic                   link_reset_asserted;
  logic [FILTER_BITS-1:0] filter_count;
  logic                   filter_differs;
  logic [FILTER_BITS-1:0] filter_needed;

  assign filter_differs = link_reset_n_sync == link_reset_asserted;
  assign filter_needed  = link_reset_asserted ? FILTER_BITS'(LINK_RESET_RELEASE - 1) : FILTER_BITS'(LINK_RESET_ASSERT - 1);

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      link_reset_asserted <= 1'b1;
      filter_count        <= '0;
    end else if (!filter_differs) begin
      filter_count <= '0;
    end else if (filter_count == filter_needed) begin
      link_reset_asserted <= !link_reset_asserted;
      filter_count        <= '0;
    end else begin
      filter_count <= filter_count + 1'b1;
    end
  end

  // Rx clock activity: a divided rx clock, slow enough for the oscillator to see every level.
  // Its counter has a reset of its own, so it keeps running while the rx domain is held in reset.
  // It starts at 0 from configuration, because the forwarded clock may not run yet.
  logic       rx_monitor_reset;
  /* verilator lint_off PROCASSINIT */
  logic [2:0] rx_activity_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic       rx_activity_sync;
  logic       rx_activity_before;
  logic       rx_active;

  reset_sync rx_monitor_reset_sync (
    .clk(clk_rx),
    .reset_in(reset_osc),
    .reset_out(rx_monitor_reset)
  );

  always_ff @(posedge clk_rx or posedge rx_monitor_reset) begin
    if (rx_monitor_reset) begin
      rx_activity_count <= '0;
    end else begin
      rx_activity_count <= rx_activity_count + 1'b1;
    end
  end

  cdc_sync activity_crossing (
    .clk(clk_osc),
    .reset(reset_osc),
    .d(rx_activity_count[2]),
    .q(rx_activity_sync)
  );

  // The clock is present after RX_RETURN_EDGES toggles with no gap over RX_RETURN_GAP
  // cycles, and gone after RX_IDLE_CYCLES without one. A stop that follows activity seen
  // while the receiver was trained is a loss, which lasts until the clock is present
  // again. The trained state is kept from the last activity, because a loss declared
  // during the stop resets the receiver before the stop is judged.
  localparam int IDLE_BITS   = $clog2(RX_IDLE_CYCLES + 1);
  localparam int RETURN_BITS = $clog2(RX_RETURN_EDGES + 1);

  logic [IDLE_BITS-1:0]   idle_count;
  logic [RETURN_BITS-1:0] return_count;
  logic                   rx_clock_present;
  logic                   rx_clock_running;
  logic                   rx_clock_gone;
  logic                   rx_trained_at_activity;
  logic                   rx_clock_lost_event;

  assign rx_active           = rx_activity_sync != rx_activity_before;
  assign rx_clock_lost_event = rx_trained_at_activity && !rx_clock_gone && !rx_active
                               && idle_count == IDLE_BITS'(RX_IDLE_CYCLES - 1);

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      rx_activity_before     <= 1'b0;
      idle_count             <= '0;
      return_count           <= '0;
      rx_clock_present       <= 1'b0;
      rx_clock_running       <= 1'b0;
      rx_clock_gone          <= 1'b0;
      rx_trained_at_activity <= 1'b0;
    end else begin
      rx_activity_before <= rx_activity_sync;
      rx_clock_running   <= return_count == RETURN_BITS'(RX_RETURN_EDGES);
      if (rx_active) rx_trained_at_activity <= rx_trained_sync;

      if (rx_active) begin
        idle_count <= '0;
      end else if (idle_count != IDLE_BITS'(RX_IDLE_CYCLES)) begin
        idle_count <= idle_count + 1'b1;
      end

      if (!rx_active && idle_count >= IDLE_BITS'(RX_RETURN_GAP)) begin
        return_count <= '0;
      end else if (rx_active && return_count != RETURN_BITS'(RX_RETURN_EDGES)) begin
        return_count <= return_count + 1'b1;
      end

      if (!rx_active && idle_count == IDLE_BITS'(RX_IDLE_CYCLES - 1)) begin
        rx_clock_present <= 1'b0;
      end else if (return_count == RETURN_BITS'(RX_RETURN_EDGES)) begin
        rx_clock_present <= 1'b1;
      end

      if (rx_clock_lost_event) begin
        rx_clock_gone <= 1'b1;
      end else if (rx_clock_present) begin
        rx_clock_gone <= 1'b0;
      end
    end
  end

  // Receive watchdog, armed from the first numbered packet after training
  localparam int WATCHDOG_BITS = $clog2(WATCHDOG_CYCLES + 1);

  logic [WATCHDOG_BITS-1:0] watchdog_count;
  logic                     watchdog_event;

  assign watchdog_event = link_watch && !link_loss && !link_packet
                          && watchdog_count == WATCHDOG_BITS'(WATCHDOG_CYCLES - 1);

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      watchdog_count <= '0;
    end else if (!link_watch || link_loss || link_packet) begin
      watchdog_count <= '0;
    end else if (watchdog_count != WATCHDOG_BITS'(WATCHDOG_CYCLES)) begin
      watchdog_count <= watchdog_count + 1'b1;
    end
  end

  // A board reset is a loss in the second cycle after its release. It comes from flops alone,
  // because the reset net spans the device and must not feed the loss decode.
  logic board_reset_seen;
  logic board_event;

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      board_reset_seen <= 1'b1;
      board_event      <= 1'b0;
    end else begin
      board_reset_seen <= 1'b0;
      board_event      <= board_reset_seen;
    end
  end

  // The link's error flag is decoded from its crossing inside the link, so it is registered here
  // before the loss decode, and a link error is declared a cycle after it arrives.
  logic       error_seen;
  logic [3:0] error_cause;

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) error_seen <= 1'b0;
    else           error_seen <= link_error;
  end

  always_ff @(posedge clk_osc) error_cause <= link_error_cause;

  // Loss events. Level conditions count at their rise, and the "before" copies start
  // high so that the conditions a reset itself leaves do not count again.
  localparam int LEVELS = 6;

  logic [LEVELS-1:0] level_now;
  logic [LEVELS-1:0] level_before;
  logic [LEVELS-1:0] level_rise;
  logic              loss_event;
  logic              pulse_event;
  logic [3:0]        loss_cause;
  logic              started;

  assign level_now  = {!pll_locked, soft_reset_sync[2], soft_reset_sync[1], soft_reset_sync[0], link_reset_asserted,
                       rx_clock_gone};
  assign level_rise = level_now & ~level_before;
  assign pulse_event = started && (watchdog_event || error_seen || board_event);
  assign loss_event  = pulse_event || (started && level_rise != '0);

  always_comb begin
    if (level_rise[0]) loss_cause = CAUSE_CLOCK;
    else if (watchdog_event) loss_cause = CAUSE_WATCHDOG;
    else if (error_seen) loss_cause = error_cause;
    else if (level_rise[1]) loss_cause = CAUSE_LINK_RESET;
    else if (level_rise[2]) loss_cause = CAUSE_RX_RESET;
    else if (level_rise[3]) loss_cause = CAUSE_TX_RESET;
    else if (level_rise[4]) loss_cause = CAUSE_CORE_RESET;
    else if (level_rise[5]) loss_cause = CAUSE_PLL_LOCK;
    else loss_cause = CAUSE_BOARD_RESET;
  end

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      level_before <= '1;
    end else begin
      level_before <= level_now;
    end
  end

  // Epoch and cause for the next STATUS. No reset clears them, so they take their only
  // initial value at configuration (epoch 0, cause 0), as do the flag that the first
  // training has begun and the flag that a new cause may be recorded. Configuration
  // stands for the first loss, so losses before the first link up keep cause 0, and a
  // board reset always records its own cause. None of the four moves before osc_running
  // is set, because at the first edge after configuration the flops they read have not
  // yet taken their reset values.
  /* verilator lint_off PROCASSINIT */
  logic [7:0] epoch = 8'd0;
  logic [3:0] cause = CAUSE_CONFIGURATION;
  logic       cause_open = 1'b0;
  logic       first_release = 1'b0;
  logic       osc_running = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic link_up_next;

  assign link_up_next = link_up_sync && !link_loss && !link_reset_asserted;

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) osc_running <= 1'b0;
    else           osc_running <= 1'b1;
  end

  always_ff @(posedge clk_osc) begin
    if (osc_running) begin
      if (loss_event) begin
        epoch      <= epoch + 1'b1;
        cause_open <= 1'b0;
        if (cause_open || board_event) cause <= loss_cause;
      end else if (link_up_next) begin
        cause_open <= 1'b1;
      end
    end
  end

  assign link_epoch = epoch;
  assign link_cause = cause;
  assign started    = first_release;

  // Loss hold. A loss that is an event rather than a level holds the link for
  // LOSS_HOLD_CYCLES, long enough for every link reset to take effect and for the
  // core domain to see the new epoch before the transmit FIFO accepts again.
  localparam int HOLD_BITS = $clog2(LOSS_HOLD_CYCLES + 1);

  logic [HOLD_BITS-1:0] hold_count;
  logic                 link_hold;
  logic                 loss_now;

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      hold_count <= '0;
    end else if (pulse_event) begin
      hold_count <= HOLD_BITS'(LOSS_HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign link_hold       = !pll_locked || link_reset_asserted || soft_reset_sync[2] || rx_clock_gone
                           || hold_count != '0 || pulse_event;
  assign loss_now        = link_hold || soft_reset_sync[0] || soft_reset_sync[1];

  // The start sequence takes its hold from a flop, a cycle after the request, because the loss
  // decode in front of it and the sequence's state spread apart missed the oscillator clock.
  logic rx_hold;

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) rx_hold <= 1'b1;
    else           rx_hold <= link_hold || soft_reset_sync[0] || !rx_clock_present;
  end

  // Domain holds, registered so the resets they assert are clean
  logic hold_ctrl;
  logic hold_core;
  logic hold_rx;
  logic hold_tx_domain;

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      hold_ctrl      <= 1'b1;
      hold_core      <= 1'b1;
      tx_hold        <= 1'b1;
      hold_tx_domain <= 1'b1;
      link_loss      <= 1'b1;
    end else begin
      hold_ctrl      <= !pll_locked;
      hold_core      <= !pll_locked || soft_reset_sync[2];
      tx_hold        <= link_hold || soft_reset_sync[1];
      hold_tx_domain <= link_hold || soft_reset_sync[1] || !tx_clock_ready;
      link_loss      <= loss_now;
    end
  end

  // Receive edge clock start before every release of rx, one step of RX_STEP_CYCLES
  // each: stop the ECLKSYNCB, pulse the CLKDIVF reset, start the ECLKSYNCB, release rx.
  // The divider runs at all other times, because the activity monitor watches clk_rx.
  // The sequence begins only while the forwarded clock runs with no gap, so the card
  // never stops its own receive clock during a stop of the forwarded one, which would
  // hide the forwarded clock's edges from the monitor.
  typedef enum logic [2:0] {
    RX_HELD,
    RX_STOPPING,
    RX_RESETTING,
    RX_STARTING,
    RX_RELEASING,
    RX_RUNNING
  } rx_start_state_t;

  localparam int STEP_BITS = $clog2(RX_STEP_CYCLES + 1);

  rx_start_state_t      rx_state;
  logic [STEP_BITS-1:0] rx_step_count;
  logic                 rx_step_done;

  assign rx_step_done = rx_step_count == '0;

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      rx_state         <= RX_HELD;
      rx_step_count    <= '0;
      rx_stop          <= 1'b0;
      rx_divider_reset <= 1'b0;
      hold_rx          <= 1'b1;
    end else if (rx_hold) begin
      rx_state         <= RX_HELD;
      rx_stop          <= 1'b0;
      rx_divider_reset <= 1'b0;
      hold_rx          <= 1'b1;
    end else begin
      if (!rx_step_done) rx_step_count <= rx_step_count - 1'b1;

      case (rx_state)
        RX_HELD: begin
          if (rx_clock_running) begin
            rx_state      <= RX_STOPPING;
            rx_stop       <= 1'b1;
            rx_step_count <= STEP_BITS'(RX_STEP_CYCLES - 1);
          end
        end

        RX_STOPPING: begin
          if (rx_step_done) begin
            rx_state         <= RX_RESETTING;
            rx_divider_reset <= 1'b1;
            rx_step_count    <= STEP_BITS'(RX_STEP_CYCLES - 1);
          end
        end

        // The divider reset falls as the edge clock is started. The ECLKSYNCB
        // retimes STOP on its own input clock, so the clock returns after the release.
        RX_RESETTING: begin
          if (rx_step_done) begin
            rx_state         <= RX_STARTING;
            rx_divider_reset <= 1'b0;
            rx_stop          <= 1'b0;
            rx_step_count    <= STEP_BITS'(RX_STEP_CYCLES - 1);
          end
        end

        RX_STARTING: begin
          if (rx_step_done) begin
            rx_state      <= RX_RELEASING;
            rx_step_count <= STEP_BITS'(RX_STEP_CYCLES - 1);
          end
        end

        RX_RELEASING: begin
          if (rx_step_done) begin
            rx_state <= RX_RUNNING;
            hold_rx  <= 1'b0;
          end
        end

        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_osc) begin
    if (osc_running && rx_state == RX_RUNNING) first_release <= 1'b1;
  end

  // Domain resets, each released by its own clock. tx also waits for its clock start sequence.
  reset_sync ctrl_reset_sync (
    .clk(clk_ctrl),
    .reset_in(hold_ctrl),
    .reset_out(reset_ctrl)
  );

  // The core reset reaches all three lanes, so each lane gets a last stage of its own and no
  // single flop has to drive the whole device.
  reset_sync_copies #(
    .COPIES(4)
  ) core_reset_sync (
    .clk(clk_core),
    .reset_in(hold_core),
    .reset_out({reset_lanes, reset_core})
  );

  reset_sync rx_reset_sync (
    .clk(clk_rx),
    .reset_in(hold_rx),
    .reset_out(reset_rx)
  );

  reset_sync tx_reset_sync (
    .clk(clk_tx),
    .reset_in(hold_tx_domain),
    .reset_out(reset_tx)
  );

  // Sticky faults, cleared by a write of 1 from the registers. An event in the cycle of its clear wins.
  logic [1:0] fault;
  logic [1:0] fault_clear;

  for (genvar index = 0; index < 2; index++) begin : clear_crossing
    logic unused_busy;

    cdc_pulse crossing (
      .source_clk(clk_ctrl),
      .source_reset(reset_ctrl),
      .pulse_in(ctrl_fault_clear[index]),
      .target_clk(clk_osc),
      .target_reset(reset_osc),
      .pulse_out(fault_clear[index]),
      .busy(unused_busy)
    );
  end

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      fault <= '0;
    end else begin
      fault <= (fault & ~fault_clear) | {rx_clock_lost_event, lock_lost_event};
    end
  end

  cdc_sync #(
    .WIDTH(2)
  ) fault_crossing (
    .clk(clk_ctrl),
    .reset(reset_ctrl),
    .d(fault),
    .q(ctrl_fault)
  );

  // Sideband outputs
  // The two link outputs are registered in their I/O cells, far from the rest of the supervisor,
  // so their inputs come from flops alone: the link reset filter, which the Sideband section's
  // 100 ns is about, and the registered loss, which makes every other loss show a cycle after
  // it is declared. An I/O cell's flop drives only its pad, so the cause above opens on the
  // flop's input, in the cycle the pin rises.
  (* syn_useioff *) logic rx_trained_pin;
  (* syn_useioff *) logic link_up_pin;

  always_ff @(posedge clk_osc or posedge reset_pins) begin
    if (reset_pins) begin
      rx_trained_pin <= 1'b0;
      link_up_pin    <= 1'b0;
    end else begin
      rx_trained_pin <= rx_trained_sync && !link_loss && !link_reset_asserted;
      link_up_pin    <= link_up_next;
    end
  end

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) sb_irq_n <= 1'b1;
    else           sb_irq_n <= !((fault != '0 && irq_fault_enable_sync) || irq_link_sync);
  end

  assign sb_rx_trained = rx_trained_pin;
  assign sb_link_up    = link_up_pin;

  // Loss counters, cleared by the board reset alone. A board reset is not counted, because
  // it clears the counts, and configuration is no loss, so causes 0 and 12 keep no count.
  // A loss is counted a cycle after it is declared, from flops, which keeps the loss decode
  // out of the counters' enables.
  logic       loss_counted;
  logic [3:0] counted_cause;
  logic       rx_error_cause;

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) loss_counted <= 1'b0;
    else           loss_counted <= loss_event && !board_event;
  end

  always_ff @(posedge clk_osc) counted_cause <= loss_cause;

  assign rx_error_cause = counted_cause >= 4'd3 && counted_cause <= 4'd6;

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      link_losses     <= '0;
      rx_error_losses <= '0;
    end else if (loss_counted) begin
      link_losses <= link_losses + 1'b1;
      if (rx_error_cause) rx_error_losses <= rx_error_losses + 1'b1;
    end
  end

  for (genvar index = 0; index < 16; index++) begin : per_cause
    if (index == 0 || index == 12) begin : never
      assign cause_losses[index] = '0;
    end else begin : counted
      always_ff @(posedge clk_osc or posedge reset_osc) begin
        if (reset_osc) begin
          cause_losses[index] <= '0;
        end else if (loss_counted && counted_cause == 4'(index)) begin
          cause_losses[index] <= cause_losses[index] + 1'b1;
        end
      end
    end
  end

endmodule
