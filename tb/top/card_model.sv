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

  // The card recognises each object by its bytes and returns the model's frame of it, with coarse timing.
  // +card_fault=NAME breaks one rule, so that the testbench can be seen to catch it.
  string fault = "";
  int    train_us = 5;

  initial begin
    void'($value$plusargs("card_fault=%s", fault));
    if (fault == "late_retrain") train_us = 120;
  end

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

  // Supervisor state
  int  epoch;
  int  cause = CAUSE_CONFIG;
  bit  rx_trained;
  bit  tx_trained;
  bit  link_up;
  bit  status_queued;
  bit  granted;
  int  tx_credits;
  bit  rx_hold;
  bit  tx_hold;
  bit  board_hold;
  bit  pll_hold;
  bit  link_reset_hold;
  int  generation;

  // Registers
  logic [31:0] scratch;
  logic [3:0]  soft_reset;
  logic [2:0]  lane_enable = 3'h7;
  bit          repeat_tables = 1'b1;
  logic [1:0]  fault_bits;
  logic [2:0]  irq_enable = 3'h1;
  logic [2:1]  irq_status;
  logic [31:0] counter [16];
  logic [31:0] held [16];
  bit          snapshot_busy;
  logic [3:0]  stale;
  bit          snapshot_done;

  // Counters 0 to 11 are the lanes' (objects, aborts, input bytes, output bytes), then RX_PACKETS, RX_ERRORS,
  // TX_PACKETS and LINK_LOSSES
  assign sb_rx_trained = rx_trained;
  assign sb_link_up = link_up;
  assign sb_irq_n = !(|({irq_status, |fault_bits} & irq_enable));

  // Transmitter
  logic [31:0] tx_next = IDLE_WORD;
  logic        tx_strobe;
  logic        tx_running;
  logic [31:0] tx_queue[$];
  int          tx_sequence;
  int          idle_run;
  int          rotation;

  assign tx_running = !tx_hold && !board_hold && !pll_hold && !soft_reset[1];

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
  logic        rx_aligned;
  logic        rx_strobe;
  logic [31:0] rx_word;
  logic [31:0] rx_packet[$];
  int          rx_remaining;
  int          rx_sequence = 255;
  bit          rx_numbered;
  realtime     last_intact;
  realtime     last_rx_edge;

  function automatic bit rx_held();
    return rx_hold || board_hold || link_reset_hold || soft_reset[0];
  endfunction

  assign rx_reset = rx_hold || board_hold || link_reset_hold || soft_reset[0];

  link_deserializer #(.SAMPLE_PS(1500)) receiver (
    .reset(rx_reset),
    .clk_p(rx_clk_p),
    .data_p(rx_data_p),
    .trained(rx_aligned),
    .word_strobe(rx_strobe),
    .word(rx_word)
  );

  always @(posedge rx_clk_p or negedge rx_clk_p) last_rx_edge = $realtime;

  // Loss of the link
  function automatic void declare_loss(input int reason_cause, input bit clear_table);
    epoch = fault == "status_same_epoch" ? epoch : (epoch + 1) % 256;
    cause = reason_cause;
    counter[15]++;
    rx_trained = 1'b0;
    tx_trained = 1'b0;
    if (link_up) irq_status[1] = 1'b1;
    link_up = 1'b0;
    status_queued = 1'b0;
    granted = 1'b0;
    tx_credits = 0;
    rx_numbered = 1'b0;
    rx_sequence = 255;
    rx_remaining = 0;
    tx_queue.delete();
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
        if (clear_table) table_by_tag[tag] = null;
        else table_by_tag[tag].marked = 1'b1;
      end
    end
    counter[12] = 0;
    counter[13] = 0;
    counter[14] = 0;
    rx_hold = 1'b1;
    tx_hold = 1'b1;
    fork
      restart(generation);
    join_none
  endfunction

  task automatic restart(input int started);
    #500.0;
    if (started != generation) return;
    rx_hold = 1'b0;
    tx_hold = 1'b0;
  endtask

  // Receiver training and the clock and packet watches
  realtime aligned_since;
  always @(posedge osc_clk) begin
    if (rx_held() || !rx_aligned) aligned_since = $realtime;
    if (!rx_trained && rx_aligned && !rx_held() && !soft_reset[1] && !soft_reset[2] && !pll_hold
        && $realtime - aligned_since > train_us * 1000.0) begin
      rx_trained = 1'b1;
      last_intact = $realtime;
    end
    if (rx_trained && $realtime - last_rx_edge > 2000.0) begin
      fault_bits[1] = 1'b1;
      declare_loss(CAUSE_CLOCK, 1'b0);
    end
    if (rx_trained && rx_numbered && $realtime - last_intact > 4000.0) declare_loss(CAUSE_WATCHDOG, 1'b0);
  end

  // sb_link_reset_n, 16 equal samples on osc
  int link_reset_samples;
  always @(posedge osc_clk) begin
    if (sb_link_reset_n == !link_reset_hold) link_reset_samples = 0;
    else link_reset_samples++;
    if (link_reset_samples == 16) begin
      link_reset_hold = !sb_link_reset_n;
      link_reset_samples = 0;
      if (link_reset_hold) declare_loss(CAUSE_LINK_RESET, 1'b0);
    end
  end

  // Board reset and the oscillator watch standing for PLL lock
  realtime osc_last;
  realtime osc_good_since;
  always @(posedge osc_clk) begin
    realtime period;
    period = $realtime - osc_last;
    osc_last = $realtime;
    if (period < 9.8 || period > 10.2) begin
      osc_good_since = $realtime;
      if (!pll_hold && !board_hold) begin
        pll_hold = 1'b1;
        fault_bits[0] = 1'b1;
        reset_registers();
        declare_loss(CAUSE_PLL, 1'b1);
      end
    end else if (pll_hold && $realtime - osc_good_since > 5000.0) begin
      pll_hold = 1'b0;
    end
  end

  always @(negedge sb_board_reset_n) begin
    board_hold = 1'b1;
    fault_bits = 2'b00;
    reset_registers();
    for (int index = 0; index < 16; index++) begin
      counter[index] = 0;
      held[index] = 0;
    end
    declare_loss(CAUSE_SUPERVISOR, 1'b1);
  end

  always @(posedge sb_board_reset_n) begin
    #3000.0;
    if (sb_board_reset_n) board_hold = 1'b0;
  end

  initial begin
    epoch = 0;
    cause = CAUSE_CONFIG;
    rx_hold = 1'b0;
    tx_hold = 1'b0;
    board_hold = 1'b1;
    miso_level = 1'b0;
  end

  // Words from the host
  always @(rx_strobe) begin
    if (rx_reset || !rx_aligned) rx_remaining = 0;
    else card_receive(rx_word);
  end

  function automatic void card_receive(input logic [31:0] word);
    logic [3:0] kind;
    int         payload_words;
    if (rx_remaining == 0) begin
      if (word == IDLE_WORD) return;
      kind = word[31:28];
      if (kind == 4'hC) begin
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
        rx_error(CAUSE_FRAMING);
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

  function automatic void rx_error(input int reason_cause);
    if (!rx_trained) begin
      rx_remaining = 0;
      return;
    end
    if (reason_cause == CAUSE_CRC) counter[13]++;
    declare_loss(reason_cause, 1'b0);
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
      rx_error(CAUSE_CRC);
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
    counter[12]++;
    tag = int'(head[19:12]);
    lane = int'(head[11:10]);
    count = int'(head[7:0]);

    case (kind)
      TXCREDIT: begin
        if (head[8]) begin
          if (granted) begin
            declare_loss(CAUSE_TXCREDIT, 1'b0);
            return;
          end
          granted = 1'b1;
          tx_credits = count;
          tx_trained = 1'b1;
          end_of_training();
        end else begin
          tx_credits += count;
          if (tx_credits > TX_FULL_GRANT) declare_loss(CAUSE_TXCREDIT, 1'b0);
        end
      end

      OPEN: begin
        int length;
        length = int'(rx_packet[1][20:0]);
        if (int'(rx_packet[1][31:24]) != epoch || !status_queued) return;
        if (table_by_tag[tag] != null) begin
          declare_loss(CAUSE_DUPLICATE, 1'b0);
          return;
        end
        begin
          CardFrame item;
          CardLane  state;
          state = lane_state[lane];
          item = new;
          item.tag = tag;
          item.lane = lane;
          item.length = length;
          table_by_tag[tag] = item;
          if (!lane_enable[lane]) end_abort(item, REASON_DISABLED);
          else if (length < 4096 || length > 1048576) end_abort(item, REASON_LENGTH);
          else if (state.slots.size() >= 2) end_abort(item, REASON_SLOTS);
          else state.slots.push_back(item);
        end
      end

      DATA: begin
        entry_t   entry;
        CardFrame taking;
        CardFrame queued;
        CardLane  state;
        state = lane_state[lane];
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
      int     started;
      while (state.fifo.size() == 0) #13.3;
      entry = state.fifo[0];
      started = generation;
      if (state.slots.size() > 0 && state.slots[0].tag == entry.tag && !state.slots[0].started) begin
        object_start(lane, state.slots[0]);
      end
      #(entry.bytes == 0 ? 13.3 : entry.bytes * 13.3);
      if (started != generation || state.fifo.size() == 0) continue;
      void'(state.fifo.pop_front());
      state.returns++;
      counter[4 * lane + 2] += entry.bytes;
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

  task automatic compress(input CardFrame item, input int started);
    byte unsigned frame[$];
    #(5000.0 + item.length * 2.0);
    item.coding = 1'b0;
    if (started != generation || table_by_tag[item.tag] != item) return;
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
    status_queued = 1'b1;
    payload.delete();
    for (int lane = 0; lane < 3; lane++) begin
      queue_packet(RXCREDIT, 8'h00, 2'(lane), 1'b1, fault == "extra_credit" ? 8'd11 : 8'(RX_FULL_GRANT), payload);
    end
    status_words_left = tx_queue.size() - 6;
  endfunction

  int status_words_left = -1;

  function automatic void queue_packet(input logic [3:0] kind, input logic [7:0] tag, input logic [1:0] lane,
                                       input logic flag, input logic [7:0] count, input logic [31:0] payload[$]);
    logic [31:0] crc;
    logic [31:0] word;
    word = header(kind, kind == TRAIN ? 8'hFF : 8'(tx_sequence), tag, lane, flag, count);
    crc = crc_word(32'hFFFFFFFF, word);
    tx_queue.push_back(word);
    foreach (payload[index]) begin
      crc = crc_word(crc, payload[index]);
      tx_queue.push_back(payload[index]);
    end
    tx_queue.push_back(crc);
    if (kind != TRAIN) begin
      tx_sequence = (tx_sequence + 1) % 256;
      if (fault == "seq_skip" && tx_sequence == 40) tx_sequence++;
    end
    counter[14]++;
  endfunction

  // Merger: credit returns first, then the lanes in turn
  always @(tx_strobe) card_transmit();

  function automatic void card_transmit();
    logic [31:0] none[$];
    logic [31:0] payload[$];
    if (tx_queue.size() == 0) begin
      if (!granted) begin
        for (int index = 1; index < 15; index++) payload.push_back(TRAIN_WORDS[index]);
        queue_packet(TRAIN, 8'h00, 2'd0, 1'b0, 8'd14, payload);
      end else if (link_up) begin
        choose_packet();
      end
    end
    if (tx_queue.size() > 0) begin
      tx_next = tx_queue.pop_front();
      idle_run = 0;
      if (status_words_left > 0) begin
        status_words_left--;
        if (status_words_left == 0) begin
          link_up = 1'b1;
          irq_status[2] = 1'b1;
          status_words_left = -1;
        end
      end
    end else if (link_up && idle_run >= 256 && fault != "drop_keepalive") begin
      queue_packet(IDLE, 8'h00, 2'd0, 1'b0, 8'd0, none);
      tx_next = tx_queue.pop_front();
      idle_run = 0;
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
            counter[4 * lane + 1]++;
          end else begin
            counter[4 * lane]++;
            counter[4 * lane + 3] += item.length;
          end
          if (table_by_tag[item.tag] == item) table_by_tag[item.tag] = null;
          rotation = (lane + 1) % 3;
          return;
        end
      end
    end
  endfunction

  // SPI target, taking MOSI on the rising SCK edge and changing MISO 45 ns after it
  int          spi_edges;
  logic [47:0] spi_shift;
  logic [31:0] spi_read_data;
  logic        miso_level;
  assign spi_miso = miso_level;

  always @(negedge spi_cs_n) begin
    spi_edges = 0;
    spi_shift = 48'h0;
  end

  always @(posedge spi_cs_n) begin
    #45.0;
    miso_level = 1'b0;
    if (soft_reset[3]) reset_registers();
  end

  always @(posedge spi_sck) begin
    if (!spi_cs_n && !board_hold && !pll_hold) begin
      spi_shift = {spi_shift[46:0], spi_mosi};
      spi_edges++;
      if (spi_edges == 8 && spi_shift[7]) spi_read_data = read_register(spi_shift[6:0]);
      if (spi_edges == 40 && !spi_shift[39]) write_register(spi_shift[38:32], spi_shift[31:0]);
      #45.0;
      if (spi_edges >= 16 && spi_edges < 48 && spi_shift[spi_edges - 1]) miso_level = spi_read_data[47 - spi_edges];
      else miso_level = 1'b0;
    end
  end

  function automatic logic [31:0] read_register(input logic [6:0] address);
    if (snapshot_busy && ((address >= 7'h10 && address < 7'h1C) || (address >= 7'h20 && address < 7'h24))) return 32'h0;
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
      REG_RX_PACKETS: return held[12];
      REG_RX_ERRORS: return held[13];
      REG_TX_PACKETS: return held[14];
      REG_LINK_LOSSES: return held[15];
      default: begin
        if (address >= 7'h10 && address < 7'h1C) return held[4'(address - 7'h10)];
        return 32'h0;
      end
    endcase
  endfunction

  function automatic void write_register(input logic [6:0] address, input logic [31:0] value);
    case (address)
      REG_SCRATCH: scratch = value;
      REG_SOFT_RESET: begin
        for (int index = 0; index < 3; index++) begin
          if (value[index] && !soft_reset[index]) declare_loss(CAUSE_RX_RESET + index, index == 2);
        end
        soft_reset = value[3:0];
      end
      REG_LANE_ENABLE: lane_enable = value[2:0];
      REG_COMPRESSION: repeat_tables = value[0];
      REG_FAULT: fault_bits = fault_bits & ~value[1:0];
      REG_IRQ_ENABLE: irq_enable = value[2:0];
      REG_IRQ_STATUS: irq_status = irq_status & ~value[2:1];
      REG_SNAPSHOT: if (value[0] && !snapshot_busy) begin
        fork
          take_snapshot();
        join_none
      end
      default: ;
    endcase
  endfunction

  task automatic take_snapshot();
    snapshot_busy = 1'b1;
    snapshot_done = 1'b0;
    stale = 4'h0;
    if (soft_reset[0]) begin
      #20500.0;
      stale[1] = 1'b1;
      for (int index = 0; index < 16; index++) if (index != 12 && index != 13) held[index] = counter[index];
    end else begin
      #200.0;
      for (int index = 0; index < 16; index++) held[index] = counter[index];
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
    snapshot_done = 1'b0;
    stale = 4'h0;
  endfunction

endmodule
