// Board and host around the slice for the scenario testbenches; the includer sets HOST_SEED and RANDOM_SEED

  // Oscillator 40 ppm fast, with a frequency step for the PLL lock-loss case
  real     osc_ppm = 40.0;
  real     osc_step = 0.0;
  realtime osc_edge = 0.0;

  initial begin
    forever begin
      osc_edge = osc_edge + 5.0 / (1.0 + osc_ppm * 1.0e-6) * (1.0 + osc_step);
      #(osc_edge - $realtime);
      osc_clk = !osc_clk;
    end
  end

  // Host transmitter, its forwarded clock drifting between -200 and +200 ppm, with skew and jitter on every pair.
  // With host_tx_enable low the pairs and the forwarded clock stay low and the host sends nothing.
  logic [31:0] host_next_word = IDLE_WORD;
  logic        host_word_strobe;
  logic        host_clock_gate = 1'b1;
  logic        host_tx_enable = 1'b1;

  link_serializer #(
    .SEED(HOST_SEED),
    .DRIFT_PPM(200),
    .DRIFT_US(300),
    .SKEW_PS(235),
    .JITTER_PS(175),
    .DATA_LAG_PS(500)
  ) host_tx (
    .enable(host_tx_enable),
    .clock_gate(host_clock_gate),
    .next_word(host_next_word),
    .word_strobe(host_word_strobe),
    .clk_p(rx_clk_p),
    .data_p(rx_data_p)
  );

  // Host receiver on the card's forwarded clock
  logic        host_rx_reset = 1'b0;
  logic        host_rx_trained;
  logic        host_rx_strobe;
  logic [31:0] host_rx_word;

  link_deserializer #(.SAMPLE_PS(1000)) host_rx (
    .reset(host_rx_reset),
    .clk_p(tx_clk_p),
    .data_p(tx_data_p),
    .trained(host_rx_trained),
    .word_strobe(host_rx_strobe),
    .word(host_rx_word)
  );

  // Failures
  int    failures;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (first_failure == "") first_failure = message;
    $display("%0d ns FAIL %s: %s", longint'($realtime), scenario, message);
  endfunction

  function automatic void note(input string message);
    $display("%0d ns %s", longint'($realtime), message);
  endfunction

  // Deterministic random numbers
  int unsigned random_state = RANDOM_SEED;

  function automatic int random_range(input int low, input int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (high <= low) return low;
    return low + int'(random_state % (high - low + 1));
  endfunction
