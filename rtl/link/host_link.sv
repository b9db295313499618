// Host link: both LVDS directions with their gearing, receiver training, deframing
// and framing, the two FIFOs to and from the core domain, and the crossings that
// tell the supervisor about errors and packets and tell the core domain about
// losses. Every loss of the link resets the rx and tx link logic and both FIFOs as
// a whole, through link_loss from the supervisor.
//
// Core-domain ports (clk_core, reset_core). Both FIFOs live in here, and the core
// side sees only their core-domain ends.
//
//   Port                Dir  Meaning
//   core_rx_valid       out  A word of a checked packet from the host is ready
//   core_rx_ready       in   The word is taken in this cycle
//   core_rx_data[31:0]  out  Header first, then the payload. No CRC word, no TRAIN,
//                            no IDLE. A DATA with a length outside 1 to 16 comes as
//                            its header alone.
//   core_rx_last        out  Last word of the packet
//   core_tx_valid       in   A word of a packet for the host
//   core_tx_ready       out  The word is taken in this cycle
//   core_tx_data[31:0]  in   Header first with bits 27:20 free for the sequence
//                            number, then the payload. The CRC word is appended here.
//   core_tx_last        in   Last word of the packet. A packet leaves only once its
//                            last word is in.
//   core_link_loss      out  One-cycle pulse for every loss of the link. Losses
//                            closer than a few core cycles may give one pulse.
//   core_link_loss_coming out  core_link_loss of the next cycle
//   core_link_epoch     out  Current epoch, stable from the pulse on
//   core_link_cause     out  Cause of the last loss, stable 4 cycles after the pulse
//   core_rx_trained     out  The receiver is trained, for STATUS
//   core_grant_arrived  in   One-cycle pulse: the host's TXCREDIT full grant has been
//                            taken, so the transmitter ends training
//   core_error          in   The core declares a loss at the rising edge. It may stay
//                            high until core_link_loss, and that is one loss.
//   core_error_cause    in   At the rising edge: 13 (OPEN for a tag in the frame
//                            table) or 14 (TXCREDIT error)
//
// After a loss the transmit FIFO is not ready again until at least 8 core cycles
// after core_link_loss (the supervisor holds every loss for 16 oscillator cycles), so
// the core can drop its queues before it writes again.
module host_link
  import link_pkg::*;
#(
  parameter int RX_FIFO_DEPTH_LOG = 10,
  parameter int TX_FIFO_DEPTH_LOG = 9,
  parameter int TAPS              = 128
) (
  // Pins, the _p side of each LVDS pair
  input  logic        rx_clk_p,
  input  logic [7:0]  rx_data_p,
  output logic        tx_clk_p,
  output logic [7:0]  tx_data_p,

  // Supervisor, oscillator domain
  input  logic        clk_osc,
  input  logic        reset_osc,
  input  logic        rx_stop,
  input  logic        rx_divider_reset,
  input  logic        link_loss,
  input  logic [7:0]  link_epoch,
  input  logic [3:0]  link_cause,
  output logic        link_error,
  output logic [3:0]  link_error_cause,
  output logic        link_packet,
  output logic        link_watch,

  // rx domain
  output logic        clk_rx,
  input  logic        reset_rx,
  output logic        rx_trained,
  output logic [31:0] rx_packets,

  // tx domain
  input  logic        clk_tx_eclk,
  input  logic        clk_tx,
  input  logic        tx_divider_reset,
  input  logic        reset_tx,
  output logic        tx_trained,
  /* verilator lint_off PROCASSINIT */
  output logic        link_up = 1'b0,
  /* verilator lint_on PROCASSINIT */
  output logic [31:0] tx_packets,

  // Core domain
  input  logic        clk_core,
  input  logic        reset_core,
  output logic        core_rx_valid,
  input  logic        core_rx_ready,
  output logic [31:0] core_rx_data,
  output logic        core_rx_last,
  input  logic        core_tx_valid,
  output logic        core_tx_ready,
  input  logic [31:0] core_tx_data,
  input  logic        core_tx_last,
  output logic        core_link_loss,
  output logic        core_link_loss_coming,
  output logic [7:0]  core_link_epoch,
  output logic [3:0]  core_link_cause,
  output logic        core_rx_trained,
  input  logic        core_grant_arrived,
  input  logic        core_error,
  input  logic [3:0]  core_error_cause
);

  // Receive clocks
  logic clk_rx_eclk;

  ECLKSYNCB rx_eclk_sync (
    .ECLKI(rx_clk_p),
    .STOP(rx_stop),
    .ECLKO(clk_rx_eclk)
  );

  CLKDIVF #(
    .DIV("2.0")
  ) rx_divider (
    .CLKI(clk_rx_eclk),
    .RST(rx_divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX(clk_rx)
  );

  // Link resets: the domain reset or any loss of the link
  logic rx_link_reset;
  logic tx_link_reset;

  reset_sync rx_link_reset_sync (
    .clk(clk_rx),
    .reset_in(reset_rx || link_loss),
    .reset_out(rx_link_reset)
  );

  reset_sync tx_link_reset_sync (
    .clk(clk_tx),
    .reset_in(reset_tx || link_loss),
    .reset_out(tx_link_reset)
  );

  // Receive delays and gearboxes. Pair i carries word bits 4i+3 down to 4i, and Q0 is
  // the first bit in time.
  logic       delay_load_n;
  logic [7:0] delay_move;
  logic       delay_direction;
  logic [7:0] align_word;
  logic [7:0] rx_delayed;
  logic [7:0] unused_delay_flags;
  logic [3:0] gear_out [8];
  logic [31:0] raw_word;

  for (genvar pair = 0; pair < 8; pair++) begin : rx_pair
    DELAYF #(
      .DEL_MODE("USER_DEFINED"),
      .DEL_VALUE(0)
    ) delay (
      .A(rx_data_p[pair]),
      .LOADN(delay_load_n),
      .MOVE(delay_move[pair]),
      .DIRECTION(delay_direction),
      .Z(rx_delayed[pair]),
      .CFLAG(unused_delay_flags[pair])
    );

    IDDRX2F gear (
      .D(rx_delayed[pair]),
      .SCLK(clk_rx),
      .ECLK(clk_rx_eclk),
      .RST(rx_divider_reset),
      .ALIGNWD(align_word[pair]),
      .Q0(gear_out[pair][3]),
      .Q1(gear_out[pair][2]),
      .Q2(gear_out[pair][1]),
      .Q3(gear_out[pair][0])
    );

    always_ff @(posedge clk_rx) begin
      raw_word[4 * pair +: 4] <= gear_out[pair];
    end
  end

  // Receiver
  logic [31:0] aligned_word;
  logic        rx_fifo_valid;
  logic        rx_fifo_ready;
  logic [32:0] rx_fifo_word;
  logic        rx_error;
  logic [3:0]  rx_error_cause;
  logic        rx_intact;
  logic        rx_intact_toggle;
  logic        rx_numbered;

  rx_training #(
    .TAPS(TAPS)
  ) training (
    .clk_rx(clk_rx),
    .reset(rx_link_reset),
    .raw_word(raw_word),
    .delay_load_n(delay_load_n),
    .delay_move(delay_move),
    .delay_direction(delay_direction),
    .align_word(align_word),
    .word(aligned_word),
    .trained(rx_trained)
  );

  rx_deframer deframer (
    .clk_rx(clk_rx),
    .reset(rx_link_reset),
    .word(aligned_word),
    .trained(rx_trained),
    .packet_valid(rx_fifo_valid),
    .packet_ready(rx_fifo_ready),
    .packet_word(rx_fifo_word),
    .error(rx_error),
    .error_cause(rx_error_cause),
    .intact(rx_intact),
    .intact_toggle(rx_intact_toggle),
    .numbered(rx_numbered)
  );

  // Packet counters, cleared by the board reset alone so that they run on across losses
  logic rx_count_reset;
  logic tx_count_reset;

  reset_sync rx_count_reset_sync (
    .clk(clk_rx),
    .reset_in(reset_osc),
    .reset_out(rx_count_reset)
  );

  reset_sync tx_count_reset_sync (
    .clk(clk_tx),
    .reset_in(reset_osc),
    .reset_out(tx_count_reset)
  );

  // The counters run on across the link resets that clear the pulses they count, so each
  // pulse passes two flops first. A pulse cut short by a link reset then reaches every bit
  // of the counter alike. The first flop takes nothing while the link reset is high,
  // because the pulse flop takes its reset value only at the domain's first edge.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] rx_intact_stages = '0;
  logic [1:0] tx_sent_stages   = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_rx) begin
    rx_intact_stages <= {rx_intact_stages[0], rx_intact && !rx_link_reset};
  end

  always_ff @(posedge clk_rx or posedge rx_count_reset) begin
    if (rx_count_reset) begin
      rx_packets <= '0;
    end else if (rx_intact_stages[1]) begin
      rx_packets <= rx_packets + 1'b1;
    end
  end

  // Receive FIFO into the core domain
  cdc_fifo #(
    .WIDTH(33),
    .DEPTH_LOG(RX_FIFO_DEPTH_LOG)
  ) rx_fifo (
    .write_clk(clk_rx),
    .write_reset(rx_link_reset),
    .write_valid(rx_fifo_valid),
    .write_ready(rx_fifo_ready),
    .write_data(rx_fifo_word),
    .read_clk(clk_core),
    .read_reset(reset_core),
    .read_valid(core_rx_valid),
    .read_ready(core_rx_ready),
    .read_data({core_rx_last, core_rx_data})
  );

  // Receiver reports to the supervisor. The error flag rises after its cause has
  // settled, and the packet toggle changes at most once in two rx cycles.
  logic       rx_error_at_osc;
  logic       rx_error_before;
  logic [3:0] rx_error_cause_at_osc;
  logic       rx_toggle_at_osc;
  logic       rx_toggle_before;

  cdc_sync #(
    .WIDTH(3)
  ) rx_report_crossing (
    .clk(clk_osc),
    .reset(reset_osc),
    .d({rx_error, rx_intact_toggle, rx_numbered}),
    .q({rx_error_at_osc, rx_toggle_at_osc, link_watch})
  );

  cdc_sync #(
    .WIDTH(4)
  ) rx_cause_crossing (
    .clk(clk_osc),
    .reset(reset_osc),
    .d(rx_error_cause),
    .q(rx_error_cause_at_osc)
  );

  // Core errors to the supervisor. The cause is held from the pulse, and the
  // handshake takes longer than its synchronizer.
  logic       core_error_before;
  logic       core_error_rise;
  logic       core_error_busy;
  logic [3:0] core_error_cause_held;
  logic [3:0] core_error_cause_at_osc;
  logic       core_error_at_osc;

  assign core_error_rise = core_error && !core_error_before;

  always_ff @(posedge clk_core or posedge reset_core) begin
    if (reset_core) begin
      core_error_before     <= 1'b0;
      core_error_cause_held <= '0;
    end else begin
      core_error_before <= core_error;
      if (core_error_rise && !core_error_busy) core_error_cause_held <= core_error_cause;
    end
  end

  cdc_pulse core_error_crossing (
    .source_clk(clk_core),
    .source_reset(reset_core),
    .pulse_in(core_error_rise),
    .target_clk(clk_osc),
    .target_reset(reset_osc),
    .pulse_out(core_error_at_osc),
    .busy(core_error_busy)
  );

  cdc_sync #(
    .WIDTH(4)
  ) core_cause_crossing (
    .clk(clk_osc),
    .reset(reset_osc),
    .d(core_error_cause_held),
    .q(core_error_cause_at_osc)
  );

  always_ff @(posedge clk_osc or posedge reset_osc) begin
    if (reset_osc) begin
      rx_error_before  <= 1'b0;
      rx_toggle_before <= 1'b0;
      link_error       <= 1'b0;
      link_error_cause <= '0;
      link_packet      <= 1'b0;
    end else begin
      rx_error_before  <= rx_error_at_osc;
      rx_toggle_before <= rx_toggle_at_osc;
      link_packet      <= rx_toggle_at_osc != rx_toggle_before;
      link_error       <= (rx_error_at_osc && !rx_error_before) || core_error_at_osc;
      link_error_cause <= rx_error_at_osc && !rx_error_before ? rx_error_cause_at_osc : core_error_cause_at_osc;
    end
  end

  // Link state into the core domain. The epoch crosses in gray code, so every value
  // seen is one the epoch has held, and each change is a loss.
  logic [7:0] epoch_gray;
  logic [7:0] epoch_gray_at_core;
  logic [7:0] epoch_at_core;
  logic       epoch_primed;

  always_ff @(posedge clk_osc) begin
    epoch_gray <= to_gray(link_epoch);
  end

  cdc_sync #(
    .WIDTH(8)
  ) epoch_crossing (
    .clk(clk_core),
    .reset(reset_core),
    .d(epoch_gray),
    .q(epoch_gray_at_core)
  );

  assign epoch_at_core = from_gray(epoch_gray_at_core);

  // The first value after a core reset is taken without a pulse, because the core
  // starts empty anyway
  always_ff @(posedge clk_core or posedge reset_core) begin
    if (reset_core) begin
      epoch_primed    <= 1'b0;
      core_link_epoch <= '0;
      core_link_loss  <= 1'b0;
    end else begin
      epoch_primed    <= 1'b1;
      core_link_epoch <= epoch_at_core;
      core_link_loss  <= core_link_loss_coming;
    end
  end

  assign core_link_loss_coming = !reset_core && epoch_primed && epoch_at_core != core_link_epoch;

  cdc_sync #(
    .WIDTH(5)
  ) status_crossing (
    .clk(clk_core),
    .reset(reset_core),
    .d({link_cause, rx_trained}),
    .q({core_link_cause, core_rx_trained})
  );

  // Core handshake into the tx domain
  logic grant_at_tx;
  logic unused_grant_busy;

  cdc_pulse grant_crossing (
    .source_clk(clk_core),
    .source_reset(reset_core),
    .pulse_in(core_grant_arrived),
    .target_clk(clk_tx),
    .target_reset(tx_link_reset),
    .pulse_out(grant_at_tx),
    .busy(unused_grant_busy)
  );


  // Transmit FIFO from the core domain, with a count of whole packets beside it.
  // The count and the FIFO share one reset rule: either side's reset clears both
  // sides, each taking it on its own clock through the same stages as the FIFO's, so
  // the count and the FIFO enter and leave reset in the same cycles.
  logic        tx_fifo_valid;
  logic        tx_fifo_ready;
  logic [32:0] tx_fifo_word;
  logic        count_joint_reset;
  logic        count_write_caught;
  logic        count_read_caught;
  logic        count_write_reset;
  logic        count_read_reset;
  logic [7:0]  packets_written;
  logic [7:0]  packets_written_gray;
  logic [7:0]  packets_written_gray_at_tx;
  logic [7:0]  packets_started;
  logic [7:0]  packets_written_at_tx;
  logic        packet_waiting;
  logic        packet_started;
  logic        last_written;

  cdc_fifo #(
    .WIDTH(33),
    .DEPTH_LOG(TX_FIFO_DEPTH_LOG)
  ) tx_fifo (
    .write_clk(clk_core),
    .write_reset(reset_core),
    .write_valid(core_tx_valid),
    .write_ready(core_tx_ready),
    .write_data({core_tx_last, core_tx_data}),
    .read_clk(clk_tx),
    .read_reset(tx_link_reset),
    .read_valid(tx_fifo_valid),
    .read_ready(tx_fifo_ready),
    .read_data(tx_fifo_word)
  );

  assign count_joint_reset = reset_core || tx_link_reset;

  reset_sync count_write_reset_sync (
    .clk(clk_core),
    .reset_in(count_joint_reset),
    .reset_out(count_write_caught)
  );

  reset_sync count_read_reset_sync (
    .clk(clk_tx),
    .reset_in(count_joint_reset),
    .reset_out(count_read_caught)
  );

  /* verilator lint_off PROCASSINIT */
  logic [1:0] count_write_stages = '1;
  logic [1:0] count_read_stages  = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core) begin
    count_write_stages <= {count_write_stages[0], count_write_caught};
  end

  always_ff @(posedge clk_tx) begin
    count_read_stages <= {count_read_stages[0], count_read_caught};
  end

  assign count_write_reset = count_write_stages[1];
  assign count_read_reset  = count_read_stages[1];

  // The count moves one core cycle after the last word, so the word has reached the
  // read side before the count does
  always_ff @(posedge clk_core) begin
    if (count_write_reset) begin
      last_written         <= 1'b0;
      packets_written      <= '0;
      packets_written_gray <= '0;
    end else begin
      last_written <= core_tx_valid && core_tx_ready && core_tx_last;
      if (last_written) begin
        packets_written      <= packets_written + 1'b1;
        packets_written_gray <= to_gray(packets_written + 1'b1);
      end
    end
  end

  cdc_sync #(
    .WIDTH(8),
    .SYNC_RESET(1'b1)
  ) packet_count_crossing (
    .clk(clk_tx),
    .reset(count_read_reset),
    .d(packets_written_gray),
    .q(packets_written_gray_at_tx)
  );

  // Two words held in fabric flops in front of the framer, because the block RAM's
  // clock to output leaves too little of the tx cycle for any logic after it. The
  // FIFO is read whenever a place is free, so its read side sees no framer logic, and
  // each word lands in its place with no select in front of the flops.
  logic [32:0] held_first;
  logic [32:0] held_second;
  logic [1:0]  held_count;
  logic        held_write;
  logic        held_read;
  logic        held_valid;
  logic [32:0] held_word;
  logic        held_ready;
  logic        held_fill;
  logic        held_take;

  assign tx_fifo_ready = held_count != 2'd2;
  assign held_fill     = tx_fifo_ready && tx_fifo_valid;
  assign held_valid    = held_count != 2'd0;
  assign held_take     = held_ready && held_valid;
  assign held_word     = held_read ? held_second : held_first;

  always_ff @(posedge clk_tx or posedge tx_link_reset) begin
    if (tx_link_reset) begin
      held_count <= '0;
      held_write <= 1'b0;
      held_read  <= 1'b0;
    end else begin
      held_count <= held_count + 2'(held_fill) - 2'(held_take);
      if (held_fill) held_write <= !held_write;
      if (held_take) held_read <= !held_read;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (held_fill && !held_write) held_first <= tx_fifo_word;
    if (held_fill && held_write) held_second <= tx_fifo_word;
  end

  // The written count is decoded into a flop first. The started count is kept with
  // its successor, so the comparison sees no adder.
  logic [7:0] packets_started_next;

  always_ff @(posedge clk_tx) begin
    if (count_read_reset) begin
      packets_written_at_tx <= '0;
      packets_started       <= '0;
      packets_started_next  <= 8'd1;
      packet_waiting        <= 1'b0;
    end else begin
      packets_written_at_tx <= from_gray(packets_written_gray_at_tx);
      if (packet_started) begin
        packets_started      <= packets_started_next;
        packets_started_next <= packets_started_next + 1'b1;
      end
      packet_waiting <= packets_written_at_tx != (packet_started ? packets_started_next : packets_started) && held_valid;
    end
  end

  // Transmitter. link_up rises as the CRC word of the STATUS packet goes to the gearboxes.
  logic [31:0] tx_word;
  logic        tx_sent;
  logic        tx_status_sent;

  tx_framer framer (
    .clk_tx(clk_tx),
    .reset(tx_link_reset),
    .grant(grant_at_tx),
    .packet_waiting(packet_waiting),
    .packet_started(packet_started),
    .fifo_ready(held_ready),
    .fifo_word(held_word),
    .word(tx_word),
    .trained(tx_trained),
    .sent(tx_sent),
    .status_sent(tx_status_sent)
  );

  always_ff @(posedge clk_tx or posedge tx_link_reset) begin
    if (tx_link_reset) begin
      link_up <= 1'b0;
    end else if (tx_status_sent) begin
      link_up <= 1'b1;
    end
  end

  always_ff @(posedge clk_tx) begin
    tx_sent_stages <= {tx_sent_stages[0], tx_sent && !tx_link_reset};
  end

  always_ff @(posedge clk_tx or posedge tx_count_reset) begin
    if (tx_count_reset) begin
      tx_packets <= '0;
    end else if (tx_sent_stages[1]) begin
      tx_packets <= tx_packets + 1'b1;
    end
  end

  // Transmit gearboxes, D0 first on the pin, and the forwarded clock as 1010
  ODDRX2F tx_clock_gear (
    .SCLK(clk_tx),
    .ECLK(clk_tx_eclk),
    .RST(tx_divider_reset),
    .D0(1'b1),
    .D1(1'b0),
    .D2(1'b1),
    .D3(1'b0),
    .Q(tx_clk_p)
  );

  for (genvar pair = 0; pair < 8; pair++) begin : tx_pair
    ODDRX2F gear (
      .SCLK(clk_tx),
      .ECLK(clk_tx_eclk),
      .RST(tx_divider_reset),
      .D0(tx_word[4 * pair + 3]),
      .D1(tx_word[4 * pair + 2]),
      .D2(tx_word[4 * pair + 1]),
      .D3(tx_word[4 * pair]),
      .Q(tx_data_p[pair])
    );
  end

endmodule
