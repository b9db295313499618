// Host link from its pins: a host bridge model on both LVDS directions, the clocks, the supervisor and a core stand-in
`timescale 1ns / 1ps

module tb_link;

  // Packet types and fixed words, written out here rather than taken from the RTL
  localparam logic [31:0] IDLE_WORD    = 32'hC3C3_C3C3;
  localparam logic [31:0] TRAIN_HEADER = 32'hAFF0_000E;
  localparam logic [3:0]  OPEN         = 4'h1;
  localparam logic [3:0]  DATA         = 4'h2;
  localparam logic [3:0]  END_PACKET   = 4'h3;
  localparam logic [3:0]  TXCREDIT     = 4'h4;
  localparam logic [3:0]  RXCREDIT     = 4'h5;
  localparam logic [3:0]  STATUS       = 4'h6;
  localparam logic [3:0]  IDLE         = 4'h9;

  // Clock offsets and the host bridge's pair skews and edge jitter
  real osc_ppm = 30.0;
  real host_ppm = -100.0;
  int  jitter_ps = 250;
  real pair_skew [8] = '{0.00, 0.15, 0.30, 0.45, 1.20, 2.10, 0.70, 0.05};

  // Pins
  logic       osc_clk = 1'b0;
  logic       sb_board_reset_n;
  logic       sb_link_reset_n = 1'b1;
  wire        sb_rx_trained;
  wire        sb_link_up;
  wire        sb_irq_n;
  logic       rx_clk_p = 1'b0;
  logic [7:0] rx_data_p = '0;
  wire        tx_clk_p;
  wire  [7:0] tx_data_p;

  always #(5.0 / (1.0 + osc_ppm * 1.0e-6)) osc_clk = !osc_clk;

  // Design: clocks, supervisor, link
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
  logic [31:0] rx_error_losses;
  logic [15:0][15:0] cause_losses;
  logic        link_error;
  logic [3:0]  link_error_cause;
  logic        link_packet;
  logic        link_watch;
  logic [7:0]  link_epoch;
  logic [3:0]  link_cause;
  logic [1:0]  fault;
  logic [2:0]  soft_reset = 3'b000;
  logic [31:0] rx_packets;
  logic [31:0] tx_packets;

  logic        core_rx_valid;
  logic        core_rx_ready = 1'b0;
  logic [31:0] core_rx_data;
  logic        core_rx_last;
  logic        core_tx_valid = 1'b0;
  logic        core_tx_ready;
  logic [31:0] core_tx_data = '0;
  logic        core_tx_last = 1'b0;
  logic        core_link_loss;
  logic        core_link_loss_coming;
  logic        core_link_loss_foretold = 1'b0;
  logic [7:0]  core_link_epoch;
  logic [3:0]  core_link_cause;
  logic        core_rx_trained;
  logic        core_grant_arrived = 1'b0;
  logic        core_error = 1'b0;
  logic [3:0]  core_error_cause = 4'd0;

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

  supervisor dut_supervisor (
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
    /* verilator lint_off PINCONNECTEMPTY */
    .reset_lanes(),
    /* verilator lint_on PINCONNECTEMPTY */
    .reset_tx(reset_tx),
    .reset_rx(reset_rx),
    .rx_trained(rx_trained),
    .link_up(link_up),
    .link_loss(link_loss),
    .link_losses(link_losses),
    .rx_error_losses(rx_error_losses),
    .cause_losses(cause_losses),
    .link_error(link_error),
    .link_error_cause(link_error_cause),
    .link_packet(link_packet),
    .link_watch(link_watch),
    .link_epoch(link_epoch),
    .link_cause(link_cause),
    .ctrl_soft_reset(soft_reset),
    .ctrl_fault_clear(2'b00),
    .ctrl_fault(fault),
    .ctrl_irq_fault_enable(1'b0),
    .ctrl_irq_link(1'b0)
  );

  host_link dut_link (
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
    .core_tx_valid(core_tx_valid),
    .core_tx_ready(core_tx_ready),
    .core_tx_data(core_tx_data),
    .core_tx_last(core_tx_last),
    .core_link_loss(core_link_loss),
    .core_link_loss_coming(core_link_loss_coming),
    .core_link_epoch(core_link_epoch),
    .core_link_cause(core_link_cause),
    .core_rx_trained(core_rx_trained),
    .core_grant_arrived(core_grant_arrived),
    .core_error(core_error),
    .core_error_cause(core_error_cause)
  );

  // Checks
  int errors = 0;
  int checks = 0;
  bit wrong_expectation;
  bit debug_card;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) $display("FAIL at %.1f ns: %s", $realtime, message);
    end
  endtask

  // Reference CRC-32/MPEG-2, one bit at a time
  function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [31:0] value, input int bits);
    logic feedback;
    for (int index = bits - 1; index >= 0; index--) begin
      feedback = crc[31] ^ value[index];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] packet_crc(input logic [31:0] words [$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (words[index]) crc = crc_bits(crc, words[index], 32);
    return crc;
  endfunction

  function automatic logic [31:0] train_word(input int index);
    if (index == 0) return TRAIN_HEADER;
    if (index == 15) return 32'hD43E_091D;
    return index % 2 == 1 ? 32'hAAAA_AAAA : 32'hCCCC_CCCC;
  endfunction

  // ------------------------------------------------------------------------------------------
  // Host bridge transmitter: words to bits on eight pairs and the forwarded clock
  // ------------------------------------------------------------------------------------------
  logic [7:0]  host_bits = '0;
  bit          host_training = 1'b1;
  bit          host_force_train = 1'b0;
  bit          host_keepalive = 1'b1;
  int          host_train_index = 0;
  int          host_since_start = 0;
  logic [7:0]  host_sequence = '0;
  logic [31:0] host_line [$];
  bit          host_line_start [$];
  int          host_gate_words = 0;
  // A slip of host_slip_bits leaves that many bits out of a word from bit host_slip_at on, so
  // the stream moves early. -1 sends one bit slot twice at the end of a word, so it moves late.
  int          host_slip_bits = 0;
  int          host_slip_at = 1;
  bit          host_slip_in_payload = 1'b0;
  realtime     host_slip_time = 0.0;
  bit          host_train_after_grant = 1'b0;
  realtime     host_last_crc_sent = 0.0;
  bit          host_line_crc [$];
  realtime     host_clock_stopped_at = 0.0;
  realtime     host_clock_started_at = 0.0;

  // Each pair is a transport delay of its skew plus jitter, as a queue of edges in flight
  for (genvar pair = 0; pair < 8; pair++) begin : host_pair
    realtime edge_due [$];
    logic    edge_level [$];
    logic    level_sent = 1'b0;

    always @(host_bits[pair]) begin
      if (host_bits[pair] != level_sent) begin
        level_sent = host_bits[pair];
        edge_due.push_back($realtime + pair_skew[pair] + real'($urandom_range(2 * jitter_ps)) / 1000.0);
        edge_level.push_back(host_bits[pair]);
      end
    end

    initial begin
      forever begin
        wait (edge_due.size() != 0);
        if (edge_due[0] > $realtime) #(edge_due[0] - $realtime);
        rx_data_p[pair] = edge_level.pop_front();
        void'(edge_due.pop_front());
      end
    end
  end

  task automatic host_next_word(output logic [31:0] word, output bit gated, output bit is_crc, output bit is_payload);
    is_crc = 1'b0;
    is_payload = 1'b0;
    if (host_training || host_force_train || host_train_index != 0) begin
      host_force_train = 1'b0;
      word = train_word(host_train_index);
      host_train_index = (host_train_index + 1) % 16;
    end else if (host_line.size() != 0) begin
      word = host_line.pop_front();
      is_payload = !host_line_start[0] && !host_line_crc[0];
      if (host_line_start.pop_front()) host_since_start = 0;
      is_crc = host_line_crc.pop_front();
    end else if (host_keepalive && host_since_start >= 255) begin
      host_queue_packet({IDLE, 8'h00, 20'h0}, no_payload, 0, 0);
      word = host_line.pop_front();
      void'(host_line_start.pop_front());
      void'(host_line_crc.pop_front());
      host_since_start = 0;
    end else begin
      word = IDLE_WORD;
    end
    host_since_start++;
    gated = host_gate_words != 0;
    if (gated) host_gate_words--;
  endtask

  realtime host_bit_time;

  initial begin
    logic [31:0] word;
    bit          gated;
    bit          gated_before;
    bit          is_crc;
    bit          is_payload;
    int          slip;
    host_bit_time = 2.0 / (1.0 + host_ppm * 1.0e-6);
    gated_before = 1'b0;
    forever begin
      host_next_word(word, gated, is_crc, is_payload);
      if (gated && !gated_before) host_clock_stopped_at = $realtime;
      if (!gated && gated_before) host_clock_started_at = $realtime;
      gated_before = gated;
      slip = 0;
      if (host_slip_bits != 0 && (is_payload || !host_slip_in_payload)) begin
        slip = host_slip_bits;
        host_slip_bits = 0;
        host_slip_time = $realtime;
      end
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (slip > 0 && bit_index >= host_slip_at && bit_index < host_slip_at + slip) continue;
        for (int pair = 0; pair < 8; pair++) host_bits[pair] = word[4 * pair + 3 - bit_index];
        if (!gated) rx_clk_p = !rx_clk_p;
        #(host_bit_time);
      end
      if (is_crc && !gated) host_last_crc_sent = $realtime;
      // One extra bit slot on every pair and the clock
      if (slip < 0) begin
        rx_clk_p = !rx_clk_p;
        #(host_bit_time);
      end
    end
  end

  // Packets from the host, stamped with the next sequence number and their CRC. corrupt 1 corrupts the
  // CRC, corrupt 2 skips a sequence number. forward 1 means the core must receive the packet.
  int          host_good_packets = 0;
  logic [32:0] host_expected [$];
  logic [31:0] no_payload [$];

  // Header, CRC word and words before the CRC word of every packet the core must receive
  logic [31:0] latency_header [$];
  logic [31:0] latency_crc [$];
  int          latency_words [$];

  task automatic host_queue_packet(input logic [31:0] header, input logic [31:0] payload [$], input int corrupt,
                                   input bit forward);
    logic [31:0] words [$];
    logic [31:0] crc;
    if (corrupt == 0) host_good_packets++;
    if (corrupt == 2) host_sequence++;
    header[27:20] = host_sequence;
    host_sequence++;
    words.push_back(header);
    foreach (payload[index]) words.push_back(payload[index]);
    crc = packet_crc(words);
    if (corrupt == 1) crc = crc ^ 32'h0000_0100;
    foreach (words[index]) begin
      host_line.push_back(words[index]);
      host_line_start.push_back(index == 0);
      host_line_crc.push_back(1'b0);
    end
    host_line.push_back(crc);
    host_line_start.push_back(1'b0);
    host_line_crc.push_back(1'b1);
    if (forward) begin
      latency_header.push_back(header);
      latency_crc.push_back(crc);
      latency_words.push_back(words.size());
      if (header[31:28] == DATA && (header[7:0] == 0 || header[7:0] > 16)) begin
        host_expected.push_back({1'b1, header});
      end else begin
        foreach (words[index]) host_expected.push_back({index == words.size() - 1, words[index]});
      end
    end
  endtask

  function automatic logic [31:0] data_header(input logic [7:0] tag, input logic [1:0] lane, input int length);
    return {DATA, 8'h00, tag, lane, 2'b00, 8'(length)};
  endfunction

  task automatic host_data(input logic [7:0] tag, input logic [1:0] lane, input int length, input int corrupt = 0);
    logic [31:0] payload [$];
    for (int index = 0; index < length; index++) payload.push_back($urandom);
    host_queue_packet(data_header(tag, lane, length), payload, corrupt, corrupt == 0);
  endtask

  task automatic host_wait_idle();
    wait (host_line.size() == 0);
    #(20 * host_bit_time);
  endtask

  // ------------------------------------------------------------------------------------------
  // Host bridge behaviour: TRAIN from any loss until sb_rx_trained, then the full grant once the
  // host's own receiver has seen the card's TRAIN
  // ------------------------------------------------------------------------------------------
  bit card_train_seen = 1'b0;
  bit host_grant_sent = 1'b0;

  always @(negedge sb_rx_trained) begin
    host_training = 1'b1;
    host_line.delete();
    host_line_start.delete();
    host_line_crc.delete();
    latency_header.delete();
    latency_crc.delete();
    latency_words.delete();
    host_sequence = '0;
    host_grant_sent = 1'b0;
    host_keepalive = 1'b1;
  end

  initial begin
    forever begin
      wait (sb_rx_trained === 1'b1 && host_training);
      host_training = 1'b0;
      wait (card_train_seen || !sb_rx_trained);
      if (sb_rx_trained && !host_grant_sent) begin
        host_grant_sent = 1'b1;
        host_queue_packet({TXCREDIT, 8'h00, 8'h00, 2'b00, 1'b0, 1'b1, 8'd8}, no_payload, 0, 1'b1);
        // A TRAIN packet straight after the grant's CRC word, before the card counts the grant
        if (host_train_after_grant) begin
          host_train_after_grant = 1'b0;
          for (int index = 0; index < 16; index++) begin
            host_line.push_back(train_word(index));
            host_line_start.push_back(index == 0);
            host_line_crc.push_back(1'b0);
          end
        end
      end
      wait (!sb_rx_trained || !host_training);
      #10;
    end
  end

  // ------------------------------------------------------------------------------------------
  // Host bridge receiver: the card's pairs sampled a quarter period after each clock edge
  // ------------------------------------------------------------------------------------------
  logic [7:0]  card_bits [8];
  bit          card_locked = 1'b0;
  int          card_bit_phase = 0;
  logic [31:0] card_packet [$];
  int          card_remaining = 0;
  bit          card_in_packet = 1'b0;
  bit          card_numbered = 1'b0;
  bit          card_left_training = 1'b0;
  realtime     card_lock_time = 0.0;
  logic [7:0]  card_sequence = '0;
  int          card_since_start = 0;
  int          card_longest_gap = 0;
  int          card_keepalives = 0;
  int          card_packets = 0;
  int          card_numbered_packets = 0;
  int          card_numbered_at_loss = 0;
  int          card_trains = 0;
  logic [32:0] card_expected [$];
  realtime     core_grant_time = 0.0;
  realtime     first_numbered_time = 0.0;
  logic [31:0] card_status_payload = '0;
  int          card_statuses = 0;
  bit          card_open_example_seen = 1'b0;

  function automatic logic [31:0] card_word_from(input int offset);
    logic [31:0] word;
    for (int pair = 0; pair < 8; pair++) word[4 * pair +: 4] = card_bits[pair][offset +: 4];
    return word;
  endfunction

  // A loss resets the transmit link: whatever was queued is purged and the host hunts for TRAIN again.
  // The reset clears the framer's word register at once, but the ODDRX2F cells still hold two of its
  // words (the one on the pins and the one taken at the last SCLK edge), and these go out in full. The
  // receiver therefore reads on until the second clk_tx edge after the reset, so a packet that ends in
  // those words is still checked, and then drops whatever packet is left open. From there the pairs
  // must be low for as long as the reset lasts.
  int tx_gearing_words = 2;
  bit card_pairs_low_due = 1'b0;
  int card_cut_packets = 0;

  always @(posedge dut_link.tx_link_reset) begin
    realtime reset_time;
    reset_time = $realtime;
    repeat (tx_gearing_words) begin
      @(posedge clk_tx);
      if ($realtime == reset_time) @(posedge clk_tx);
    end
    if (card_in_packet) begin
      card_cut_packets++;
      if (debug_card) $display("%.1f card packet %08x cut short by the tx link reset after %0d words", $realtime,
                               card_packet[0], card_packet.size());
    end
    card_locked = 1'b0;
    card_in_packet = 1'b0;
    card_numbered = 1'b0;
    card_left_training = 1'b0;
    card_sequence = '0;
    card_train_seen = 1'b0;
    card_expected.delete();
    foreach (card_bits[pair]) card_bits[pair] = '0;
    card_pairs_low_due = dut_link.tx_link_reset;
    // A packet that ended in the gearing started before the loss, so the count across the training
    // leaves it out
    if (!sb_rx_trained) card_numbered_at_loss = card_numbered_packets;
  end

  always @(negedge dut_link.tx_link_reset) card_pairs_low_due = 1'b0;

  task automatic card_packet_done();
    logic [31:0] header;
    logic [31:0] crc;
    logic [31:0] body [$];
    header = card_packet[0];
    crc = card_packet[$];
    body = card_packet[0:$-1];
    card_packets++;
    if (debug_card && header != TRAIN_HEADER) $display("%.1f card packet %08x, %0d words", $realtime, header, card_packet.size());
    if (header == TRAIN_HEADER) begin
      for (int index = 0; index < 16; index++) begin
        check(card_packet[index] == train_word(index), $sformatf("card TRAIN word %0d is %08x", index, card_packet[index]));
      end
      check(!card_numbered && !card_left_training, "card sent TRAIN after leaving training without a loss");
      card_trains++;
      card_train_seen = 1'b1;
      return;
    end
    check(crc == packet_crc(body), $sformatf("card packet %08x has CRC %08x, expected %08x", header, crc, packet_crc(body)));
    check(header[27:20] == card_sequence, $sformatf("card packet %08x has sequence %02x, expected %02x", header,
                                                    header[27:20], card_sequence));
    card_left_training = 1'b1;
    card_numbered_packets++;
    if (!card_numbered) begin
      first_numbered_time = $realtime;
      check(core_grant_time > 0.0 && $realtime > core_grant_time, "card left training before the grant arrived");
    end
    card_numbered = 1'b1;
    card_sequence++;
    if (header[31:28] == IDLE && header[19:0] == 0) begin
      card_keepalives++;
      return;
    end
    if (header[31:28] == STATUS) begin
      card_status_payload = body[1];
      card_statuses++;
    end
    if (body.size() == 2 && body[0] == 32'h1051_7401) begin
      card_open_example_seen = 1'b1;
      check(body[1] == 32'h0301_0000 && crc == (wrong_expectation ? 32'hB3F5_667F : 32'hB3F5_667E),
            $sformatf("OPEN example sent as %08x %08x %08x", body[0], body[1], crc));
    end
    foreach (body[index]) begin
      logic [32:0] expected;
      logic [31:0] seen;
      if (card_expected.size() == 0) begin
        check(1'b0, $sformatf("card sent %08x that the core did not write", body[index]));
        break;
      end
      expected = card_expected.pop_front();
      seen = body[index];
      if (index == 0) seen[27:20] = 8'h00;
      check(seen == expected[31:0] && expected[32] == (index == body.size() - 1),
            $sformatf("card word %0d of %08x is %08x, expected %08x", index, header, seen, expected[31:0]));
    end
  endtask

  task automatic card_word(input logic [31:0] word);
    if (card_in_packet) begin
      card_packet.push_back(word);
      if (card_remaining == 0) begin
        card_in_packet = 1'b0;
        card_packet_done();
      end else begin
        card_remaining--;
      end
      return;
    end
    card_since_start++;
    if (word == IDLE_WORD) begin
      if (!card_left_training) check(core_grant_time > card_lock_time, "card sent idle words before the grant");
      card_left_training = 1'b1;
      return;
    end
    if (card_numbered && card_since_start > card_longest_gap) card_longest_gap = card_since_start;
    card_since_start = 0;
    card_packet.delete();
    card_packet.push_back(word);
    card_in_packet = 1'b1;
    case (word[31:28])
      RXCREDIT, TXCREDIT: card_remaining = 0;
      default: card_remaining = int'(word[7:0]);
    endcase
  endtask

  always @(tx_clk_p) begin
    #1.0;
    for (int pair = 0; pair < 8; pair++) card_bits[pair] = {card_bits[pair][6:0], tx_data_p[pair]};
    if (card_pairs_low_due && dut_link.tx_link_reset) begin
      check(tx_data_p == '0, $sformatf("transmit pairs at %02x during a tx link reset", tx_data_p));
    end
    if (!card_locked) begin
      if (card_word_from(4) == TRAIN_HEADER && card_word_from(0) == 32'hAAAA_AAAA) begin
        card_locked = 1'b1;
        card_lock_time = $realtime;
        card_bit_phase = 0;
        card_packet.delete();
        card_packet.push_back(TRAIN_HEADER);
        card_packet.push_back(32'hAAAA_AAAA);
        card_in_packet = 1'b1;
        card_remaining = 13;
        card_since_start = 1;
      end
    end else begin
      card_bit_phase = (card_bit_phase + 1) % 4;
      if (card_bit_phase == 0) card_word(card_word_from(0));
    end
  end

  // ------------------------------------------------------------------------------------------
  // Core stand-in: checks what the host sent, answers the grant with STATUS and the RXCREDIT
  // full grants, and writes test packets
  // ------------------------------------------------------------------------------------------
  logic [32:0] core_queue [$];
  bit          core_queue_marker [$];
  logic [32:0] core_current [$];
  bit          core_stall = 1'b0;
  bit          core_error_request = 1'b0;
  bit          core_up = 1'b0;
  int          core_losses = 0;
  int          core_received = 0;
  int          core_loss_cycles = -1;
  int          core_ready_gap_min = 1000;
  logic [7:0]  core_generation = 8'h00;
  bit          core_rx_at_header = 1'b1;

  task automatic core_write_packet(input logic [31:0] words [$], input bit marker = 1'b0);
    foreach (words[index]) begin
      core_queue.push_back({index == words.size() - 1, words[index]});
      core_queue_marker.push_back(marker);
    end
  endtask

  task automatic core_data(input int length, input bit marker = 1'b0);
    logic [31:0] words [$];
    words.push_back({DATA, 8'h00, core_generation, 2'd1, 2'b00, 8'(length)});
    for (int index = 0; index < length; index++) words.push_back($urandom);
    core_write_packet(words, marker);
  endtask

  // The core side acts on the loss from a flop set by core_link_loss_coming, so the two must agree
  always @(posedge clk_core) begin
    check(core_link_loss == core_link_loss_foretold,
          $sformatf("core_link_loss %0b, but core_link_loss_coming was %0b a cycle before", core_link_loss,
                    core_link_loss_foretold));
    core_link_loss_foretold <= core_link_loss_coming;
  end

  always @(posedge clk_core) begin
    core_grant_arrived <= 1'b0;
    core_error         <= core_error_request;
    core_rx_ready      <= !core_stall;

    // Receive side
    if (core_rx_valid && core_rx_ready) begin
      logic [32:0] expected;
      core_received++;
      if (host_expected.size() == 0) begin
        check(1'b0, $sformatf("core received %08x that the host did not send", core_rx_data));
      end else begin
        expected = host_expected.pop_front();
        check({core_rx_last, core_rx_data} == expected,
              $sformatf("core received %01x_%08x, expected %01x_%08x", core_rx_last, core_rx_data, expected[32],
                        expected[31:0]));
      end
      if (core_rx_at_header && core_rx_data[31:28] == TXCREDIT && core_rx_data[8] && !core_up) begin
        core_up <= 1'b1;
        core_grant_arrived <= 1'b1;
        core_grant_time = $realtime;
        core_write_packet('{{STATUS, 8'h00, 8'h00, 2'b00, 2'b00, 8'd1},
                           {core_link_epoch, 8'h00, core_link_cause, 8'h00, core_rx_trained, 3'b111}});
        for (int lane = 0; lane < 3; lane++) begin
          core_write_packet('{{RXCREDIT, 8'h00, 8'h00, 2'(lane), 1'b0, 1'b1, 8'd10}});
        end
      end
      core_rx_at_header = core_rx_last;
    end

    // Transmit side: a loss drops the queue and the packet being written
    if (core_tx_valid && core_tx_ready && !core_link_loss) begin
      core_current.push_back({core_tx_last, core_tx_data});
      if (core_tx_last) begin
        if (!core_queue_marker[0]) begin
          foreach (core_current[index]) card_expected.push_back(core_current[index]);
        end
        core_current.delete();
      end
      void'(core_queue.pop_front());
      void'(core_queue_marker.pop_front());
    end
    // The core holds its loss request until the loss comes back to it
    if (core_link_loss) begin
      core_error_request = 1'b0;
      core_losses++;
      core_generation++;
      core_up <= 1'b0;
      core_queue.delete();
      core_queue_marker.delete();
      core_current.delete();
      host_expected.delete();
      core_rx_at_header = 1'b1;
      core_loss_cycles = 0;
    end else if (core_loss_cycles >= 0) begin
      core_loss_cycles++;
      if (core_tx_ready) begin
        if (core_loss_cycles < core_ready_gap_min) core_ready_gap_min = core_loss_cycles;
        core_loss_cycles = -1;
      end
    end
    core_tx_valid <= core_queue.size() != 0 && !core_link_loss;
    if (core_queue.size() != 0) {core_tx_last, core_tx_data} <= core_queue[0];
  end

  // The transmit pairs are held low in reset and carry word 0 of TRAIN in the first cycle after it
  always @(posedge clk_tx) begin
    if (dut_link.tx_link_reset) check(dut_link.tx_word == '0, "transmit word not low in reset");
  end

  always @(negedge dut_link.tx_link_reset) begin
    @(posedge clk_tx);
    #0.5;
    check(dut_link.tx_word == TRAIN_HEADER, $sformatf("first transmit word after reset is %08x", dut_link.tx_word));
  end

  // The framer starts a packet only when the whole of it is in the transmit FIFO
  always @(posedge clk_tx) begin
    if (!dut_link.tx_link_reset && dut_link.held_ready && !dut_link.held_valid) begin
      check(1'b0, "transmit FIFO empty inside a packet");
    end
  end

  // Failures of a TRAIN packet at its CRC word
  int train_at_crc = 0;

  always @(posedge dut_link.clk_rx) begin
    if (!dut_link.rx_link_reset && dut_link.deframer.failures[4] && dut_link.deframer.state != 2'd3) train_at_crc++;
  end

  // The deframer keeps its valid flag in a flop, and it must match the ring's pointers
  always @(posedge dut_link.clk_rx) begin
    if (!dut_link.rx_link_reset) begin
      check(dut_link.deframer.packet_valid == (dut_link.deframer.checked_pointer != dut_link.deframer.read_pointer),
            "deframer valid flag differs from its ring pointers");
    end
  end

  // ------------------------------------------------------------------------------------------
  // Receive latency: the rx cycles from a packet's CRC word at the IDDRX2F outputs to its header
  // offered to the receive FIFO. The pairs that training delayed by a word are read a cycle
  // earlier, so their bits count one cycle more.
  // ------------------------------------------------------------------------------------------
  int          rx_latency_expected = 8;
  int          rx_edge = 0;
  logic [3:0]  gear_nibble [8];
  logic [3:0]  gear_before [8];
  logic [31:0] wire_history [64];
  int          crc_edge [$];
  logic [31:0] offer_header [$];
  bit          offer_delayed [$];
  bit          fifo_valid_before = 1'b0;
  bit          fifo_taken_before = 1'b0;
  int          latency_exact = 0;
  int          latency_exact_least = 1000;
  int          latency_exact_most = 0;
  int          latency_exact_delayed = 0;
  int          latency_queued = 0;
  int          latency_queued_least = 1000;
  int          latency_queued_most = 0;

  // Q0 is the first bit in time, the most significant of the pair's nibble
  for (genvar pair = 0; pair < 8; pair++) begin : gear_probe
    assign gear_nibble[pair] = {dut_link.rx_pair[pair].gear.Q0, dut_link.rx_pair[pair].gear.Q1,
                                dut_link.rx_pair[pair].gear.Q2, dut_link.rx_pair[pair].gear.Q3};
  end

  always @(posedge dut_link.clk_rx) begin
    logic [31:0] aligned;
    bit          fresh;
    int          latency;

    // The word on the IDDRX2F outputs, with the delayed pairs taken from the cycle before
    rx_edge++;
    for (int pair = 0; pair < 8; pair++) begin
      aligned[4 * pair +: 4] = dut_link.training.delayed[pair] ? gear_before[pair] : gear_nibble[pair];
      gear_before[pair] = gear_nibble[pair];
    end
    wire_history[rx_edge % 64] = aligned;

    // A CRC word with its packet's header the right number of words before it. Packets ahead
    // of it that never arrived are dropped.
    foreach (latency_crc[index]) begin
      if (aligned == latency_crc[index] && latency_words[index] < 64 && rx_edge > latency_words[index]
          && wire_history[(rx_edge - latency_words[index]) % 64] == latency_header[index]) begin
        crc_edge.push_back(rx_edge);
        offer_header.push_back(latency_header[index]);
        offer_delayed.push_back(dut_link.training.delayed != '0);
        for (int drop = 0; drop <= index; drop++) begin
          void'(latency_header.pop_front());
          void'(latency_crc.pop_front());
          void'(latency_words.pop_front());
        end
        break;
      end
    end

    // A new word on the FIFO's write port that is the next header. It is exact only when the
    // port was idle before it, because otherwise it may have waited behind another packet.
    if (dut_link.rx_link_reset) begin
      crc_edge.delete();
      offer_header.delete();
      offer_delayed.delete();
      fifo_valid_before = 1'b0;
      fifo_taken_before = 1'b0;
    end else begin
      fresh = dut_link.rx_fifo.write_valid && (!fifo_valid_before || fifo_taken_before);
      if (fresh && offer_header.size() != 0 && dut_link.rx_fifo.write_data[31:0] == offer_header[0]) begin
        latency = rx_edge - crc_edge[0];
        if (!fifo_valid_before) begin
          latency_exact++;
          if (latency < latency_exact_least) latency_exact_least = latency;
          if (latency > latency_exact_most) latency_exact_most = latency;
          if (offer_delayed[0]) latency_exact_delayed++;
          check(latency == rx_latency_expected,
                $sformatf("receive latency: packet %08x offered %0d rx cycles after its CRC word, expected %0d",
                          offer_header[0], latency, rx_latency_expected));
        end else begin
          latency_queued++;
          if (latency < latency_queued_least) latency_queued_least = latency;
          if (latency > latency_queued_most) latency_queued_most = latency;
          check(latency >= rx_latency_expected,
                $sformatf("receive latency: packet %08x offered %0d rx cycles after its CRC word, behind another packet",
                          offer_header[0], latency));
        end
        void'(crc_edge.pop_front());
        void'(offer_header.pop_front());
        void'(offer_delayed.pop_front());
      end
      fifo_valid_before = dut_link.rx_fifo.write_valid;
      fifo_taken_before = dut_link.rx_fifo.write_valid && dut_link.rx_fifo.write_ready;
    end
  end

  // Every figure must have been measured, and every packet found on the wires offered
  task automatic latency_summary(input bit need_delayed);
    string queued;
    queued = latency_queued == 0 ? "none behind another packet" :
             $sformatf("%0d more behind another packet at %0d to %0d", latency_queued, latency_queued_least,
                       latency_queued_most);
    if (latency_exact == 0)
      $display("receive latency: no packet measured at an idle FIFO port, %s", queued);
    else
      $display("receive latency: %0d packets offered %0d to %0d rx cycles after their CRC word (expected %0d), ",
               latency_exact, latency_exact_least, latency_exact_most, rx_latency_expected,
               "%0d of them with pairs delayed by a word, %s", latency_exact_delayed, queued);
    check(latency_exact >= 3, $sformatf("receive latency measured on %0d packets only", latency_exact));
    if (need_delayed) check(latency_exact_delayed > 0, "receive latency not measured with a pair delayed by a word");
    if (crc_edge.size() != 0)
      check(rx_edge - crc_edge[0] < 64, $sformatf("packet %08x found on the wires but not offered to the FIFO",
                                                  offer_header[0]));
  endtask

  // ------------------------------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------------------------------
  realtime loss_time;
  realtime rx_release_time;
  realtime rx_trained_time;
  realtime link_up_time;

  always @(negedge dut_link.rx_link_reset) rx_release_time = $realtime;
  always @(posedge sb_rx_trained) rx_trained_time = $realtime;

  // Word delays the receiver chose, for the summary
  int trainings_with_delay = 0;

  always @(posedge dut_link.rx_trained) begin
    if (dut_link.training.delayed != '0) trainings_with_delay++;
    if (debug_card) $display("%.1f trained with word delays %08b", $realtime, dut_link.training.delayed);
  end
  always @(posedge sb_link_up) link_up_time = $realtime;
  always @(negedge sb_rx_trained) loss_time = $realtime;

  task automatic wait_link_up(input string what, input realtime settle = 2us);
    realtime start;
    start = $realtime;
    while (sb_link_up !== 1'b1 && $realtime - start < 200us) #100;
    check(sb_link_up === 1'b1, $sformatf("link not up within 200 us (%s)", what));
    #(settle);
  endtask

  // Losses expected under each cause, and the packet counts when the last loss came
  int          expected_losses [16];
  logic [31:0] tx_packets_at_loss;
  logic [31:0] rx_packets_at_loss;

  always @(negedge sb_rx_trained) begin
    tx_packets_at_loss = tx_packets;
    rx_packets_at_loss = rx_packets;
    card_numbered_at_loss = card_numbered_packets;
  end

  // Loss with its cause, the epoch advanced by one, the core told, and the retrain
  task automatic expect_loss(input logic [3:0] cause, input string what, input realtime limit = 20us);
    logic [7:0] epoch_before;
    int         losses_before;
    realtime    start;
    expected_losses[cause]++;
    epoch_before = link_epoch;
    losses_before = core_losses;
    start = $realtime;
    while (link_epoch == epoch_before && $realtime - start < limit) #10;
    check(link_epoch == epoch_before + 8'd1, $sformatf("%s: epoch %02x after %02x", what, link_epoch, epoch_before));
    check(link_cause == (wrong_expectation && cause == 4'd3 ? 4'd4 : cause),
          $sformatf("%s: cause %0d, expected %0d", what, link_cause, cause));
    #200;
    check(link_epoch == epoch_before + 8'd1, $sformatf("%s: epoch advanced again to %02x", what, link_epoch));
    check(core_losses == losses_before + 1, $sformatf("%s: core saw %0d losses", what, core_losses - losses_before));
    check(core_link_epoch == link_epoch && core_link_cause == cause, $sformatf("%s: core epoch %02x cause %0d", what,
                                                                              core_link_epoch, core_link_cause));
    check(!sb_rx_trained && !sb_link_up, $sformatf("%s: sideband still up", what));
  endtask

  task automatic expect_status(input logic [3:0] cause, input string what);
    check(card_statuses > 0 && card_status_payload[31:24] == link_epoch && card_status_payload[15:12] == cause
          && card_status_payload[3] && card_status_payload[2:0] == 3'b111,
          $sformatf("%s: STATUS payload %08x, epoch %02x cause %0d", what, card_status_payload, link_epoch, cause));
  endtask

  task automatic retrain(input logic [3:0] cause, input string what);
    realtime lost;
    lost = loss_time;
    card_statuses = 0;
    wait_link_up(what);
    $display("%-28s trained %5.1f us after the rx release, link up %5.1f us after the loss", what,
             (rx_trained_time - rx_release_time) / 1000.0, (link_up_time - lost) / 1000.0);
    check(rx_trained_time - rx_release_time < 46500.0, $sformatf("%s: training took %.1f us", what,
                                                                 (rx_trained_time - rx_release_time) / 1000.0));
    check(link_up_time - lost < 100000.0, $sformatf("%s: link up %.1f us after the loss", what,
                                                    (link_up_time - lost) / 1000.0));
    expect_status(cause, what);
    // Across the training both counters move only by the numbered packets, give or take a packet
    // that was on its way as the loss was declared
    check(int'(tx_packets - tx_packets_at_loss) - (card_numbered_packets - card_numbered_at_loss) inside {[0:1]},
          $sformatf("%s: TX_PACKETS moved by %0d across the training, the host saw %0d numbered packets", what,
                    tx_packets - tx_packets_at_loss, card_numbered_packets - card_numbered_at_loss));
    check(int'(rx_packets - rx_packets_at_loss) - int'(host_sequence) inside {[-1:2]},
          $sformatf("%s: RX_PACKETS moved by %0d across the training, the host sent %0d numbered packets", what,
                    rx_packets - rx_packets_at_loss, host_sequence));
  endtask

  // A slip in the idle words is found within 0.2 us, and one inside a packet at its CRC word
  task automatic slip(input int bits, input int at, input bit in_packet, input string what);
    host_keepalive = 1'b0;
    host_wait_idle();
    host_slip_at = at;
    host_slip_in_payload = in_packet;
    host_slip_bits = bits;
    if (in_packet) host_data(8'h58, 2'd1, 8);
    expect_loss(4'd5, what);
    host_slip_in_payload = 1'b0;
    if (in_packet) begin
      $display("%s: sb_rx_trained fell %.0f ns after the CRC word", what, loss_time - host_last_crc_sent);
      check(loss_time - host_last_crc_sent < 200.0, $sformatf("%s not found within 0.2 us of the CRC word", what));
    end else begin
      $display("%s: sb_rx_trained fell %.0f ns after the slip", what, loss_time - host_slip_time);
      check(loss_time - host_slip_time < 200.0, $sformatf("%s not found within 0.2 us", what));
    end
    retrain(4'd5, what);
  endtask

  // Host traffic of every length with its check in the core
  task automatic host_traffic();
    logic [31:0] received_before;
    int          sent_before;
    // No keepalive in this window, because one queued at its very end would not have arrived yet
    host_keepalive = 1'b0;
    host_wait_idle();
    #300;
    received_before = rx_packets;
    sent_before = host_good_packets;
    for (int length = 0; length <= 17; length++) host_data(8'h20 + 8'(length), 2'(length % 3), length);
    host_data(8'h40, 2'd0, 20);
    host_queue_packet({TXCREDIT, 8'h00, 8'h00, 2'b11, 1'b0, 1'b0, 8'd2}, no_payload, 0, 1'b1);
    host_queue_packet({OPEN, 8'h00, 8'h31, 2'd2, 2'b00, 8'd1}, '{{8'h00, 3'b000, 21'd4096}}, 0, 1'b1);
    host_wait_idle();
    #2us;
    check(host_expected.size() == 0, $sformatf("%0d host words not received by the core", host_expected.size()));
    check(int'(rx_packets - received_before) == host_good_packets - sent_before,
          $sformatf("RX_PACKETS moved by %0d for %0d numbered packets sent", rx_packets - received_before,
                    host_good_packets - sent_before));
    host_keepalive = 1'b1;
  endtask

  // Card traffic of many lengths, checked by the host receiver
  task automatic card_traffic();
    logic [31:0] sent_before;
    int          seen_before;
    int          keepalives;
    realtime     start;
    // TX_PACKETS counts a packet as it starts and the host as its CRC word arrives, so the window
    // opens as a keepalive arrives, when no other packet is on its way
    keepalives = card_keepalives;
    start = $realtime;
    while (card_keepalives == keepalives && $realtime - start < 3000.0) #10;
    check(card_keepalives != keepalives, "no keepalive from the card within 3 us to open the traffic window");
    sent_before = tx_packets;
    seen_before = card_numbered_packets;
    for (int length = 1; length <= 64; length += 7) core_data(length);
    core_write_packet('{{END_PACKET, 8'h00, core_generation, 2'd1, 2'b00, 8'd1}, 32'h0000_1234});
    wait (core_queue.size() == 0);
    #3us;
    check(card_expected.size() == 0, $sformatf("%0d core words not seen by the host", card_expected.size()));
    check(int'(tx_packets - sent_before) - (card_numbered_packets - seen_before) inside {[0:1]},
          $sformatf("TX_PACKETS moved by %0d while the host took %0d numbered packets", tx_packets - sent_before,
                    card_numbered_packets - seen_before));
  endtask

  // The packet counters run on across losses, so they never step back
  logic [31:0] rx_packets_last = '0;
  logic [31:0] tx_packets_last = '0;

  always @(posedge clk_osc) begin
    if (reset_osc === 1'b0) begin
      check(rx_packets >= rx_packets_last && tx_packets >= tx_packets_last, "a packet counter stepped back");
      rx_packets_last <= rx_packets;
      tx_packets_last <= tx_packets;
    end
  end

  // tx_clk_p stops only for the edge clock start sequence at a loss or tx reset
  realtime tx_clock_edge = 0.0;
  realtime tx_clock_longest_stop = 0.0;
  realtime tx_clock_shortest_stop = 1.0e9;
  int      tx_clock_stops = 0;

  always @(tx_clk_p) begin
    if (link_up_time > 0.0 && $realtime - tx_clock_edge > 10.0) begin
      tx_clock_stops++;
      if ($realtime - tx_clock_edge > tx_clock_longest_stop) tx_clock_longest_stop = $realtime - tx_clock_edge;
      if ($realtime - tx_clock_edge < tx_clock_shortest_stop) tx_clock_shortest_stop = $realtime - tx_clock_edge;
    end
    tx_clock_edge = $realtime;
  end

  initial begin
    realtime start;
    int      keepalives;
    logic [7:0] epoch_before;

    wrong_expectation = $test$plusargs("wrong_expectation");
    debug_card = $test$plusargs("debug_card");
    if ($value$plusargs("host_ppm=%f", host_ppm)) begin end
    if ($value$plusargs("jitter_ps=%d", jitter_ps)) begin end
    if ($value$plusargs("rx_latency=%d", rx_latency_expected)) begin end
    if ($value$plusargs("tx_gearing_words=%d", tx_gearing_words)) begin end

    // Reference CRC against the worked values
    begin
      automatic logic [31:0] crc = 32'hFFFF_FFFF;
      automatic string text = "123456789";
      for (int index = 0; index < text.len(); index++) crc = crc_bits(crc, 32'(text[index]), 8);
      check(crc == 32'h0376_E6E7, $sformatf("CRC of 123456789 is %08x", crc));
      check(packet_crc('{32'h1051_7401, 32'h0301_0000}) == 32'hB3F5_667E, "CRC of the OPEN example");
      check(packet_crc('{TRAIN_HEADER, 32'hAAAA_AAAA, 32'hCCCC_CCCC, 32'hAAAA_AAAA, 32'hCCCC_CCCC, 32'hAAAA_AAAA,
                         32'hCCCC_CCCC, 32'hAAAA_AAAA, 32'hCCCC_CCCC, 32'hAAAA_AAAA, 32'hCCCC_CCCC, 32'hAAAA_AAAA,
                         32'hCCCC_CCCC, 32'hAAAA_AAAA, 32'hCCCC_CCCC}) == 32'hD43E_091D, "CRC of TRAIN");
    end

    // Configuration: the host sends TRAIN from the start, the PLL locks, the link comes up. With
    // +no_board_reset the reset pin stays high throughout.
    sb_board_reset_n = $test$plusargs("no_board_reset");
    check(link_epoch == 8'd0 && link_cause == 4'd0, "epoch and cause not 0 at configuration");
    #100 sb_board_reset_n = 1'b1;
    wait (pll_lock === 1'b1);
    start = $realtime;
    wait_link_up("first training", 0);
    $display("first training: PLL lock at %.1f us, trained %.1f us after the rx release, link up %.1f us after lock",
             start / 1000.0, (rx_trained_time - rx_release_time) / 1000.0, (link_up_time - start) / 1000.0);
    check(rx_trained_time - rx_release_time < 46500.0, "first training too long");
    check(link_up_time - start < 100000.0, "first link up not within 100 us of lock");
    check(link_epoch == 8'd0 && link_cause == 4'd0, $sformatf("epoch %0d cause %0d after the first training",
                                                            link_epoch, link_cause));

    // The worked OPEN example on both directions, as packet 5 of each. The host has sent its
    // grant and the card its STATUS and three RXCREDIT packets.
    host_keepalive = 1'b0;
    while (host_sequence < 8'd5) host_data(8'h01, 2'd0, 3);
    check(host_sequence == 8'd5, $sformatf("host sequence %0d before the OPEN example", host_sequence));
    host_queue_packet({OPEN, 8'h00, 8'h17, 2'd1, 2'b00, 8'd1}, '{32'h0301_0000}, 0, 1'b1);
    check(host_line[$] == 32'hB3F5_667E, $sformatf("OPEN example CRC word %08x", host_line[$]));
    core_write_packet('{{RXCREDIT, 8'h00, 8'h00, 2'd0, 2'b00, 8'd0}});
    core_write_packet('{32'h1001_7401, 32'h0301_0000});
    host_keepalive = 1'b1;
    host_wait_idle();
    #2us;
    check(card_open_example_seen, "OPEN example not sent by the card");
    check(host_expected.size() == 0, "OPEN example not received by the core");
    expect_status(4'd0, "first training");
    if ($test$plusargs("first_training_only")) begin
      latency_summary(1'b0);
      check(link_losses == 0 && rx_error_losses == 0 && cause_losses == '0, "a loss counted at the first training");
      // A keepalive queued by the host in the last words may not have arrived yet
      check(tx_packets == 32'(card_numbered_packets) && int'(rx_packets) inside {[host_good_packets - 1:host_good_packets]},
            $sformatf("TX_PACKETS %0d for %0d numbered packets seen, RX_PACKETS %0d for %0d sent", tx_packets,
                      card_numbered_packets, rx_packets, host_good_packets));
      if (errors != 0) begin
        $display("FAIL host link first training, %0d of %0d checks failed", errors, checks);
        $fatal(1);
      end
      $display("PASS host link first training, %0d checks", checks);
      $finish;
    end

    // Traffic both ways, then silence for the keepalive
    host_traffic();
    card_traffic();
    keepalives = card_keepalives;
    card_longest_gap = 0;
    #8us;
    $display("keepalive: %0d IDLE packets in 8 us of silence, packet starts at most %0d words apart",
             card_keepalives - keepalives, card_longest_gap);
    check(card_keepalives - keepalives >= 3, "no keepalive IDLE packets from the card");
    check(card_longest_gap <= 256, $sformatf("card packet starts %0d words apart", card_longest_gap));

    // CRC error, with a packet straight behind it whose first payload word has type 0xC
    host_data(8'h50, 2'd0, 4, 1);
    host_queue_packet(data_header(8'h53, 2'd0, 2), '{32'hC123_4567, 32'h0000_0000}, 0, 1'b0);
    expect_loss(4'd3, "CRC error");
    if (wrong_expectation) begin
      $display("FAIL wrong expectation run stops here, %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
    retrain(4'd3, "CRC error");

    // Framing: an unknown type, then lane 3
    host_queue_packet({4'h7, 8'h00, 8'h00, 2'b00, 2'b00, 8'd0}, no_payload, 0, 1'b0);
    expect_loss(4'd4, "unknown type");
    retrain(4'd4, "unknown type");
    host_data(8'h51, 2'd3, 2);
    void'(host_expected.pop_back());
    void'(host_expected.pop_back());
    void'(host_expected.pop_back());
    expect_loss(4'd4, "lane 3");
    retrain(4'd4, "lane 3");

    // One damaged idle word among good ones is no slip
    host_wait_idle();
    host_line.push_back(32'hD3C3_C3C3);
    host_line_start.push_back(1'b1);
    host_line_crc.push_back(1'b0);
    expect_loss(4'd4, "damaged idle word");
    retrain(4'd4, "damaged idle word");

    // Sequence gap, then TRAIN after a numbered packet
    host_data(8'h52, 2'd0, 2, 2);
    expect_loss(4'd6, "sequence gap");
    retrain(4'd6, "sequence gap");
    host_wait_idle();
    host_force_train = 1'b1;
    expect_loss(4'd4, "TRAIN after numbered");

    // A TRAIN straight behind the first numbered packet after training passes the header check,
    // because that packet is not yet counted, and fails at its CRC word
    train_at_crc = 0;
    host_train_after_grant = 1'b1;
    expect_loss(4'd4, "TRAIN after the grant", 100us);
    check(train_at_crc == 1, $sformatf("TRAIN after the grant failed at its CRC word %0d times", train_at_crc));
    retrain(4'd4, "TRAIN after the grant");

    // Bit slips in the idle words, early by one to three bits inside a word and late by one
    // at a word boundary, then inside a packet
    host_traffic();
    slip(1, 1, 1'b0, "slip of 1 bit");
    slip(2, 1, 1'b0, "slip of 2 bits");
    slip(3, 1, 1'b0, "slip of 3 bits");
    slip(2, 2, 1'b0, "slip of 2 bits at bit 2");
    slip(-1, 0, 1'b0, "late slip of 1 bit");
    slip(2, 2, 1'b1, "slip of 2 bits in a packet");
    slip(-1, 0, 1'b1, "late slip in a packet");

    // Forwarded clock stopped for 1 us while packets were sent: they are lost, so the next is a gap
    host_wait_idle();
    host_gate_words = 125;
    for (int index = 0; index < 5; index++) host_data(8'h60 + 8'(index), 2'd1, 16);
    repeat (5) for (int word = 0; word < 17; word++) void'(host_expected.pop_back());
    wait (host_gate_words == 0);
    host_data(8'h66, 2'd1, 1);
    expect_loss(4'd6, "clock stopped 1 us");
    check($realtime - host_clock_started_at < 1000.0, "gap not found at the next packet");
    retrain(4'd6, "clock stopped 1 us");

    // Forwarded clock stopped for 2.5 us: the clock monitor
    host_wait_idle();
    host_gate_words = 313;
    #100;
    expect_loss(4'd1, "clock stopped 2.5 us");
    $display("clock monitor: loss %.2f us after the clock stopped", (loss_time - host_clock_stopped_at) / 1000.0);
    check(loss_time - host_clock_stopped_at > 1950.0 && loss_time - host_clock_stopped_at < 2150.0,
          "clock monitor not at 2 us");
    check(fault == 2'b10, $sformatf("FAULT %02b after the clock stopped", fault));
    wait (host_gate_words == 0);
    wait (reset_rx === 1'b0);
    $display("clock monitor: rx released %.2f us after the clock returned", ($realtime - host_clock_started_at) / 1000.0);
    check($realtime - host_clock_started_at > 1000.0 && $realtime - host_clock_started_at < 1600.0,
          "rx not released 32 edges of the divided clock and the start sequence after the clock returned");
    retrain(4'd1, "clock stopped 2.5 us");

    // A glitch on sb_link_reset_n shorter than the filter is no loss
    epoch_before = link_epoch;
    sb_link_reset_n = 1'b0;
    #40;
    sb_link_reset_n = 1'b1;
    #500;
    check(link_epoch == epoch_before && sb_link_up, "a 40 ns glitch on sb_link_reset_n was taken as a loss");

    // Receive watchdog: no keepalive and no packet
    host_wait_idle();
    host_keepalive = 1'b0;
    expect_loss(4'd2, "receive watchdog");
    $display("receive watchdog: loss %.2f us after the last intact packet", (loss_time - host_last_crc_sent) / 1000.0);
    check(loss_time - host_last_crc_sent > 4000.0 && loss_time - host_last_crc_sent < 4200.0,
          "receive watchdog not at 4 us");
    retrain(4'd2, "receive watchdog");

    // Receive FIFO overrun: the core stops taking packets
    core_stall = 1'b1;
    for (int index = 0; index < 70; index++) host_data(8'h70, 2'd2, 16);
    expect_loss(4'd15, "receive FIFO overrun", 40us);
    core_stall = 1'b0;
    retrain(4'd15, "receive FIFO overrun");

    // A loss declared by the core, held beyond the loss as the core may do
    core_error_cause = 4'd13;
    core_error_request = 1'b1;
    expect_loss(4'd13, "core loss");
    retrain(4'd13, "core loss");

    // Purge: packets the core queued before a loss never leave. They are written while the
    // transmitter still trains after a loss declared by the core, and then the rx domain alone
    // is reset, which holds no tx domain reset.
    epoch_before = link_epoch;
    core_error_cause = 4'd14;
    core_error_request = 1'b1;
    wait (core_up == 1'b0);
    repeat (20) @(posedge clk_core);
    for (int index = 0; index < 6; index++) core_data(40, 1'b1);
    wait (core_queue.size() == 0);
    #1us;
    check(!tx_trained && !sb_link_up, "transmitter left training without the grant");
    check(link_epoch == epoch_before + 8'd1 && link_cause == 4'd14, "core loss with cause 14");
    expected_losses[14]++;
    // A second loss before the STATUS keeps the first one's cause and is counted under its own
    soft_reset = 3'b001;
    #1us;
    check(link_epoch == epoch_before + 8'd2 && link_cause == 4'd14, $sformatf("rx reset loss: epoch %02x cause %0d",
                                                                            link_epoch, link_cause));
    expected_losses[8]++;
    check(!reset_tx && reset_rx, "rx reset alone did not leave the tx domain running");
    soft_reset = 3'b000;
    retrain(4'd14, "rx reset after a core loss");
    card_traffic();

    // A tx reset alone retrains the receiver too
    soft_reset = 3'b010;
    expect_loss(4'd9, "tx reset");
    check(!reset_rx && reset_tx, "tx reset alone did not leave the rx domain running");
    #1us;
    check(reset_tx && $realtime - tx_clock_edge < 5.0, "tx_clk_p not toggling during the tx reset");
    soft_reset = 3'b000;
    retrain(4'd9, "tx reset");

    // sb_link_reset_n from the host
    sb_link_reset_n = 1'b0;
    expect_loss(4'd7, "sb_link_reset_n");
    #1us;
    sb_link_reset_n = 1'b1;
    retrain(4'd7, "sb_link_reset_n");
    host_traffic();
    card_traffic();

    $display("core: tx FIFO ready again %0d core cycles after a loss at the earliest", core_ready_gap_min);
    $display("training: %0d of the trainings delayed some pairs by a word", trainings_with_delay);
    $display("card receiver: %0d packets cut short by a tx link reset and dropped", card_cut_packets);
    latency_summary(1'b1);
    check(trainings_with_delay > 0, "no training needed a word delay, so that path went untested");
    check(core_ready_gap_min >= 8, "transmit FIFO ready again too soon after a loss");
    $display("counters: %0d rx packets and %0d tx packets since the board reset, %0d link losses, %0d of them rx errors",
             rx_packets, tx_packets, link_losses, rx_error_losses);
    check(link_losses == 32'(link_epoch), $sformatf("LINK_LOSSES %0d and epoch %0d", link_losses, link_epoch));
    begin
      int sum;
      int rx_sum;
      sum = 0;
      rx_sum = 0;
      for (int cause = 0; cause < 16; cause++) begin
        sum += int'(cause_losses[cause]);
        if (cause >= 3 && cause <= 6) rx_sum += int'(cause_losses[cause]);
        check(int'(cause_losses[cause]) == expected_losses[cause],
              $sformatf("%0d losses counted under cause %0d, expected %0d", cause_losses[cause], cause,
                        expected_losses[cause]));
      end
      check(sum == int'(link_losses) && rx_sum == int'(rx_error_losses),
            $sformatf("losses per cause add up to %0d (rx errors %0d), LINK_LOSSES %0d, RX_ERRORS %0d", sum, rx_sum,
                      link_losses, rx_error_losses));
    end
    $display("tx_clk_p: %0d stops after the first link up, %.0f to %.0f ns long", tx_clock_stops,
             tx_clock_shortest_stop, tx_clock_longest_stop);
    check(tx_clock_stops > 0 && tx_clock_longest_stop < 300.0 && tx_clock_shortest_stop > 250.0,
          "tx_clk_p stop outside 0.25 to 0.3 us");

    if (errors != 0) begin
      $display("FAIL host link, %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
    $display("PASS host link, %0d checks, %0d packets from the card, %0d words to the core", checks, card_packets, core_received);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL host link: time-out");
    $fatal(1);
  end

endmodule
