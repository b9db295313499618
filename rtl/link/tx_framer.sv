// Transmit framer. It repeats the TRAIN packet from reset until the host's full
// grant has arrived, then sends the packets of the transmit FIFO with the next
// sequence number in the header and their CRC word appended. A packet starts only
// once the whole of it is in the FIFO, idle words fill the gaps, and an IDLE packet
// goes out whenever KEEPALIVE_WORDS words have passed without a packet start. sent
// marks the start of every numbered packet, never a TRAIN, and status_sent the cycle in
// which the CRC word of a STATUS packet is on word.
module tx_framer
  import link_pkg::*;
#(
  parameter int KEEPALIVE_WORDS = 256
) (
  input  logic        clk_tx,
  input  logic        reset,

  input  logic        grant,

  input  logic        packet_waiting,
  output logic        packet_started,
  output logic        fifo_ready,
  input  logic [32:0] fifo_word,

  // The word and the flag start low from configuration. The gearboxes take the word at the
  // first clk_tx edge, and the oscillator domain reads the flag before the PLL runs.
  /* verilator lint_off PROCASSINIT */
  output logic [31:0] word = '0,
  output logic        trained = 1'b0,
  /* verilator lint_on PROCASSINIT */
  output logic        sent,
  output logic        status_sent
);

  localparam int KEEPALIVE_BITS = $clog2(KEEPALIVE_WORDS);

  typedef enum logic [1:0] {
    TRAIN,
    BETWEEN,
    PAYLOAD,
    CHECK
  } state_t;

  // What the second stage does with a word chosen by the first
  typedef enum logic [1:0] {
    PLAIN,
    FIRST,
    NEXT,
    CRC
  } slot_t;

  state_t                    state;
  logic [3:0]                train_index;
  logic                      granted;
  logic [7:0]                sequence_number;
  logic [KEEPALIVE_BITS-1:0] since_start;
  logic                      keepalive_due;
  logic [31:0]               header;
  logic [31:0]               slot_word;
  slot_t                     slot;
  logic [31:0]               crc;
  logic                      packet_status;
  logic                      slot_status_end;

  assign keepalive_due  = since_start == KEEPALIVE_BITS'(KEEPALIVE_WORDS - 1);
  assign header         = {fifo_word[31:28], sequence_number, fifo_word[19:0]};
  assign packet_started = state == BETWEEN && packet_waiting;
  assign fifo_ready     = packet_started || state == PAYLOAD;

  // First stage: the next word. The stages leave reset holding words 0 and 1 of
  // TRAIN, so word 0 is on the pairs in the first cycle after the release.
  always_ff @(posedge clk_tx or posedge reset) begin
    if (reset) begin
      state           <= TRAIN;
      train_index     <= 4'd2;
      granted         <= 1'b0;
      trained         <= 1'b0;
      sequence_number <= '0;
      since_start     <= '0;
      slot_word       <= train_word(4'd1);
      slot            <= PLAIN;
      sent            <= 1'b0;
      packet_status   <= 1'b0;
      slot_status_end <= 1'b0;
    end else begin
      sent            <= 1'b0;
      slot_status_end <= 1'b0;
      if (grant) granted <= 1'b1;
      since_start <= since_start + 1'b1;

      case (state)
        // A TRAIN packet already begun is always finished
        TRAIN: begin
          slot_word   <= train_word(train_index);
          slot        <= PLAIN;
          train_index <= train_index + 1'b1;
          if (train_index == 4'd0) begin
            if (granted || grant) begin
              state     <= BETWEEN;
              trained   <= 1'b1;
              slot_word <= IDLE_WORD;
            end else begin
              since_start <= '0;
            end
          end
        end

        BETWEEN: begin
          if (packet_waiting) begin
            slot_word       <= header;
            slot            <= FIRST;
            sequence_number <= sequence_number + 1'b1;
            since_start     <= '0;
            sent            <= 1'b1;
            packet_status   <= fifo_word[31:28] == TYPE_STATUS;
            state           <= fifo_word[32] ? CHECK : PAYLOAD;
          end else if (keepalive_due) begin
            slot_word       <= {TYPE_IDLE, sequence_number, 20'd0};
            slot            <= FIRST;
            sequence_number <= sequence_number + 1'b1;
            since_start     <= '0;
            sent            <= 1'b1;
            packet_status   <= 1'b0;
            state           <= CHECK;
          end else begin
            slot_word <= IDLE_WORD;
            slot      <= PLAIN;
          end
        end

        // The whole packet is in the FIFO, so a payload word is always there
        PAYLOAD: begin
          slot_word <= fifo_word[31:0];
          slot      <= NEXT;
          if (fifo_word[32]) state <= CHECK;
        end

        default: begin
          slot            <= CRC;
          slot_status_end <= packet_status;
          state           <= BETWEEN;
        end
      endcase
    end
  end

  // Second stage: the word's part of the CRC
  logic [31:0] stage_word;
  slot_t       stage_slot;
  logic [31:0] stage_word_crc;
  logic        stage_status_end;

  always_ff @(posedge clk_tx or posedge reset) begin
    if (reset) begin
      stage_word       <= TRAIN_HEADER;
      stage_slot       <= PLAIN;
      stage_word_crc   <= '0;
      stage_status_end <= 1'b0;
    end else begin
      stage_word       <= slot_word;
      stage_slot       <= slot;
      stage_word_crc   <= crc_shift(slot_word);
      stage_status_end <= slot_status_end;
    end
  end

  // Third stage: the word on the pairs and the running CRC
  always_ff @(posedge clk_tx or posedge reset) begin
    if (reset) begin
      word        <= '0;
      crc         <= '0;
      status_sent <= 1'b0;
    end else begin
      word        <= stage_slot == CRC ? crc : stage_word;
      status_sent <= stage_status_end;
      if (stage_slot == FIRST) crc <= CRC_INITIAL_SHIFT ^ stage_word_crc;
      if (stage_slot == NEXT) crc <= crc_shift(crc) ^ stage_word_crc;
    end
  end

endmodule
