// Test objects, bring-up, the scenarios and the final checks

  // Repeat-table mode for the objects submitted from now on
  task automatic compression_write(input bit on);
    register_write(REG_COMPRESSION, {31'h0, on});
    repeat_tables_written = on;
  endtask

  TestCase cases [string];
  string   case_folder = "";
  string   frame_folder = "";
  int      limit_us = 3000;
  int      object_bytes_lane [3];

  function automatic TestCase find_case(input string name);
    if (!cases.exists(name)) begin
      fail($sformatf("no test object %s", name));
      $finish;
    end
    return cases[name];
  endfunction

  typedef byte unsigned byte_queue_t[$];

  function automatic byte_queue_t read_bytes(input string path);
    byte_queue_t bytes;
    int          handle;
    int          value;
    handle = $fopen(path, "rb");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return bytes;
    end
    value = $fgetc(handle);
    while (value != -1) begin
      bytes.push_back(8'(value));
      value = $fgetc(handle);
    end
    $fclose(handle);
    return bytes;
  endfunction

  function automatic void load_cases();
    int    handle;
    string name;
    handle = $fopen({case_folder, "/manifest.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("no manifest in %s", case_folder));
      return;
    end
    while ($fscanf(handle, "%s", name) == 1) begin
      TestCase item;
      item = new;
      item.name = name;
      item.data = read_bytes({case_folder, "/", name, ".bin"});
      item.frame = read_bytes({case_folder, "/", name, ".zst"});
      item.frame_off = read_bytes({case_folder, "/", name, ".off.zst"});
      cases[name] = item;
    end
    $fclose(handle);
  endfunction

  `define WAIT_FOR(condition, timeout_us, what) \
    begin \
      realtime wait_start; \
      wait_start = $realtime; \
      while (!(condition)) begin \
        if ($realtime - wait_start > (timeout_us) * 1000.0) begin \
          fail({"timed out waiting for ", what}); \
          break; \
        end \
        #50.0; \
      end \
    end

  function automatic bit link_ready();
    return host_state == HOST_UP && rx_phase == RX_NORMAL && sb_link_up === 1'b1;
  endfunction

  // Board reset, PLL lock and the first training
  task automatic bring_up();
    realtime released;
    board_reset(1000);
    released = $realtime;
    `WAIT_FOR(link_ready(), 300, "the link to come up after the board reset")
    note($sformatf("link up %0.1f us after the board reset", ($realtime - released) / 1000.0));
    if (last_status_cause != CAUSE_CONFIG && last_status_cause != CAUSE_SUPERVISOR) begin
      fail($sformatf("first STATUS gives cause %0d", last_status_cause));
    end
    if (last_status_lanes != 7) fail($sformatf("first STATUS gives lanes 0x%0x", last_status_lanes));
  endtask

  // The link back with a new STATUS, and the retrain time from the pattern's return to sb_link_up
  task automatic wait_link_back(input int epoch_before, input string what);
    `WAIT_FOR(link_ready() && status_count > 0 && host_epoch != epoch_before, 300, {"the link to come back after ", what})
    if (link_up_time <= train_restart) begin
      fail($sformatf("no retrain time after %s", what));
    end else begin
      note($sformatf("retrain after %s: %0.1f us from the pattern's return to sb_link_up", what,
                     (link_up_time - train_restart) / 1000.0));
      if (link_up_time - train_restart >= 100000.0) begin
        fail($sformatf("retrain after %s took %0.1f us", what, (link_up_time - train_restart) / 1000.0));
      end
    end
  endtask

  task automatic wait_all_ended(input int timeout_us);
    `WAIT_FOR(all_ended(), timeout_us, "every frame to end")
  endtask

  // Every object still taking input has sent at least `bytes` bytes, and there is one
  function automatic bit input_reached(input int bytes);
    int busy = 0;
    foreach (objects[index]) begin
      if (objects[index].opened && objects[index].ended == ENDED_NOT && !objects[index].data_done) begin
        busy++;
        if (objects[index].bytes_sent < bytes) return 1'b0;
      end
    end
    return busy > 0;
  endfunction

  function automatic bit output_started();
    foreach (objects[index]) begin
      if (objects[index].ended == ENDED_NOT && objects[index].frame_packets > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic expect_cause(input int cause, input string what);
    if (last_status_cause != cause) fail($sformatf("%s: STATUS cause %0d, expected %0d", what, last_status_cause, cause));
  endtask

  task automatic submit_lanes(input string lane0, input string lane1, input string lane2, input bit retry);
    HostObject item;
    item = submit(lane0, 0);
    item.retry_on_loss = retry;
    item = submit(lane1, 1);
    item.retry_on_loss = retry;
    item = submit(lane2, 2);
    item.retry_on_loss = retry;
  endtask

  task automatic settle_after_loss(input int timeout_us);
    #2000.0;
    losses_allowed = 1'b0;
    wait_all_ended(timeout_us);
  endtask

  // 1. Smoke
  task automatic scenario_smoke();
    bring_up();
    register_expect(REG_ID, PRODUCT_ID, "ID");
    submit_lanes("text_4k", "logs_4k", "database_4k", 1'b0);
    wait_all_ended(400);
    if (sb_irq_n === 1'b0) fail("sb_irq_n asserted after the smoke traffic");
  endtask

  // 2. Short frames, the host slow to return credits and to free its own buffer, and gaps between DATA packets
  task automatic scenario_stalls();
    string names [$];
    names = '{"text_4k", "logs_8193", "hard_4101", "random_4k", "database_8193", "zeros_4k", "hard_8k", "text_8193",
              "random_8k", "logs_4k", "database_4k", "hard_4k"};
    bring_up();
    credit_delay_min_ns = 0;
    credit_delay_max_ns = 2000;
    slot_delay_min_ns = 0;
    slot_delay_max_ns = 2000;
    data_gap_percent = 30;
    for (int index = 0; index < (short_form ? 9 : names.size()); index++) void'(submit(names[index], index % 3));
    wait_all_ended(short_form ? 800 : 1500);
  endtask

  // 3. Host errors, each with its END reason, and good objects on the same lanes after them
  task automatic scenario_errors();
    HostObject item;
    HostObject first;
    HostObject second;
    bring_up();

    item = submit("text_4k", 0);
    item.announced = 4095;
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_LENGTH;
    item = submit("logs_4k", 0);
    item.announced = 1048577;
    item.send_bytes = 256;
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_LENGTH;
    void'(submit("database_4k", 0));

    first = submit("text_4k", 1);
    first.hold_data = 1'b1;
    second = submit("logs_4k", 1);
    second.hold_data = 1'b1;
    item = submit("database_4k", 1);
    item.force_open = 1'b1;
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_SLOTS;
    `WAIT_FOR(item.ended != ENDED_NOT, 100, "the END of the OPEN to a full lane")
    first.hold_data = 1'b0;
    second.hold_data = 1'b0;

    item = submit("random_8k", 2);
    item.announced = 4100;
    item.send_bytes = 4100;
    item.extra_words = 2;
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_MORE;
    void'(submit("hard_4k", 2));

    wait_all_ended(600);
  endtask

  // The remaining host errors: fewer bytes, DATA of 17 and 0 words, a disabled lane, an old epoch, a tag that is
  // still in the frame table and a second full grant
  task automatic scenario_errors_more();
    HostObject item;
    int        epoch_before;
    bring_up();

    item = submit("text_4k", 0);
    item.send_bytes = 2048;
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_FEWER;
    void'(submit("logs_4k", 0));

    item = submit("database_4k", 1);
    item.send_bytes = 1024;
    item.oversize_words = 1;
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_DATA_SIZE;
    item = submit("hard_4k", 1);
    item.empty_first = 1'b1;
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_DATA_SIZE;
    void'(submit("text_4k", 1));

    register_write(REG_LANE_ENABLE, 32'h3);
    item = submit("random_4k", 2);
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_DISABLED;
    `WAIT_FOR(item.ended != ENDED_NOT, 100, "the END of the OPEN to a disabled lane")
    register_write(REG_LANE_ENABLE, 32'h7);
    void'(submit("zeros_4k", 2));
    wait_all_ended(600);

    item = submit("random_4k", 2);
    item.epoch_offset = 1;
    item.expect_kind = EXPECT_NO_END;
    #20000.0;
    if (item.end_count != 0) fail("an END for an OPEN with a wrong epoch");

    // OPEN for a tag in the frame table: a loss, and the STATUS settles both
    epoch_before = host_epoch;
    pulse_on_fall = 1'b0;
    losses_allowed = 1'b1;
    item = submit("random_8k", 0);
    item.retry_on_loss = 1'b1;
    `WAIT_FOR(item.bytes_sent >= 2048, 100, "the first OPEN of the tag")
    duplicate_tag = item.tag;
    item = submit("text_4k", 1);
    item.expect_kind = EXPECT_ABORT;
    `WAIT_FOR(losses > 0, 20, "the loss for a duplicate tag")
    wait_link_back(epoch_before, "an OPEN for a tag in the frame table");
    expect_cause(CAUSE_DUPLICATE, "OPEN for a tag in the frame table");
    settle_after_loss(600);

    // A second TXCREDIT full grant in one training
    epoch_before = host_epoch;
    losses_allowed = 1'b1;
    extra_grant = 1'b1;
    `WAIT_FOR(losses > 1, 20, "the loss for a second full grant")
    wait_link_back(epoch_before, "a second full grant");
    expect_cause(CAUSE_TXCREDIT, "second TXCREDIT full grant");
    settle_after_loss(100);
  endtask

  // 4. Link loss in mid-traffic, the card's own loss from a CRC error on the link to it
  task automatic loss_by_crc(input bit pulse, input bit during_output, input string what);
    int epoch_before;
    int losses_before;
    epoch_before = host_epoch;
    losses_before = losses;
    pulse_on_fall = pulse;
    expect_end_aborts = 1'b1;
    losses_allowed = 1'b1;
    if (during_output) `WAIT_FOR(output_started(), 400, "a frame to start")
    else `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    note($sformatf("%s: %0d frames in flight", what, frames_in_flight()));
    crc_error_next = 1'b1;
    `WAIT_FOR(losses > losses_before, 20, "the loss")
    wait_link_back(epoch_before, what);
    // The host's reset pulse is a second loss before the STATUS, which keeps the cause of the first
    expect_cause(CAUSE_CRC, what);
    settle_after_loss(800);
  endtask

  task automatic scenario_loss();
    bring_up();
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    loss_by_crc(1'b1, 1'b0, "CRC error during input");
    if (!short_form) begin
      submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
      loss_by_crc(1'b0, 1'b0, "CRC error during input, no reset pulse");
      submit_lanes("random_8k", "random_8k", "random_8k", 1'b1);
      loss_by_crc(1'b1, 1'b1, "CRC error during output");
    end
  endtask

  // 5. Each reset alone in mid-traffic. The host keeps sending TRAIN, so a TRAIN word meets the first cycle after
  // every release.
  task automatic soft_reset_case(input int bit_number, input int cause, input string what);
    int      epoch_before;
    realtime written;
    bring_up();
    epoch_before = host_epoch;
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    pulse_on_fall = 1'b0;
    expect_end_aborts = bit_number != 2;
    losses_allowed = 1'b1;
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    end_aborts_after_training = 0;
    tx_clock_gap = 0.0;
    register_write(REG_SOFT_RESET, 32'(1 << bit_number));
    written = spi_last_rise;
    `WAIT_FOR(sb_rx_trained === 1'b0, 2, {what, ": sb_rx_trained to fall"})
    note($sformatf("%s: sb_rx_trained fell %0.0f ns after the 40th SCK edge", what, rx_trained_fall - written));
    if (rx_trained_fall - written > 200.0) fail($sformatf("%s: loss %0.0f ns after the write", what,
                                                         rx_trained_fall - written));
    #1000.0;
    tx_edges = 0;
    tx_levels = 8'h00;
    #9000.0;
    if (bit_number == 1) begin
      note($sformatf("%s: %0d tx_clk_p edges in the last 9 us of the reset", what, tx_edges));
      if (tx_levels != 8'h00) fail($sformatf("%s: data pairs 0x%02x seen high during the tx reset", what, tx_levels));
      if (tx_edges < 4410 || tx_edges > 4590) begin
        fail($sformatf("%s: %0d tx_clk_p edges in 9 us of the reset, not a 250 MHz clock", what, tx_edges));
      end
    end
    // An rx reset alone leaves the transmit edge clock running
    if (bit_number == 0) tx_clock_running_expect(what);
    else tx_clock_stop_expect(what);
    if (link_up_time > written) fail($sformatf("%s: the link came up while the reset bit was 1", what));
    register_write(REG_SOFT_RESET, 32'h0);
    train_restart = spi_last_rise;
    wait_link_back(epoch_before, what);
    expect_cause(cause, what);
    if (bit_number == 2 && end_aborts_after_training != 0) begin
      fail($sformatf("%s: %0d END aborts after a core reset, whose frame table is empty", what,
                     end_aborts_after_training));
    end
    register_expect(REG_SOFT_RESET, 32'h0, what);
    settle_after_loss(800);
  endtask

  // ctrl reset: a frame right after it with the minimum CS_N high time, registers at their defaults, traffic and
  // counters carry on, a lane whose enable was cleared finishes its object, and the objects started with
  // repeat-table mode off are coded with it off to the end
  task automatic scenario_reset_ctrl();
    logic [31:0] value;
    bring_up();
    register_write(REG_SCRATCH, 32'hA5A5F00D);
    register_write(REG_IRQ_ENABLE, 32'h7);
    compression_write(1'b0);
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b0);
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    register_write(REG_LANE_ENABLE, 32'h6);
    register_write(REG_SOFT_RESET, 32'h8);
    register_expect(REG_SCRATCH, 32'h0, "SCRATCH right after the ctrl reset");
    register_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the ctrl reset");
    register_expect(REG_SOFT_RESET, 32'h0, "SOFT_RESET after the ctrl reset");
    register_expect(REG_LANE_ENABLE, 32'h7, "LANE_ENABLE after the ctrl reset");
    register_expect(REG_COMPRESSION, 32'h1, "COMPRESSION after the ctrl reset");
    repeat_tables_written = 1'b1;
    register_expect(REG_ID, PRODUCT_ID, "ID after the ctrl reset");
    register_read(REG_LINK_STATUS, value);
    if (value[2:0] != 3'b111) fail($sformatf("LINK_STATUS 0x%08x after the ctrl reset", value));
    wait_all_ended(600);
    foreach (objects[index]) object_bytes_lane[objects[index].lane] += objects[index].source.data.size();
    counters_expect(0, "after a ctrl reset");
  endtask

  task automatic host_pulse_reset(input string what);
    losses_allowed = 1'b1;
    react_ns_once = 0;
    host_loss(what, 1'b1);
  endtask

  // sb_link_reset_n for 1 us while trained, traffic on two lanes
  task automatic scenario_reset_link();
    int      epoch_before;
    realtime pulled;
    HostObject item;
    bring_up();
    item = submit("random_8k", 0);
    item.retry_on_loss = 1'b1;
    item = submit("hard_8k", 1);
    item.retry_on_loss = 1'b1;
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    epoch_before = host_epoch;
    expect_end_aborts = 1'b1;
    pulse_ns = 1000;
    host_pulse_reset("host reset while trained");
    #1.0;
    pulled = $realtime;
    `WAIT_FOR(sb_rx_trained === 1'b0 && sb_link_up === 1'b0, 1, "the card to see sb_link_reset_n")
    note($sformatf("sb_rx_trained fell %0.0f ns and sb_link_up %0.0f ns after sb_link_reset_n", rx_trained_fall - pulled,
                   link_down_time - pulled));
    if (rx_trained_fall - pulled > 100.0 || link_down_time - pulled > 100.0) fail("sideband fell more than 100 ns late");
    wait_link_back(epoch_before, "host reset while trained");
    note($sformatf("host reset while trained: epoch %0d after %0d, cause %0d", host_epoch, epoch_before,
                   last_status_cause));
    if (last_status_cause != CAUSE_LINK_RESET && last_status_cause != CAUSE_FRAMING) begin
      fail($sformatf("host reset: STATUS cause %0d, expected 7, or 4 when the host's TRAIN was seen first",
                     last_status_cause));
    end
    settle_after_loss(800);
  endtask

  task automatic scenario_reset_board();
    bring_up();
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    losses_allowed = 1'b1;
    pulse_on_fall = 1'b0;
    end_aborts_after_training = 0;
    board_reset(200);
    train_restart = $realtime;
    wait_link_back(-1, "a board reset");
    expect_cause(CAUSE_SUPERVISOR, "board reset");
    if (end_aborts_after_training != 0) fail("END aborts after a board reset, whose frame table is empty");
    register_expect(REG_FAULT, 32'h0, "FAULT after a board reset");
    settle_after_loss(800);
  endtask

  // Lock is lost by moving the oscillator 5% for 2 us
  task automatic scenario_pll_lock_loss();
    bring_up();
    register_write(REG_SCRATCH, 32'h600DF00D);
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    losses_allowed = 1'b1;
    pulse_on_fall = 1'b0;
    end_aborts_after_training = 0;
    osc_step = 0.05;
    #2000.0;
    osc_step = 0.0;
    train_restart = $realtime;
    wait_link_back(-1, "a loss of PLL lock");
    expect_cause(CAUSE_PLL, "PLL lock lost");
    if (end_aborts_after_training != 0) fail("END aborts after a loss of lock, whose frame table is empty");
    register_expect(REG_FAULT, 32'h1, "FAULT after a loss of lock");
    register_expect(REG_SCRATCH, 32'h0, "SCRATCH after a loss of lock");
    if (sb_irq_n !== 1'b0) fail("sb_irq_n not asserted for pll_lock_lost");
    register_write(REG_FAULT, 32'h1);
    #200.0;
    if (sb_irq_n === 1'b0) fail("sb_irq_n still asserted after clearing FAULT");
    settle_after_loss(800);
  endtask

  // 6. A forwarded-clock dropout of 1 us in mid-traffic
  task automatic scenario_dropout();
    int epoch_before;
    bring_up();
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    pulse_on_fall = 1'b0;
    expect_end_aborts = 1'b1;
    losses_allowed = 1'b1;
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    epoch_before = host_epoch;
    dropout_words_request = 125;
    `WAIT_FOR(losses > 0, 10, "the loss after the dropout")
    wait_link_back(epoch_before, "a 1 us dropout");
    if (last_status_cause != CAUSE_GAP && last_status_cause != CAUSE_WATCHDOG) begin
      fail($sformatf("dropout: STATUS cause %0d, expected a sequence gap or the watchdog", last_status_cause));
    end
    settle_after_loss(800);
  endtask

  // 7. Registers. Link counters are read against windows, because a packet may cross the link while the copy is
  // taken. TRAIN packets are never counted, and no loss may have come since the board reset, because the counts
  // run on across losses while the host's own counts start again at each grant.
  task automatic counters_expect(input int losses_expected, input string what);
    logic [31:0] status;
    logic [31:0] value;
    int          sent_before;
    int          received_before;
    sent_before = numbered_since_grant;
    received_before = card_numbered_since_grant;
    snapshot(status);
    if (status[11:8] != 4'h0) fail($sformatf("%s: stale bits in SNAPSHOT 0x%08x", what, status));
    for (int lane = 0; lane < 3; lane++) begin
      logic [6:0] base;
      base = 7'(int'(REG_LANE_BASE) + 4 * lane);
      register_expect(base, 32'(frames_good_lane[lane]), $sformatf("%s: LANE%0d_OBJECTS", what, lane));
      register_expect(base + 7'd1, 32'(frames_aborted[lane]), $sformatf("%s: LANE%0d_ABORTS", what, lane));
      register_expect(base + 7'd2, 32'(object_bytes_lane[lane]), $sformatf("%s: LANE%0d_IN_BYTES", what, lane));
      register_expect(base + 7'd3, 32'(frame_bytes_lane[lane]), $sformatf("%s: LANE%0d_OUT_BYTES", what, lane));
    end
    register_read(REG_RX_PACKETS, value);
    note($sformatf("%s: RX_PACKETS %0d, host sent %0d to %0d numbered packets and %0d TRAIN after sb_rx_trained", what,
                   value, sent_before, snapshot_numbered, trains_after_trained));
    if (int'(value) < sent_before || int'(value) > snapshot_numbered) begin
      fail($sformatf("%s: RX_PACKETS %0d outside %0d to %0d", what, value, sent_before, snapshot_numbered));
    end
    register_read(REG_TX_PACKETS, value);
    note($sformatf("%s: TX_PACKETS %0d, host took %0d to %0d numbered packets and %0d TRAIN", what, value,
                   received_before, snapshot_card_numbered, card_trains_taken));
    if (int'(value) < received_before || int'(value) > snapshot_card_numbered + 8) begin
      fail($sformatf("%s: TX_PACKETS %0d outside %0d to %0d", what, value, received_before,
                     snapshot_card_numbered + 8));
    end
    register_expect(REG_LINK_LOSSES, 32'(losses_expected), {what, ": LINK_LOSSES"});
  endtask

  task automatic scenario_registers();
    logic [31:0] value;
    logic [31:0] rx_packets_held;
    logic [47:0] miso;
    realtime     written;
    int          epoch_before;
    logic [31:0] patterns [4];
    HostObject   item;

    // The port answers within 100 us of the board reset, with the PLL at its longest lock time
    board_reset(1000);
    #(95000.0 - 50.0);
    register_expect(REG_ID, PRODUCT_ID, "ID 95 us after the board reset");
    `WAIT_FOR(link_ready(), 300, "the link to come up")

    patterns = '{32'h12345678, 32'hFFFFFFFF, 32'h00000000, 32'hA5A55A5A};
    foreach (patterns[index]) begin
      register_write(REG_SCRATCH, patterns[index]);
      register_expect(REG_SCRATCH, patterns[index], "SCRATCH");
    end
    spi_frame(40, {1'b0, REG_SCRATCH, 32'h11111111, 8'h00}, miso, 39);
    register_expect(REG_SCRATCH, 32'hA5A55A5A, "SCRATCH after a write cut at the 39th edge");
    register_write(REG_ID, 32'h0);
    register_expect(REG_ID, PRODUCT_ID, "ID after a write");
    register_write(7'h7F, 32'hFFFFFFFF);
    register_expect(7'h7F, 32'h0, "unmapped 0x7F");
    register_expect(7'h0A, 32'h0, "unmapped 0x0A");
    register_expect(REG_COMPRESSION, 32'h1, "COMPRESSION at reset");
    register_write(REG_COMPRESSION, 32'hFFFFFFFE);
    register_expect(REG_COMPRESSION, 32'h0, "COMPRESSION after a write of 0xFFFFFFFE");
    register_write(REG_COMPRESSION, 32'hFFFFFFFF);
    register_expect(REG_COMPRESSION, 32'h1, "COMPRESSION after a write of 0xFFFFFFFF");
    register_expect(7'h24, 32'h0, "unmapped 0x24");
    register_read(REG_LINK_STATUS, value);
    if (value[2:0] != 3'b111 || value[15:8] != 8'(host_epoch) || value[31:16] != 16'h0) begin
      fail($sformatf("LINK_STATUS 0x%08x with epoch %0d", value, host_epoch));
    end
    register_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE at reset");
    register_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after the first link up");
    register_write(REG_IRQ_STATUS, 32'h4);
    register_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing link_up");
    if (sb_irq_n === 1'b0) fail("sb_irq_n asserted with no fault");

    // Counters after traffic
    submit_lanes("text_4k", "logs_4k", "hard_4101", 1'b0);
    submit_lanes("random_4k", "database_4k", "zeros_4k", 1'b0);
    wait_all_ended(500);
    foreach (objects[index]) object_bytes_lane[objects[index].lane] += objects[index].source.data.size();
    counters_expect(0, "after traffic");

    // A CRC error to the card: one loss, counted in RX_ERRORS, which the rx reset of the loss leaves alone
    epoch_before = host_epoch;
    pulse_on_fall = 1'b0;
    losses_allowed = 1'b1;
    crc_error_next = 1'b1;
    `WAIT_FOR(losses > 0, 20, "the loss after a CRC error")
    wait_link_back(epoch_before, "a CRC error");
    losses_allowed = 1'b0;
    snapshot(value);
    register_expect(REG_RX_ERRORS, 32'h1, "RX_ERRORS after the loss");
    register_expect(REG_LINK_LOSSES, 32'h1, "LINK_LOSSES after one loss");
    register_read(REG_RX_PACKETS, rx_packets_held);

    // Snapshot with the rx domain held in reset: counters read 0 until done, then rx is stale and keeps its values
    losses_allowed = 1'b1;
    epoch_before = host_epoch;
    register_write(REG_SOFT_RESET, 32'h1);
    register_write(REG_SNAPSHOT, 32'h1);
    register_expect(REG_LANE_BASE, 32'h0, "a counter read during a snapshot");
    #25000.0;
    register_read(REG_SNAPSHOT, value);
    if (value[1] != 1'b1 || value[9] != 1'b1 || value[8] || value[10] || value[11]) begin
      fail($sformatf("SNAPSHOT 0x%08x with rx held in reset", value));
    end
    register_expect(REG_RX_PACKETS, rx_packets_held, "RX_PACKETS from a stale rx domain");
    register_expect(REG_LANE_BASE, 32'(frames_good_lane[0]), "LANE0_OBJECTS with rx stale");
    register_write(REG_SOFT_RESET, 32'h0);
    train_restart = spi_last_rise;
    wait_link_back(epoch_before, "the rx reset");
    losses_allowed = 1'b0;

    // Lane enables: an OPEN for a disabled lane, and the enables in the next STATUS
    register_write(REG_LANE_ENABLE, 32'h5);
    item = submit("text_4k", 1);
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_DISABLED;
    void'(submit("logs_4k", 0));
    wait_all_ended(300);
    epoch_before = host_epoch;
    host_pulse_reset("host reset to see the lane enables");
    wait_link_back(epoch_before, "the host reset");
    if (last_status_lanes != 5) fail($sformatf("STATUS lanes 0x%0x with LANE_ENABLE 0x5", last_status_lanes));
    register_write(REG_LANE_ENABLE, 32'h7);
    losses_allowed = 1'b0;

    // rx_clock_lost: the forwarded clock stops for 3 us
    epoch_before = host_epoch;
    losses_allowed = 1'b1;
    pulse_on_fall = 1'b0;
    dropout_words_request = 375;
    `WAIT_FOR(losses > 0 && sb_rx_trained === 1'b0, 5, "the loss of the forwarded clock")
    note($sformatf("sb_rx_trained fell %0.0f ns after the last forwarded clock edge", rx_trained_fall_after_edge));
    if (rx_trained_fall_after_edge > 2100.0) fail($sformatf("sb_rx_trained fell %0.0f ns after the last rx_clk edge",
                                                            rx_trained_fall_after_edge));
    `WAIT_FOR(sb_irq_n === 1'b0, 5, "sb_irq_n for rx_clock_lost")
    register_expect(REG_FAULT, 32'h2, "FAULT after the clock stopped");
    register_read(REG_IRQ_STATUS, value);
    if (value[0] != 1'b1 || value[1] != 1'b1) fail($sformatf("IRQ_STATUS 0x%08x after the clock stopped", value));
    register_write(REG_FAULT, 32'h2);
    written = spi_last_rise;
    `WAIT_FOR(sb_irq_n !== 1'b0, 1, "sb_irq_n released after clearing FAULT")
    note($sformatf("sb_irq_n released %0.0f ns after the 40th SCK edge of the FAULT write", $realtime - written));
    if ($realtime - written > 160.0) fail("sb_irq_n released more than 160 ns after the FAULT write");
    register_expect(REG_FAULT, 32'h0, "FAULT after the write of 1");
    wait_link_back(epoch_before, "the clock stop");
    expect_cause(CAUSE_CLOCK, "forwarded clock stopped");
    losses_allowed = 1'b0;
  endtask

  // 8. Cases from the message model
  task automatic scenario_host_reset_status();
    int epoch_taken;
    bring_up();
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    pulse_on_fall = 1'b0;
    expect_end_aborts = 1'b1;
    losses_allowed = 1'b1;
    epoch_taken = host_epoch;
    reset_on_status_header = 1'b1;
    crc_error_next = 1'b1;
    `WAIT_FOR(status_header_seen > 0.0, 200, "the STATUS header after the loss")
    `WAIT_FOR(link_ready() && status_arrival > status_header_seen, 300, "the next STATUS")
    if (host_epoch == epoch_taken) fail("the STATUS after the reset repeats the epoch the host took");
    settle_after_loss(800);
  endtask

  // Three stops of 1.9 us with 0.1 us between; packets only while the clock is stopped
  task automatic scenario_dropouts_no_packet();
    realtime last_intact_sent;
    bring_up();
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    pulse_on_fall = 1'b0;
    expect_end_aborts = 1'b1;
    losses_allowed = 1'b1;
    host_quiet = 1'b1;
    #200.0;
    last_intact_sent = last_packet_sent;
    for (int stop = 0; stop < 3; stop++) begin
      dropout_words_request = 238;
      `WAIT_FOR(dropout_words_left > 0, 1, "the dropout to start")
      `WAIT_FOR(dropout_words_left == 0 || losses > 0, 3, "the dropout to end")
      if (losses > 0) break;
      #96.0;
    end
    `WAIT_FOR(losses > 0, 6, "the watchdog loss")
    note($sformatf("loss %0.2f us after the last intact packet", (rx_trained_fall - last_intact_sent) / 1000.0));
    if (rx_trained_fall - last_intact_sent > 4500.0) fail("watchdog loss later than 4 us after the last packet");
    host_quiet = 1'b0;
    wait_link_back(-1, "dropouts with no packet between");
    expect_cause(CAUSE_WATCHDOG, "dropouts with no packet between");
    settle_after_loss(800);
  endtask

  // The host withholds transmit credits, so the last DATA and the good END of a frame wait in the card
  task automatic scenario_loss_end_queued();
    HostObject item;
    bring_up();
    tx_credit_hold = 1'b1;
    item = submit("random_4k", 0);
    item.retry_on_loss = 1'b1;
    `WAIT_FOR(item.data_done && card_data_packets >= TX_FULL_GRANT, 300, "the card to use every transmit credit")
    #60000.0;
    note($sformatf("%0d DATA packets taken, the rest and the END wait for credits", item.frame_packets));
    if (item.ended != ENDED_NOT) fail("the frame ended before the loss, so the case was not exercised");
    pulse_on_fall = 1'b1;
    losses_allowed = 1'b1;
    crc_error_next = 1'b1;
    `WAIT_FOR(losses > 0, 20, "the loss")
    tx_credit_hold = 1'b0;
    wait_link_back(-1, "a loss with a good END queued");
    settle_after_loss(200);
    if (item.ended == ENDED_GOOD) fail("the queued good END reached the host after the loss");
  endtask

  // The host stops DATA on a lane while a credit return is pending; after training only the full grant may come
  task automatic scenario_loss_credit_queued();
    HostObject item;
    bring_up();
    item = submit("random_8k", 0);
    item.retry_on_loss = 1'b1;
    `WAIT_FOR(item.packets_sent >= 12, 100, "twelve DATA packets")
    item.hold_data = 1'b1;
    pulse_on_fall = 1'b1;
    losses_allowed = 1'b1;
    crc_error_next = 1'b1;
    force_idle = 1'b1;
    `WAIT_FOR(losses > 0, 20, "the loss")
    wait_link_back(-1, "a loss with a credit return queued");
    settle_after_loss(200);
  endtask

  // One OPEN, or one short DATA, lost in a 104 ns dropout
  task automatic scenario_dropped(input bit open_packet);
    HostObject item;
    bring_up();
    pulse_on_fall = 1'b0;
    losses_allowed = 1'b1;
    item = submit("text_4k", 0);
    item.retry_on_loss = 1'b1;
    if (open_packet) begin
      dropout_before_open = 1'b1;
    end else begin
      `WAIT_FOR(item.packets_sent >= 8, 100, "eight DATA packets")
      dropout_before_data = 1'b1;
    end
    `WAIT_FOR(losses > 0, 20, "the loss")
    wait_link_back(-1, open_packet ? "a dropped OPEN" : "a dropped DATA");
    expect_cause(CAUSE_GAP, open_packet ? "dropped OPEN" : "dropped DATA");
    if (open_packet && item.ended != ENDED_BY_STATUS) fail("the frame of the dropped OPEN did not end through the STATUS");
    settle_after_loss(300);
  endtask

  task automatic scenario_dropped_end();
    bring_up();
    submit_lanes("text_4k", "logs_4k", "database_4k", 1'b1);
    losses_allowed = 1'b1;
    drop_next_end = 1'b1;
    `WAIT_FOR(losses > 0, 300, "the sequence gap after the dropped END")
    wait_link_back(-1, "a dropped END");
    settle_after_loss(300);
    foreach (objects[index]) begin
      if (objects[index].tag == dropped_end_tag && objects[index].ended != ENDED_BY_STATUS) begin
        fail($sformatf("%s, whose END was dropped, did not end through the STATUS", objects[index].describe()));
      end
    end
  endtask

  // After a loss the host opens a frame with the old epoch between its grant and the new STATUS
  task automatic scenario_open_crossing_status();
    HostObject item;
    bring_up();
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    `WAIT_FOR(input_reached(1024), 200, "objects on their way")
    losses_allowed = 1'b1;
    pulse_on_fall = 1'b0;
    crc_error_next = 1'b1;
    `WAIT_FOR(losses > 0, 20, "the loss")
    item = submit("text_4k", 0);
    item.expect_kind = EXPECT_ABORT;
    early_open_pending = 1'b1;
    wait_link_back(-1, "OPEN crossing STATUS");
    if (item.opened_at > status_arrival || item.opened_at < loss_time) fail("the OPEN did not cross the STATUS");
    if (item.ended != ENDED_BY_STATUS) fail($sformatf("%s opened before the STATUS did not end through it",
                                                       item.describe()));
    settle_after_loss(800);
  endtask

  // A CRC error to the card some words after the host's grant, so that the card's loss falls in its END aborts or
  // its STATUS. Each delay in the list is one loss and retrain.
  task automatic scenario_loss_at_training_end(input int delays [$]);
    bring_up();
    pulse_on_fall = 1'b0;
    losses_allowed = 1'b1;
    foreach (delays[index]) begin
      int losses_before;
      int aborts_before;
      int statuses_before;
      submit_lanes("random_8k", "hard_8k", "text_8193", 1'b0);
      submit_lanes("logs_4k", "database_4k", "text_4k", 1'b0);
      `WAIT_FOR(input_reached(2048), 200, "objects half sent")
      losses_before = losses;
      crc_error_next = 1'b1;
      `WAIT_FOR(losses > losses_before, 20, "the first loss")
      crc_after_grant_words = delays[index];
      aborts_before = end_aborts_seen;
      statuses_before = status_count;
      `WAIT_FOR(losses > losses_before + 1, 200, "the second loss, at the end of training")
      note($sformatf("CRC error %0d words after the grant: %0d END aborts and %0d STATUS taken before the second loss",
                     delays[index], end_aborts_seen - aborts_before, status_count - statuses_before));
      wait_link_back(-1, "a loss at the end of training");
      wait_all_ended(800);
    end
    losses_allowed = 1'b0;
    submit_lanes("logs_4k", "database_4k", "text_4k", 1'b0);
    wait_all_ended(400);
  endtask

  // The first object's slot frees while its frame still drains, and a third OPEN goes in
  task automatic scenario_third_object();
    HostObject first;
    HostObject second;
    HostObject third;
    bring_up();
    first = submit("text_4k", 0);
    second = submit("logs_4k", 0);
    second.hold_data = 1'b1;
    third = submit("database_4k", 0);
    `WAIT_FOR(third.opened, 200, "the third OPEN")
    if (first.ended != ENDED_NOT) fail("the first frame ended before the third OPEN, so the case was not exercised");
    second.hold_data = 1'b0;
    wait_all_ended(400);
  endtask

  // 9. Register and reset behaviours: loss counters, two losses before one STATUS, tx_clk_p at a loss, a W1C write
  // meeting its event, snapshots that meet, frames in a ctrl reset, power-up, slipped words and an overrun
  localparam logic [6:0] REG_PROTOCOL_ERRORS = 7'h1C;
  localparam logic [6:0] REG_LOSSES_BASE     = 7'h28;
  localparam int         CAUSE_OVERRUN       = 15;

  // tx_clk_p stops at a loss: the longest gap between its edges and the level it held
  realtime tx_clock_edge_at;
  realtime tx_clock_gap;
  logic    tx_clock_gap_level;

  always @(posedge tx_clk_p or negedge tx_clk_p) begin
    if ($realtime - tx_clock_edge_at > tx_clock_gap) begin
      tx_clock_gap = $realtime - tx_clock_edge_at;
      tx_clock_gap_level = !tx_clk_p;
    end
    tx_clock_edge_at = $realtime;
  end

  // The gap between edges is the hold plus one bit time
  task automatic tx_clock_stop_expect(input string what);
    note($sformatf("%s: tx_clk_p held %b for %0.0f ns", what, tx_clock_gap_level, tx_clock_gap));
    if (tx_clock_gap < 220.0 || tx_clock_gap > 304.0 || tx_clock_gap_level !== 1'b0) begin
      fail($sformatf("%s: tx_clk_p held %b for %0.0f ns, expected low for 0.22 to 0.3 us", what, tx_clock_gap_level,
                     tx_clock_gap));
    end
  endtask

  task automatic tx_clock_running_expect(input string what);
    if (tx_clock_gap > 4.0) fail($sformatf("%s: tx_clk_p held %b for %0.0f ns, expected it to keep toggling", what,
                                            tx_clock_gap_level, tx_clock_gap));
  endtask

  // Loss counters of the osc domain against the counts each scenario expects
  int loss_expected [16];
  int loss_counted [16];
  int loss_total;
  int loss_rx_errors;

  task automatic loss_counters_expect(input string what, input bit new_snapshot = 1'b1);
    logic [31:0] status;
    logic [31:0] value;
    int          total = 0;
    int          rx_errors = 0;
    if (new_snapshot) begin
      snapshot(status);
      if (status[11]) fail($sformatf("%s: osc domain stale in SNAPSHOT 0x%08x", what, status));
    end
    register_read(REG_LINK_LOSSES, value);
    loss_total = int'(value);
    register_read(REG_RX_ERRORS, value);
    loss_rx_errors = int'(value);
    for (int pair = 0; pair < 8; pair++) begin
      register_read(REG_LOSSES_BASE + 7'(pair), value);
      loss_counted[2 * pair] = int'(value[15:0]);
      loss_counted[2 * pair + 1] = int'(value[31:16]);
    end
    for (int cause = 0; cause < 16; cause++) begin
      total += loss_expected[cause];
      if (cause >= CAUSE_CRC && cause <= CAUSE_GAP) rx_errors += loss_expected[cause];
      if (loss_counted[cause] != loss_expected[cause]) begin
        fail($sformatf("%s: %0d losses counted under cause %0d, expected %0d", what, loss_counted[cause], cause,
                       loss_expected[cause]));
      end
    end
    note($sformatf("%s: LINK_LOSSES %0d, RX_ERRORS %0d", what, loss_total, loss_rx_errors));
    if (loss_total != total) fail($sformatf("%s: LINK_LOSSES %0d, expected %0d", what, loss_total, total));
    if (loss_rx_errors != rx_errors) fail($sformatf("%s: RX_ERRORS %0d, expected %0d", what, loss_rx_errors, rx_errors));
  endtask

  // Packet counters run on across losses: each snapshot is at least the last one plus what crossed since the grant
  logic [31:0] rx_packets_last;
  logic [31:0] tx_packets_last;

  task automatic packet_counters_grow(input string what);
    logic [31:0] value;
    register_read(REG_RX_PACKETS, value);
    note($sformatf("%s: RX_PACKETS %0d after %0d, %0d sent since the grant", what, value, rx_packets_last,
                   numbered_since_grant));
    if (value < rx_packets_last + 32'(numbered_since_grant) - 32'd8) begin
      fail($sformatf("%s: RX_PACKETS %0d, below %0d before the loss", what, value, rx_packets_last));
    end
    rx_packets_last = value;
    register_read(REG_TX_PACKETS, value);
    note($sformatf("%s: TX_PACKETS %0d after %0d, %0d taken since the grant", what, value, tx_packets_last,
                   card_numbered_since_grant));
    if (value < tx_packets_last + 32'(card_numbered_since_grant) - 32'd8) begin
      fail($sformatf("%s: TX_PACKETS %0d, below %0d before the loss", what, value, tx_packets_last));
    end
    tx_packets_last = value;
  endtask

  // sb_link_reset_n driven by the testbench rather than the host model, so no TRAIN from the host can meet it
  task automatic link_reset_pulse(input int width_ns, input int delay_ns = 0);
    #(delay_ns * 1.0);
    sb_link_reset_n = 1'b0;
    #(width_ns * 1.0);
    sb_link_reset_n = 1'b1;
    train_restart = $realtime;
  endtask

  // A CRC error (3), sb_link_reset_n (7) and soft rx (8) and tx (9) resets, each counted under its own cause and
  // none clearing a link counter. TRAIN is never counted, though several hundred crossed during training.
  task automatic scenario_loss_counters();
    int epoch_before;
    bring_up();
    submit_lanes("text_4k", "logs_4k", "hard_4101", 1'b0);
    wait_all_ended(400);
    foreach (objects[index]) object_bytes_lane[objects[index].lane] += objects[index].source.data.size();
    note($sformatf("%0d TRAIN packets taken by the host and %0d sent to the card after sb_rx_trained", card_trains_taken,
                   trains_after_trained));
    if (card_trains_taken < 16) fail("too few TRAIN packets taken for the counter check to tell them apart");
    counters_expect(0, "after training and traffic");
    loss_counters_expect("after the board reset");
    register_expect(REG_PROTOCOL_ERRORS, 32'h0, "PROTOCOL_ERRORS after good traffic");
    register_read(REG_RX_PACKETS, rx_packets_last);
    register_read(REG_TX_PACKETS, tx_packets_last);

    pulse_on_fall = 1'b0;
    losses_allowed = 1'b1;
    epoch_before = host_epoch;
    crc_error_next = 1'b1;
    `WAIT_FOR(losses > 0, 20, "the loss after a CRC error")
    wait_link_back(epoch_before, "a CRC error");
    expect_cause(CAUSE_CRC, "CRC error");
    loss_expected[CAUSE_CRC]++;
    loss_counters_expect("after a CRC error");
    packet_counters_grow("after a CRC error");

    epoch_before = host_epoch;
    link_reset_pulse(1000);
    wait_link_back(epoch_before, "sb_link_reset_n");
    expect_cause(CAUSE_LINK_RESET, "sb_link_reset_n");
    loss_expected[CAUSE_LINK_RESET]++;
    loss_counters_expect("after sb_link_reset_n");
    packet_counters_grow("after sb_link_reset_n");

    for (int bit_number = 0; bit_number < 2; bit_number++) begin
      string what;
      what = bit_number == 0 ? "a soft rx reset" : "a soft tx reset";
      epoch_before = host_epoch;
      register_write(REG_SOFT_RESET, 32'(1 << bit_number));
      #5000.0;
      register_write(REG_SOFT_RESET, 32'h0);
      train_restart = spi_last_rise;
      wait_link_back(epoch_before, what);
      expect_cause(CAUSE_RX_RESET + bit_number, what);
      loss_expected[CAUSE_RX_RESET + bit_number]++;
      loss_counters_expect({"after ", what});
      packet_counters_grow({"after ", what});
    end
    register_expect(REG_PROTOCOL_ERRORS, 32'h0, "PROTOCOL_ERRORS after the losses");
    losses_allowed = 1'b0;
    submit_lanes("random_4k", "database_4k", "zeros_4k", 1'b0);
    wait_all_ended(400);
  endtask

  // A CRC error to the card, then the host's reset pulse while the card retrains: two losses, one STATUS with the
  // first cause and the epoch advanced by two, and each loss counted under its own cause
  task automatic scenario_two_losses();
    int epoch_before;
    int steps;
    bring_up();
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    epoch_before = host_epoch;
    pulse_on_fall = 1'b1;
    expect_end_aborts = 1'b1;
    losses_allowed = 1'b1;
    crc_error_next = 1'b1;
    `WAIT_FOR(losses > 0, 20, "the loss after a CRC error")
    `WAIT_FOR(sb_link_reset_n === 1'b0, 2, "the host's reset pulse")
    wait_link_back(epoch_before, "a CRC error and the host's reset pulse");
    steps = (host_epoch - epoch_before + 256) % 256;
    note($sformatf("two losses: epoch %0d after %0d, cause %0d", host_epoch, epoch_before, last_status_cause));
    expect_cause(CAUSE_CRC, "a CRC error, then sb_link_reset_n before the STATUS");
    if (steps != 2) fail($sformatf("two losses before one STATUS advanced the epoch by %0d", steps));
    loss_expected[CAUSE_CRC]++;
    loss_expected[CAUSE_LINK_RESET]++;
    loss_counters_expect("after two losses");
    settle_after_loss(800);
  endtask

  // IRQ_STATUS bit 1 cleared by a write whose 40th SCK edge comes at a set offset from the fall of sb_link_up.
  // The outcome is fixed only outside the crossing time, about 100 ns, of the osc to ctrl synchronizer: a fall
  // well before the write is cleared with it, and a fall from the cycle the write acts on leaves the bit set.
  task automatic scenario_w1c_recur();
    int          offsets [$];
    logic [31:0] value;
    realtime     start;
    realtime     edge40;
    realtime     apart;
    int          cleared = 0;
    int          kept = 0;
    offsets = '{-400, -200, -100, -60, -40, -20, 0, 20, 40, 60, 100, 200, 400};
    bring_up();
    pulse_on_fall = 1'b0;
    losses_allowed = 1'b1;
    foreach (offsets[index]) begin
      int epoch_before;
      epoch_before = host_epoch;
      register_write(REG_IRQ_STATUS, 32'h6);
      register_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the write");
      #200.0;
      start = $realtime;
      // sb_link_up falls about 80 ns after sb_link_reset_n, and the 40th edge comes 3,950 ns after CS_N falls
      fork
        link_reset_pulse(1000, 3950 + offsets[index] - 80);
      join_none
      register_write(REG_IRQ_STATUS, 32'h2);
      edge40 = spi_last_rise;
      if (edge40 - start > 3960.0) fail("the W1C write did not start at once");
      wait_link_back(epoch_before, "the W1C case");
      apart = link_down_time - edge40;
      register_read(REG_IRQ_STATUS, value);
      note($sformatf("sb_link_up fell %0.0f ns after the 40th edge of the W1C write, IRQ_STATUS 0x%08x", apart, value));
      if (value[1]) kept++;
      else cleared++;
      if (apart >= 60.0 && !value[1]) fail($sformatf("link_down cleared by a write that acted before it (%0.0f ns)", apart));
      if (apart <= -60.0 && value[1]) fail($sformatf("link_down kept after a write that came after it (%0.0f ns)", apart));
    end
    note($sformatf("W1C against its event: %0d kept, %0d cleared", kept, cleared));
    losses_allowed = 1'b0;
  endtask

  task automatic wait_until(input realtime moment);
    if (moment < $realtime) fail($sformatf("a step meant for %0.0f ns came late", moment));
    else #(moment - $realtime);
  endtask

  // A second SNAPSHOT request while one waits on the rx domain held in reset is ignored, so done comes 1,024 ctrl
  // cycles after the first. A request after done starts a new snapshot.
  task automatic scenario_snapshot_twice();
    logic [31:0] value;
    realtime     first;
    int          epoch_before;
    bring_up();
    pulse_on_fall = 1'b0;
    losses_allowed = 1'b1;
    epoch_before = host_epoch;
    register_write(REG_SOFT_RESET, 32'h1);
    #2000.0;
    register_write(REG_SNAPSHOT, 32'h1);
    first = spi_last_rise;
    #5000.0;
    register_write(REG_SNAPSHOT, 32'h1);
    register_read(REG_SNAPSHOT, value);
    if (value[1:0] != 2'b01) fail($sformatf("SNAPSHOT 0x%08x during a snapshot, expected request 1 and done 0", value));
    // A read returns the value of about 0.8 us after its start, and the time-out ends 20.5 us after the request
    wait_until(first + 15000.0);
    register_read(REG_SNAPSHOT, value);
    if (value[1]) fail($sformatf("SNAPSHOT done before the time-out of the first request (0x%08x)", value));
    wait_until(first + 21000.0);
    register_read(REG_SNAPSHOT, value);
    note($sformatf("SNAPSHOT 0x%08x 21.8 us after the first request", value));
    if (value[1:0] != 2'b10 || value[11:8] != 4'h2) begin
      fail($sformatf("SNAPSHOT 0x%08x: the second request was not ignored, or rx is not the one stale domain", value));
    end

    register_write(REG_SNAPSHOT, 32'h1);
    first = spi_last_rise;
    register_read(REG_SNAPSHOT, value);
    if (value[0] != 1'b1) fail($sformatf("SNAPSHOT 0x%08x, a request after done did not start a snapshot", value));
    wait_until(first + 21000.0);
    register_read(REG_SNAPSHOT, value);
    if (value[1:0] != 2'b10) fail($sformatf("SNAPSHOT 0x%08x after the new snapshot's time-out", value));

    register_write(REG_SOFT_RESET, 32'h0);
    train_restart = spi_last_rise;
    wait_link_back(epoch_before, "the rx reset");
    losses_allowed = 1'b0;
    snapshot(value);
    if (value[11:8] != 4'h0) fail($sformatf("stale bits in SNAPSHOT 0x%08x with every domain running", value));
  endtask

  // PLL lock is lost by moving the oscillator 5%, and the retrain time counts from its return
  task automatic oscillator_step(input int width_ns);
    osc_step = 0.05;
    #(width_ns * 1.0);
    osc_step = 0.0;
    train_restart = $realtime;
  endtask

  // A frame whose CS_N falls hold_ns before its first SCK edge, so that CS_N can fall in a reset and every edge
  // come after it. The edges keep the board controller's timing.
  task automatic spi_frame_held(input int edges, input logic [47:0] mosi, output logic [47:0] miso,
                                input int hold_ns);
    wait (!spi_busy);
    spi_busy = 1'b1;
    miso = 48'h0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi[47];
    #(hold_ns * 1.0);
    for (int edge_number = 0; edge_number < edges; edge_number++) begin
      spi_sck = 1'b1;
      spi_last_rise = $realtime;
      miso[47 - edge_number] = spi_miso;
      #50.0;
      spi_sck = 1'b0;
      if (edge_number + 1 < edges) begin
        #5.0;
        spi_mosi = mosi[46 - edge_number];
        #45.0;
      end
    end
    #50.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_frame_end = $realtime;
    spi_busy = 1'b0;
  endtask

  // Frames whose CS_N falls while the ctrl domain is in reset and whose SCK edges all come after the release: a
  // write after a board reset and a read through a loss of PLL lock. Both are ignored, and the next frame is taken.
  task automatic scenario_spi_in_reset();
    logic [47:0] miso;
    #500.0;
    fork
      board_reset(500);
    join_none
    spi_frame_held(40, {1'b0, REG_SCRATCH, 32'h5EED5EED, 8'h00}, miso, 45000);
    note($sformatf("write frame from 0.5 us, CS_N low in the ctrl reset, edges from %0.1f us",
                   (spi_last_rise - 3900.0) / 1000.0));
    if (miso !== 48'h0) fail($sformatf("MISO 0x%012x in a write that began in the ctrl reset", miso));
    register_expect(REG_SCRATCH, 32'h0, "SCRATCH after a write that began in the ctrl reset");
    register_expect(REG_ID, PRODUCT_ID, "ID in the first frame after the ctrl reset");
    `WAIT_FOR(link_ready(), 300, "the link to come up")

    losses_allowed = 1'b1;
    pulse_on_fall = 1'b0;
    register_write(REG_SCRATCH, 32'h600DF00D);
    fork
      oscillator_step(2000);
    join_none
    #1000.0;
    spi_frame_held(48, {1'b1, REG_ID, 8'h00, 32'h0}, miso, 45000);
    note($sformatf("read frame with CS_N low from the loss of PLL lock, edges from %0.1f us",
                   (spi_last_rise - 4700.0) / 1000.0));
    if (miso !== 48'h0) fail($sformatf("MISO 0x%012x in a read that began while PLL lock was lost", miso));
    register_expect(REG_ID, PRODUCT_ID, "ID in the first frame after the lock returned");
    register_expect(REG_SCRATCH, 32'h0, "SCRATCH after the ctrl reset of the lock loss");
    wait_link_back(-1, "a loss of PLL lock");
    register_write(REG_FAULT, 32'h1);
    settle_after_loss(100);
  endtask

  // Power-up with sb_board_reset_n high from the start: the ctrl domain ignores a frame until the PLL locks, and
  // the link trains with epoch 0 and cause 0
  task automatic scenario_power_up();
    logic [47:0] miso;
    sb_board_reset_n = 1'b1;
    #1000.0;
    spi_frame(48, {1'b1, REG_ID, 8'h00, 32'h0}, miso);
    if (miso !== 48'h0) fail($sformatf("MISO 0x%012x in a read before the PLL locked", miso));
    `WAIT_FOR(link_ready(), 300, "the link to come up with no board reset")
    note($sformatf("link up %0.1f us after power-up", link_up_time / 1000.0));
    if (status_epochs.size() != 1 || status_epochs[0] != 0) fail("the first STATUS after power-up is not epoch 0");
    expect_cause(CAUSE_CONFIG, "first STATUS after power-up");
    if (last_status_lanes != 7) fail($sformatf("first STATUS gives lanes 0x%0x", last_status_lanes));
    register_expect(REG_ID, PRODUCT_ID, "ID after power-up");
    register_expect(REG_FAULT, 32'h0, "FAULT after power-up");
    register_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after power-up");
    register_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after the first link up");
    register_expect(REG_SOFT_RESET, 32'h0, "SOFT_RESET after power-up");
    register_expect(REG_LANE_ENABLE, 32'h7, "LANE_ENABLE after power-up");
    register_expect(REG_COMPRESSION, 32'h1, "COMPRESSION after power-up");
    if (sb_irq_n === 1'b0) fail("sb_irq_n asserted after power-up");
    loss_counters_expect("after power-up");
    submit_lanes("text_4k", "logs_4k", "database_4k", 1'b0);
    wait_all_ended(400);
    foreach (objects[index]) object_bytes_lane[objects[index].lane] += objects[index].source.data.size();
    counters_expect(0, "after power-up and traffic");
  endtask

  // The host's stream slips by one, two and three bits against its forwarded clock while the link to the card
  // carries idle words. Each slip is a loss of word alignment (cause 5) within 0.2 us of the first slipped word.
  task automatic scenario_slip();
    bring_up();
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    pulse_on_fall = 1'b0;
    expect_end_aborts = 1'b1;
    losses_allowed = 1'b1;
    for (int bits = 1; bits <= 3; bits++) begin
      int      epoch_before;
      int      losses_before;
      realtime first_slipped;
      epoch_before = host_epoch;
      losses_before = losses;
      host_quiet = 1'b1;
      `WAIT_FOR(tx_queue.size() == 0 && !packet_started && idle_run >= 8 && idle_run < 200, 10, "idle words to the card")
      // The word in flight loses its next bits, so every word after it starts that many bits early
      @(host_word_strobe);
      #1.0;
      host_tx.bit_index = (host_tx.bit_index + bits) % 4;
      @(host_word_strobe);
      first_slipped = $realtime;
      tx_clock_gap = 0.0;
      note($sformatf("the host's stream slipped by %0d bits", bits));
      `WAIT_FOR(losses > losses_before, 2, "the loss after the slip")
      note($sformatf("sb_rx_trained fell %0.0f ns after the first slipped word", rx_trained_fall - first_slipped));
      if (rx_trained_fall - first_slipped > 200.0) fail($sformatf("slip of %0d bits found %0.0f ns after the first slipped word",
                                                                  bits, rx_trained_fall - first_slipped));
      host_quiet = 1'b0;
      wait_link_back(epoch_before, $sformatf("a slip of %0d bits", bits));
      expect_cause(CAUSE_ALIGNMENT, $sformatf("slip of %0d bits", bits));
      tx_clock_stop_expect($sformatf("slip of %0d bits", bits));
      loss_expected[CAUSE_ALIGNMENT]++;
      `WAIT_FOR(input_reached(1024) || all_ended(), 200, "the objects sent again")
    end
    loss_counters_expect("after three slips");
    settle_after_loss(800);
  endtask

  // The host keeps sending DATA to lane 0 past its credits, faster than the lane drains them. The first packet that
  // finds the ten entries held is counted in PROTOCOL_ERRORS, and the loss has cause 15.
  task automatic scenario_overrun();
    HostObject item;
    int        extra = 0;
    realtime   first_extra;
    bring_up();
    item = submit("random_8k", 0);
    item.retry_on_loss = 1'b1;
    pulse_on_fall = 1'b0;
    expect_end_aborts = 1'b1;
    losses_allowed = 1'b1;
    `WAIT_FOR(item.packets_sent >= 1, 100, "the first DATA packet")
    while (losses == 0 && extra < 200) begin
      @(host_word_strobe);
      if (credits[0] == 0 && host_state == HOST_UP && rx_phase == RX_NORMAL) begin
        credits[0] = 1;
        if (extra == 0) first_extra = $realtime;
        extra++;
      end
    end
    `WAIT_FOR(losses > 0, 20, "the loss after the overrun")
    note($sformatf("loss %0.2f us after the first DATA packet beyond the credits, %0d such packets", (rx_trained_fall -
                   first_extra) / 1000.0, extra));
    if (extra == 0) fail("no DATA packet beyond the credits was sent");
    wait_link_back(-1, "an overrun");
    expect_cause(CAUSE_OVERRUN, "DATA beyond the credits");
    loss_expected[CAUSE_OVERRUN]++;
    loss_counters_expect("after the overrun");
    register_expect(REG_PROTOCOL_ERRORS, 32'h1, "PROTOCOL_ERRORS after the overrun");
    settle_after_loss(800);
  endtask

  // One TRAIN packet among the host's numbered packets is a framing error
  task automatic scenario_train_after_numbered();
    int epoch_before;
    bring_up();
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    epoch_before = host_epoch;
    pulse_on_fall = 1'b0;
    expect_end_aborts = 1'b1;
    losses_allowed = 1'b1;
    queue_train();
    note("TRAIN sent after numbered packets");
    wait_link_back(epoch_before, "TRAIN after numbered packets");
    expect_cause(CAUSE_FRAMING, "TRAIN after numbered packets");
    loss_expected[CAUSE_FRAMING]++;
    loss_counters_expect("after TRAIN from the host");
    settle_after_loss(800);
  endtask

  // DATA to lane 2 right behind the host's TXCREDIT full grant reaches the card before it grants the lane, with
  // END aborts ahead of the grants, so it is dropped with no FIFO entry and no credit
  task automatic scenario_data_before_grant();
    logic [31:0] payload [$];
    logic [31:0] status;
    int          epoch_before;
    bring_up();
    submit_lanes("random_8k", "hard_8k", "text_8193", 1'b1);
    `WAIT_FOR(input_reached(2048), 200, "objects half sent")
    epoch_before = host_epoch;
    pulse_on_fall = 1'b0;
    expect_end_aborts = 1'b1;
    losses_allowed = 1'b1;
    crc_error_next = 1'b1;
    `WAIT_FOR(losses > 0, 20, "the loss after a CRC error")
    while (host_state != HOST_UP) @(host_word_strobe);
    payload.push_back(32'h0BADDA7A);
    queue_packet(DATA, 8'hEE, 2'd2, 1'b0, 8'd1, payload);
    note("DATA for lane 2 sent behind the TXCREDIT full grant");
    wait_link_back(epoch_before, "a CRC error");
    settle_after_loss(800);
    snapshot(status);
    register_expect(REG_PROTOCOL_ERRORS, 32'h1, "PROTOCOL_ERRORS after DATA before the grant");
    submit_lanes("logs_4k", "database_4k", "text_4k", 1'b0);
    wait_all_ended(400);
  endtask

  // PLL lock lost while the transmit edge clock start sequence of an earlier loss runs, at steps of 40 ns from the
  // fall of sb_link_up. The STATUS keeps the first cause, and the epoch advances by two.
  task automatic scenario_lock_loss_in_start();
    int offsets [$];
    offsets = '{160, 200, 240, 280, 320};
    bring_up();
    pulse_on_fall = 1'b0;
    losses_allowed = 1'b1;
    foreach (offsets[index]) begin
      int epoch_before;
      int steps;
      epoch_before = host_epoch;
      fork
        link_reset_pulse(1000);
      join_none
      @(negedge sb_link_up);
      #(offsets[index] * 1.0);
      fork
        oscillator_step(2000);
      join_none
      wait_link_back(epoch_before, "a loss of lock in the start sequence");
      steps = (host_epoch - epoch_before + 256) % 256;
      note($sformatf("lock lost %0d ns after sb_link_up fell: epoch advanced by %0d, cause %0d", offsets[index], steps,
                     last_status_cause));
      expect_cause(CAUSE_LINK_RESET, "sb_link_reset_n, then a loss of PLL lock");
      if (steps != 2) fail($sformatf("two losses before one STATUS advanced the epoch by %0d", steps));
      loss_expected[CAUSE_LINK_RESET]++;
      loss_expected[CAUSE_PLL]++;
      register_expect(REG_FAULT, 32'h1, "FAULT after a loss of lock");
      register_write(REG_FAULT, 32'h1);
    end
    loss_counters_expect("after the losses of lock");
    losses_allowed = 1'b0;
    submit_lanes("logs_4k", "database_4k", "text_4k", 1'b0);
    wait_all_ended(400);
  endtask

  // The host's TRAIN pattern slips by a bit every 200 ns for 8 us from the end of the card's eye scan, which makes
  // the later training steps fail. Training starts again and the link is up within 100 us of the last slip.
  task automatic scenario_slip_in_training();
    int starts [$];
    starts = '{39000, 41000, 43000};
    bring_up();
    pulse_on_fall = 1'b0;
    losses_allowed = 1'b1;
    foreach (starts[index]) begin
      int      epoch_before;
      realtime released;
      epoch_before = host_epoch;
      link_reset_pulse(1000);
      released = $realtime;
      #(starts[index] * 1.0);
      for (int slip = 0; slip < 40 && sb_rx_trained !== 1'b1; slip++) begin
        @(host_word_strobe);
        #1.0;
        host_tx.bit_index = (host_tx.bit_index + 1) % 4;
        #200.0;
      end
      train_restart = $realtime;
      note($sformatf("slips from %0.1f to %0.1f us after the release", starts[index] / 1000.0,
                     (train_restart - released) / 1000.0));
      wait_link_back(epoch_before, "slips in training");
      if ((host_epoch - epoch_before + 256) % 256 != 1) fail("a restart of training advanced the epoch");
      expect_cause(CAUSE_LINK_RESET, "slips in training");
    end
    losses_allowed = 1'b0;
    submit_lanes("logs_4k", "database_4k", "text_4k", 1'b0);
    wait_all_ended(400);
  endtask

  // 10. Start values, and the forwarded clock lost after the receive watchdog

  // Power-up with sb_board_reset_n high throughout, and optionally one 1 us pulse of sb_link_reset_n in the first
  // training, or the host's transmitter, forwarded clock included, started 30 to 60 us after configuration, so that
  // the rx domain first runs long after the others have left reset. With any start values the first STATUS carries
  // cause 0, and its epoch counts the pulse alone.
  task automatic scenario_power_up_start(input bit link_reset, input bit late_host = 1'b0);
    logic [31:0] value;
    int          epoch;
    sb_board_reset_n = 1'b1;
    pulse_on_fall = 1'b0;
    epoch = link_reset ? 1 : 0;
    if (late_host) begin
      int delay_ns;
      host_tx_enable = 1'b0;
      delay_ns = random_range(30000, 60000);
      note($sformatf("host transmitter starts %0.1f us after power-up", delay_ns / 1000.0));
      #(delay_ns * 1.0);
      host_tx_enable = 1'b1;
    end
    // The host resets its own receiver with the pulse, because the card's TRAIN stops in the middle of a packet
    if (link_reset) begin
      #50000.0;
      if (sb_rx_trained !== 1'b0 || status_count != 0) fail("the first training ended before the link reset pulse");
      pulse_ns = 1000;
      host_pulse_reset("sb_link_reset_n in the first training");
      `WAIT_FOR(host_state == HOST_TRAIN, 2, "the end of the pulse")
      losses_allowed = 1'b0;
      loss_expected[CAUSE_LINK_RESET]++;
    end
    `WAIT_FOR(link_ready(), 300, "the first training to end")
    note($sformatf("link up %0.1f us after power-up", link_up_time / 1000.0));
    if (status_epochs.size() != 1 || status_epochs[0] != epoch) begin
      fail($sformatf("first STATUS after power-up has epoch %0d, expected %0d", host_epoch, epoch));
    end
    expect_cause(CAUSE_CONFIG, "first STATUS after power-up");
    register_read(REG_LINK_STATUS, value);
    if (value[2:0] != 3'b111 || value[15:8] != 8'(epoch)) begin
      fail($sformatf("LINK_STATUS 0x%08x, expected epoch %0d", value, epoch));
    end
    register_expect(REG_FAULT, 32'h0, "FAULT after power-up");
    if (sb_irq_n === 1'b0) fail("sb_irq_n asserted after power-up");
    if (link_reset) begin
      loss_counters_expect("after the first training");
    end else begin
      packet_counters_exact("after power-up");
      loss_counters_expect("after the first training", 1'b0);
    end
  endtask

  // Link packet counters equal to the packets at the pins. The copies are taken within 16 ctrl cycles of the
  // SNAPSHOT write, so the write's 40th SCK edge is placed where no packet crosses either way within 0.5 us of it.
  // The card's keepalives are its own choice, so the edge goes midway between two of them, spaced as the last two
  // seen, and the host sends its own keepalive early. A moment that turns out not to be quiet is tried again
  // later, and the check fails if none is found 20 to 30 us after sb_link_up.
  localparam realtime QUIET_NS = 500.0;

  function automatic int packets_near(input realtime starts[$], input int words[$], input realtime moment);
    int count = 0;
    foreach (starts[index]) begin
      if (starts[index] < moment + QUIET_NS && starts[index] + 8.0 * words[index] > moment - QUIET_NS) count++;
    end
    return count;
  endfunction

  function automatic int packets_before(input realtime starts[$], input realtime moment);
    int count = 0;
    foreach (starts[index]) if (starts[index] < moment) count++;
    return count;
  endfunction

  // +idle_at_snapshot sends the host's keepalive at the edge itself, so that no moment is quiet
  task automatic host_idle_before(input realtime moment);
    realtime lead;
    lead = $test$plusargs("idle_at_snapshot") ? 0.0 : 700.0;
    wait_until(moment - lead);
    force_idle = 1'b1;
  endtask

  task automatic packet_counters_exact(input string what);
    realtime     earliest;
    realtime     latest;
    realtime     planned;
    realtime     period;
    realtime     moment;
    bit          quiet;
    int          host_near;
    int          card_near;
    int          rx_expected;
    int          tx_expected;
    logic [31:0] status;
    logic [31:0] value;

    earliest = link_up_time + 20000.0;
    latest = link_up_time + 30000.0;
    wait_deadline(earliest - 4500.0);
    quiet = 1'b0;
    while (!quiet) begin
      int seen;
      seen = card_sent_at.size();
      period = seen < 2 ? 0.0 : card_sent_at[seen - 1] - card_sent_at[seen - 2];
      if (period < 1000.0 || period > 2700.0) begin
        fail($sformatf("%s: the card's last two packets at the pins are %0.0f ns apart, not a keepalive period", what,
                       period));
        return;
      end
      planned = card_sent_at[seen - 1] + (8.0 * card_sent_words[seen - 1] + period) / 2.0;
      while (planned < earliest || planned < $realtime + 4100.0) planned += period;
      if (planned > latest) begin
        fail($sformatf("%s: no moment 20 to 30 us after sb_link_up with no packet within 0.5 us", what));
        return;
      end
      fork
        host_idle_before(planned);
      join_none
      wait_until(planned - 3950.0);
      register_write(REG_SNAPSHOT, 32'h1);
      moment = spi_last_rise;
      wait_until(moment + QUIET_NS + 100.0);
      host_near = packets_near(host_sent_at, host_sent_words, moment);
      card_near = packets_near(card_sent_at, card_sent_words, moment);
      quiet = host_near == 0 && card_near == 0;
      note($sformatf("%s: SNAPSHOT 40th SCK edge %0.2f us after sb_link_up, %0d host and %0d card packets within 0.5 us",
                     what, (moment - link_up_time) / 1000.0, host_near, card_near));
      earliest = $realtime;
    end

    status = 32'h0;
    for (int poll = 0; poll < 4 && !status[1]; poll++) register_read(REG_SNAPSHOT, status);
    if (status[1:0] != 2'b10 || status[11:8] != 4'h0) fail($sformatf("%s: SNAPSHOT 0x%08x", what, status));
    foreach (card_sent_sequence[index]) begin
      if (card_sent_sequence[index] != index % 256) begin
        fail($sformatf("%s: packet %0d of the card at the pins has sequence number %0d, so the watch lost some",
                       what, index, card_sent_sequence[index]));
        break;
      end
    end

    rx_expected = packets_before(host_sent_at, moment);
    tx_expected = packets_before(card_sent_at, moment);
    register_read(REG_RX_PACKETS, value);
    note($sformatf("%s: RX_PACKETS %0d, the host sent %0d numbered packets", what, value, rx_expected));
    if (value !== 32'(rx_expected)) begin
      fail($sformatf("%s: RX_PACKETS %0d, the host sent %0d numbered packets", what, value, rx_expected));
    end
    register_read(REG_TX_PACKETS, value);
    note($sformatf("%s: TX_PACKETS %0d, the card sent %0d numbered packets", what, value, tx_expected));
    if (value !== 32'(tx_expected)) begin
      fail($sformatf("%s: TX_PACKETS %0d, the card sent %0d numbered packets", what, value, tx_expected));
    end
  endtask

  // One IDLE packet, then idle words only, so the card's watchdog counts from the end of that packet on the pairs
  task automatic host_quiet_from(output realtime quiet_end);
    logic [31:0] none [$];
    host_quiet = 1'b1;
    queue_packet(IDLE, 8'h00, 2'd0, 1'b0, 8'd0, none);
    while (tx_queue.size() > 0 || packet_started) @(host_word_strobe);
    quiet_end = last_packet_sent + 16.0;
  endtask

  // A clock plan set just after a word start stops the clock at the word start after the next, and the last edge
  // is the last bit boundary of the word before
  task automatic clock_plan_start(input realtime moment, input int plan [$], output realtime stopped);
    wait_until(moment - 14.0);
    clock_plan = plan;
    @(host_word_strobe);
    #9.0;
    stopped = last_rx_clock_edge;
  endtask

  task automatic wait_deadline(input realtime deadline);
    if ($realtime < deadline) #(deadline - $realtime);
  endtask

  // Link up and idle, and the forwarded clock stopped 2.15 to 2.5 us after the host's last packet for 3 us. The
  // receive watchdog runs out first and gives the STATUS its cause, but the stop began while the receiver was
  // trained, so rx_clock_lost is set and a loss is counted under cause 1 as well. At 2.1 us the watchdog runs out
  // about 4.11 us after the packet and the clock monitor within a few oscillator cycles of it, so the STATUS cause
  // would depend on the cycle.
  task automatic scenario_watchdog_clock_stop(input int offsets [$]);
    bring_up();
    pulse_on_fall = 1'b0;
    losses_allowed = 1'b1;
    foreach (offsets[index]) begin
      int          epoch_before;
      int          losses_before;
      int          steps;
      realtime     quiet_end;
      realtime     stopped;
      logic [31:0] value;
      string       what;
      what = $sformatf("a 3 us clock stop %0d ns after the host's last packet", offsets[index]);
      epoch_before = host_epoch;
      losses_before = losses;
      host_quiet_from(quiet_end);
      clock_plan_start(quiet_end + offsets[index], '{-375}, stopped);
      note($sformatf("forwarded clock stopped %0.0f ns after the host's last packet ended", stopped - quiet_end));
      `WAIT_FOR(losses > losses_before, 3, "the watchdog loss")
      host_quiet = 1'b0;
      note($sformatf("sb_rx_trained fell %0.0f ns after the host's last packet, %0.0f ns into the stop",
                     rx_trained_fall - quiet_end, rx_trained_fall - stopped));

      // rx_clock_lost 2 us into the stop, and sb_irq_n with the reset IRQ_ENABLE
      wait_deadline(stopped + 2000.0);
      while (sb_irq_n !== 1'b0 && $realtime < stopped + 2500.0) #10.0;
      if (sb_irq_n !== 1'b0) fail($sformatf("%s: sb_irq_n not asserted 2.5 us into the stop", what));
      else note($sformatf("sb_irq_n asserted %0.0f ns into the stop", $realtime - stopped));
      wait_deadline(stopped + 3000.0);
      train_restart = $realtime;

      wait_link_back(epoch_before, what);
      steps = (host_epoch - epoch_before + 256) % 256;
      note($sformatf("%s: epoch %0d after %0d, cause %0d", what, host_epoch, epoch_before, last_status_cause));
      expect_cause(CAUSE_WATCHDOG, what);
      if (steps != 2) fail($sformatf("%s: epoch advanced by %0d, expected 2 (watchdog and clock)", what, steps));
      register_expect(REG_FAULT, 32'h2, {what, ": FAULT"});
      register_read(REG_IRQ_STATUS, value);
      if (!value[0]) fail($sformatf("%s: IRQ_STATUS 0x%08x without the fault bit", what, value));
      if (sb_irq_n !== 1'b0) fail($sformatf("%s: sb_irq_n released with FAULT set", what));
      loss_expected[CAUSE_WATCHDOG]++;
      loss_expected[CAUSE_CLOCK]++;
      loss_counters_expect({"after ", what});
      register_write(REG_FAULT, 32'h3);
      register_write(REG_IRQ_STATUS, 32'h6);
      #200.0;
      if (sb_irq_n === 1'b0) fail($sformatf("%s: sb_irq_n still asserted after clearing FAULT", what));
    end
    losses_allowed = 1'b0;
  endtask

  // Three stops of 1.904 us with 96 ns of clock between them, the first placed so that the watchdog runs out in
  // the second. The forwarded clock is never gone for 2 us, so FAULT stays clear and no loss has cause 1, although
  // the receive edge clock start sequence after the watchdog's loss may hold clk_rx through the 96 ns.
  realtime irq_asserted_at;

  always @(negedge sb_irq_n) irq_asserted_at = $realtime;

  task automatic scenario_clock_stops_no_fault(input int starts [$]);
    bring_up();
    pulse_on_fall = 1'b0;
    losses_allowed = 1'b1;
    foreach (starts[index]) begin
      int          epoch_before;
      int          losses_before;
      realtime     quiet_end;
      realtime     stopped;
      realtime     case_start;
      logic [31:0] value;
      string       what;
      what = $sformatf("three 1.904 us clock stops from %0d ns after the host's last packet", starts[index]);
      epoch_before = host_epoch;
      losses_before = losses;
      case_start = $realtime;
      host_quiet_from(quiet_end);
      clock_plan_start(quiet_end + starts[index], '{-238, 12, -238, 12, -238}, stopped);
      `WAIT_FOR(losses > losses_before, 8, "the watchdog loss")
      host_quiet = 1'b0;
      note($sformatf("sb_rx_trained fell %0.0f ns after the host's last packet, %0.0f ns into the second stop",
                     rx_trained_fall - quiet_end, rx_trained_fall - stopped - 2000.0));
      if (rx_trained_fall < stopped + 2000.0 || rx_trained_fall > stopped + 3904.0) begin
        fail($sformatf("%s: the watchdog loss came outside the second stop, so the case was not exercised", what));
      end
      `WAIT_FOR(clock_plan_words == 0 && clock_plan.size() == 0, 8, "the last stop to end")
      train_restart = $realtime;
      wait_link_back(epoch_before, what);
      expect_cause(CAUSE_WATCHDOG, what);
      register_expect(REG_FAULT, 32'h0, {what, ": FAULT"});
      register_read(REG_IRQ_STATUS, value);
      if (value[0]) fail($sformatf("%s: IRQ_STATUS 0x%08x with the fault bit", what, value));
      if (irq_asserted_at > case_start) fail($sformatf("%s: sb_irq_n asserted at %0.0f ns", what, irq_asserted_at));
      loss_expected[CAUSE_WATCHDOG]++;
      loss_counters_expect({"after ", what});
    end
    losses_allowed = 1'b0;
  endtask

  // One object on each lane as the first after power-up, or as the first after a core reset with no traffic
  // before it and 50 us idle after the link is back, with the lanes' pipelines at their start values
  task automatic scenario_first_objects(input bit core_reset);
    string names [$];
    names = short_form ? '{"random_4k", "text_4k"} : '{"random_4k", "text_4k", "random_8k", "text_8193", "text_16385"};
    sb_board_reset_n = 1'b1;
    `WAIT_FOR(link_ready(), 300, "the first training to end")
    if (core_reset) begin
      int epoch_before;
      epoch_before = host_epoch;
      pulse_on_fall = 1'b0;
      losses_allowed = 1'b1;
      register_write(REG_SOFT_RESET, 32'h4);
      #2000.0;
      register_write(REG_SOFT_RESET, 32'h0);
      train_restart = spi_last_rise;
      wait_link_back(epoch_before, "a core reset");
      expect_cause(CAUSE_CORE_RESET, "core reset");
      losses_allowed = 1'b0;
      #50000.0;
    end
    for (int lane = 0; lane < 3; lane++) void'(submit(names[random_range(0, names.size() - 1)], lane));
    wait_all_ended(400);
    foreach (objects[index]) begin
      note($sformatf("%s opened at %0.1f us", objects[index].describe(), objects[index].opened_at / 1000.0));
      if (!core_reset && objects[index].opened_at > 200000.0) begin
        fail($sformatf("%s opened more than 200 us after power-up", objects[index].describe()));
      end
    end
  endtask

  // 11. Repeat-table mode

  // The same objects with the mode on, off, and on again after a ctrl reset
  task automatic scenario_repeat_modes();
    bring_up();
    register_expect(REG_COMPRESSION, 32'h1, "COMPRESSION after the board reset");
    submit_lanes("repeat_all", "text_16385", "hard_16385", 1'b0);
    wait_all_ended(400);

    compression_write(1'b0);
    register_expect(REG_COMPRESSION, 32'h0, "COMPRESSION after a write of 0");
    submit_lanes("repeat_all", "text_16385", "hard_16385", 1'b0);
    wait_all_ended(400);

    register_write(REG_SOFT_RESET, 32'h8);
    register_expect(REG_COMPRESSION, 32'h1, "COMPRESSION after the ctrl reset");
    repeat_tables_written = 1'b1;
    submit_lanes("repeat_all", "text_16385", "hard_16385", 1'b0);
    wait_all_ended(400);
  endtask

  // Lane 0's back end still coding a later block of one object while its match finder has started the next in
  // the other mode. Counted by the earlier object's mode, at the end of the table build, where the repeat
  // decision is taken. The card model counts its own version of the same overlap. The probe reaches into the
  // RTL's hierarchy, so it is built only on request (LANE_PROBE), and never around a netlist.
  int repeat_overlaps [2];
  bit lane_modes_sampled [$];

`ifdef LANE_PROBE
  always @(posedge dut.lanes[0].compress.clk) begin
    if (dut.lanes[0].compress.tables_done && !dut.lanes[0].compress.head.first_block &&
        dut.lanes[0].compress.head.object_id != dut.lanes[0].compress.ring.fill_object &&
        dut.lanes[0].compress.head.repeat_mode != dut.lanes[0].compress.ring.object_repeat) begin
      repeat_overlaps[dut.lanes[0].compress.head.repeat_mode]++;
    end
    if (dut.lanes[0].compress.accept) lane_modes_sampled.push_back(dut.lanes[0].compress.repeat_tables);
  end
`endif

  // The bit changed while lane 0 holds one two-block object in its back end and the next in its match finder,
  // first from on to off and then back. Each object expects the model's frame in the mode of its own start.
  task automatic scenario_repeat_switch();
    HostObject chain [3];
    string     started = "";
    bring_up();
    foreach (chain[index]) begin
      chain[index] = submit("repeat_all", 0);
      chain[index].repeat_tables = index != 1;
    end
    // +no_switch leaves the bit on, so the overlap checks below must fail
    if ($test$plusargs("no_switch")) begin
      chain[1].repeat_tables = 1'b1;
    end else begin
      for (int index = 0; index < 2; index++) begin
        `WAIT_FOR(chain[index].bytes_sent >= 2048, 300, "the object before the switch to start")
        compression_write(index == 1);
      end
    end
    wait_all_ended(800);

`ifdef CARD_MODEL
    repeat_overlaps = dut.mode_overlaps;
    lane_modes_sampled = dut.lane0_modes;
`else
`ifndef LANE_PROBE
    fail("built without the lane probe (LANE_PROBE)");
`endif
`endif
    foreach (lane_modes_sampled[index]) started = {started, lane_modes_sampled[index] ? "1" : "0"};
    note($sformatf("lane 0 sampled the bit as %s at its object starts", started));
    note($sformatf("lane 0 blocks coded after the next object started in the other mode: %0d from on, %0d from off",
                   repeat_overlaps[1], repeat_overlaps[0]));
    if (started != "101") fail($sformatf("lane 0 sampled the bit as %s at its object starts, expected 101", started));
    if (repeat_overlaps[1] == 0) fail("no block of an object in mode on was coded after the next one started off");
    if (repeat_overlaps[0] == 0) fail("no block of an object in mode off was coded after the next one started on");
  endtask

  // Objects aborted after their first block, each followed by the same object on its lane, whose first block
  // must not repeat a table that the aborted frame left behind. Lanes 0 and 2 abort by DATA for the queued object
  // (reason 5) with a later block still in the match finder. Lane 1 aborts by DATA past the length (reason 4) in
  // the packet of the last byte, when the second 8 KB block has already closed.
  task automatic scenario_repeat_abort();
    HostObject item;
    bring_up();
    item = submit("repeat_all", 0);
    item.send_bytes = 12288;
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_FEWER;
    void'(submit("repeat_all", 0));

    item = submit("text_16385", 1);
    item.extra_words = 2;
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_MORE;
    void'(submit("text_16385", 1));

    item = submit("hard_16385", 2);
    item.send_bytes = 9216;
    item.expect_kind = EXPECT_REASON;
    item.expect_reason = REASON_FEWER;
    void'(submit("hard_16385", 2));
    wait_all_ended(600);
  endtask

  // Final checks on every object, and the good frames written out for the decoder
  function automatic void final_checks();
    int handle = 0;
    int handle_off = 0;
    int written = 0;
    if (frame_folder != "") begin
      handle = $fopen({frame_folder, "/frames.txt"}, "w");
      handle_off = $fopen({frame_folder, "/frames_off.txt"}, "w");
    end
    foreach (objects[index]) begin
      HostObject item;
      item = objects[index];
      if (!item.opened && item.expect_kind != EXPECT_NO_END) begin
        fail($sformatf("%s was never opened", item.describe()));
        continue;
      end
      if (item.end_count == 0 && item.expect_kind != EXPECT_NO_END) fail($sformatf("%s never ended", item.describe()));
      if (item.must_end_abort && item.ended != ENDED_ABORT) begin
        fail($sformatf("%s was in the card's frame table at the loss but got no END abort", item.describe()));
      end
      case (item.expect_kind)
        EXPECT_GOOD: if (!item.in_flight_at_loss && item.ended != ENDED_GOOD && item.end_count > 0) begin
          fail($sformatf("%s ended with abort (reason %0d)", item.describe(), item.end_reason));
        end
        EXPECT_ABORT: if (item.ended == ENDED_GOOD) fail($sformatf("%s ended good, expected abort", item.describe()));
        EXPECT_REASON: if (item.ended != ENDED_ABORT || item.end_reason != item.expect_reason) begin
          fail($sformatf("%s ended %s reason %0d, expected END abort reason %0d", item.describe(), item.ended.name(),
                         item.end_reason, item.expect_reason));
        end
        EXPECT_NO_END: if (item.ended == ENDED_GOOD || item.ended == ENDED_ABORT) begin
          fail($sformatf("%s got an END, expected none", item.describe()));
        end
        default: ;
      endcase
      if (item.ended == ENDED_GOOD && handle != 0 && item.announced == item.source.data.size()) begin
        string path;
        int    frame_handle;
        path = $sformatf("%s/%s_%0d.zst", frame_folder, scenario, item.number);
        frame_handle = $fopen(path, "wb");
        foreach (item.frame[position]) $fwrite(frame_handle, "%c", item.frame[position]);
        $fclose(frame_handle);
        $fdisplay(item.repeat_tables ? handle : handle_off, "%s %s", path, item.source.name);
        written++;
      end
    end
    if (handle != 0) $fclose(handle);
    if (handle_off != 0) $fclose(handle_off);
    note($sformatf("%0d objects, %0d good frames written, %0d losses", objects.size(), written, losses));
    if (link_up_lag_min <= link_up_lag_max) begin
      note($sformatf("sb_link_up rose %0d times, %0.0f to %0.0f ns after the CRC word of the STATUS at the pins",
                     link_up_rises, link_up_lag_min, link_up_lag_max));
    end
  endfunction

  task automatic finish_run();
    final_checks();
    if (failures == 0) $display("PASS %s", scenario);
    else $display("FAIL %s: %0d failures, first: %s", scenario, failures, first_failure);
    $finish;
  endtask

  task automatic run_scenario();
    case (scenario)
      "smoke": scenario_smoke();
      "stalls": scenario_stalls();
      "errors": scenario_errors();
      "errors_more": scenario_errors_more();
      "loss": scenario_loss();
      "reset_rx": soft_reset_case(0, CAUSE_RX_RESET, "soft rx reset");
      "reset_tx": soft_reset_case(1, CAUSE_TX_RESET, "soft tx reset");
      "reset_core": soft_reset_case(2, CAUSE_CORE_RESET, "soft core reset");
      "reset_ctrl": scenario_reset_ctrl();
      "reset_link": scenario_reset_link();
      "reset_board": scenario_reset_board();
      "pll_lock_loss": scenario_pll_lock_loss();
      "dropout": scenario_dropout();
      "registers": scenario_registers();
      "host_reset_status": scenario_host_reset_status();
      "dropouts_no_packet": scenario_dropouts_no_packet();
      "loss_end_queued": scenario_loss_end_queued();
      "loss_credit_queued": scenario_loss_credit_queued();
      "dropped_open": scenario_dropped(1'b1);
      "dropped_data": scenario_dropped(1'b0);
      "dropped_end": scenario_dropped_end();
      "open_crossing_status": scenario_open_crossing_status();
      "loss_at_training_end": scenario_loss_at_training_end(short_form ? '{16, 32} : '{8, 16, 24, 32, 40, 48, 52, 56, 60, 64});
      "third_object": scenario_third_object();
      "loss_counters": scenario_loss_counters();
      "two_losses": scenario_two_losses();
      "w1c_recur": scenario_w1c_recur();
      "snapshot_twice": scenario_snapshot_twice();
      "spi_in_reset": scenario_spi_in_reset();
      "power_up": scenario_power_up();
      "slip": scenario_slip();
      "overrun": scenario_overrun();
      "train_after_numbered": scenario_train_after_numbered();
      "data_before_grant": scenario_data_before_grant();
      "lock_loss_in_start": scenario_lock_loss_in_start();
      "slip_in_training": scenario_slip_in_training();
      "repeat_modes": scenario_repeat_modes();
      "repeat_switch": scenario_repeat_switch();
      "repeat_abort": scenario_repeat_abort();
      "power_up_start": scenario_power_up_start(1'b0);
      "power_up_link_reset": scenario_power_up_start(1'b1);
      "power_up_late_host": scenario_power_up_start(1'b0, 1'b1);
      "watchdog_clock_stop": scenario_watchdog_clock_stop(short_form ? '{2150, 2500} : '{2150, 2200, 2300, 2400, 2500});
      "clock_stops_no_fault": scenario_clock_stops_no_fault(short_form ? '{300} : '{300, 450, 1100});
      "first_objects": scenario_first_objects(1'b0);
      "core_reset_objects": scenario_first_objects(1'b1);
      default: fail($sformatf("unknown scenario %s", scenario));
    endcase
  endtask

  initial begin
    int    seed;
    string flip;
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("frames=%s", frame_folder));
    void'($value$plusargs("limit_us=%d", limit_us));
    short_form = $test$plusargs("short");
    host_debug = $test$plusargs("host_debug");
    host_init();
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E3779B1 + 32'h1234567;
    load_cases();
    if ($value$plusargs("flip=%s", flip)) begin
      TestCase item;
      int      middle;
      item = find_case(flip);
      middle = item.frame.size() / 2;
      item.frame[middle] = item.frame[middle] ^ 8'h01;
      note($sformatf("wrong expectation: byte %0d of the frame of %s flipped", middle, flip));
    end
    if ($test$plusargs("swap_modes")) begin
      foreach (cases[name]) begin
        byte unsigned frame[$];
        frame = cases[name].frame;
        cases[name].frame = cases[name].frame_off;
        cases[name].frame_off = frame;
      end
      note("wrong expectation: the model's frames with repeat-table mode on and off swapped");
    end
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("time limit of %0d us", limit_us));
        finish_run();
      end
    join_none
    run_scenario();
    finish_run();
  end
