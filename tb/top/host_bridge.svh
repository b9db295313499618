// Host bridge model: training, packets to and from the card, credits, lane input slots, frames and losses

  typedef enum int {HOST_RESET, HOST_TRAIN, HOST_UP} host_state_e;
  typedef enum int {RX_TRAINING, RX_AFTER_TRAINING, RX_AFTER_STATUS, RX_NORMAL} rx_phase_e;

  typedef struct packed {
    longint due_ps;
    int     lane;
    int     count;
  } credit_event_t;

  // Behaviour the scenarios set
  bit         pulse_on_fall = 1'b1;
  int         react_ns = 300;
  int         react_ns_once = -1;
  int         pulse_ns = 1200;
  int         credit_delay_min_ns = 100;
  int         credit_delay_max_ns = 400;
  int         slot_delay_min_ns = 100;
  int         slot_delay_max_ns = 400;
  int         data_gap_percent;
  bit         tx_credit_hold;
  bit         host_quiet;
  bit         losses_allowed;
  bit         expect_end_aborts;

  // Planted faults
  bit         crc_error_next;
  bit         force_idle;
  int         crc_after_grant_words = -1;
  int         crc_countdown = -1;
  bit         drop_next_end;
  int         dropped_end_tag = -1;
  bit         early_open_pending;
  int         duplicate_tag = -1;
  bit         extra_grant;
  bit         reset_on_status_header;
  bit         dropout_before_open;
  bit         dropout_before_data;
  int         dropout_words_request;
  int         dropout_words_left;
  bit         dropout_lead;
  int         data_words_once;
  int         clock_plan[$];
  int         clock_plan_words;
  bit         clock_plan_stop;

  // Link state
  host_state_e host_state = HOST_TRAIN;
  rx_phase_e   rx_phase = RX_TRAINING;
  bit          trained_seen;
  int          generation;
  int          tx_sequence;
  int          rx_sequence = 255;
  bit          rx_numbered;
  realtime     last_intact;
  int          idle_run;
  int          card_idle_run;
  logic [31:0] tx_queue[$];
  int          tx_queue_words[$];
  bit          packet_started;
  logic [31:0] rx_packet[$];
  int          rx_remaining;
  int          host_epoch = -1;
  bit          status_seen;
  int          grant_lane;

  // Credits and slots
  int            credits [3];
  bit            granted [3];
  int            credits_back [3];
  int            lane_packets [3];
  credit_event_t credit_events[$];
  longint        slot_events[$];
  int            slot_returns_due;
  int            credits_given;
  int            card_data_packets;
  int            open_rotation;
  int            data_rotation;

  // Objects and frames
  ObjectQueue lane_waiting [3];
  ObjectQueue lane_open [3];
  HostObject  by_tag [256];
  HostObject  objects[$];
  HostObject  duplicates[$];
  int         next_tag;
  int         object_count;

  // COMPRESSION bit 0 as last written, the mode that objects submitted from now on expect
  bit         repeat_tables_written = 1'b1;

  // What the scenarios read
  int      losses;
  realtime loss_time;
  realtime train_restart;
  realtime link_up_time;
  realtime link_down_time;
  realtime rx_trained_rise;
  realtime rx_trained_fall;
  realtime rx_trained_fall_after_edge;
  realtime last_rx_clock_edge;
  realtime last_packet_sent;
  realtime status_arrival;
  realtime status_header_seen;
  int      status_count;
  int      last_status_cause = -1;
  int      last_status_lanes = -1;
  int      status_epochs[$];
  int      end_aborts_seen;
  int      end_aborts_after_training;
  int      frames_aborted [3];
  int      frames_good_lane [3];
  int      frame_bytes_lane [3];
  int      numbered_since_grant;
  int      trains_after_trained;
  int      card_numbered_since_grant;
  int      card_trains_taken;
  bit      host_debug;

  // Numbered packets at the pairs in each direction, from the start of the run: when each header began, its
  // length in words and, for the card's, its sequence number
  realtime host_sent_at[$];
  int      host_sent_words[$];
  realtime card_sent_at[$];
  int      card_sent_words[$];
  int      card_sent_sequence[$];

  // +watch_skip leaves the card's fifth numbered packet out of the record, so that the sequence check must fail
  bit watch_skip;

  initial watch_skip = $test$plusargs("watch_skip");

  function automatic void host_init();
    for (int lane = 0; lane < 3; lane++) begin
      lane_waiting[lane] = new;
      lane_open[lane] = new;
    end
  endfunction

  // Sideband watch. The pins hold their start values until the first oscillator edge, which are random in a run
  // with random start values, so the host reads them from just after that edge.
  bit sideband_valid;

  initial begin
    @(posedge osc_clk);
    #1.0;
    sideband_valid = 1'b1;
  end

  always @(posedge sb_link_up) begin
    link_up_time = $realtime;
    note("sb_link_up rose");
  end

  always @(negedge sb_link_up) begin
    link_down_time = $realtime;
    note("sb_link_up fell");
  end

  // sb_link_up against the STATUS at the pins. A receiver of its own reads the transmit pairs, because the host
  // model resets its receiver at a loss and may drop a STATUS on purpose. It trains again on the card's TRAIN
  // after every loss and after every stop of tx_clk_p, which can cut a word.
  localparam realtime STATUS_LEAD_NS = 24.0;
  localparam realtime STATUS_LAG_NS = 100.0;

  logic        status_watch_reset = 1'b0;
  logic        status_watch_trained;
  logic        status_watch_strobe;
  logic [31:0] status_watch_word;
  realtime     status_watch_edge;
  int          status_watch_remaining;
  logic [3:0]  status_watch_kind;
  logic [31:0] status_watch_crc;
  bit          status_watch_lost;
  realtime     status_header_at = -1.0;
  realtime     status_end_at = -1.0;
  realtime     link_up_boundary;
  int          link_up_rises;
  realtime     link_up_lag_min = 1.0e9;
  realtime     link_up_lag_max = -1.0e9;

  link_deserializer #(.SAMPLE_PS(1000)) status_watch (
    .reset(status_watch_reset),
    .clk_p(tx_clk_p),
    .data_p(tx_data_p),
    .trained(status_watch_trained),
    .word_strobe(status_watch_strobe),
    .word(status_watch_word)
  );

  task automatic status_watch_restart();
    status_watch_reset = 1'b1;
    status_watch_remaining = 0;
    status_watch_lost = 1'b0;
    #0.5;
    status_watch_reset = 1'b0;
  endtask

  always @(posedge tx_clk_p or negedge tx_clk_p) begin
    if ($realtime - status_watch_edge > 16.0) begin
      fork
        status_watch_restart();
      join_none
    end
    status_watch_edge = $realtime;
  end

  always @(negedge sb_rx_trained) begin
    link_up_boundary = $realtime;
    fork
      status_watch_restart();
    join_none
  end

  always @(status_watch_strobe) status_watch_take(status_watch_word);

  // Packets are found by their lengths, and only a STATUS whose CRC word checks has been sent
  function automatic void status_watch_take(input logic [31:0] word);
    if (status_watch_lost || !status_watch_trained) return;
    if (status_watch_remaining == 0) begin
      if (word == IDLE_WORD) return;
      status_watch_kind = word[31:28];
      case (status_watch_kind)
        DATA: status_watch_remaining = int'(word[7:0]) + 1;
        END, STATUS: status_watch_remaining = 2;
        TRAIN: status_watch_remaining = 15;
        RXCREDIT, IDLE: status_watch_remaining = 1;
        default: status_watch_lost = 1'b1;
      endcase
      status_watch_crc = crc_word(32'hFFFFFFFF, word);
      if (status_watch_kind == STATUS) status_header_at = $realtime;

      // The header's last bit was sampled 7 ns after its first began
      if (!status_watch_lost && status_watch_kind != TRAIN) begin
        if (watch_skip && card_sent_at.size() == 4) begin
          watch_skip = 1'b0;
        end else begin
          card_sent_at.push_back($realtime - 7.0);
          card_sent_words.push_back(status_watch_remaining + 1);
          card_sent_sequence.push_back(int'(word[27:20]));
        end
      end
    end else begin
      status_watch_remaining--;
      if (status_watch_remaining > 0) begin
        status_watch_crc = crc_word(status_watch_crc, word);
      end else if (status_watch_kind == STATUS && word == status_watch_crc) begin
        status_end_at = $realtime;
      end
    end
  endfunction

  // A rise may lead the CRC word at the watch receiver by the output pipeline only. The framer's word register
  // is taken by the ODDRX2F at the next clk_tx edge and starts on the pair at the edge after, and the last of its
  // four bits is sampled 7 ns later, 23 ns in all.
  always @(posedge sb_link_up) begin
    if (sideband_valid) begin
      fork
        link_up_rise_check($realtime, link_up_boundary);
      join_none
    end
  end

  task automatic link_up_rise_check(input realtime rose, input realtime boundary);
    realtime lag;
    #(STATUS_LEAD_NS);
    link_up_rises++;
    if (status_end_at <= boundary) begin
      while (status_end_at <= boundary && $realtime - rose < 2000.0) #1.0;
      if (status_end_at <= boundary) begin
        fail($sformatf("sb_link_up rose at %0.0f ns with no STATUS of this training at the pins", rose));
      end else begin
        fail($sformatf("sb_link_up rose at %0.0f ns, %0.0f ns before the CRC word of the STATUS at the pins (header %0.0f ns after the rise)",
                       rose, status_end_at - rose, status_header_at - rose));
      end
      return;
    end
    lag = rose - status_end_at;
    if (lag < link_up_lag_min) link_up_lag_min = lag;
    if (lag > link_up_lag_max) link_up_lag_max = lag;
    if (lag > STATUS_LAG_NS) fail($sformatf("sb_link_up rose %0.0f ns after the CRC word of the STATUS", lag));
  endtask

  always @(posedge rx_clk_p or negedge rx_clk_p) last_rx_clock_edge = $realtime;

  always @(posedge sb_rx_trained) rx_trained_rise = $realtime;

  always @(negedge sb_rx_trained) begin
    rx_trained_fall = $realtime;
    rx_trained_fall_after_edge = $realtime - last_rx_clock_edge;
    if (sideband_valid && host_state != HOST_RESET && trained_seen) host_loss("sb_rx_trained fell", pulse_on_fall);
  end

  // Objects
  function automatic HostObject submit(input string case_name, input int lane);
    HostObject  item;
    ObjectQueue queue;
    item = new(object_count, find_case(case_name), lane);
    item.repeat_tables = repeat_tables_written;
    object_count++;
    objects.push_back(item);
    queue = lane_waiting[lane];
    queue.items.push_back(item);
    return item;
  endfunction

  function automatic int allocate_tag();
    for (int step = 0; step < 256; step++) begin
      int tag;
      tag = (next_tag + step) % 256;
      if (by_tag[tag] == null) begin
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    fail("no free tag");
    return 0;
  endfunction

  function automatic int slots_held(input int lane);
    ObjectQueue queue;
    queue = lane_open[lane];
    return queue.items.size();
  endfunction

  function automatic bit all_ended();
    foreach (objects[index]) begin
      if (objects[index].ended == ENDED_NOT && objects[index].expect_kind != EXPECT_NO_END) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int frames_in_flight();
    int count = 0;
    for (int tag = 0; tag < 256; tag++) if (by_tag[tag] != null) count++;
    return count;
  endfunction

  // An object's slot is free once the credit of its last DATA packet is back
  function automatic void release_slots(input int lane);
    ObjectQueue queue;
    queue = lane_open[lane];
    for (int index = 0; index < queue.items.size(); index++) begin
      HostObject item;
      item = queue.items[index];
      if (item.data_done && credits_back[lane] > item.last_packet) begin
        queue.items.delete(index);
        index--;
      end
    end
  endfunction

  function automatic void drop_from_lane(input HostObject item);
    ObjectQueue queue;
    queue = lane_open[item.lane];
    for (int index = 0; index < queue.items.size(); index++) begin
      if (queue.items[index] == item) begin
        queue.items.delete(index);
        return;
      end
    end
  endfunction

  function automatic void end_frame(input HostObject item, input ended_e how, input int reason, input int length);
    item.end_count++;
    item.ended = how;
    item.end_reason = reason;
    item.end_length = length;
    by_tag[item.tag] = null;
    drop_from_lane(item);
    if (how != ENDED_GOOD && item.retry_on_loss && item.in_flight_at_loss) begin
      HostObject again;
      again = submit(item.source.name, item.lane);
      again.retry_on_loss = 1'b1;
    end
  endfunction

  // Packets to the card
  function automatic void queue_packet(input logic [3:0] kind, input logic [7:0] tag, input logic [1:0] lane,
                                       input logic flag, input logic [7:0] count, input logic [31:0] payload[$]);
    logic [31:0] crc;
    logic [31:0] word;
    word = header(kind, kind == TRAIN ? 8'hFF : 8'(tx_sequence), tag, lane, flag, count);
    crc = crc_word(32'hFFFFFFFF, word);
    tx_queue.push_back(word);
    tx_queue_words.push_back(kind == TRAIN ? 0 : payload.size() + 2);
    foreach (payload[index]) begin
      crc = crc_word(crc, payload[index]);
      tx_queue.push_back(payload[index]);
      tx_queue_words.push_back(0);
    end
    if (crc_error_next && kind != TRAIN) begin
      crc = crc ^ 32'h00010000;
      crc_error_next = 1'b0;
      note($sformatf("CRC error planted in a packet of type %0d to the card", kind));
    end
    tx_queue.push_back(crc);
    tx_queue_words.push_back(0);
    if (host_debug && kind != TRAIN) note($sformatf("host sends 0x%08x, %0d words", word, payload.size()));
    if (kind != TRAIN) begin
      tx_sequence = (tx_sequence + 1) % 256;
      numbered_since_grant++;
    end else if (sb_rx_trained === 1'b1) begin
      trains_after_trained++;
    end
  endfunction

  function automatic void queue_train();
    logic [31:0] payload[$];
    for (int index = 1; index < 15; index++) payload.push_back(TRAIN_WORDS[index]);
    queue_packet(TRAIN, 8'h00, 2'd0, 1'b0, 8'd14, payload);
  endfunction

  function automatic void queue_open(input HostObject item, input int epoch);
    logic [31:0] payload[$];
    ObjectQueue  queue;
    if (duplicate_tag >= 0) begin
      item.tag = duplicate_tag;
      duplicate_tag = -1;
      duplicates.push_back(item);
      note($sformatf("%s opened with a tag that is still open", item.describe()));
    end else begin
      item.tag = allocate_tag();
      by_tag[item.tag] = item;
    end
    item.opened = 1'b1;
    item.opened_at = $realtime;
    queue = lane_open[item.lane];
    queue.items.push_back(item);
    payload.push_back({8'(epoch + item.epoch_offset), 3'b000, 21'(item.announced)});
    queue_packet(OPEN, 8'(item.tag), 2'(item.lane), 1'b0, 8'd1, payload);
  endfunction

  // Object bytes go little-endian into each word, the last word padded with zero bytes
  function automatic void queue_data(input HostObject item);
    logic [31:0] payload[$];
    int          remaining;
    int          bytes;
    remaining = item.send_bytes - item.bytes_sent;
    bytes = remaining < 64 ? remaining : 64;
    if (data_words_once > 0 && bytes > 4 * data_words_once) bytes = 4 * data_words_once;
    data_words_once = 0;
    if (item.empty_first) bytes = 0;
    for (int index = 0; index < (bytes + 3) / 4; index++) begin
      logic [31:0] word = 32'h0;
      for (int lane_byte = 0; lane_byte < 4 && 4 * index + lane_byte < bytes; lane_byte++) begin
        word[8 * lane_byte +: 8] = item.source.data[item.bytes_sent + 4 * index + lane_byte];
      end
      payload.push_back(word);
    end
    item.bytes_sent += bytes;
    item.packets_sent++;
    item.empty_first = 1'b0;
    if (item.bytes_sent >= item.send_bytes) begin
      for (int index = 0; index < item.extra_words; index++) payload.push_back(32'h5A5A0000 + index);
      for (int index = 0; index < item.oversize_words; index++) payload.push_back(32'h0);
      item.data_done = 1'b1;
      item.last_packet = lane_packets[item.lane];
    end
    lane_packets[item.lane]++;
    credits[item.lane]--;
    queue_packet(DATA, 8'(item.tag), 2'(item.lane), 1'b0, 8'(payload.size()), payload);
  endfunction

  // The next packet once the link is up: credit returns, OPENs within the two-slot rule, then DATA
  function automatic void choose_packet();
    logic [31:0] none[$];
    ObjectQueue  queue;

    if (force_idle) begin
      force_idle = 1'b0;
      queue_packet(IDLE, 8'h00, 2'd0, 1'b0, 8'd0, none);
      return;
    end

    if (extra_grant) begin
      extra_grant = 1'b0;
      queue_packet(TXCREDIT, 8'h00, 2'd0, 1'b1, 8'(TX_FULL_GRANT), none);
      note("host sent a second TXCREDIT full grant");
      return;
    end

    if (slot_returns_due > 0 && !tx_credit_hold) begin
      int count;
      count = slot_returns_due > 255 ? 255 : slot_returns_due;
      slot_returns_due -= count;
      credits_given += count;
      queue_packet(TXCREDIT, 8'h00, 2'd0, 1'b0, 8'(count), none);
      return;
    end

    // The host breaks its own rule here: an OPEN with the old epoch before the new STATUS
    if (early_open_pending) begin
      for (int lane = 0; lane < 3; lane++) begin
        queue = lane_waiting[lane];
        if (queue.items.size() > 0) begin
          HostObject item;
          item = queue.items.pop_front();
          queue_open(item, host_epoch);
          early_open_pending = 1'b0;
          note($sformatf("%s opened with the old epoch %0d before the STATUS", item.describe(), host_epoch));
          return;
        end
      end
    end

    if (!status_seen) return;

    for (int step = 0; step < 3; step++) begin
      int lane;
      lane = (open_rotation + step) % 3;
      queue = lane_waiting[lane];
      if (queue.items.size() > 0) begin
        HostObject item;
        item = queue.items[0];
        if (slots_held(lane) < 2 || item.force_open) begin
          if (dropout_before_open) begin
            if (dropout_words_left == 0) begin
              if (dropout_words_request == 0) dropout_words_request = 13;
              return;
            end
            dropout_before_open = 1'b0;
            note($sformatf("OPEN of %s sent into the dropout", item.describe()));
          end
          void'(queue.items.pop_front());
          open_rotation = (lane + 1) % 3;
          queue_open(item, host_epoch);
          return;
        end
      end
    end

    if (random_range(1, 100) <= data_gap_percent) return;

    // All of one object before the next on a lane
    for (int step = 0; step < 3; step++) begin
      int lane;
      lane = (data_rotation + step) % 3;
      queue = lane_open[lane];
      if (credits[lane] > 0 && rx_phase == RX_NORMAL) begin
        foreach (queue.items[index]) begin
          HostObject item;
          item = queue.items[index];
          if (!item.data_done) begin
            if (!item.hold_data && item.ended == ENDED_NOT) begin
              if (dropout_before_data) begin
                if (dropout_words_left == 0) begin
                  if (dropout_words_request == 0) dropout_words_request = 13;
                  return;
                end
                dropout_before_data = 1'b0;
                data_words_once = 4;
                note($sformatf("a DATA packet of %s sent into the dropout", item.describe()));
              end
              data_rotation = (lane + 1) % 3;
              queue_data(item);
              return;
            end
            break;
          end
        end
      end
    end
  endfunction

  // One word to the card, chosen at each word start of the host transmitter and sent at the next
  always @(host_word_strobe) host_transmit();

  function automatic logic [31:0] next_queued_word();
    int words;
    words = tx_queue_words.pop_front();
    if (words > 0) begin
      host_sent_at.push_back($realtime + 8.0);
      host_sent_words.push_back(words);
    end
    return tx_queue.pop_front();
  endfunction

  function automatic void host_transmit();
    logic [31:0] none[$];
    longint      now_ps;
    now_ps = longint'($realtime * 1000.0);

    // Credit returns and freed buffer slots that have come due
    while (credit_events.size() > 0 && credit_events[0].due_ps <= now_ps) begin
      credit_event_t due;
      due = credit_events.pop_front();
      credits[due.lane] += due.count;
      credits_back[due.lane] += due.count;
      if (credits[due.lane] > RX_FULL_GRANT) begin
        fail($sformatf("lane %0d receive credits went to %0d, above the full grant", due.lane, credits[due.lane]));
      end
      release_slots(due.lane);
    end
    while (slot_events.size() > 0 && slot_events[0] <= now_ps) begin
      void'(slot_events.pop_front());
      slot_returns_due++;
    end

    if (host_state == HOST_UP && rx_numbered && $realtime - last_intact > 4000.0) begin
      host_link_error("no packet intact for 4 us");
    end

    if (crc_countdown >= 0 && host_state == HOST_UP) begin
      if (crc_countdown == 0) begin
        crc_error_next = 1'b1;
        force_idle = 1'b1;
      end
      crc_countdown--;
    end

    // The card samples up to two bits behind the forwarded clock, so a dropout gets an idle word before it and
    // ends on an idle word. The card then loses whole packets only.
    if (dropout_words_request > 0 && dropout_words_left == 0 && tx_queue.size() == 0) begin
      if (dropout_lead) begin
        dropout_words_left = dropout_words_request;
        dropout_words_request = 0;
        dropout_lead = 1'b0;
        note($sformatf("forwarded clock stopped for %0d words", dropout_words_left));
      end else begin
        dropout_lead = 1'b1;
        host_clock_gate = 1'b1;
        host_next_word = IDLE_WORD;
        idle_run++;
        return;
      end
    end

    if (tx_queue.size() == 0) begin
      case (host_state)
        HOST_RESET: queue_train();
        HOST_TRAIN: begin
          if (!trained_seen && sideband_valid && sb_rx_trained === 1'b1) begin
            trained_seen = 1'b1;
            note("host saw sb_rx_trained");
          end
          if (!trained_seen) begin
            queue_train();
          end else if (host_rx_trained) begin
            tx_sequence = 0;
            numbered_since_grant = 0;
            card_numbered_since_grant = 0;
            credits_given = TX_FULL_GRANT;
            card_data_packets = 0;
            host_state = HOST_UP;
            rx_phase = RX_AFTER_TRAINING;
            last_intact = $realtime;
            queue_packet(TXCREDIT, 8'h00, 2'd0, 1'b1, 8'(TX_FULL_GRANT), none);
            note("host sent the TXCREDIT full grant");
            if (crc_after_grant_words >= 0) begin
              crc_countdown = crc_after_grant_words;
              crc_after_grant_words = -1;
            end
          end
        end
        default: if (!host_quiet) choose_packet();
      endcase
      if (host_state == HOST_UP && dropout_words_left >= 3 && tx_queue.size() == 0) begin
        queue_packet(IDLE, 8'h00, 2'd0, 1'b0, 8'd0, none);
      end
    end

    host_clock_gate = dropout_words_left == 0;

    // Planned clock stops, in words from the next word on: a negative count stopped, a positive one running
    if (clock_plan_words == 0 && clock_plan.size() > 0) begin
      int entry;
      entry = clock_plan.pop_front();
      clock_plan_stop = entry < 0;
      clock_plan_words = entry < 0 ? -entry : entry;
    end
    if (clock_plan_words > 0) begin
      if (clock_plan_stop) host_clock_gate = 1'b0;
      clock_plan_words--;
    end

    // A packet starts inside a dropout only if it ends a word before the clock returns
    if (tx_queue.size() > 0 && (packet_started || dropout_words_left == 0 || tx_queue.size() < dropout_words_left)) begin
      host_next_word = next_queued_word();
      packet_started = tx_queue.size() > 0;
      idle_run = 0;
      if (host_clock_gate) last_packet_sent = $realtime;
    end else if (host_state == HOST_UP && idle_run >= 256 && !host_quiet && tx_queue.size() == 0) begin
      queue_packet(IDLE, 8'h00, 2'd0, 1'b0, 8'd0, none);
      host_next_word = next_queued_word();
      packet_started = 1'b1;
      idle_run = 0;
    end else begin
      host_next_word = IDLE_WORD;
      idle_run++;
    end

    if (dropout_words_left > 0) begin
      dropout_words_left--;
      if (dropout_words_left == 0) note("forwarded clock running again");
    end
  endfunction

  // Loss of the link as the host sees it: stop, mark every open frame, zero the credits and slots, then either
  // pulse sb_link_reset_n or go straight back to training
  function automatic void host_link_error(input string reason);
    host_loss(reason, 1'b1);
  endfunction

  function automatic void host_loss(input string reason, input bit pulse);
    ObjectQueue queue;
    if (host_state == HOST_RESET) return;
    losses++;
    loss_time = $realtime;
    note($sformatf("host: loss of the link (%s)%s", reason, pulse ? ", pulsing sb_link_reset_n" : ""));
    if (!losses_allowed) fail($sformatf("unexpected loss of the link: %s", reason));

    for (int tag = 0; tag < 256; tag++) begin
      HostObject item;
      item = by_tag[tag];
      if (item != null) begin
        item.in_flight_at_loss = 1'b1;
        if (expect_end_aborts && $realtime - item.opened_at > 2000.0 && !item.data_done) item.must_end_abort = 1'b1;
      end
    end

    for (int lane = 0; lane < 3; lane++) begin
      credits[lane] = 0;
      granted[lane] = 1'b0;
      credits_back[lane] = 0;
      lane_packets[lane] = 0;
      queue = lane_open[lane];
      queue.items.delete();
    end
    credit_events.delete();
    slot_events.delete();
    slot_returns_due = 0;
    rx_packet.delete();
    rx_remaining = 0;
    status_seen = 1'b0;
    rx_numbered = 1'b0;
    rx_sequence = 255;
    rx_phase = RX_TRAINING;
    trained_seen = 1'b0;
    card_idle_run = 0;
    trains_after_trained = 0;
    card_trains_taken = 0;
    host_rx_reset = 1'b1;
    generation++;
    host_state = HOST_RESET;
    if (pulse) begin
      int delay_ns;
      delay_ns = react_ns_once >= 0 ? react_ns_once : react_ns;
      react_ns_once = -1;
      fork
        pulse_link_reset(generation, delay_ns, pulse_ns);
      join_none
    end else begin
      fork
        restart_training(generation);
      join_none
    end
  endfunction

  task automatic pulse_link_reset(input int started, input int delay_ns, input int width_ns);
    #(delay_ns * 1.0);
    if (started != generation) return;
    sb_link_reset_n = 1'b0;
    note("sb_link_reset_n asserted");
    #(width_ns * 1.0);
    if (started != generation) return;
    sb_link_reset_n = 1'b1;
    train_restart = $realtime;
    note("sb_link_reset_n released");
    host_rx_reset = 1'b0;
    host_state = HOST_TRAIN;
  endtask

  task automatic restart_training(input int started);
    train_restart = $realtime;
    #20.0;
    if (started != generation) return;
    host_rx_reset = 1'b0;
    host_state = HOST_TRAIN;
  endtask

  // Words from the card
  always @(host_rx_strobe) host_receive(host_rx_word);

  function automatic void host_receive(input logic [31:0] word);
    logic [3:0] kind;
    int         payload_words;
    if (host_rx_reset || host_state == HOST_RESET || !host_rx_trained) return;

    if (rx_remaining == 0) begin
      if (word == IDLE_WORD) begin
        if (rx_numbered) begin
          card_idle_run++;
          if (card_idle_run == 257) fail("the card sent more than 256 idle words without an IDLE packet");
        end
        return;
      end
      card_idle_run = 0;
      kind = word[31:28];
      if (kind == 4'hC) begin
        host_link_error($sformatf("word alignment lost (0x%08x)", word));
        return;
      end
      if (word[11:10] == 2'd3) begin
        host_link_error($sformatf("lane 3 in header 0x%08x", word));
        return;
      end
      case (kind)
        DATA:     payload_words = int'(word[7:0]);
        END:      payload_words = word[7:0] == 8'd1 ? 1 : -1;
        STATUS:   payload_words = word[7:0] == 8'd1 ? 1 : -1;
        RXCREDIT: payload_words = 0;
        IDLE:     payload_words = word[7:0] == 8'd0 ? 0 : -1;
        TRAIN:    payload_words = word[7:0] == 8'd14 ? 14 : -1;
        default:  payload_words = -1;
      endcase
      if (payload_words < 0) begin
        host_link_error($sformatf("framing error, header 0x%08x", word));
        return;
      end
      if (kind == DATA && (payload_words < 1 || payload_words > 64)) begin
        fail($sformatf("DATA to the host with %0d words", payload_words));
        host_link_error("DATA length out of range");
        return;
      end
      if (kind == STATUS && reset_on_status_header) begin
        reset_on_status_header = 1'b0;
        status_header_seen = $realtime;
        note("STATUS header arrived, host resets the link without taking it");
        react_ns_once = 0;
        host_loss("reset as STATUS leaves", 1'b1);
        return;
      end
      rx_packet.delete();
      rx_packet.push_back(word);
      rx_remaining = payload_words + 1;
    end else begin
      rx_packet.push_back(word);
      rx_remaining--;
      if (rx_remaining == 0) host_packet();
    end
  endfunction

  // A whole packet from the card
  function automatic void host_packet();
    logic [31:0] head;
    logic [31:0] crc;
    logic [3:0]  kind;
    int          tag;
    int          lane;
    logic        flag;
    int          count;
    HostObject   item;

    head = rx_packet[0];
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < rx_packet.size() - 1; index++) crc = crc_word(crc, rx_packet[index]);
    if (crc != rx_packet[rx_packet.size() - 1]) begin
      string words = "";
      foreach (rx_packet[index]) words = {words, $sformatf(" %08x", rx_packet[index])};
      host_link_error($sformatf("CRC error in a packet:%s", words));
      return;
    end

    kind = head[31:28];
    if (kind == TRAIN) begin
      if (rx_numbered) host_link_error("TRAIN after numbered packets");
      else card_trains_taken++;
      return;
    end
    if (drop_next_end && kind == END) begin
      drop_next_end = 1'b0;
      dropped_end_tag = int'(head[19:12]);
      note($sformatf("host drops the END with header 0x%08x", head));
      return;
    end
    if (int'(head[27:20]) != (rx_sequence + 1) % 256) begin
      host_link_error($sformatf("sequence gap, %0d after %0d", head[27:20], rx_sequence));
      return;
    end
    rx_sequence = int'(head[27:20]);
    rx_numbered = 1'b1;
    last_intact = $realtime;
    card_numbered_since_grant++;

    tag = int'(head[19:12]);
    lane = int'(head[11:10]);
    flag = head[8];
    count = int'(head[7:0]);

    case (kind)
      DATA: begin
        item = by_tag[tag];
        if (rx_phase != RX_NORMAL) begin
          fail($sformatf("DATA for tag 0x%02x before the STATUS and the full grants", tag));
        end
        if (item == null) begin
          fail($sformatf("DATA for tag 0x%02x, which is not open", tag));
          return;
        end
        if (item.lane != lane) fail($sformatf("DATA of %s on lane %0d", item.describe(), lane));
        card_data_packets++;
        if (card_data_packets > credits_given) begin
          fail($sformatf("the card sent %0d DATA packets on %0d transmit credits", card_data_packets,
                         credits_given));
        end
        for (int index = 1; index <= count; index++) begin
          for (int lane_byte = 0; lane_byte < 4; lane_byte++) item.frame.push_back(rx_packet[index][8 * lane_byte +: 8]);
        end
        item.frame_packets++;
        schedule_slot_free();
      end

      END: begin
        logic [3:0] reason;
        int         length;
        reason = rx_packet[1][31:28];
        length = int'(rx_packet[1][20:0]);
        item = by_tag[tag];
        if (item == null) begin
          fail($sformatf("END for tag 0x%02x, which is not open (reason %0d)", tag, reason));
          return;
        end
        if (item.lane != lane) fail($sformatf("END of %s on lane %0d", item.describe(), lane));
        if (rx_phase == RX_AFTER_TRAINING && !(flag && reason == 4'(REASON_LOSS))) begin
          fail($sformatf("END of %s before the STATUS is not an abort for loss (flag %0d, reason %0d)",
                         item.describe(), flag, reason));
        end
        if (rx_phase == RX_AFTER_STATUS) fail($sformatf("END of %s between the STATUS and the full grants", item.describe()));
        if (flag) begin
          if (reason == 4'd0) fail($sformatf("END abort of %s with reason 0", item.describe()));
          if (length != 0) fail($sformatf("END abort of %s with length %0d", item.describe(), length));
          if (rx_phase == RX_AFTER_TRAINING) end_aborts_after_training++;
          end_aborts_seen++;
          frames_aborted[lane]++;
          note($sformatf("%s ended with abort, reason %0d", item.describe(), reason));
          end_frame(item, ENDED_ABORT, int'(reason), length);
        end else begin
          if (reason != 4'd0) fail($sformatf("good END of %s with reason %0d", item.describe(), reason));
          if (item.in_flight_at_loss) fail($sformatf("good END of %s, which was in flight at a loss", item.describe()));
          check_frame(item, length);
          frames_good_lane[lane]++;
          frame_bytes_lane[lane] += length;
          end_frame(item, ENDED_GOOD, 0, length);
        end
      end

      RXCREDIT: begin
        if (flag) begin
          if (rx_phase != RX_AFTER_STATUS || lane != grant_lane) begin
            fail($sformatf("RXCREDIT full grant for lane %0d out of order", lane));
          end
          if (granted[lane] || credits[lane] != 0) fail($sformatf("second full grant for lane %0d", lane));
          if (count != RX_FULL_GRANT) fail($sformatf("full grant of %0d for lane %0d", count, lane));
          granted[lane] = 1'b1;
          credits[lane] = count;
          grant_lane++;
          if (grant_lane == 3) rx_phase = RX_NORMAL;
        end else begin
          if (!granted[lane]) fail($sformatf("credit return of %0d for lane %0d before its full grant", count, lane));
          schedule_credit(lane, count);
        end
      end

      STATUS: begin
        int epoch;
        epoch = int'(rx_packet[1][31:24]);
        if (rx_phase != RX_AFTER_TRAINING) fail("STATUS outside the end of training");
        foreach (status_epochs[index]) begin
          if (status_epochs[index] == epoch) fail($sformatf("STATUS repeats the epoch %0d", epoch));
        end
        if (!rx_packet[1][3]) fail("STATUS without the receiver-trained bit");
        last_status_cause = int'(rx_packet[1][15:12]);
        last_status_lanes = int'(rx_packet[1][2:0]);
        note($sformatf("STATUS: epoch %0d, cause %0d, lanes 0x%0x", epoch, last_status_cause, last_status_lanes));
        for (int open_tag = 0; open_tag < 256; open_tag++) begin
          if (by_tag[open_tag] != null) begin
            note($sformatf("%s ended by the STATUS", by_tag[open_tag].describe()));
            end_frame(by_tag[open_tag], ENDED_BY_STATUS, 0, 0);
          end
        end
        foreach (duplicates[index]) begin
          note($sformatf("%s ended by the STATUS", duplicates[index].describe()));
          duplicates[index].end_count++;
          duplicates[index].ended = ENDED_BY_STATUS;
          drop_from_lane(duplicates[index]);
        end
        duplicates.delete();
        host_epoch = epoch;
        status_epochs.push_back(epoch);
        status_seen = 1'b1;
        status_count++;
        status_arrival = $realtime;
        grant_lane = 0;
        rx_phase = RX_AFTER_STATUS;
      end

      IDLE: ;

      default: host_link_error($sformatf("packet type %0d is not one the card sends", kind));
    endcase
  endfunction

  function automatic void schedule_credit(input int lane, input int count);
    credit_event_t event_next;
    longint        due;
    due = longint'($realtime * 1000.0) + 1000 * longint'(random_range(credit_delay_min_ns, credit_delay_max_ns));
    if (credit_events.size() > 0 && credit_events[$].due_ps > due) due = credit_events[$].due_ps;
    event_next.due_ps = due;
    event_next.lane = lane;
    event_next.count = count;
    credit_events.push_back(event_next);
  endfunction

  function automatic void schedule_slot_free();
    longint due;
    due = longint'($realtime * 1000.0) + 1000 * longint'(random_range(slot_delay_min_ns, slot_delay_max_ns));
    if (slot_events.size() > 0 && slot_events[$] > due) due = slot_events[$];
    slot_events.push_back(due);
  endfunction

  // Frame bytes against the model's frame
  function automatic void check_frame(input HostObject item, input int length);
    int           words;
    byte unsigned expected[$];
    string        mode;
    words = item.frame.size() / 4;
    if (length > item.frame.size() || length <= item.frame.size() - 4) begin
      fail($sformatf("%s: END length %0d with %0d words of DATA", item.describe(), length, words));
      return;
    end
    for (int index = length; index < item.frame.size(); index++) begin
      if (item.frame[index] != 8'h00) fail($sformatf("%s: padding byte %0d is 0x%02x", item.describe(), index,
                                                     item.frame[index]));
    end
    while (item.frame.size() > length) void'(item.frame.pop_back());
    if (item.announced != item.source.data.size()) return;
    if (item.repeat_tables) begin
      expected = item.source.frame;
      mode = "on";
    end else begin
      expected = item.source.frame_off;
      mode = "off";
    end
    if (length != expected.size()) begin
      fail($sformatf("%s: frame of %0d bytes, the model's with repeat-table mode %s has %0d", item.describe(), length,
                     mode, expected.size()));
    end
    for (int index = 0; index < length && index < expected.size(); index++) begin
      if (item.frame[index] != expected[index]) begin
        fail($sformatf("%s: frame byte %0d is 0x%02x, the model's with repeat-table mode %s is 0x%02x",
                       item.describe(), index, item.frame[index], mode, expected[index]));
        break;
      end
    end
  endfunction
