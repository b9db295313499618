// cdc_snapshot: every answer is one value the counter held while its request was pending, never torn
`timescale 1ns / 1ps

module cdc_snapshot_bench #(
  parameter int REQUESTS    = 2000,
  parameter int RESETS      = 30,
  parameter bit FAST_SOURCE = 1'b0,
  parameter bit FAST_TARGET = 1'b0
) (
  output logic done,
  output int   errors
);

  localparam int HALF = 24;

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

  // Counter in the source domain, sent with its complement so a torn copy shows
  logic [HALF-1:0]   count;
  logic              request = 1'b0;
  logic              ready;
  logic [2*HALF-1:0] snapshot;
  int                count_percent = 50;

  always @(posedge source_clk or posedge source_reset) begin
    if (source_reset) count <= '0;
    else if ($urandom_range(99) < count_percent) count <= count + 1'b1;
  end

  cdc_snapshot #(
    .WIDTH(2 * HALF)
  ) dut (
    .source_clk(source_clk),
    .source_reset(source_reset),
    .value({count, ~count}),
    .target_clk(target_clk),
    .target_reset(target_reset),
    .request(request),
    .ready(ready),
    .snapshot(snapshot)
  );

  initial errors = 0;

  // Messages stop after the first ten, except those of the closing checks
  task automatic fail(input string message, input bit closing = 1'b0);
    errors++;
    if (errors <= 10 || closing) $display("FAIL cdc_snapshot at %0t: %s", $realtime, message);
  endtask

  bit wrong_expectation;
  bit short_reset;

  initial wrong_expectation = $test$plusargs("wrong_expectation");
  initial short_reset = $test$plusargs("short_reset");

  // Values the counter held at source edges while a request was pending, and the value at the
  // last source edge that copied
  bit held [int];
  bit pending = 1'b0;
  int copied_value;

  always @(posedge source_clk) begin
    if (pending) held[int'(count)] = 1'b1;
    if (dut.request_at_source != dut.acknowledge_toggle) copied_value = int'(count);
  end

  int value_at_request;

  task automatic check_snapshot();
    automatic int copy = int'(snapshot[2*HALF-1:HALF]);
    if (snapshot[HALF-1:0] !== ~snapshot[2*HALF-1:HALF]) fail($sformatf("torn snapshot %012x", snapshot));
    else if (wrong_expectation && copy != value_at_request) fail("snapshot is not the value at the request");
    else if (!held.exists(copy)) fail($sformatf("snapshot %0d was never held while the request was pending", copy));
    else if (copy != copied_value) fail("snapshot is not the value at the acknowledging edge");
  endtask

  // The pending flag takes target_reset through two target flops, so it drops a request at the third
  // target edge after target_reset rises and takes one again from the third edge after it falls
  logic [1:0] own_reset_stages = 2'b11;

  always @(posedge target_clk) own_reset_stages <= {own_reset_stages[0], target_reset};

  // Target edges since either reset input rose, and the time both were low again
  int      target_edges_in_reset = 0;
  bit      reset_during = 1'b0;
  realtime either_released_at = 0.0;

  always @(posedge either_reset) begin
    target_edges_in_reset = 0;
    if (pending) reset_during = 1'b1;
  end

  always @(negedge either_reset) either_released_at = $realtime;

  // Request bound: across, copy, acknowledge back, load, and margins of one edge each way. A request
  // pending through a reset is sent again once both sides run, four of their edges after both
  // resets are low.
  realtime bound;

  initial begin
    #1;
    bound = 4 * 2 * source_half + 5 * 2 * target_half;
  end

  // Target side, sampled just after each edge against the values the edge saw
  realtime requested_at;
  bit      late_reported = 1'b0;
  bit      own_reset_last = 1'b1;
  bit      hold_request = 1'b0;
  int      request_percent = 30;
  int      answered = 0;
  int      answered_after_reset = 0;
  int      answered_after_rise = 0;
  int      dropped_in_reset = 0;
  int      ignored_requests = 0;
  int      first_cycle_requests = 0;

  always @(posedge target_clk) begin
    automatic bit                own_reset = own_reset_stages[1];
    automatic bit                ready_before = ready;
    automatic bit                request_before = request;
    automatic logic [2*HALF-1:0] snapshot_before = snapshot;
    automatic bit                answer = 1'b0;
    if (either_reset) target_edges_in_reset++;
    request <= hold_request || ($urandom_range(99) < request_percent);
    #0.001;

    if (target_reset && target_edges_in_reset >= 3 && !ready) begin
      fail("request still pending three target_clk cycles after target_reset rose");
    end

    if (own_reset) begin
      if (!ready) fail("ready low after a target_clk cycle with the pending flag in reset");
      if (pending) dropped_in_reset++;
      pending = 1'b0;
    end else if (pending) begin
      if (request_before) ignored_requests++;
      if (ready) begin
        answer = 1'b1;
        pending = 1'b0;
        answered++;
        if (reset_during) answered_after_reset++;
        if (either_reset) begin
          answered_after_rise++;
          if (target_edges_in_reset >= 3) fail("answer three target_clk cycles after a reset rose");
        end
        check_snapshot();
      end
    end else if (request_before && ready_before) begin
      if (ready) begin
        fail("request with ready high was not taken");
      end else begin
        pending = 1'b1;
        late_reported = 1'b0;
        reset_during = either_reset;
        requested_at = $realtime;
        value_at_request = int'(count);
        held.delete();
        held[int'(count)] = 1'b1;
        if (hold_request && own_reset_last) first_cycle_requests++;
      end
    end else if (!ready) begin
      fail("ready fell with no request taken");
    end

    // A copy in flight may still land in the cycles before the target side stops
    if (snapshot !== snapshot_before) begin
      if (either_reset && target_edges_in_reset >= 3) fail("snapshot loaded three target_clk cycles after a reset rose");
      else if (!answer && !either_reset) fail("snapshot changed without an answer");
      if (!answer) check_snapshot();
    end

    if (pending && !either_reset && !late_reported) begin
      automatic realtime running_at = either_released_at + 4 * (2 * source_half + 2 * target_half);
      automatic realtime start = requested_at > running_at ? requested_at : running_at;
      if ($realtime - start > bound) begin
        fail($sformatf("pending request not answered within %.2f ns", bound));
        late_reported = 1'b1;
      end
    end
    own_reset_last = own_reset;
  end

  // ready and snapshot change only in the time step of a target_clk rising edge
  realtime target_edge_time = 0.0;

  always @(posedge target_clk) target_edge_time = $realtime;

  always @(ready) begin
    if ($realtime != target_edge_time) fail("ready changed between target_clk edges");
  end

  always @(snapshot) begin
    if ($realtime != target_edge_time) fail("snapshot changed between target_clk edges");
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

  // Reset events with a request pending, two of three on the source side. A target reset holds
  // request high through the reset, so a request comes in the first cycle the flag can take it.
  int target_side_events = 0;

  initial begin
    done = 1'b0;
    #(20 * (source_half + target_half));
    source_reset_request = 1'b0;
    target_reset_request = 1'b0;

    for (int event_index = 0; event_index < RESETS; event_index++) begin
      automatic bit      source_side = event_index % 3 != 0;
      automatic realtime length = (4.0 + $urandom_range(1, 3000) / 100.0) * slow_period;
      count_percent = $urandom_range(100);
      if (short_reset && (event_index == 3 || event_index == 4)) length = slow_period;

      wait (!either_reset);
      wait (answered > (event_index + 1) * REQUESTS / (RESETS + 1));
      wait (pending);
      // clock edges lie on a 10 ps grid, so a reset never meets an edge in the same time step
      #($urandom_range(1, 30) / 10.0 + 0.003);
      if (event_index % 2 == 1) #($urandom_range(0, int'(200 * target_half)) / 100.0);

      hold_request = !source_side;
      if (source_side) source_reset_request = 1'b1;
      else target_reset_request = 1'b1;
      #(length);
      source_reset_request = 1'b0;
      target_reset_request = 1'b0;

      if (hold_request) begin
        target_side_events++;
        wait (!either_reset);
        wait (pending);
        hold_request = 1'b0;
      end
    end

    wait (answered >= REQUESTS);
    if (answered_after_reset == 0 || ignored_requests == 0 || dropped_in_reset == 0) begin
      fail("answers across a reset, ignored requests and requests dropped in reset were not all covered", 1'b1);
    end
    if (first_cycle_requests != target_side_events) fail("first-cycle requests missing", 1'b1);
    $write("cdc_snapshot: source period %.2f ns, target period %.2f ns, %0d answers, %0d across a reset, ",
           2 * source_half, 2 * target_half, answered, answered_after_reset);
    $display("%0d after a reset rose, %0d dropped in reset, %0d first-cycle requests, %0d requests ignored while busy, %0d errors",
             answered_after_rise, dropped_in_reset, first_cycle_requests, ignored_requests, errors);
    done = 1'b1;
  end

endmodule

module tb_cdc_snapshot;

  logic done [4];
  int   errors [4];

  cdc_snapshot_bench bench_0 (.done(done[0]), .errors(errors[0]));
  cdc_snapshot_bench bench_1 (.done(done[1]), .errors(errors[1]));
  cdc_snapshot_bench #(.FAST_SOURCE(1'b1)) bench_fast_source (.done(done[2]), .errors(errors[2]));
  cdc_snapshot_bench #(.FAST_TARGET(1'b1)) bench_fast_target (.done(done[3]), .errors(errors[3]));

  initial begin
    #20ms;
    $display("FAIL cdc_snapshot: time-out");
    $fatal(1);
  end

  initial begin
    wait (done[0] && done[1] && done[2] && done[3]);
    if (errors.sum() != 0) begin
      $display("FAIL cdc_snapshot: %0d errors", errors.sum());
      $fatal(1);
    end
    $display("PASS cdc_snapshot");
    $finish;
  end

endmodule
