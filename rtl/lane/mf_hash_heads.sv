// Hash of four bytes, head read-modify-write and the generation scrubber.
//
// Each step takes the word at one position, hashes it with three multipliers and writes
// the position into its head while reading the old head (read-before-write on port A), so
// the old head is that position's candidate and no bypass is needed. Port B of the eight
// head RAMs belongs to the scrubber, which visits one address of every RAM each three
// cycles and turns any head of another generation into generation - 1. That value is the
// generation that comes round last, and the gate lets an object start only after a whole
// sweep since the previous object started, so no head of the new generation is left.
module mf_hash_heads #(
  parameter int GATE_CYCLES = 3 * 1024 + 6
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        object_start,
  input  logic        step,

  input  logic [31:0] word,
  input  logic [20:0] position,
  input  logic        insert,

  output logic        check_ok,
  output logic [14:0] check_distance,
  output logic [14:0] check_address,

  output logic        gate_open
);

  localparam logic [15:0] KEY_LOW  = 16'h79B1;
  localparam logic [15:0] KEY_HIGH = 16'h9E37;
  localparam logic [15:0] MAX_DISTANCE = 16'd32704;

  // generation survives a reset on purpose, but does not move while reset is high, because
  // object_start comes from flops that take their reset value only at the first edge
  logic [1:0] generation;

  initial generation = 2'd0;

  always_ff @(posedge clk) begin
    if (object_start && !reset) generation <= generation + 2'd1;
  end

  // multiply
  logic [31:0] word_1;
  logic [20:0] position_1, position_2, position_3, position_4, position_5, position_6;
  logic        insert_1, insert_2, insert_3;
  logic [15:0] product_low;
  logic [15:0] product_high, product_cross;
  logic [12:0] product_sum;
  logic [12:0] hash_3;
  logic [7:0]  bank_3;

  // the hash and bank use only the upper 13 bits of the 16-bit sum
  assign product_sum = 13'((product_low + product_high + product_cross) >> 3);

  always_ff @(posedge clk) begin
    if (step) begin
      word_1        <= word;
      position_1    <= position;
      product_low   <= 16'((32'(word_1[15:0]) * 32'(KEY_LOW)) >> 16);
      product_high  <= 16'(word_1[31:16] * KEY_LOW);
      product_cross <= 16'(word_1[15:0] * KEY_HIGH);
      position_2    <= position_1;
      hash_3        <= product_sum;
      bank_3        <= 8'd1 << product_sum[12:10];
      position_3    <= position_2;
      position_4    <= position_3;
      position_5    <= position_4;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      insert_1 <= 1'b0;
      insert_2 <= 1'b0;
      insert_3 <= 1'b0;
    end else if (step) begin
      insert_1 <= insert;
      insert_2 <= insert_1;
      insert_3 <= insert_2;
    end
  end

  // head RAMs
  logic [2:0]  bank_4;
  logic [7:0]  insert_enable, insert_write;
  logic [17:0] insert_data;
  logic [17:0] insert_old  [8];
  logic [17:0] scrub_old   [8];
  logic [7:0]  scrub_enable, scrub_write;
  logic [9:0]  scrub_address;
  logic [17:0] scrub_data  [8];

  assign insert_data = {generation, position_3[15:0]};

  for (genvar k = 0; k < 8; k++) begin : heads
    assign insert_enable[k] = step && bank_3[k];
    assign insert_write[k]  = insert_enable[k] && insert_3;

    tdp_ram #(.WIDTH(18), .DEPTH(1024), .READ_BEFORE_WRITE_A(1'b1)) ram (
      .clk,
      .a_enable(insert_enable[k]), .a_write(insert_write[k]), .a_address(hash_3[9:0]),
      .a_write_data(insert_data), .a_read_data(insert_old[k]),
      .b_enable(scrub_enable[k]), .b_write(scrub_write[k]), .b_address(scrub_address),
      .b_write_data(scrub_data[k]), .b_read_data(scrub_old[k])
    );
  end

  logic [2:0]  bank_5;
  logic [17:0] bank_old_5 [8];
  logic [17:0] old_6;

  always_ff @(posedge clk) begin
    if (step) begin
      bank_4     <= hash_3[12:10];
      bank_5     <= bank_4;
      bank_old_5 <= insert_old;
      old_6      <= bank_old_5[bank_5];
      position_6 <= position_5;
    end
  end

  // candidate of position_6
  logic [15:0] distance_6;
  logic        ok_6;
  assign distance_6 = position_6[15:0] - old_6[15:0];
  assign ok_6 = old_6[17:16] == generation && distance_6 != 16'd0 &&
                distance_6 <= MAX_DISTANCE && {5'd0, distance_6} <= position_6;

  always_ff @(posedge clk) begin
    if (step) begin
      check_ok       <= ok_6;
      check_distance <= distance_6[14:0];
      check_address  <= old_6[14:0];
    end
  end

`ifndef SYNTHESIS
  // Shadow of which object wrote each head, for simulation only. A head from an earlier
  // object can never turn into a match, because its four bytes would have been inserted
  // again by this object, so no output test sees a broken generation or scrubber. The
  // checks judge only pipeline stages that hold a position taken since the last flush,
  // because the others hold whatever the simulation started with.
  int unsigned object_number;
  int unsigned written_by [8192];
  logic [6:4]  stale;
  logic [6:1]  in_use;

  initial begin
    object_number = 0;
    for (int i = 0; i < 8192; i++) written_by[i] = '1;
  end

  always @(posedge clk) begin
    if (object_start) object_number <= object_number + 1;
    if (reset || flush) in_use <= '0;
    else if (step) in_use <= {in_use[5:1], 1'b1};
    if (step) begin
      stale[4] <= written_by[hash_3] != object_number;
      stale[5] <= stale[4];
      stale[6] <= stale[5];
      if (insert_3) written_by[hash_3] <= object_number;
    end
    if (step && !flush && in_use[5] && bank_old_5[bank_5][17:16] == generation && stale[5])
      $error("head of an earlier object carries the current generation");
    if (step && !flush && in_use[6] && ok_6 && stale[6])
      $error("head of an earlier object taken as a candidate");
    for (int k = 0; k < 8; k++)
      if (scrub_write[k] && written_by[{3'(k), scrub_address}] == object_number)
        $error("scrubber cleared a head of this object");
  end
`endif

  // scrubber: read, capture, write back
  logic [1:0]  scrub_phase;
  logic [1:0]  scrub_generation;
  logic [7:0]  scrub_hit, insert_hit;
  logic [17:0] scrub_held [8];

  // The head address is compared with the visited address a cycle ahead, from the values
  // both registers are about to take, to keep the compare off the RAM enables.
  logic        address_hit;
  logic [9:0]  hash_next;
  logic [9:0]  scrub_address_next;

  initial address_hit = 1'b1;

  assign hash_next          = step ? product_sum[9:0] : hash_3[9:0];
  assign scrub_address_next = reset ? 10'd0 : scrub_phase == 2'd2 ? scrub_address + 10'd1 : scrub_address;

  always_ff @(posedge clk) begin
    address_hit <= hash_next == scrub_address_next;
  end

`ifndef SYNTHESIS
  logic compared;

  initial compared = 1'b0;

  always @(posedge clk) begin
    compared <= 1'b1;
    if (compared && !$isunknown({hash_3, scrub_address}) && address_hit != (hash_3[9:0] == scrub_address))
      $error("early head address compare disagrees");
  end
`endif

  for (genvar k = 0; k < 8; k++) begin : hits
    assign insert_hit[k] = insert_write[k] && address_hit;
  end

  // An insert to the visited head between the read and the write (both edges included)
  // cancels the write, because the scrubber must never clear a head of this object.
  for (genvar k = 0; k < 8; k++) begin : scrub_ports
    assign scrub_enable[k] = scrub_phase == 2'd0 ||
                             (scrub_phase == 2'd2 && scrub_write[k]);
    assign scrub_write[k]  = scrub_phase == 2'd2 && !scrub_hit[k] && !insert_hit[k] &&
                             scrub_held[k][17:16] != scrub_generation;
    assign scrub_data[k]   = {scrub_generation - 2'd1, scrub_held[k][15:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_phase   <= 2'd0;
      scrub_address <= '0;
      scrub_hit     <= '0;
    end else begin
      case (scrub_phase)
        2'd0: begin
          scrub_generation <= generation;
          scrub_hit        <= insert_hit;
          scrub_phase      <= 2'd1;
        end
        2'd1: begin
          scrub_held  <= scrub_old;
          scrub_hit   <= scrub_hit | insert_hit;
          scrub_phase <= 2'd2;
        end
        default: begin
          scrub_address <= scrub_address + 10'd1;
          scrub_phase   <= 2'd0;
        end
      endcase
    end
  end

  // start gate: a whole sweep since the previous object started
  logic [11:0] gate_count;

  always_ff @(posedge clk) begin
    if (reset || object_start) gate_count <= '0;
    else if (!gate_open)       gate_count <= gate_count + 12'd1;
  end

  always_ff @(posedge clk) begin
    if (reset || object_start) gate_open <= 1'b0;
    else                       gate_open <= gate_count >= 12'(GATE_CYCLES);
  end

endmodule
