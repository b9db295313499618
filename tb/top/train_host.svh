// Board and host around the slice for the four-state runs, the host sending TRAIN back to back; the includer
// sets TRAIN_SEED

  // Open drain with the board's pull-up
  pullup (sb_irq_n);

  always #5.0 osc_clk = !osc_clk;

  // TRAIN packet
  reg   [31:0] train_words [0:15];
  logic [31:0] next_word = 32'hC3C3C3C3;
  wire         word_strobe;
  integer      word_index = 0;

  initial begin
    train_words[0] = 32'hAFF0000E;
    for (int index = 1; index < 15; index++) train_words[index] = index % 2 == 1 ? 32'hAAAAAAAA : 32'hCCCCCCCC;
    train_words[15] = 32'hD43E091D;
  end

  link_serializer #(.SEED(TRAIN_SEED), .SKEW_PS(235), .JITTER_PS(175), .DATA_LAG_PS(500), .OFFSET_PPM(-80)) host_tx (
    .enable(1'b1),
    .clock_gate(1'b1),
    .next_word(next_word),
    .word_strobe(word_strobe),
    .clk_p(rx_clk_p),
    .data_p(rx_data_p)
  );

  always @(word_strobe) begin
    next_word = train_words[word_index % 16];
    word_index = word_index + 1;
  end
