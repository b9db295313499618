// cdc_pulse: every pulse accepted outside a reset arrives once and in time, and a reset never makes one up
`timescale 1ns / 1ps

module cdc_pulse_bench #(
  parameter int PULSES      = 3000,
  parameter int RESETS      = 40,
  parameter bit FAST_SOURCE = 1'b0,
  parameter bit FAST_TARGET = 1'b0
) (
  output logic done,
  output int   errors
);

  // Clocks with random periods and phases. A fast side runs at least 3.3 times the other's rate.
  logic    source_clk = 1'b0;
  logic    target_clk = 1'b0;
  realtime source_half;
  realtime target_half;
  realtime slow_period;

  initial begin
    if (FAST_SOURCE || FAST_TARGET) begin
      source_half = (FAST_SOURCE ? 20 + $urandom_range(10) : 100 + $urandom_range(100)) / 20.0;
      target_half = (FAST_TARGET ? 20 + $urandom_range(10) : 100 + $urandom_range(100)) / 20.0;
    end else begin
      source_half = (20 + $urandom_range(180)) / 20.0;
      target_half = (20 + $urandom_range(180)) / 20.0;
    end
    slow_period = 2 * (source_half > target_half ? source_half : target_half);
    #($urandom_range(1000) / 100.0);
    forever #(source_half) source_clk = !source_clk;
  end

  initial begin
    #($urandom_range(1000) / 100.0);
    forever #(target_half) target_clk = !target_clk;
  end

  // Domain resets as the slice makes them: asserted at any time, released by the domain clock
  logic source_reset_request = 1'b1;
  logic target_reset_request = 1'b1;
  logic source_reset;
  logic target_reset;
  logic either_reset;

  reset_sync source_domain_reset (.clk(source_clk), .reset_in(source_reset_request), .reset_out(source_reset));
  reset_sync target_domain_reset (.clk(target_clk), .reset_in(target_reset_request), .reset_out(target_reset));

  assign either_reset = source_reset || target_reset;

  logic pulse_in = 1'b0;
  logic pulse_out;
  logic busy;

  cdc_pulse dut (
    .source_clk(source_clk),
    .source_reset(source_reset),
    .pulse_in(pulse_in),
    .target_clk(target_clk),
    .target_reset(target_reset),
    .pulse_out(pulse_out),
    .busy(busy)
  );

  initial errors = 0;

  // Messages stop after the first ten, except those of the closing checks
  task automatic fail(input string message, input bit closing = 1'b0);
    errors++;
    if (errors <= 10 || closing) $display("FAIL cdc_pulse at %0t: %s", $realtime, message);
  endtask

  bit wrong_expectation;
  bit short_reset;

  initial wrong_expectation = $test$plusargs("wrong_expectation");
  initial short_reset = $test$plusargs("short_reset");

  // Pulses accepted while both resets are low are in flight and must arrive. A reset turns them
  // doubtful, together with the pulses accepted before the source side stops, and each of those
  // may come out or be lost. Once both resets are low again every side has been cleared, so the
  // doubtful pulses that did not come out are lost.
  int      accepted = 0;
  int      delivered = 0;
  int      delivered_after_rise = 0;
  int      accepted_before_stop = 0;
  int      lost_in_reset = 0;
  int      dropped_while_busy = 0;
  int      in_flight = 0;
  int      doubtful = 0;
  realtime accepted_at;
  int      percent = 30;
  bit      hold_pulse = 1'b0;

  always @(posedge source_clk) begin
    if (pulse_in && !busy) begin
      accepted++;
      if (either_reset) begin
        doubtful++;
        accepted_before_stop++;
      end else begin
        if (in_flight != 0) fail("a second pulse was accepted while one is in flight");
        in_flight++;
        accepted_at = $realtime;
      end
    end else if (pulse_in) begin
      dropped_while_busy++;
    end
    pulse_in <= hold_pulse || ($urandom_range(99) < percent);
  end

  // pulse_out is sampled just after each target edge, so a pulse counts before its acknowledge can return
  logic pulse_out_before = 1'b0;

  always @(posedge target_clk) begin
    #0.001;
    if (pulse_out) begin
      if (pulse_out_before) fail("pulse out longer than one cycle");
      if (in_flight != 0) begin
        in_flight--;
        delivered++;
      end else if (doubtful != 0) begin
        doubtful--;
        delivered_after_rise++;
      end else begin
        fail("pulse out with none in flight");
      end
    end
    pulse_out_before = pulse_out;
  end

  realtime either_released_at = 0.0;

  always @(posedge either_reset) begin
    doubtful += in_flight;
    in_flight = 0;
  end

  always @(negedge either_reset) begin
    lost_in_reset += doubtful;
    doubtful = 0;
    either_released_at = $realtime;
  end

  // Delivery bound: two target edges to cross, one to detect, one of margin, and the source edge.
  // A pulse accepted before the target side runs again waits for its release, four target edges
  // after both resets are low.
  realtime bound;

  initial begin
    #1;
    bound = (wrong_expectation ? 1 : 4) * 2 * target_half + 2 * source_half;
  end

  always @(posedge source_clk or posedge target_clk) begin
    automatic realtime target_running_at = either_released_at + 4 * 2 * target_half;
    automatic realtime start = accepted_at > target_running_at ? accepted_at : target_running_at;
    if (in_flight != 0 && !either_reset && $realtime - start > bound) begin
      fail($sformatf("pulse not delivered within %.2f ns", bound));
      in_flight = 0;
    end
  end

  // busy and pulse_out change only in the time step of their own clock's rising edge
  realtime source_edge_time = 0.0;
  realtime target_edge_time = 0.0;

  always @(posedge source_clk) source_edge_time = $realtime;
  always @(posedge target_clk) target_edge_time = $realtime;

  always @(busy) begin
    if ($realtime != source_edge_time) fail("busy changed between source_clk edges");
  end

  always @(pulse_out) begin
    if ($realtime != target_edge_time) fail("pulse_out changed between target_clk edges");
  end

  // Each side stops within three of its own cycles after either reset input rises, and stays
  // stopped while a reset input is high. Both outputs are sampled just after each edge.
  int source_edges_in_reset = 0;
  int target_edges_in_reset = 0;

  always @(posedge either_reset) begin
    source_edges_in_reset = 0;
    target_edges_in_reset = 0;
  end

  always @(posedge source_clk) begin
    if (either_reset) source_edges_in_reset++;
    #0.001;
    if (either_reset && source_edges_in_reset >= 3 && !busy) begin
      fail("busy low three source_clk cycles after a reset rose");
    end
  end

  always @(posedge target_clk) begin
    if (either_reset) target_edges_in_reset++;
    #0.001;
    if (either_reset && target_edges_in_reset >= 3 && pulse_out) begin
      fail("pulse_out high three target_clk cycles after a reset rose");
    end
  end

  // Every reset lasts at least four cycles of the slower clock
  realtime source_reset_rise = 0.0;
  realtime target_reset_rise = 0.0;

  always @(posedge source_reset) source_reset_rise = $realtime;
  always @(posedge target_reset) target_reset_rise = $realtime;

  always @(negedge source_reset) begin
    if ($realtime - source_reset_rise < 4 * slow_period) begin
      fail($sformatf("source reset of %.2f ns, under four cycles of the slower clock", $realtime - source_reset_rise));
    end
  end

  always @(negedge target_reset) begin
    if ($realtime - target_reset_rise < 4 * slow_period) begin
      fail($sformatf("target reset of %.2f ns, under four cycles of the slower clock", $realtime - target_reset_rise));
    end
  end

  // Reset events in mid-traffic. Half of them come with a pulse in flight and hold pulse_in high
  // through the reset, so a pulse is offered in the first cycle busy is low again. A quarter come
  // just after busy falls with pulse_in high, so a pulse is taken before the source side stops.
  int first_cycle_pulses = 0;

  initial begin
    done = 1'b0;
    #(20 * (source_half + target_half));
    source_reset_request = 1'b0;
    target_reset_request = 1'b0;

    for (int event_index = 0; event_index < RESETS; event_index++) begin
      automatic bit      source_side = $urandom_range(1) == 1;
      automatic realtime length = (4.0 + $urandom_range(1, 2000) / 100.0) * slow_period;
      percent = 5 + $urandom_range(95);
      if (short_reset && event_index == 3) length = slow_period;

      wait (!either_reset);
      wait (accepted > (event_index + 1) * PULSES / (RESETS + 1));
      // clock edges lie on a 10 ps grid, so a reset never meets an edge in the same time step
      if (event_index % 4 == 1) begin
        percent = 100;
        @(negedge busy);
        #($urandom_range(0, int'(100 * source_half)) / 100.0 + 0.003);
      end else begin
        if (event_index % 2 == 0) wait (in_flight != 0);
        #($urandom_range(1, 99) / 10.0 + 0.003);
        if (event_index % 2 == 1) #($urandom_range(0, int'(400 * slow_period)) / 100.0);
      end

      hold_pulse = event_index % 2 == 0;
      if (source_side) source_reset_request = 1'b1;
      else target_reset_request = 1'b1;
      #(length);
      source_reset_request = 1'b0;
      target_reset_request = 1'b0;

      if (hold_pulse) begin
        wait (!either_reset);
        @(posedge source_clk iff !busy);
        if (pulse_in) first_cycle_pulses++;
        hold_pulse = 1'b0;
      end
    end

    wait (accepted >= PULSES);
    percent = 0;
    #(10 * (source_half + target_half));
    if (in_flight != 0 || doubtful != 0 || accepted != delivered + delivered_after_rise + lost_in_reset) begin
      fail($sformatf("%0d accepted, %0d delivered, %0d delivered after a reset rose, %0d lost in resets", accepted,
                     delivered, delivered_after_rise, lost_in_reset), 1'b1);
    end
    if (dropped_while_busy == 0 || lost_in_reset == 0 || delivered_after_rise == 0 || accepted_before_stop == 0) begin
      fail("busy drops, pulses lost, pulses out after a reset rose and pulses accepted before the stop were not all covered",
           1'b1);
    end
    if (first_cycle_pulses != (RESETS + 1) / 2) fail("first-cycle pulses missing", 1'b1);
    $write("cdc_pulse: source period %.2f ns, target period %.2f ns, %0d delivered, %0d more after a reset rose, ",
           2 * source_half, 2 * target_half, delivered, delivered_after_rise);
    $display("%0d lost in %0d resets, %0d accepted before the source stopped, %0d first-cycle pulses, %0d dropped while busy, %0d errors",
             lost_in_reset, RESETS, accepted_before_stop, first_cycle_pulses, dropped_while_busy, errors);
    done = 1'b1;
  end

endmodule

module tb_cdc_pulse;

  logic done [4];
  int   errors [4];

  cdc_pulse_bench bench_0 (.done(done[0]), .errors(errors[0]));
  cdc_pulse_bench bench_1 (.done(done[1]), .errors(errors[1]));
  cdc_pulse_bench #(.FAST_SOURCE(1'b1)) bench_fast_source (.done(done[2]), .errors(errors[2]));
  cdc_pulse_bench #(.FAST_TARGET(1'b1)) bench_fast_target (.done(done[3]), .errors(errors[3]));

  initial begin
    #20ms;
    $display("FAIL cdc_pulse: time-out");
    $fatal(1);
  end

  initial begin
    wait (done[0] && done[1] && done[2] && done[3]);
    if (errors.sum() != 0) begin
      $display("FAIL cdc_pulse: %0d errors", errors.sum());
      $fatal(1);
    end
    $display("PASS cdc_pulse");
    $finish;
  end

endmodule
