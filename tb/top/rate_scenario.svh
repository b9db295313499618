// Objects of a plan on all three lanes, the rate at each lane's input and the words on both links

  localparam int MAX_LANE_OBJECTS = 64;

  TestCase cases [string];
  string   plan_path = "";
  string   frame_folder = "";
  int      limit_us = 8000;
  real     rate_bound = 0.889;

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

  // Plan: one object a line, "LANE NAME OBJECT_FILE FRAME_FILE", in the order each lane takes them
  int          plan_lane[$];
  string       plan_name[$];

  function automatic void load_plan();
    int    handle;
    int    lane;
    string name;
    string data_path;
    string frame_path;
    handle = $fopen(plan_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open the plan %s", plan_path));
      return;
    end
    while ($fscanf(handle, "%d %s %s %s", lane, name, data_path, frame_path) == 4) begin
      if (!cases.exists(name)) begin
        TestCase item;
        item = new;
        item.name = name;
        item.data = read_bytes(data_path);
        item.frame = read_bytes(frame_path);
        cases[name] = item;
      end
      plan_lane.push_back(lane);
      plan_name.push_back(name);
    end
    $fclose(handle);
    if (plan_lane.size() == 0) fail($sformatf("no objects in the plan %s", plan_path));
  endfunction

  // Per-lane records, filled by the core-clock monitor
  HostObject lane_item [3][MAX_LANE_OBJECTS];
  int        lane_items [3];
  longint    object_first [3][MAX_LANE_OBJECTS];
  longint    object_last [3][MAX_LANE_OBJECTS];
  int        object_taken [3];
  int        object_index [3];
  longint    plan_bytes [3];

  // Lane handshakes and counters, read through the hierarchy
  wire [2:0] lane_offered = {dut.lanes[2].in_valid, dut.lanes[1].in_valid, dut.lanes[0].in_valid};
  wire [2:0] lane_ready = {dut.lanes[2].in_ready, dut.lanes[1].in_ready, dut.lanes[0].in_ready};
  wire [2:0] lane_out_offered = dut.lane_out_valid;
  wire [2:0] lane_out_taken = dut.lane_out_valid & dut.lane_out_ready;
  wire [2:0] lane_fault = {dut.lanes[2].compress.finder_fault, dut.lanes[1].compress.finder_fault,
                           dut.lanes[0].compress.finder_fault};
  wire [2:0] fifo_empty = {dut.fabric.dispatch.used[2] == 4'd0, dut.fabric.dispatch.used[1] == 4'd0,
                           dut.fabric.dispatch.used[0] == 4'd0};
  logic [31:0] stall_input [3];
  logic [31:0] stall_output [3];
  logic [31:0] gate_wait [3];
  logic [31:0] port_conflicts [3];

  assign stall_input[0] = dut.lanes[0].compress.stall_input_cycles;
  assign stall_input[1] = dut.lanes[1].compress.stall_input_cycles;
  assign stall_input[2] = dut.lanes[2].compress.stall_input_cycles;
  assign stall_output[0] = dut.lanes[0].compress.stall_output_cycles;
  assign stall_output[1] = dut.lanes[1].compress.stall_output_cycles;
  assign stall_output[2] = dut.lanes[2].compress.stall_output_cycles;
  assign gate_wait[0] = dut.lanes[0].compress.gate_wait_cycles;
  assign gate_wait[1] = dut.lanes[1].compress.gate_wait_cycles;
  assign gate_wait[2] = dut.lanes[2].compress.gate_wait_cycles;
  assign port_conflicts[0] = dut.lanes[0].compress.port_conflicts;
  assign port_conflicts[1] = dut.lanes[1].compress.port_conflicts;
  assign port_conflicts[2] = dut.lanes[2].compress.port_conflicts;

  // Counts, each from the lane's first byte. The copies taken at every byte give the figure at the last byte.
  typedef struct {
    longint no_byte;
    longint refused;
    longint starved;
    longint out_held;
    longint stall_input;
    longint stall_output;
    longint gate_wait;
    longint port_conflicts;
  } lane_counts_t;

  lane_counts_t running [3];
  lane_counts_t at_last [3];
  lane_counts_t at_first [3];
  longint       lane_bytes [3];
  longint       lane_first [3];
  longint       lane_last [3];
  longint       open_cycle [3];
  longint       end_cycle [3];
  bit           fault_seen [3];

  bit      measuring;
  longint  core_cycle;
  longint  window_first_cycle;
  longint  window_last_cycle;
  realtime window_first_time;
  realtime window_last_time;

  always @(posedge dut.clk_core) begin
    core_cycle++;
    if (measuring) begin
      if (window_first_cycle < 0) begin
        window_first_cycle = core_cycle;
        window_first_time = $realtime;
      end
      window_last_cycle = core_cycle;
      window_last_time = $realtime;
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (lane_items[lane] == 0) continue;
      if (lane_fault[lane]) fault_seen[lane] = 1'b1;
      if (open_cycle[lane] < 0 && lane_item[lane][0].opened) open_cycle[lane] = core_cycle;
      if (end_cycle[lane] < 0 && lane_item[lane][lane_items[lane] - 1].ended != ENDED_NOT) end_cycle[lane] = core_cycle;
      if (lane_bytes[lane] > 0) begin
        if (!lane_offered[lane]) running[lane].no_byte++;
        if (lane_offered[lane] && !lane_ready[lane]) running[lane].refused++;
        if (!lane_offered[lane] && fifo_empty[lane]) running[lane].starved++;
        if (lane_out_offered[lane] && !lane_out_taken[lane]) running[lane].out_held++;
      end
      if (lane_offered[lane] && lane_ready[lane]) take_byte(lane);
    end
  end

  function automatic void take_byte(input int lane);
    int index;
    if (lane_bytes[lane] == 0) begin
      lane_first[lane] = core_cycle;
      at_first[lane].stall_input = longint'(stall_input[lane]);
      at_first[lane].stall_output = longint'(stall_output[lane]);
      at_first[lane].gate_wait = longint'(gate_wait[lane]);
      at_first[lane].port_conflicts = longint'(port_conflicts[lane]);
    end
    lane_bytes[lane]++;
    lane_last[lane] = core_cycle;
    running[lane].stall_input = longint'(stall_input[lane]) - at_first[lane].stall_input;
    running[lane].stall_output = longint'(stall_output[lane]) - at_first[lane].stall_output;
    running[lane].gate_wait = longint'(gate_wait[lane]) - at_first[lane].gate_wait;
    running[lane].port_conflicts = longint'(port_conflicts[lane]) - at_first[lane].port_conflicts;
    at_last[lane] = running[lane];

    index = object_index[lane];
    if (index >= lane_items[lane]) begin
      if (object_taken[lane] == 0) fail($sformatf("lane %0d took a byte past the end of its plan", lane));
      object_taken[lane]++;
      return;
    end
    if (object_taken[lane] == 0) object_first[lane][index] = core_cycle;
    object_taken[lane]++;
    if (object_taken[lane] == lane_item[lane][index].source.data.size()) begin
      object_last[lane][index] = core_cycle;
      object_taken[lane] = 0;
      object_index[lane]++;
    end
  endfunction

  // Link words in both directions, parsed by packet so that payload equal to the idle word is not counted as idle
  typedef struct {
    longint words;
    longint payload;
    longint data_packets;
    longint other_packets;
    longint idle_fill;
    longint idle_packets;
    longint idle_packet_words;
    longint unparsed;
  } link_counts_t;

  localparam int TO_CARD = 0;
  localparam int TO_HOST = 1;

  link_counts_t link [2];
  int           link_left [2];
  bit           link_in_data [2];
  longint       credit_wait [3];
  longint       tx_credit_out;

  function automatic void count_word(input int direction, input logic [31:0] word);
    int length;
    if (measuring) link[direction].words++;
    if (link_left[direction] > 0) begin
      link_left[direction]--;
      if (measuring && link_in_data[direction] && link_left[direction] > 0) link[direction].payload++;
      return;
    end
    if (word == IDLE_WORD) begin
      if (measuring) link[direction].idle_fill++;
      return;
    end
    link_in_data[direction] = word[31:28] == DATA;
    case (word[31:28])
      DATA, OPEN, END, STATUS, TRAIN: length = int'(word[7:0]);
      TXCREDIT, RXCREDIT, IDLE: length = 0;
      default: length = -1;
    endcase
    if (length < 0) begin
      if (measuring) begin
        link[direction].unparsed++;
        if (link[direction].unparsed == 1) begin
          fail($sformatf("link word 0x%08x %s is neither idle nor a packet header", word,
                         direction == TO_CARD ? "to the card" : "to the host"));
        end
      end
      return;
    end
    link_left[direction] = length + 1;
    if (!measuring) return;
    if (word[31:28] == IDLE) begin
      link[direction].idle_packets++;
      link[direction].idle_packet_words += 2;
    end else if (link_in_data[direction]) begin
      link[direction].data_packets++;
    end else begin
      link[direction].other_packets++;
    end
  endfunction

  // The serializer loads the word it sends before it toggles the strobe
  always @(host_word_strobe) begin
    count_word(TO_CARD, host_tx.current_word);
    if (measuring) begin
      for (int lane = 0; lane < 3; lane++) if (input_left(lane) && credits[lane] == 0) credit_wait[lane]++;
    end
  end

  always @(host_rx_strobe) begin
    if (!host_rx_trained) begin
      link_left[TO_HOST] = 0;
    end else begin
      count_word(TO_HOST, host_rx_word);
      if (measuring && credits_given == card_data_packets) tx_credit_out++;
    end
  end

  function automatic bit input_left(input int lane);
    ObjectQueue queue;
    queue = lane_open[lane];
    foreach (queue.items[index]) if (!queue.items[index].data_done) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit link_ready();
    return host_state == HOST_UP && rx_phase == RX_NORMAL && sb_link_up === 1'b1;
  endfunction

  // Bring-up as in the top-level scenarios, then every object of the plan at once
  task automatic rate_run();
    realtime released;
    board_reset(1000);
    released = $realtime;
    `WAIT_FOR(link_ready(), 300, "the link to come up after the board reset")
    note($sformatf("link up %0.1f us after the board reset", ($realtime - released) / 1000.0));
    // The lanes code with repeat-table mode at its reset value, which the model's frames assume
    register_expect(REG_COMPRESSION, 32'h1, "COMPRESSION at reset");

    for (int lane = 0; lane < 3; lane++) begin
      open_cycle[lane] = -1;
      end_cycle[lane] = -1;
    end
    foreach (plan_lane[index]) begin
      HostObject item;
      int        lane;
      lane = plan_lane[index];
      item = submit(plan_name[index], lane);
      if (lane_items[lane] == MAX_LANE_OBJECTS) begin
        fail($sformatf("more than %0d objects on lane %0d", MAX_LANE_OBJECTS, lane));
        return;
      end
      lane_item[lane][lane_items[lane]] = item;
      lane_items[lane]++;
      plan_bytes[lane] += longint'(item.source.data.size());
    end
    measuring = 1'b1;
    `WAIT_FOR(all_ended(), limit_us, "every frame to end")
    measuring = 1'b0;
    register_counts();
  endtask

  // The lane counters through the register port against what the host saw
  task automatic register_counts();
    logic [31:0] status;
    snapshot(status);
    for (int lane = 0; lane < 3; lane++) begin
      logic [6:0] base;
      base = 7'(int'(REG_LANE_BASE) + 4 * lane);
      register_expect(base, 32'(frames_good_lane[lane]), $sformatf("LANE%0d_OBJECTS", lane));
      register_expect(base + 7'd1, 32'(frames_aborted[lane]), $sformatf("LANE%0d_ABORTS", lane));
      register_expect(base + 7'd2, 32'(plan_bytes[lane]), $sformatf("LANE%0d_IN_BYTES", lane));
      register_expect(base + 7'd3, 32'(frame_bytes_lane[lane]), $sformatf("LANE%0d_OUT_BYTES", lane));
    end
    register_expect(REG_LINK_LOSSES, 32'd0, "LINK_LOSSES");
  endtask

  function automatic string link_fields(input link_counts_t counts);
    return $sformatf("words=%0d payload=%0d data_packets=%0d other_packets=%0d idle_fill=%0d idle_packets=%0d %s",
                     counts.words, counts.payload, counts.data_packets, counts.other_packets, counts.idle_fill,
                     counts.idle_packets, $sformatf("idle_words=%0d unparsed=%0d",
                                                    counts.idle_fill + counts.idle_packet_words, counts.unparsed));
  endfunction

  function automatic real ratio(input longint bytes, input longint cycles);
    return cycles > 0 ? real'(bytes) / real'(cycles) : 0.0;
  endfunction

  function automatic void check_rate(input real rate, input string what);
    if (rate < rate_bound) fail($sformatf("%s at %0.4f bytes per cycle, below %0.4f", what, rate, rate_bound));
  endfunction

  // Results, one line each, then the checks on every object and the good frames written out for the decoder
  function automatic void report();
    int  handle = 0;
    real core_mhz;

    core_mhz = window_last_time > window_first_time
               ? real'(window_last_cycle - window_first_cycle) / (window_last_time - window_first_time) * 1000.0 : 0.0;
    $display("RATE clock core_mhz=%0.4f window_cycles=%0d window_us=%0.1f", core_mhz,
             window_last_cycle - window_first_cycle, (window_last_time - window_first_time) / 1000.0);
    if (core_mhz < 74.9 || core_mhz > 75.1) fail($sformatf("core clock at %0.4f MHz", core_mhz));

    for (int lane = 0; lane < 3; lane++) begin
      longint cycles;
      longint pin_cycles;
      real    rate;
      real    pin_rate;
      for (int index = 0; index < lane_items[lane]; index++) begin
        HostObject item;
        item = lane_item[lane][index];
        if (index < object_index[lane]) begin
          cycles = object_last[lane][index] - object_first[lane][index] + 1;
          rate = ratio(longint'(item.source.data.size()), cycles);
          $display("RATE object lane=%0d index=%0d name=%s bytes=%0d cycles=%0d rate=%0.4f", lane, index,
                   item.source.name, item.source.data.size(), cycles, rate);
          check_rate(rate, $sformatf("lane %0d object %0d (%s)", lane, index, item.source.name));
        end else begin
          fail($sformatf("lane %0d took only part of object %0d (%s)", lane, index, item.source.name));
        end
      end
      cycles = lane_last[lane] - lane_first[lane] + 1;
      pin_cycles = end_cycle[lane] - open_cycle[lane];
      rate = ratio(lane_bytes[lane], cycles);
      pin_rate = ratio(lane_bytes[lane], pin_cycles);
      $display("%s%s", $sformatf("RATE lane lane=%0d objects=%0d bytes=%0d cycles=%0d rate=%0.4f pin_cycles=%0d ",
                                 lane, lane_items[lane], lane_bytes[lane], cycles, rate, pin_cycles),
               $sformatf("pin_rate=%0.4f no_byte=%0d starved=%0d refused=%0d out_held=%0d stall_input=%0d %s",
                         pin_rate, at_last[lane].no_byte, at_last[lane].starved, at_last[lane].refused,
                         at_last[lane].out_held, at_last[lane].stall_input,
                         $sformatf("stall_output=%0d gate_wait=%0d port_conflicts=%0d credit_wait_words=%0d",
                                   at_last[lane].stall_output, at_last[lane].gate_wait, at_last[lane].port_conflicts,
                                   credit_wait[lane])));
      if (lane_bytes[lane] != plan_bytes[lane]) begin
        fail($sformatf("lane %0d took %0d bytes, the plan has %0d", lane, lane_bytes[lane], plan_bytes[lane]));
      end
      if (open_cycle[lane] < 0 || end_cycle[lane] < 0) fail($sformatf("lane %0d has no OPEN or no last END", lane));
      check_rate(rate, $sformatf("lane %0d over the run", lane));
      check_rate(pin_rate, $sformatf("lane %0d from its first OPEN to its last END", lane));
      if (fault_seen[lane]) fail($sformatf("lane %0d raised the match finder fault", lane));
    end

    $display("RATE link direction=to_card %s", link_fields(link[TO_CARD]));
    $display("RATE link direction=to_host %s tx_credit_out_words=%0d", link_fields(link[TO_HOST]), tx_credit_out);
    if (end_aborts_seen != 0) fail($sformatf("%0d END aborts", end_aborts_seen));

    if (frame_folder != "") handle = $fopen({frame_folder, "/frames.txt"}, "w");
    foreach (objects[index]) begin
      HostObject item;
      item = objects[index];
      if (item.end_count != 1) fail($sformatf("%s ended %0d times", item.describe(), item.end_count));
      if (item.ended != ENDED_GOOD) fail($sformatf("%s did not end good (%s)", item.describe(), item.ended.name()));
      if (item.ended == ENDED_GOOD && handle != 0) begin
        string path;
        int    frame_handle;
        path = $sformatf("%s/%0d_%s.zst", frame_folder, item.number, item.source.name);
        frame_handle = $fopen(path, "wb");
        foreach (item.frame[position]) $fwrite(frame_handle, "%c", item.frame[position]);
        $fclose(frame_handle);
        $fdisplay(handle, "%s %s", path, item.source.name);
      end
    end
    if (handle != 0) $fclose(handle);
    note($sformatf("%0d objects, %0d losses", objects.size(), losses));
  endfunction

  task automatic finish_run();
    report();
    if (failures == 0) $display("PASS %s", scenario);
    else $display("FAIL %s: %0d failures, first: %s", scenario, failures, first_failure);
    $finish;
  endtask

  initial begin
    int    delay_ns;
    string flip;
    void'($value$plusargs("plan=%s", plan_path));
    void'($value$plusargs("frames=%s", frame_folder));
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($value$plusargs("rate_bound=%f", rate_bound));
    void'($value$plusargs("name=%s", scenario));
    if ($value$plusargs("credit_delay_ns=%d", delay_ns)) begin
      credit_delay_min_ns = delay_ns;
      credit_delay_max_ns = delay_ns;
    end
    window_first_cycle = -1;
    host_debug = $test$plusargs("host_debug");
    data_gap_percent = 0;
    tx_credit_hold = 1'b0;
    host_quiet = 1'b0;
    losses_allowed = 1'b0;
    expect_end_aborts = 1'b0;
    host_init();
    load_plan();
    if ($value$plusargs("flip=%s", flip)) begin
      TestCase item;
      int      middle;
      item = find_case(flip);
      middle = item.frame.size() / 2;
      item.frame[middle] = item.frame[middle] ^ 8'h01;
      note($sformatf("wrong expectation: byte %0d of the frame of %s flipped", middle, flip));
    end
    fork
      begin
        #((limit_us + 400) * 1000.0);
        fail($sformatf("time limit of %0d us", limit_us + 400));
        finish_run();
      end
    join_none
    rate_run();
    finish_run();
  end
