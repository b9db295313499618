// Behavioural stand-in for slice_top that the testbench is checked against
`timescale 1ns / 1ps

module card_model (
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
  import tb_pkg::*;

  // The card recognises each object by its bytes and returns the model's frame of it, with coarse timing. Its
  // supervisor steps on the oscillator as the RTL's does, because the resets, the losses, the training time and
  // the transmit clock are checked at the pins to a few cycles.
  // +card_fault=NAME breaks one rule, so that the testbench can be seen to catch it.
  string   fault = "";
  realtime train_ns = 44000.0;
  realtime lock_ns = 20000.0;

  initial begin
    int lock_plusarg;
    void'($value$plusargs("card_fault=%s", fault));
    if (fault == "late_retrain") train_ns = 120000.0;
    if ($value$plusargs("ehxplll_lock_ns=%d", lock_plusarg)) lock_ns = lock_plusarg;
  end

  localparam int CAUSE_OVERRUN    = 15;
  localparam int LANE_ENTRIES     = 10;
  localparam int LANE_FRAMES      = 6;
  localparam int LOSS_HOLD_CYCLES = 16;
  localparam int SETTLE_CYCLES    = 1024;
  localparam int STEP_CYCLES      = 9;

  localparam logic [6:0] REG_PROTOCOL_ERRORS = 7'h1C;
  localparam logic [6:0] REG_LOSSES_BASE     = 7'h28;

  // Frames the card can make, found by the object's bytes
  TestCase known[$];

  initial begin
    string folder;
    string name;
    int    handle;
    if ($value$plusargs("cases=%s", folder)) begin
      handle = $fopen({folder, "/manifest.txt"}, "r");
      while (handle != 0 && $fscanf(handle, "%s", name) == 1) begin
        TestCase item;
        int      file;
        int      value;
        item = new;
        item.name = name;
        file = $fopen({folder, "/", name, ".bin"}, "rb");
        for (value = $fgetc(file); value != -1; value = $fgetc(file)) item.data.push_back(8'(value));
        $fclose(file);
        file = $fopen({folder, "/", name, ".zst"}, "rb");
        for (value = $fgetc(file); value != -1; value = $fgetc(file)) item.frame.push_back(8'(value));
        $fclose(file);
        file = $fopen({folder, "/", name, ".off.zst"}, "rb");
        for (value = $fgetc(file); value != -1; value = $fgetc(file)) item.frame_off.push_back(8'(value));
        $fclose(file);
        known.push_back(item);
      end
      if (handle != 0) $fclose(handle);
    end
  end

  // Frame table entry
  class CardFrame;
    int           tag;
    int           lane;
    int           length;
    int           taken;
    int           received;
    int           words;
    byte unsigned bytes[$];
    int           reason;
    bit           accepted;
    bit           marked;
    bit           started;
    bit           repeat_mode;
    bit           coding;
  endclass

  typedef struct packed {
    int bytes;
    int tag;
  } entry_t;

  // Output kinds: 1 frame word, 2 END abort, 3 good END
  class CardOutput;
    int          kind;
    logic [31:0] word;
    CardFrame    frame;
  endclass

  // Lane input slots, input FIFO, output and credit returns, reached through a handle as in tb_pkg
  class CardLane;
    CardFrame  slots[$];
    entry_t    fifo[$];
    CardOutput outputs[$];
    int        returns;
  endclass

  CardFrame table_by_tag [256];
  CardLane  lane_state [3];

  initial for (int lane = 0; lane < 3; lane++) lane_state[lane] = new;

  // Supervisor state. Configuration leaves every domain in reset, as a board reset does.
  int      epoch;
  int      cause = CAUSE_CONFIG;
  bit      cause_open;
  bit      started;
  bit      board_hold;
  bit      pll_lock;
  bit      pll_lock_before;
  bit      pll_locked;
  bit      lock_reached;
  int      settle_count;
  bit      link_reset_asserted = 1'b1;
  int      hold_count;
  bit      rx_clock_present;
  bit      rx_clock_gone;
  bit      [5:0] level_before = '1;
  bit      link_hold = 1'b1;
  bit      loss_now = 1'b1;
  bit      rx_domain_held = 1'b1;
  int      rx_start_count;
  bit      receiver_reset = 1'b1;
  bit      framer_reset = 1'b1;
  bit      tx_domain_reset = 1'b1;
  bit      ctrl_reset = 1'b1;
  bit      core_reset = 1'b1;

  // Link state
  bit      rx_trained;
  bit      tx_trained;
  bit      link_up;
  bit      status_queued;
  bit      granted;
  bit      [2:0] lane_granted;
  int      tx_credits;
  int      generation;

  // Registers
  logic [31:0] scratch;
  logic [3:0]  soft_reset;
  logic [2:0]  lane_enable = 3'h7;
  bit          repeat_tables = 1'b1;
  logic [1:0]  fault_bits;
  logic [2:0]  irq_enable = 3'h1;
  logic [2:1]  irq_status;
  bit          snapshot_busy;
  logic [3:0]  stale;
  bit          snapshot_done;
  int          snapshot_serial;
  realtime     soft_reset_written;

  // Counters by domain, and the holding registers of the last snapshot each domain answered. The lane counters
  // are objects, aborts, input bytes and output bytes of lane n at 4n to 4n + 3.
  logic [31:0] lane_counts [12];
  logic [31:0] protocol_errors;
  logic [31:0] rx_packets;
  logic [31:0] tx_packets;
  logic [31:0] link_losses;
  logic [31:0] rx_errors;
  logic [15:0] cause_losses [16];
  logic [31:0] held_lanes [12];
  logic [31:0] held_protocol_errors;
  logic [31:0] held_rx_packets;
  logic [31:0] held_tx_packets;
  logic [31:0] held_link_losses;
  logic [31:0] held_rx_errors;
  logic [15:0] held_cause_losses [16];

  assign sb_rx_trained = rx_trained;
  assign sb_link_up = link_up;
  assign sb_irq_n = !(|({irq_status, |fault_bits} & irq_enable));

  // Transmitter. The pairs run only while the PLL is locked and the edge clock is not stopped.
  typedef struct packed {
    logic        numbered;
    logic        status_end;
    logic [31:0] word;
  } tx_entry_t;

  logic [31:0] tx_next = 32'h0;
  logic        tx_strobe;
  logic        tx_running;
  bit          tx_stop = 1'b1;
  tx_entry_t   tx_queue[$];
  int          tx_sequence;
  int          idle_run;
  int          rotation;

  assign tx_running = pll_lock && !tx_stop;

  link_serializer #(.SEED(77)) transmitter (
    .enable(tx_running),
    .clock_gate(1'b1),
    .next_word(tx_next),
    .word_strobe(tx_strobe),
    .clk_p(tx_clk_p),
    .data_p(tx_data_p)
  );

  // Receiver
  logic        rx_reset;
  bit          rx_restart;
  logic        rx_aligned;
  logic        rx_strobe;
  logic [31:0] rx_word;
  logic [31:0] rx_packet[$];
  int          rx_remaining;
  int          rx_sequence = 255;
  bit          rx_numbered;
  int          train_index;
  int          pending_cause;
  int          pending_words;
  realtime     last_intact;
  realtime     last_rx_edge;
  realtime     rx_edges_since;

  assign rx_reset = receiver_reset || rx_restart;

  link_deserializer #(.SAMPLE_PS(1500)) receiver (
    .reset(rx_reset),
    .clk_p(rx_clk_p),
    .data_p(rx_data_p),
    .trained(rx_aligned),
    .word_strobe(rx_strobe),
    .word(rx_word)
  );

  // A gap over 160 ns starts the count of a returning forwarded clock again. A stop is a fault when the receiver
  // was trained at its last edge, even if a loss has reset the receiver since. The fault clock_stopped_in_start
  // misses the edges while the receive side is held, as a monitor of the receive clock behind a stopped ECLKSYNCB.
  bit      trained_at_last_edge;
  realtime monitor_edge;

  always @(posedge rx_clk_p or negedge rx_clk_p) begin
    if ($realtime - last_rx_edge > 160.0) rx_edges_since = $realtime;
    last_rx_edge = $realtime;
    if (fault != "clock_stopped_in_start" || !rx_domain_held) begin
      monitor_edge = $realtime;
      trained_at_last_edge = rx_trained;
    end
  end

  always @(posedge rx_aligned) train_index = 0;

  // Loss of the link. The first loss since sb_link_up last rose sets the cause, and a board reset always does.
  function automatic void declare_loss(input int loss_cause, input bit pulse);
    if (!started) return;
    epoch = fault == "status_same_epoch" ? epoch : (epoch + 1) % 256;
    if (cause_open || loss_cause == CAUSE_SUPERVISOR) cause = loss_cause;
    cause_open = 1'b0;
    if (loss_cause != CAUSE_SUPERVISOR) begin
      link_losses++;
      cause_losses[loss_cause]++;
      if (loss_cause >= CAUSE_CRC && loss_cause <= CAUSE_GAP) rx_errors++;
    end
    if (pulse) hold_count = LOSS_HOLD_CYCLES;
    link_down(loss_cause == CAUSE_CORE_RESET || loss_cause == CAUSE_PLL || loss_cause == CAUSE_SUPERVISOR);
  endfunction

  // Both directions down, everything queued for transmission purged, the lanes emptied, and the frame table
  // marked for END aborts or, with the core domain reset, cleared with the core counters
  function automatic void link_down(input bit core_cleared);
    rx_trained = 1'b0;
    tx_trained = 1'b0;
    if (link_up) irq_status[1] = 1'b1;
    link_up = 1'b0;
    status_queued = 1'b0;
    granted = 1'b0;
    lane_granted = 3'b000;
    tx_credits = 0;
    receiver_reset = 1'b1;
    framer_reset = 1'b1;
    rx_numbered = 1'b0;
    rx_sequence = 255;
    rx_remaining = 0;
    pending_cause = 0;
    tx_queue.delete();
    tx_next = 32'h0;
    tx_sequence = 0;
    generation++;
    for (int lane = 0; lane < 3; lane++) begin
      CardLane state;
      state = lane_state[lane];
      state.slots.delete();
      state.fifo.delete();
      state.outputs.delete();
      state.returns = 0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      if (table_by_tag[tag] != null) begin
        if (core_cleared) table_by_tag[tag] = null;
        else table_by_tag[tag].marked = 1'b1;
      end
    end
    if (core_cleared) begin
      for (int index = 0; index < 12; index++) lane_counts[index] = 0;
      protocol_errors = 0;
    end
  endfunction

  // Link counters and the holding registers of every counter, as configuration and a board reset leave them
  function automatic void clear_counters();
    for (int index = 0; index < 12; index++) held_lanes[index] = 0;
    for (int index = 0; index < 16; index++) begin
      cause_losses[index] = 0;
      held_cause_losses[index] = 0;
    end
    held_protocol_errors = 0;
    rx_packets = 0;
    tx_packets = 0;
    link_losses = 0;
    rx_errors = 0;
    held_rx_packets = 0;
    held_tx_packets = 0;
    held_link_losses = 0;
    held_rx_errors = 0;
  endfunction

  // Board reset: every domain in reset, the counters, holding registers and sticky faults cleared. It is a loss
  // once the first training has begun.
  function automatic void board_reset();
    if (!board_hold) declare_loss(CAUSE_SUPERVISOR, 1'b0);
    board_hold = 1'b1;
    link_down(1'b1);
    fault_bits = 2'b00;
    reset_registers();
    spi_frame_ok = 1'b0;
    miso_level = 1'b0;
    clear_counters();
    pll_locked = 1'b0;
    settle_count = 0;
    lock_reached = 1'b0;
    link_reset_asserted = 1'b1;
    link_reset_samples = 0;
    soft_reset_first = 3'b000;
    soft_reset_seen = 3'b000;
    hold_count = 0;
    rx_clock_present = 1'b0;
    rx_clock_gone = 1'b0;
    rx_edges_since = $realtime;
    level_before = '1;
    link_hold = 1'b1;
    loss_now = 1'b1;
    rx_domain_held = 1'b1;
    rx_start_count = 0;
    tx_domain_reset = 1'b1;
    ctrl_reset = 1'b1;
    core_reset = 1'b1;
    tx_clock_state = TX_STOPPED;
    tx_step = STEP_CYCLES;
    tx_stop = 1'b1;
    tx_clock_ready = 1'b0;
    tx_rerun_armed = 1'b0;
  endfunction

  // Supervisor, one step per oscillator cycle
  typedef enum int {TX_STOPPED, TX_RELEASING, TX_STARTING, TX_RUNNING, TX_STOPPING} tx_clock_e;

  tx_clock_e tx_clock_state = TX_STOPPED;
  int        tx_step = STEP_CYCLES;
  bit        tx_clock_ready;
  bit        tx_rerun_armed;
  realtime   osc_last;
  realtime   osc_good_since;
  logic [1:0] link_reset_pin = 2'b00;
  int        link_reset_samples;
  logic [2:0] soft_reset_first = 3'b000;
  logic [2:0] soft_reset_seen = 3'b000;
  realtime   aligned_since;

  always @(posedge osc_clk) supervisor_step();

  function automatic void supervisor_step();
    realtime  period;
    realtime  rx_idle;
    bit [5:0] level_now;
    bit [5:0] level_rise;
    bit       tx_hold;
    int       level_cause;

    // Reference watch standing for the PLL's lock, which a board reset does not touch
    period = $realtime - osc_last;
    osc_last = $realtime;
    if (period < 9.8 || period > 10.2) osc_good_since = $realtime;
    pll_lock = $realtime - osc_good_since >= lock_ns;
    if (lock_reached && pll_lock_before && !pll_lock) fault_bits[0] = 1'b1;
    pll_lock_before = pll_lock;

    if (!sb_board_reset_n) begin
      board_reset();
      return;
    end
    board_hold = 1'b0;

    // Lock held for 1,024 cycles
    if (!pll_lock) begin
      settle_count = 0;
      pll_locked = 1'b0;
    end else if (settle_count < SETTLE_CYCLES) begin
      settle_count++;
    end else begin
      pll_locked = 1'b1;
      lock_reached = 1'b1;
    end

    // sb_link_reset_n through two flops, taken as low after 6 equal samples and as released after 16. The fault
    // slow_link_reset takes 12 samples to see it low.
    link_reset_pin = {link_reset_pin[0], sb_link_reset_n};
    if (link_reset_pin[1] == link_reset_asserted) begin
      if (link_reset_samples == (link_reset_asserted ? 15 : fault == "slow_link_reset" ? 11 : 5)) begin
        link_reset_asserted = !link_reset_asserted;
        link_reset_samples = 0;
      end else begin
        link_reset_samples++;
      end
    end else begin
      link_reset_samples = 0;
    end

    // Forwarded clock gone after 2 us without an edge, and present after about 1 us of edges with no gap
    rx_idle = $realtime - last_rx_edge;
    if ($realtime - monitor_edge >= 2000.0 && !rx_clock_gone
        && (fault == "clock_lost_when_trained" ? rx_trained : trained_at_last_edge)) begin
      rx_clock_gone = 1'b1;
      fault_bits[1] = 1'b1;
    end
    if (rx_idle >= 2000.0) begin
      rx_clock_present = 1'b0;
    end else if (rx_idle < 160.0 && $realtime - rx_edges_since >= 1024.0) begin
      rx_clock_present = 1'b1;
    end
    if (rx_clock_present) rx_clock_gone = 1'b0;

    // Receive watchdog
    if (rx_trained && rx_numbered && $realtime - last_intact > 4000.0) declare_loss(CAUSE_WATCHDOG, 1'b1);

    if (hold_count > 0) hold_count--;

    // Soft reset bits through two flops. The fault slow_soft_reset holds a written value back for 195 ns.
    soft_reset_seen = soft_reset_first;
    if (fault != "slow_soft_reset" || $realtime - soft_reset_written >= 195.0) soft_reset_first = soft_reset[2:0];

    // Losses that are levels count at their rise
    level_now = {!pll_locked, soft_reset_seen, link_reset_asserted, rx_clock_gone};
    level_rise = level_now & ~level_before;
    level_before = level_now;
    if (level_rise != 6'b000000) begin
      if (level_rise[0]) level_cause = CAUSE_CLOCK;
      else if (level_rise[1]) level_cause = CAUSE_LINK_RESET;
      else if (level_rise[2]) level_cause = CAUSE_RX_RESET;
      else if (level_rise[3]) level_cause = CAUSE_TX_RESET;
      else if (level_rise[4]) level_cause = CAUSE_CORE_RESET;
      else level_cause = CAUSE_PLL;
      declare_loss(level_cause, 1'b0);
    end

    link_hold = !pll_locked || link_reset_asserted || soft_reset_seen[2] || rx_clock_gone || hold_count != 0;
    loss_now = link_hold || soft_reset_seen[0] || soft_reset_seen[1];
    tx_hold = link_hold || soft_reset_seen[1];

    // Domains on PLL clocks
    if (!pll_locked && !ctrl_reset) begin
      reset_registers();
      spi_frame_ok = 1'b0;
      miso_level = 1'b0;
    end
    ctrl_reset = !pll_locked;
    core_reset = !pll_locked || soft_reset_seen[2];

    // Receive edge clock start sequence, four steps, before every release of rx
    if (link_hold || soft_reset_seen[0] || !rx_clock_present) begin
      rx_domain_held = 1'b1;
      rx_start_count = 0;
    end else if (rx_domain_held) begin
      rx_start_count++;
      if (rx_start_count > 4 * STEP_CYCLES) begin
        rx_domain_held = 1'b0;
        started = 1'b1;
      end
    end
    receiver_reset = rx_domain_held || loss_now;

    // Transmit edge clock start sequence after every lock, and again whenever tx_hold rises
    if (tx_step > 0) tx_step--;
    case (tx_clock_state)
      TX_STOPPED: if (pll_locked && tx_step == 0) begin
        tx_clock_state = TX_RELEASING;
        tx_step = STEP_CYCLES;
      end
      TX_RELEASING: if (!pll_locked) begin
        tx_clock_state = TX_STOPPING;
        tx_step = STEP_CYCLES;
      end else if (tx_step == 0) begin
        tx_clock_state = TX_STARTING;
        tx_stop = 1'b0;
        tx_step = STEP_CYCLES;
      end
      TX_STARTING: if (!pll_locked) begin
        tx_clock_state = TX_STOPPING;
        tx_stop = 1'b1;
        tx_step = STEP_CYCLES;
      end else if (tx_step == 0) begin
        tx_clock_state = TX_RUNNING;
        tx_clock_ready = 1'b1;
      end
      TX_RUNNING: if (!pll_locked || (tx_hold && tx_rerun_armed)) begin
        tx_clock_state = TX_STOPPING;
        tx_stop = 1'b1;
        tx_clock_ready = 1'b0;
        tx_rerun_armed = 1'b0;
        tx_step = STEP_CYCLES;
      end
      default: if (tx_step == 0) begin
        tx_clock_state = TX_STOPPED;
        tx_step = STEP_CYCLES;
      end
    endcase
    if (!tx_hold) tx_rerun_armed = 1'b1;
    tx_domain_reset = tx_hold || !tx_clock_ready;
    framer_reset = tx_domain_reset || loss_now;

    // Receiver trained once the pattern has held without a break for as long as the eye scan and alignment take
    if (receiver_reset || !rx_aligned) aligned_since = $realtime;
    if (!rx_trained && rx_aligned && !receiver_reset && $realtime - aligned_since >= train_ns) begin
      rx_trained = 1'b1;
      last_intact = $realtime;
    end
  endfunction

  // Counters at configuration. The faults phantom_rx_packet and phantom_tx_packet count a packet that never was,
  // as a counter that took a flop's start value would.
  initial begin
    epoch = 0;
    cause = CAUSE_CONFIG;
    miso_level = 1'b0;
    for (int index = 0; index < 12; index++) lane_counts[index] = 0;
    protocol_errors = 0;
    clear_counters();
    if ($test$plusargs("card_fault=phantom_rx_packet")) rx_packets = 1;
    if ($test$plusargs("card_fault=phantom_tx_packet")) tx_packets = 1;
  end

  // Words from the host
  always @(rx_strobe) begin
    if (rx_reset || !rx_aligned) rx_remaining = 0;
    else card_receive(rx_word);
  end

  // A word with a rotation of 0x3 in every nibble, other than the idle word
  function automatic bit slipped_idle(input logic [31:0] word);
    if (word == IDLE_WORD) return 1'b0;
    for (int nibble = 0; nibble < 8; nibble++) begin
      logic [3:0] value;
      value = word[4 * nibble +: 4];
      if (value != 4'h3 && value != 4'h6 && value != 4'hC && value != 4'h9) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Training restarts at a word that breaks the pattern, for example after a slip
  function automatic void restart_training();
    rx_remaining = 0;
    rx_restart = 1'b1;
    fork
      begin
        #4.0;
        rx_restart = 1'b0;
      end
    join_none
  endfunction

  function automatic void card_receive(input logic [31:0] word);
    logic [3:0] kind;
    int         payload_words;

    if (!rx_trained) begin
      if (word != TRAIN_WORDS[train_index]) begin
        restart_training();
        return;
      end
      train_index = (train_index + 1) % 16;
    end

    // A failed header or CRC word waits for the words after it, which tell a slip from a framing or CRC error
    if (pending_cause != 0) begin
      if (slipped_idle(word)) begin
        pending_cause = 0;
        rx_error(CAUSE_ALIGNMENT);
        return;
      end
      pending_words--;
      if (pending_words == 0) begin
        int reported;
        reported = pending_cause;
        pending_cause = 0;
        rx_error(reported);
      end
      return;
    end

    if (rx_remaining == 0) begin
      if (word == IDLE_WORD) return;
      kind = word[31:28];
      if (kind == 4'hC || slipped_idle(word)) begin
        rx_error(CAUSE_ALIGNMENT);
        return;
      end
      case (kind)
        OPEN:     payload_words = word[7:0] == 8'd1 ? 1 : -1;
        DATA:     payload_words = int'(word[7:0]);
        TXCREDIT: payload_words = 0;
        IDLE:     payload_words = word[7:0] == 8'd0 ? 0 : -1;
        TRAIN:    payload_words = word[7:0] == 8'd14 ? 14 : -1;
        default:  payload_words = -1;
      endcase
      if (payload_words < 0 || word[11:10] == 2'd3) begin
        rx_pending(CAUSE_FRAMING, 1);
        return;
      end
      rx_packet.delete();
      rx_packet.push_back(word);
      rx_remaining = payload_words + 1;
    end else begin
      rx_packet.push_back(word);
      rx_remaining--;
      if (rx_remaining == 0) card_packet();
    end
  endfunction

  function automatic void rx_pending(input int reason_cause, input int words);
    rx_remaining = 0;
    if (!rx_trained) return;
    pending_cause = reason_cause;
    pending_words = words;
  endfunction

  function automatic void rx_error(input int reason_cause);
    rx_remaining = 0;
    if (!rx_trained) return;
    declare_loss(reason_cause, 1'b1);
  endfunction

  function automatic int lane_frames(input int lane);
    int count = 0;
    for (int tag = 0; tag < 256; tag++) begin
      if (table_by_tag[tag] != null && table_by_tag[tag].lane == lane && table_by_tag[tag].accepted) count++;
    end
    return count;
  endfunction

  function automatic void card_packet();
    logic [31:0] head;
    logic [31:0] crc;
    logic [3:0]  kind;
    int          tag;
    int          lane;
    int          count;
    head = rx_packet[0];
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < rx_packet.size() - 1; index++) crc = crc_word(crc, rx_packet[index]);
    if (crc != rx_packet[rx_packet.size() - 1]) begin
      rx_pending(CAUSE_CRC, 2);
      return;
    end
    kind = head[31:28];
    if (kind == TRAIN) begin
      if (rx_numbered) rx_error(CAUSE_FRAMING);
      return;
    end
    if (!rx_trained) return;
    if (int'(head[27:20]) != (rx_sequence + 1) % 256) begin
      rx_error(CAUSE_GAP);
      return;
    end
    rx_sequence = int'(head[27:20]);
    rx_numbered = 1'b1;
    last_intact = $realtime;
    rx_packets++;
    tag = int'(head[19:12]);
    lane = int'(head[11:10]);
    count = int'(head[7:0]);

    case (kind)
      TXCREDIT: begin
        if (head[8]) begin
          if (granted) begin
            declare_loss(CAUSE_TXCREDIT, 1'b1);
            return;
          end
          granted = 1'b1;
          tx_credits = count;
          tx_trained = 1'b1;
          end_of_training();
        end else begin
          tx_credits += count;
          if (tx_credits > TX_FULL_GRANT) declare_loss(CAUSE_TXCREDIT, 1'b1);
        end
      end

      OPEN: begin
        int length;
        length = int'(rx_packet[1][20:0]);
        if (int'(rx_packet[1][31:24]) != epoch || !status_queued) begin
          protocol_errors++;
          return;
        end
        if (table_by_tag[tag] != null) begin
          protocol_errors++;
          declare_loss(CAUSE_DUPLICATE, 1'b1);
          return;
        end
        begin
          CardFrame item;
          CardLane  state;
          bit       lane_full;
          state = lane_state[lane];
          lane_full = state.slots.size() >= 2 || lane_frames(lane) >= LANE_FRAMES;
          item = new;
          item.tag = tag;
          item.lane = lane;
          item.length = length;
          table_by_tag[tag] = item;
          if (!lane_enable[lane]) begin
            protocol_errors++;
            end_abort(item, REASON_DISABLED);
          end else if (length < 4096 || length > 1048576) begin
            protocol_errors++;
            end_abort(item, REASON_LENGTH);
          end else if (lane_full) begin
            protocol_errors++;
            end_abort(item, REASON_SLOTS);
          end else begin
            item.accepted = 1'b1;
            state.slots.push_back(item);
          end
        end
      end

      // A DATA packet before its lane's grant takes no entry and earns no credit. One that finds the ten entries
      // held is an overrun.
      DATA: begin
        entry_t   entry;
        CardFrame taking;
        CardFrame queued;
        CardLane  state;
        state = lane_state[lane];
        if (!lane_granted[lane]) begin
          protocol_errors++;
          return;
        end
        if (state.fifo.size() >= LANE_ENTRIES) begin
          protocol_errors++;
          declare_loss(CAUSE_OVERRUN, 1'b1);
          return;
        end
        entry.bytes = 0;
        entry.tag = -1;
        taking = null;
        queued = null;
        foreach (state.slots[index]) begin
          if (taking == null && state.slots[index].received < state.slots[index].length) taking = state.slots[index];
          else if (taking != null && queued == null) queued = state.slots[index];
        end
        if (count == 0 || count > 16) begin
          if (taking != null && taking.tag == tag) abort_input(taking, REASON_DATA_SIZE);
        end else if (taking != null && taking.tag == tag) begin
          if (taking.words + count > (taking.length + 3) / 4) begin
            abort_input(taking, REASON_MORE);
          end else begin
            entry.bytes = take_bytes(taking, count);
            entry.tag = tag;
          end
        end else if (taking != null && queued != null && queued.tag == tag) begin
          abort_input(taking, REASON_FEWER);
          entry.bytes = take_bytes(queued, count);
          entry.tag = tag;
        end
        if (entry.tag < 0) protocol_errors++;
        state.fifo.push_back(entry);
      end

      IDLE: ;
      default: rx_error(CAUSE_FRAMING);
    endcase
  endfunction

  function automatic int take_bytes(input CardFrame item, input int count);
    int earlier;
    earlier = item.received;
    for (int index = 1; index <= count; index++) begin
      for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
        if (item.received < item.length) begin
          item.bytes.push_back(rx_packet[index][8 * lane_byte +: 8]);
          item.received++;
        end
      end
    end
    item.words += count;
    return item.received - earlier;
  endfunction

  function automatic void abort_input(input CardFrame item, input int reason);
    CardLane state;
    state = lane_state[item.lane];
    foreach (state.slots[index]) if (state.slots[index] == item) begin
      state.slots.delete(index);
      break;
    end
    end_abort(item, reason);
  endfunction

  function automatic void end_abort(input CardFrame item, input int reason);
    item.reason = reason;
    add_output(item, 2, 32'h0);
  endfunction

  function automatic void add_output(input CardFrame item, input int kind, input logic [31:0] word);
    CardLane   state;
    CardOutput output_item;
    state = lane_state[item.lane];
    output_item = new;
    output_item.kind = kind;
    output_item.word = word;
    output_item.frame = item;
    state.outputs.push_back(output_item);
  endfunction

  // Lanes: one byte per 13.3 ns, a credit per packet, the frame some microseconds after the last byte
  task automatic lane_run(input int lane);
    CardLane state;
    state = lane_state[lane];
    forever begin
      entry_t entry;
      int     started_in;
      while (state.fifo.size() == 0) #13.3;
      entry = state.fifo[0];
      started_in = generation;
      if (state.slots.size() > 0 && state.slots[0].tag == entry.tag && !state.slots[0].started) begin
        object_start(lane, state.slots[0]);
      end
      #(entry.bytes == 0 ? 13.3 : entry.bytes * 13.3);
      if (started_in != generation || state.fifo.size() == 0) continue;
      void'(state.fifo.pop_front());
      state.returns++;
      lane_counts[4 * lane + 2] += entry.bytes;
      if (state.slots.size() > 0 && state.slots[0].tag == entry.tag) begin
        CardFrame item;
        item = state.slots[0];
        item.taken += entry.bytes;
        if (item.taken >= item.length && item.received >= item.length) begin
          void'(state.slots.pop_front());
          // Marked here rather than in the task, so that the next object's start in this loop sees it
          item.coding = 1'b1;
          fork
            compress(item, generation);
          join_none
        end
      end
    end
  endtask

  initial begin
    #1.0;
    fork
      lane_run(0);
      lane_run(1);
      lane_run(2);
    join_none
  end

  // Repeat-table mode is sampled as a lane starts an object. The testbench reads the starts of lane 0 and the
  // objects that were still being coded when the next one on their lane started in the other mode.
  bit lane0_modes [$];
  int mode_overlaps [2];

  function automatic void object_start(input int lane, input CardFrame item);
    item.started = 1'b1;
    item.repeat_mode = repeat_tables;
    if (lane == 0) lane0_modes.push_back(repeat_tables);
    for (int tag = 0; tag < 256; tag++) begin
      CardFrame other;
      other = table_by_tag[tag];
      if (lane == 0 && other != null && other.lane == lane && other.coding && other.repeat_mode != repeat_tables) begin
        mode_overlaps[other.repeat_mode]++;
      end
    end
  endfunction

  task automatic compress(input CardFrame item, input int started_in);
    byte unsigned frame[$];
    #(5000.0 + item.length * 2.0);
    item.coding = 1'b0;
    if (started_in != generation || table_by_tag[item.tag] != item) return;
    foreach (known[index]) begin
      if (known[index].data.size() == item.length) begin
        bit same = 1'b1;
        for (int position = 0; position < item.length; position++) begin
          if (known[index].data[position] != item.bytes[position]) begin
            same = 1'b0;
            break;
          end
        end
        if (same) begin
          frame = item.repeat_mode ? known[index].frame : known[index].frame_off;
          break;
        end
      end
    end
    if (fault == "flip_frame" && frame.size() > 10) frame[10] ^= 8'h40;
    item.length = frame.size();
    for (int position = 0; position < frame.size(); position += 4) begin
      logic [31:0] word = 32'h0;
      for (int lane_byte = 0; lane_byte < 4 && position + lane_byte < frame.size(); lane_byte++) begin
        word[8 * lane_byte +: 8] = frame[position + lane_byte];
      end
      add_output(item, 1, word);
    end
    add_output(item, 3, 32'h0);
  endtask

  // After the full grant: END aborts, STATUS, full grants
  function automatic void end_of_training();
    logic [31:0] payload[$];
    for (int tag = 0; tag < 256; tag++) begin
      if (table_by_tag[tag] != null && table_by_tag[tag].marked) begin
        payload.delete();
        if (fault == "no_end_abort") begin
          table_by_tag[tag] = null;
          continue;
        end
        if (fault == "good_end_after_loss") begin
          payload.push_back(32'h0);
          queue_packet(END, 8'(tag), 2'(table_by_tag[tag].lane), 1'b0, 8'd1, payload);
        end else begin
          payload.push_back({4'(REASON_LOSS), 7'h0, 21'h0});
          queue_packet(END, 8'(tag), 2'(table_by_tag[tag].lane), 1'b1, 8'd1, payload);
        end
        table_by_tag[tag] = null;
      end
    end
    payload.delete();
    payload.push_back({8'(epoch), 8'h0, 4'(cause), 8'h0, 1'b1, lane_enable});
    queue_packet(STATUS, 8'h00, 2'd0, 1'b0, 8'd1, payload);
    tx_queue[tx_queue.size() - (fault == "early_link_up" ? 3 : 1)].status_end = 1'b1;
    status_queued = 1'b1;
    payload.delete();
    for (int lane = 0; lane < 3; lane++) begin
      queue_packet(RXCREDIT, 8'h00, 2'(lane), 1'b1, fault == "extra_credit" ? 8'd11 : 8'(RX_FULL_GRANT), payload);
    end
  endfunction

  function automatic void queue_packet(input logic [3:0] kind, input logic [7:0] tag, input logic [1:0] lane,
                                       input logic flag, input logic [7:0] count, input logic [31:0] payload[$]);
    logic [31:0] crc;
    tx_entry_t   entry;
    entry.numbered = kind != TRAIN;
    entry.status_end = 1'b0;
    entry.word = header(kind, kind == TRAIN ? 8'hFF : 8'(tx_sequence), tag, lane, flag, count);
    crc = crc_word(32'hFFFFFFFF, entry.word);
    tx_queue.push_back(entry);
    entry.numbered = 1'b0;
    foreach (payload[index]) begin
      crc = crc_word(crc, payload[index]);
      entry.word = payload[index];
      tx_queue.push_back(entry);
    end
    entry.word = crc;
    tx_queue.push_back(entry);
    if (kind != TRAIN) begin
      tx_sequence = (tx_sequence + 1) % 256;
      if (fault == "seq_skip" && tx_sequence == 40) tx_sequence++;
    end
  endfunction

  // Merger: credit returns first, then the lanes in turn. TX_PACKETS counts numbered headers as they leave, and
  // a lane counts as granted once its full grant has left.
  always @(tx_strobe) card_transmit();

  function automatic void card_transmit();
    logic [31:0] none[$];
    tx_entry_t   entry;
    if (framer_reset) begin
      tx_next = 32'h0;
      idle_run = 0;
      return;
    end
    if (tx_queue.size() == 0) begin
      if (!granted) begin
        logic [31:0] payload[$];
        for (int index = 1; index < 15; index++) payload.push_back(TRAIN_WORDS[index]);
        queue_packet(TRAIN, 8'h00, 2'd0, 1'b0, 8'd14, payload);
      end else if (link_up) begin
        choose_packet();
      end
    end
    if (tx_queue.size() == 0 && link_up && idle_run >= 256 && fault != "drop_keepalive") begin
      queue_packet(IDLE, 8'h00, 2'd0, 1'b0, 8'd0, none);
    end
    if (tx_queue.size() > 0) begin
      entry = tx_queue.pop_front();
      tx_next = entry.word;
      idle_run = 0;
      if (entry.numbered) begin
        tx_packets++;
        if (entry.word[31:28] == RXCREDIT && entry.word[8]) lane_granted[entry.word[11:10]] = 1'b1;
      end
      if (entry.status_end) begin
        link_up = 1'b1;
        cause_open = 1'b1;
        irq_status[2] = 1'b1;
      end
    end else begin
      tx_next = IDLE_WORD;
      idle_run++;
    end
  endfunction

  function automatic void choose_packet();
    logic [31:0] payload[$];
    CardLane     state;
    for (int lane = 0; lane < 3; lane++) begin
      state = lane_state[lane];
      if (state.returns > 0) begin
        queue_packet(RXCREDIT, 8'h00, 2'(lane), 1'b0, 8'(state.returns), payload);
        state.returns = 0;
        return;
      end
    end
    for (int step = 0; step < 3; step++) begin
      int lane;
      lane = (rotation + step) % 3;
      state = lane_state[lane];
      if (state.outputs.size() > 0) begin
        CardFrame item;
        int       kind;
        item = state.outputs[0].frame;
        kind = state.outputs[0].kind;
        if (kind == 1 && tx_credits > 0) begin
          while (state.outputs.size() > 0 && state.outputs[0].kind == 1 && state.outputs[0].frame == item
                 && payload.size() < 64) begin
            CardOutput output_item;
            output_item = state.outputs.pop_front();
            payload.push_back(output_item.word);
          end
          tx_credits--;
          queue_packet(DATA, 8'(item.tag), 2'(lane), 1'b0, 8'(payload.size()), payload);
          rotation = (lane + 1) % 3;
          return;
        end else if (kind != 1) begin
          bit abort;
          abort = kind == 2;
          void'(state.outputs.pop_front());
          payload.push_back(abort ? {4'(item.reason), 28'h0}
                                  : {4'h0, 7'h0, 21'(item.length + (fault == "wrong_length" ? 1 : 0))});
          queue_packet(END, 8'(item.tag), 2'(lane), abort, 8'd1, payload);
          if (fault == "end_twice") queue_packet(END, 8'(item.tag), 2'(lane), abort, 8'd1, payload);
          if (abort) begin
            lane_counts[4 * lane + 1]++;
          end else begin
            lane_counts[4 * lane]++;
            lane_counts[4 * lane + 3] += item.length;
          end
          if (table_by_tag[item.tag] == item) table_by_tag[item.tag] = null;
          rotation = (lane + 1) % 3;
          return;
        end
      end
    end
  endfunction

  // SPI target, taking MOSI on the rising SCK edge and changing MISO 45 ns after it. A frame whose CS_N fell while
  // the ctrl domain was in reset is ignored to its end.
  int          spi_edges;
  logic [47:0] spi_shift;
  logic [31:0] spi_read_data;
  logic        miso_level;
  bit          spi_frame_ok;
  assign spi_miso = miso_level;

  always @(negedge spi_cs_n) begin
    spi_edges = 0;
    spi_shift = 48'h0;
    spi_frame_ok = !ctrl_reset;
  end

  always @(posedge spi_cs_n) begin
    #45.0;
    miso_level = 1'b0;
    if (soft_reset[3] && !ctrl_reset) reset_registers();
  end

  always @(posedge spi_sck) begin
    if (!spi_cs_n && spi_frame_ok && !ctrl_reset) begin
      spi_shift = {spi_shift[46:0], spi_mosi};
      spi_edges++;
      if (spi_edges == 8 && spi_shift[7]) spi_read_data = read_register(spi_shift[6:0]);
      if (spi_edges == 40 && !spi_shift[39]) write_register(spi_shift[38:32], spi_shift[31:0]);
      #45.0;
      if (!spi_frame_ok || ctrl_reset) miso_level = 1'b0;
      else if (spi_edges >= 16 && spi_edges < 48 && spi_shift[spi_edges - 1]) miso_level = spi_read_data[47 - spi_edges];
      else miso_level = 1'b0;
    end
  end

  function automatic bit counter_address(input logic [6:0] address);
    return (address >= 7'h10 && address <= REG_PROTOCOL_ERRORS)
           || (address >= REG_RX_PACKETS && address <= REG_LINK_LOSSES)
           || (address >= REG_LOSSES_BASE && address < REG_LOSSES_BASE + 7'd8);
  endfunction

  function automatic logic [31:0] read_register(input logic [6:0] address);
    if (snapshot_busy && counter_address(address)) return 32'h0;
    case (address)
      REG_ID: return PRODUCT_ID;
      REG_SCRATCH: return scratch;
      REG_SOFT_RESET: return {29'h0, soft_reset[2:0]};
      REG_LANE_ENABLE: return {29'h0, lane_enable};
      REG_LINK_STATUS: return {8'h0, 8'h0, 8'(epoch), 5'h0, link_up, tx_trained, rx_trained};
      REG_FAULT: return {30'h0, fault_bits};
      REG_IRQ_ENABLE: return {29'h0, irq_enable};
      REG_IRQ_STATUS: return {29'h0, irq_status, |fault_bits};
      REG_SNAPSHOT: return {20'h0, stale, 6'h0, snapshot_done, snapshot_busy};
      REG_COMPRESSION: return {31'h0, repeat_tables};
      REG_PROTOCOL_ERRORS: return held_protocol_errors;
      REG_RX_PACKETS: return held_rx_packets;
      REG_RX_ERRORS: return held_rx_errors;
      REG_TX_PACKETS: return held_tx_packets;
      REG_LINK_LOSSES: return held_link_losses;
      default: begin
        if (address >= 7'h10 && address < REG_PROTOCOL_ERRORS) return held_lanes[4'(address - 7'h10)];
        if (address >= REG_LOSSES_BASE && address < REG_LOSSES_BASE + 7'd8) begin
          int pair;
          pair = int'(address[2:0]);
          return {held_cause_losses[2 * pair + 1], held_cause_losses[2 * pair]};
        end
        return 32'h0;
      end
    endcase
  endfunction

  // The soft reset bits reach the supervisor as levels, which declares their losses
  function automatic void write_register(input logic [6:0] address, input logic [31:0] value);
    case (address)
      REG_SCRATCH: scratch = value;
      REG_SOFT_RESET: begin
        soft_reset = value[3:0];
        soft_reset_written = $realtime;
      end
      REG_LANE_ENABLE: lane_enable = value[2:0];
      REG_COMPRESSION: repeat_tables = value[0];
      REG_FAULT: fault_bits = fault_bits & ~value[1:0];
      REG_IRQ_ENABLE: irq_enable = value[2:0];
      REG_IRQ_STATUS: irq_status = irq_status & ~value[2:1];
      REG_SNAPSHOT: if (value[0] && !snapshot_busy) begin
        fork
          take_snapshot(snapshot_serial);
        join_none
      end
      default: ;
    endcase
  endfunction

  // Every domain out of reset when the request comes answers it. Any other domain makes the request wait for the
  // time-out and is marked stale, and its holding registers keep the last values it gave.
  task automatic take_snapshot(input int serial);
    logic [3:0] ready;
    ready = {!board_hold, !tx_domain_reset, !rx_domain_held, !core_reset};
    snapshot_busy = 1'b1;
    snapshot_done = 1'b0;
    stale = 4'h0;
    #200.0;
    if (serial != snapshot_serial) return;
    if (ready[0]) begin
      for (int index = 0; index < 12; index++) held_lanes[index] = lane_counts[index];
      held_protocol_errors = protocol_errors;
    end
    if (ready[1]) held_rx_packets = rx_packets;
    if (ready[2]) held_tx_packets = tx_packets;
    if (ready[3]) begin
      held_link_losses = link_losses;
      held_rx_errors = rx_errors;
      for (int index = 0; index < 16; index++) held_cause_losses[index] = cause_losses[index];
    end
    if (ready != 4'hF) begin
      #20280.0;
      if (serial != snapshot_serial) return;
      stale = ~ready;
    end
    snapshot_busy = 1'b0;
    snapshot_done = 1'b1;
  endtask

  function automatic void reset_registers();
    scratch = 32'h0;
    soft_reset = 4'h0;
    lane_enable = 3'h7;
    if (fault != "compression_kept") repeat_tables = 1'b1;
    irq_enable = 3'h1;
    irq_status = 2'b00;
    snapshot_serial++;
    snapshot_busy = 1'b0;
    snapshot_done = 1'b0;
    stale = 4'h0;
  endfunction

endmodule
