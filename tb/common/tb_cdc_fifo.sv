// cdc_fifo: random clock ratios, each side's reset in mid-traffic, first-cycle access after release
`timescale 1ns / 1ps

module cdc_fifo_bench #(
  parameter int WIDTH               = 32,
  parameter int DEPTH_LOG           = 3,
  parameter bit RAM_OUTPUT_REGISTER = DEPTH_LOG >= 9,
  parameter int RESETS              = 16,
  parameter int WORDS               = 6000
) (
  output logic done,
  output int   errors
);

  localparam int DEPTH = 1 << DEPTH_LOG;

  // Clocks with random periods and phases
  logic   write_clk = 1'b0;
  logic   read_clk  = 1'b0;
  realtime write_half;
  realtime read_half;
  realtime slow_period;

  initial begin
    write_half = (20 + $urandom_range(180)) / 20.0;
    read_half  = (20 + $urandom_range(180)) / 20.0;
    slow_period = 2 * (write_half > read_half ? write_half : read_half);
    #($urandom_range(1000) / 100.0);
    forever #(write_half) write_clk = !write_clk;
  end

  initial begin
    #($urandom_range(1000) / 100.0);
    forever #(read_half) read_clk = !read_clk;
  end

  // Domain resets as the slice makes them: asserted at any time, released by the domain clock
  logic write_reset_request = 1'b1;
  logic read_reset_request  = 1'b1;
  logic write_reset;
  logic read_reset;

  reset_sync write_domain_reset (.clk(write_clk), .reset_in(write_reset_request), .reset_out(write_reset));
  reset_sync read_domain_reset (.clk(read_clk), .reset_in(read_reset_request), .reset_out(read_reset));

  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;

  cdc_fifo #(
    .WIDTH(WIDTH),
    .DEPTH_LOG(DEPTH_LOG),
    .RAM_OUTPUT_REGISTER(RAM_OUTPUT_REGISTER)
  ) dut (
    .write_clk(write_clk),
    .write_reset(write_reset),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data(write_data),
    .read_clk(read_clk),
    .read_reset(read_reset),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data)
  );

  initial errors = 0;

  // Messages stop after the first ten, except those of the closing checks
  task automatic fail(input string message, input bit closing = 1'b0);
    errors++;
    if (errors <= 10 || closing) begin
      $display("FAIL cdc_fifo depth %0d%s at %0t: %s", DEPTH, RAM_OUTPUT_REGISTER ? " on PDPW16KD" : "", $realtime,
               message);
    end
  endtask

  // Words carry an epoch and a sequence number. Each side starts a new epoch at the first of its own
  // edges that finds both reset inputs low again, so the words a reader takes in the cycles after a
  // reset rose still belong to the old epoch.
  int  write_epoch = 0;
  int  read_epoch = 0;
  bit  write_in_reset = 1'b0;
  bit  read_in_reset = 1'b0;
  int  write_sequence = 0;
  int  read_sequence = 0;
  int  write_percent = 100;
  int  read_percent = 100;
  bit  hold_requests = 1'b0;
  bit  wrong_expectation = 1'b0;
  bit  short_reset = 1'b0;
  int  words_read = 0;
  int  words_read_in_reset = 0;
  int  words_written_in_reset = 0;
  int  full_seen = 0;
  int  empty_seen = 0;
  bit  drain_watch = 1'b0;
  int  full_before_drain;
  int  drain_gaps = 0;

  initial wrong_expectation = $test$plusargs("wrong_expectation");
  initial short_reset = $test$plusargs("short_reset");

  // The top bits of a wider word repeat the low ones, so every data bit of the memory is checked
  function automatic logic [WIDTH-1:0] word(input logic [7:0] word_epoch, input logic [23:0] sequence_number);
    return WIDTH'({2{word_epoch, sequence_number}});
  endfunction

  // Writer
  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      write_sequence++;
      if (write_reset || read_reset) words_written_in_reset++;
    end
    if (write_reset || read_reset) begin
      write_in_reset = 1'b1;
    end else if (write_in_reset) begin
      write_in_reset = 1'b0;
      write_epoch++;
      write_sequence = 0;
    end
    if (!write_ready && dut.write_running && dut.read_running_at_write) full_seen++;
    write_valid <= hold_requests || ($urandom_range(99) < write_percent);
    write_data  <= word(8'(write_epoch), 24'(write_sequence));
  end

  // Reader: old words in order until the read side stops, then the new epoch from its first word
  always @(posedge read_clk) begin
    if (write_reset || read_reset) begin
      read_in_reset = 1'b1;
    end else if (read_in_reset) begin
      read_in_reset = 1'b0;
      read_epoch++;
      read_sequence = 0;
    end
    if (read_valid && read_ready) begin
      automatic int expected = read_sequence;
      if (wrong_expectation && words_read == 100) expected++;
      if (read_data !== word(8'(read_epoch), 24'(expected))) begin
        fail($sformatf("read %08x, expected %08x", read_data, word(8'(read_epoch), 24'(expected))));
      end
      read_sequence++;
      words_read++;
      if (read_in_reset) words_read_in_reset++;
    end
    if (!read_valid && dut.read_running && dut.write_running_at_read) empty_seen++;
    if (drain_watch && read_ready && !read_valid && read_sequence < write_sequence) drain_gaps++;
    read_ready <= hold_requests || ($urandom_range(99) < read_percent);
  end

  // write_ready and read_valid change only in the time step of their own clock's rising edge
  realtime write_edge_time = 0.0;
  realtime read_edge_time = 0.0;

  always @(posedge write_clk) write_edge_time = $realtime;
  always @(posedge read_clk) read_edge_time = $realtime;

  always @(write_ready) begin
    if ($realtime != write_edge_time) fail("write_ready changed between write_clk edges");
  end

  always @(read_valid) begin
    if ($realtime != read_edge_time) fail("read_valid changed between read_clk edges");
  end

  // Each side stops within three of its own cycles after either reset input rises
  always @(posedge write_reset or posedge read_reset) begin
    fork
      begin
        repeat (3) @(posedge write_clk);
        #0.001;
        if (write_ready) fail("write_ready still high three write_clk cycles after a reset rose");
      end
      begin
        repeat (3) @(posedge read_clk);
        #0.001;
        if (read_valid) fail("read_valid still high three read_clk cycles after a reset rose");
      end
    join_none
  end

  // After a cycle in reset a side stays stopped, and it is not ready again until the other side has
  // left reset since this side went in. Both are sampled just after each edge, where they hold until
  // the next one. The other side may be in reset again by then, when a new reset has just risen.
  bit write_side_was_reset = 1'b1;
  bit read_side_was_reset = 1'b1;
  bit write_restarting = 1'b1;
  bit read_restarting = 1'b1;
  int write_side_releases = 0;
  int read_side_releases = 0;
  int write_releases_at_read_reset = 0;
  int read_releases_at_write_reset = 0;

  always @(negedge dut.write_side_reset) write_side_releases++;
  always @(negedge dut.read_side_reset) read_side_releases++;
  always @(posedge dut.write_side_reset) read_releases_at_write_reset = read_side_releases;
  always @(posedge dut.read_side_reset) write_releases_at_read_reset = write_side_releases;

  always @(posedge write_clk) begin
    #0.001;
    if (write_side_was_reset && write_ready) fail("write_ready high after a write_clk cycle in reset");
    if (write_restarting && write_ready && read_side_releases == read_releases_at_write_reset) begin
      fail("write_ready before both sides left reset");
    end
    if (dut.write_side_reset) write_restarting = 1'b1;
    else if (write_ready) write_restarting = 1'b0;
    write_side_was_reset = dut.write_side_reset;
  end

  always @(posedge read_clk) begin
    #0.001;
    if (read_side_was_reset && read_valid) fail("read_valid high after a read_clk cycle in reset");
    if (read_restarting && read_valid && write_side_releases == write_releases_at_read_reset) begin
      fail("read_valid before both sides left reset");
    end
    if (dut.read_side_reset) read_restarting = 1'b1;
    else if (read_valid) read_restarting = 1'b0;
    read_side_was_reset = dut.read_side_reset;
  end

  // Every reset in mid-traffic lasts at least four cycles of the slower clock
  int      mid_traffic_resets = 0;
  realtime write_reset_rise;
  realtime read_reset_rise;

  always @(posedge write_reset) write_reset_rise = $realtime;
  always @(posedge read_reset) read_reset_rise = $realtime;

  always @(negedge write_reset) begin
    if (mid_traffic_resets > 0 && $realtime - write_reset_rise < 4 * slow_period) begin
      fail($sformatf("write reset of %.2f ns, under four cycles of the slower clock", $realtime - write_reset_rise));
    end
  end

  always @(negedge read_reset) begin
    if (mid_traffic_resets > 0 && $realtime - read_reset_rise < 4 * slow_period) begin
      fail($sformatf("read reset of %.2f ns, under four cycles of the slower clock", $realtime - read_reset_rise));
    end
  end

  // First accesses after a release
  int first_write_checks = 0;
  int first_read_checks = 0;

  task automatic check_first_accesses();
    wait (!write_reset && !read_reset);
    fork
      begin
        @(posedge write_clk iff write_ready);
        if (write_valid) first_write_checks++;
        else fail("no write offered in the first ready cycle");
      end
      begin
        @(posedge read_clk iff read_valid);
        if (read_ready) first_read_checks++;
        else fail("no read taken in the first valid cycle");
        if (read_data !== word(8'(write_epoch), 24'(0))) begin
          fail("first word after the reset is not the first word written");
        end
      end
    join
  endtask

  // Reset events in mid-traffic with nonzero pointers
  initial begin
    done = 1'b0;
    #(50 * (write_half + read_half));
    write_reset_request = 1'b0;
    read_reset_request = 1'b0;

    for (int event_index = 0; event_index < RESETS; event_index++) begin
      automatic bit      write_side = $urandom_range(1) == 1;
      automatic realtime length = (4.0 + $urandom_range(1, 2800) / 100.0) * slow_period;
      write_percent = 20 + $urandom_range(80);
      read_percent  = 20 + $urandom_range(80);
      if (short_reset && event_index == 3) length = slow_period;

      // Traffic of the new epoch first
      wait (!write_in_reset && !read_in_reset);
      wait (write_sequence > 2 * DEPTH + $urandom_range(3 * DEPTH));
      do begin
        wait (dut.write_pointer != 0 && dut.read_pointer != 0 && dut.write_pointer != dut.read_pointer);
        // clock edges lie on a 10 ps grid, so a reset never meets an edge in the same time step
        #($urandom_range(1, 99) / 10.0 + 0.003);
      end while (dut.write_pointer == 0 || dut.read_pointer == 0 || dut.write_pointer == dut.read_pointer);
      mid_traffic_resets++;

      hold_requests = event_index % 2 == 0;
      if (write_side) write_reset_request = 1'b1;
      else read_reset_request = 1'b1;

      #(length);
      write_reset_request = 1'b0;
      read_reset_request = 1'b0;
      if (hold_requests) check_first_accesses();
      hold_requests = 1'b0;
    end

    // A full FIFO must drain at a word per read cycle
    wait (write_sequence >= WORDS);
    read_percent = 0;
    full_before_drain = full_seen;
    wait (full_seen > full_before_drain);
    write_percent = 0;
    #(40 * (write_half + read_half));
    drain_watch = 1'b1;
    read_percent = 100;
    wait (read_sequence == write_sequence);
    drain_watch = 1'b0;
    if (drain_gaps != 0) fail($sformatf("%0d empty read cycles while draining a full FIFO", drain_gaps), 1'b1);

    // Drain and count
    write_percent = 100;
    wait (write_sequence >= WORDS + 500);
    write_percent = 0;
    read_percent = 100;
    #(40 * (write_half + read_half) + 8 * DEPTH * read_half);
    if (read_epoch != write_epoch || read_sequence != write_sequence) begin
      fail($sformatf("drained %0d of %0d words", read_sequence, write_sequence), 1'b1);
    end
    if (first_write_checks != (RESETS + 1) / 2 || first_read_checks != (RESETS + 1) / 2) begin
      fail("first-cycle accesses missing", 1'b1);
    end
    if (full_seen == 0 || empty_seen == 0) fail("full and empty were not both reached", 1'b1);
    if (words_read_in_reset == 0) fail("no word read in the cycles after a reset rose", 1'b1);
    $write("cdc_fifo depth %0d%s: write period %.2f ns, read period %.2f ns, %0d words read, ", DEPTH,
           RAM_OUTPUT_REGISTER ? " on PDPW16KD" : "", 2 * write_half, 2 * read_half, words_read);
    $display("%0d resets in mid-traffic, %0d first-cycle accesses, %0d words written and %0d read after a reset rose, %0d errors",
             mid_traffic_resets, first_write_checks + first_read_checks, words_written_in_reset, words_read_in_reset,
             errors);
    done = 1'b1;
  end

endmodule

module tb_cdc_fifo;

  localparam int BENCHES = 5;

  logic done [BENCHES];
  int   errors [BENCHES];
  int   total;

  cdc_fifo_bench #(.DEPTH_LOG(1)) bench_depth_2 (.done(done[0]), .errors(errors[0]));
  cdc_fifo_bench #(.DEPTH_LOG(3)) bench_depth_8 (.done(done[1]), .errors(errors[1]));
  cdc_fifo_bench #(.DEPTH_LOG(3), .RAM_OUTPUT_REGISTER(1'b1)) bench_depth_8_ram (.done(done[2]), .errors(errors[2]));
  cdc_fifo_bench #(.WIDTH(33), .DEPTH_LOG(9)) bench_depth_512 (.done(done[3]), .errors(errors[3]));
  cdc_fifo_bench #(.WIDTH(33), .DEPTH_LOG(10), .RESETS(8)) bench_depth_1024 (.done(done[4]), .errors(errors[4]));

  initial begin
    #20ms;
    $display("FAIL cdc_fifo: time-out");
    $fatal(1);
  end

  // A broken FIFO often stalls after its first errors, so a run stops once they pile up
  initial begin
    forever begin
      #10us;
      total = 0;
      for (int bench = 0; bench < BENCHES; bench++) total += errors[bench];
      if (total >= 100) begin
        $display("FAIL cdc_fifo: %0d errors, stopped early", total);
        $fatal(1);
      end
    end
  end

  initial begin
    for (int bench = 0; bench < BENCHES; bench++) wait (done[bench]);
    total = 0;
    for (int bench = 0; bench < BENCHES; bench++) total += errors[bench];
    if (total != 0) begin
      $display("FAIL cdc_fifo: %0d errors", total);
      $fatal(1);
    end
    $display("PASS cdc_fifo");
    $finish;
  end

endmodule
