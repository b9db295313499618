// Deframer for the aligned receive words. Each packet is checked (header, CRC,
// sequence number) while its header and payload go into a small ring, and the ring
// releases the packet to the receive FIFO only once its CRC word has matched. The
// first error stops the deframer and is reported with its cause until the rx link
// reset, which every loss of the link asserts. A slipped idle word just behind a
// broken header or CRC turns that error into a loss of word alignment.
module rx_deframer
  import link_pkg::*;
#(
  parameter int BUFFER_LOG = 5
) (
  input  logic        clk_rx,
  input  logic        reset,

  input  logic [31:0] word,
  input  logic        trained,

  output logic        packet_valid,
  input  logic        packet_ready,
  output logic [32:0] packet_word,

  // The flags that the oscillator domain reads start low from configuration, because the
  // forwarded clock may not run yet
  /* verilator lint_off PROCASSINIT */
  output logic        error = 1'b0,
  output logic [3:0]  error_cause,
  output logic        intact,
  output logic        intact_toggle = 1'b0,
  output logic        numbered = 1'b0
  /* verilator lint_on PROCASSINIT */
);

  localparam int DATA_MAX = 16;

  // Input copy of the word and its trained flag. The training is placed far from the
  // decode below, so that wire gets a cycle of its own.
  logic [31:0] word_in;
  logic        trained_in;

  always_ff @(posedge clk_rx) begin
    word_in <= word;
  end

  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      trained_in <= 1'b0;
    end else begin
      trained_in <= trained;
    end
  end

  // Header decode, one cycle ahead of the packet state. A header that goes into the
  // ring and the ring's last-word flags are decided here too, because the ring's
  // write enable fans out to every distributed RAM slice of the ring.
  logic [31:0] word_q;
  logic        start_q;
  logic        ring_header_q;
  logic        store_any_q;
  logic        store_one_q;
  logic        idle_like_q;
  logic        rotated_q;
  logic        header_ok_q;
  logic        train_q;
  logic        forward_q;
  logic [7:0]  payload_q;
  logic [4:0]  store_q;
  logic        payload_none_q;
  logic [31:0] word_crc_q;

  logic        idle_like;
  logic        rotated;
  logic        header_ok;
  logic        forward;
  logic [7:0]  payload;
  logic [4:0]  store;
  logic        type_open;
  logic        type_data;
  logic        store_any;
  logic        store_one;
  logic        payload_none;

  // A word whose every nibble is a rotation of 0x3, or of type 0xC, cannot be a header.
  // Such a word at a header position is the idle word seen through a bit slip.
  always_comb begin
    rotated = 1'b1;
    for (int pair = 0; pair < 8; pair++) begin
      case (word_in[4 * pair +: 4])
        4'h3, 4'h6, 4'h9, 4'hc: ;
        default: rotated = 1'b0;
      endcase
    end
    idle_like = word_in[31:28] == 4'hc || rotated;
  end

  always_comb begin
    header_ok = 1'b0;
    forward   = 1'b0;
    payload   = '0;
    store     = '0;
    case (word_in[31:28])
      TYPE_OPEN: begin
        header_ok = word_in[7:0] == 8'd1 && word_in[11:10] != 2'd3;
        forward   = 1'b1;
        payload   = 8'd1;
        store     = 5'd1;
      end
      TYPE_DATA: begin
        header_ok = word_in[11:10] != 2'd3;
        forward   = 1'b1;
        payload   = word_in[7:0];
        if (word_in[7:0] <= 8'(DATA_MAX)) store = 5'(word_in[7:0]);
      end
      TYPE_TXCREDIT: begin
        header_ok = 1'b1;
        forward   = 1'b1;
      end
      TYPE_IDLE: begin
        header_ok = word_in[7:0] == 8'd0;
      end
      TYPE_TRAIN: begin
        header_ok = word_in[7:0] == 8'd14;
        payload   = 8'd14;
      end
      default: ;
    endcase
  end

  // Length flags straight from the word, in parallel with the muxes above, so that
  // each is one compare deep. A length of one stores one word and is one payload word.
  assign type_open    = word_in[31:28] == TYPE_OPEN;
  assign type_data    = word_in[31:28] == TYPE_DATA;
  assign store_any    = type_open || (type_data && word_in[7:0] != '0 && word_in[7:0] <= 8'(DATA_MAX));
  assign store_one    = type_open || (type_data && word_in[7:0] == 8'd1);
  assign payload_none = !(type_open || word_in[31:28] == TYPE_TRAIN || (type_data && word_in[7:0] != '0));

  // A packet or a loss can start only at a trained word that is not idle
  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      start_q <= 1'b0;
    end else begin
      start_q <= trained_in && word_in != IDLE_WORD;
    end
  end

  // Only OPEN, DATA and TXCREDIT are forwarded, and no idle-like word has one of their types, so a
  // header that fits and is forwarded is never idle-like and the ring needs no idle check.
  always_ff @(posedge clk_rx) begin
    word_q         <= word_in;
    ring_header_q  <= forward && header_ok;
    store_any_q    <= store_any;
    store_one_q    <= store_one;
    idle_like_q    <= idle_like;
    rotated_q      <= rotated;
    header_ok_q    <= header_ok;
    train_q        <= word_in[31:28] == TYPE_TRAIN;
    forward_q      <= forward;
    payload_q      <= payload;
    payload_none_q <= payload_none;
    store_q        <= store;
    word_crc_q     <= crc_shift(word_in);
  end

  // Ring of checked and unchecked packet words. The fill is compared one cycle late
  // against a ring one word short, since at most one word is written per cycle.
  logic [32:0]         ring [2 ** BUFFER_LOG];
  logic [BUFFER_LOG:0] write_pointer;
  logic [BUFFER_LOG:0] checked_pointer;
  logic [BUFFER_LOG:0] read_pointer;
  logic                ring_write;
  logic [32:0]         ring_data;
  logic                ring_full;

  always_ff @(posedge clk_rx) begin
    if (ring_write) ring[write_pointer[BUFFER_LOG-1:0]] <= ring_data;
  end

  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      ring_full <= 1'b0;
    end else begin
      ring_full <= write_pointer - read_pointer >= (BUFFER_LOG + 1)'(2 ** BUFFER_LOG - 1);
    end
  end

  // Checked packets to the receive FIFO. The valid flag is a flop like the FIFO's ready,
  // so the read enables below start from two flops.
  // A released packet always holds a word past the read pointer, so release alone
  // sets the flag, and after a word is taken the flag looks one word ahead.
  logic [BUFFER_LOG:0] read_next;
  logic                release_packet;

  assign packet_word = ring[read_pointer[BUFFER_LOG-1:0]];

  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      read_pointer <= '0;
      read_next    <= (BUFFER_LOG + 1)'(1);
      packet_valid <= 1'b0;
    end else begin
      if (packet_valid && packet_ready) begin
        read_pointer <= read_next;
        read_next    <= read_next + 1'b1;
      end
      packet_valid <= release_packet || (packet_valid && (!packet_ready || checked_pointer != read_next));
    end
  end

  // Packet state. The CRC and sequence comparisons at the CRC word are registered, and
  // the packet is taken or refused in the next cycle, while the next header comes in.
  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    CHECK,
    FAILED
  } state_t;

  state_t              state;
  logic [31:0]         crc;
  logic [7:0]          remaining;
  logic                remaining_last;
  logic [4:0]          store_left;
  logic                store_pending;
  logic                store_last;
  logic [7:0]          sequence_number;
  logic [7:0]          expected;
  logic                packet_train;
  logic                packet_forward;
  logic                verdict;
  logic                verdict_train;
  logic                verdict_forward;
  logic                crc_bad;
  logic                sequence_bad;
  logic [BUFFER_LOG:0] packet_end;
  logic [5:0]          fail;
  logic [5:0]          failures;
  logic [3:0]          failed_cause;
  logic                taken;
  logic [1:0]          error_delay;
  logic                slipped_idle;
  logic                slipped_before;

  // Failures found in this cycle, one flag each
  localparam int FAIL_CRC       = 5;
  localparam int FAIL_TRAIN     = 4;
  localparam int FAIL_SEQUENCE  = 3;
  localparam int FAIL_OVERRUN   = 2;
  localparam int FAIL_ALIGNMENT = 1;
  localparam int FAIL_HEADER    = 0;

  always_comb begin
    fail       = '0;
    ring_write = 1'b0;
    ring_data  = {1'b0, word_q};

    case (state)
      HEADER: begin
        if (start_q) begin
          if (idle_like_q) begin
            fail[FAIL_ALIGNMENT] = 1'b1;
          end else if (!header_ok_q || (train_q && numbered)) begin
            fail[FAIL_HEADER] = 1'b1;
          end
        end
        ring_write = start_q && ring_header_q;
        ring_data  = {!store_any_q, word_q};
      end

      PAYLOAD: begin
        ring_write = store_pending;
        ring_data  = {store_last, word_q};
      end

      default: ;
    endcase

    fail[FAIL_OVERRUN]  = ring_write && ring_full;
    fail[FAIL_CRC]      = verdict && crc_bad;
    fail[FAIL_TRAIN]    = verdict && !crc_bad && verdict_train && numbered;
    fail[FAIL_SEQUENCE] = verdict && !crc_bad && !verdict_train && sequence_bad;
  end

  // A slip of two or three bits in the idle words first gives one spliced word, which
  // fails as a header of an unknown type, and a slip inside a packet breaks the CRC.
  // Slipped idle words follow in both cases, so the cause is chosen with the two words
  // after a CRC word in view, or the one after a header. Only whole rotations count
  // here, because a payload word of type 0xC is common.
  assign slipped_idle = start_q && rotated_q;

  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      slipped_before <= 1'b0;
    end else begin
      slipped_before <= slipped_idle;
    end
  end

  always_comb begin
    if (failures[FAIL_TRAIN]) failed_cause = CAUSE_FRAMING;
    else if (failures[FAIL_SEQUENCE]) failed_cause = CAUSE_SEQUENCE;
    else if (failures[FAIL_ALIGNMENT]) failed_cause = CAUSE_ALIGNMENT;
    else if ((failures[FAIL_CRC] || failures[FAIL_HEADER]) && (slipped_idle || slipped_before)) failed_cause = CAUSE_ALIGNMENT;
    else if (failures[FAIL_CRC]) failed_cause = CAUSE_CRC;
    else if (failures[FAIL_OVERRUN]) failed_cause = CAUSE_OVERRUN;
    else failed_cause = CAUSE_FRAMING;
  end

  assign taken = verdict && !crc_bad && !(verdict_train && numbered) && !(!verdict_train && sequence_bad);
  assign release_packet = taken && !verdict_train && verdict_forward;

  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      state           <= HEADER;
      crc             <= '0;
      remaining       <= '0;
      remaining_last  <= 1'b0;
      store_left      <= '0;
      store_pending   <= 1'b0;
      store_last      <= 1'b0;
      failures        <= '0;
      sequence_number <= '0;
      expected        <= '0;
      packet_train    <= 1'b0;
      packet_forward  <= 1'b0;
      verdict         <= 1'b0;
      verdict_train   <= 1'b0;
      verdict_forward <= 1'b0;
      crc_bad         <= 1'b0;
      sequence_bad    <= 1'b0;
      packet_end      <= '0;
      write_pointer   <= '0;
      checked_pointer <= '0;
      numbered        <= 1'b0;
      intact          <= 1'b0;
      intact_toggle   <= 1'b0;
      error_cause     <= '0;
      error_delay     <= '0;
      error           <= 1'b0;
    end else begin
      intact  <= 1'b0;
      verdict <= 1'b0;

      // The flag follows the cause by two cycles, so the cause is settled when the
      // oscillator domain sees the flag
      error_delay <= {error_delay[0], state == FAILED};
      error       <= error_delay[1];

      if (ring_write) write_pointer <= write_pointer + 1'b1;

      // The CRC word is compared in every cycle, because its result is read only with the
      // verdict, in the cycle after CHECK, and the state's enable would lengthen the compare.
      crc_bad <= word_q != crc;

      // Every intact packet feeds the watchdog, but only numbered ones are counted
      if (taken) begin
        intact_toggle <= !intact_toggle;
        if (!verdict_train) begin
          intact   <= 1'b1;
          expected <= expected + 1'b1;
          numbered <= 1'b1;
        end
      end

      if (release_packet) checked_pointer <= packet_end;

      // A failure takes effect a cycle after it is found. Nothing taken in that cycle
      // reaches the core before the loss resets the receive FIFO. Only the state and the
      // verdict wait for the failure flags, because the packet registers matter no more
      // once the state is FAILED, and this keeps the flags off their wide enable.
      failures <= state != FAILED ? fail : '0;

      if (failures != '0 && state != FAILED) begin
        state       <= FAILED;
        error_cause <= failed_cause;
      end else begin
        case (state)
          HEADER:  if (start_q) state <= payload_none_q ? CHECK : PAYLOAD;
          PAYLOAD: if (remaining_last) state <= CHECK;
          CHECK: begin
            verdict <= 1'b1;
            state   <= HEADER;
          end
          default: ;
        endcase
      end

      // Packet registers
      case (state)
        HEADER: begin
          if (start_q) begin
            crc             <= CRC_INITIAL_SHIFT ^ word_crc_q;
            remaining       <= payload_q;
            remaining_last  <= store_one_q;
            store_left      <= store_q;
            store_pending   <= store_any_q;
            store_last      <= store_one_q;
            sequence_number <= word_q[27:20];
            packet_train    <= train_q;
            packet_forward  <= forward_q;
          end
        end

        PAYLOAD: begin
          crc            <= crc_shift(crc) ^ word_crc_q;
          remaining      <= remaining - 1'b1;
          remaining_last <= remaining == 8'd2;
          if (store_pending) begin
            store_left    <= store_left - 1'b1;
            store_pending <= !store_last;
            store_last    <= store_left == 5'd2;
          end
        end

        CHECK: begin
          verdict_train   <= packet_train;
          verdict_forward <= packet_forward;
          sequence_bad    <= sequence_number != expected;
          packet_end      <= write_pointer;
        end

        default: ;
      endcase
    end
  end

endmodule
