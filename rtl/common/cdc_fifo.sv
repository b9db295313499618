// Asynchronous FIFO with gray-coded pointers and first-word-fall-through reads.
// A reset on either side resets both sides, each asserted and released on its own
// clock, so no output of either side ever changes between that side's clock edges.
// Neither side is ready until it has seen the other side leave reset too, so stale
// words are never read. Every reset must last at least four cycles of the slower
// clock, so that both sides are in reset before either leaves it.
// Small FIFOs use an inferred memory with a registered read. From 512 words up the
// memory is PDPW16KD block RAM with its output register on, because yosys maps
// inferred memories without it, and a read then takes two cycles.
module cdc_fifo #(
  parameter int WIDTH               = 32,
  parameter int DEPTH_LOG           = 4,
  parameter bit RAM_OUTPUT_REGISTER = DEPTH_LOG >= 9
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG;

  function automatic logic [DEPTH_LOG:0] to_gray(input logic [DEPTH_LOG:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [DEPTH_LOG:0] from_gray(input logic [DEPTH_LOG:0] gray);
    from_gray[DEPTH_LOG] = gray[DEPTH_LOG];
    for (int bit_index = DEPTH_LOG - 1; bit_index >= 0; bit_index = bit_index - 1) begin
      from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  // Joint reset. Each side takes it through a reset synchronizer and two more flops, and
  // its logic uses it as a synchronous reset. The logic that reads a side's ready or valid
  // keeps state across the other side's reset, so these must never fall between edges.
  logic joint_reset;
  logic write_reset_caught;
  logic read_reset_caught;
  logic write_side_reset;
  logic read_side_reset;

  assign joint_reset = write_reset | read_reset;

  reset_sync write_reset_sync (
    .clk(write_clk),
    .reset_in(joint_reset),
    .reset_out(write_reset_caught)
  );

  reset_sync read_reset_sync (
    .clk(read_clk),
    .reset_in(joint_reset),
    .reset_out(read_reset_caught)
  );

  /* verilator lint_off PROCASSINIT */
  logic [1:0] write_reset_stages = '1;
  logic [1:0] read_reset_stages  = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge write_clk) begin
    write_reset_stages <= {write_reset_stages[0], write_reset_caught};
  end

  always_ff @(posedge read_clk) begin
    read_reset_stages <= {read_reset_stages[0], read_reset_caught};
  end

  assign write_side_reset = write_reset_stages[1];
  assign read_side_reset  = read_reset_stages[1];

  // Each side reports to the other that it has left reset
  logic write_running;
  logic read_running;
  logic write_running_at_read;
  logic read_running_at_write;

  always_ff @(posedge write_clk) begin
    if (write_side_reset) begin
      write_running <= 1'b0;
    end else begin
      write_running <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_side_reset) begin
      read_running <= 1'b0;
    end else begin
      read_running <= 1'b1;
    end
  end

  cdc_sync #(
    .SYNC_RESET(1'b1)
  ) write_running_crossing (
    .clk(read_clk),
    .reset(read_side_reset),
    .d(write_running),
    .q(write_running_at_read)
  );

  cdc_sync #(
    .SYNC_RESET(1'b1)
  ) read_running_crossing (
    .clk(write_clk),
    .reset(write_side_reset),
    .d(read_running),
    .q(read_running_at_write)
  );

  // Pointers
  logic [DEPTH_LOG:0] write_pointer;
  logic [DEPTH_LOG:0] write_pointer_gray;
  logic [DEPTH_LOG:0] read_pointer_gray_at_write;
  logic [DEPTH_LOG:0] read_pointer;
  logic [DEPTH_LOG:0] read_pointer_gray;
  logic [DEPTH_LOG:0] write_pointer_gray_at_read;
  logic               full;
  logic               empty;
  logic               write_enable;
  logic               fetch;

  // Write side

  cdc_sync #(
    .WIDTH(DEPTH_LOG + 1),
    .SYNC_RESET(1'b1)
  ) read_pointer_crossing (
    .clk(write_clk),
    .reset(write_side_reset),
    .d(read_pointer_gray),
    .q(read_pointer_gray_at_write)
  );

  // The other side's pointer is decoded into a register first, so the flags start from flops. Each flag then
  // trails by one more cycle, which only ever holds it asserted longer.
  logic [DEPTH_LOG:0] read_pointer_at_write;
  always_ff @(posedge write_clk) begin
    if (write_side_reset) read_pointer_at_write <= '0;
    else read_pointer_at_write <= from_gray(read_pointer_gray_at_write);
  end

  // Ready is a flop, because the writer's enables hang on it. It is set for the next cycle from the fill after
  // this cycle's write, with the read pointer as it is now, and it rises a cycle after the running flags.
  logic full_after_write;

  assign full             = (write_pointer ^ read_pointer_at_write) == (DEPTH_LOG + 1)'(DEPTH);
  assign full_after_write = ((write_pointer + 1'b1) ^ read_pointer_at_write) == (DEPTH_LOG + 1)'(DEPTH);
  assign write_enable     = write_valid && write_ready;

  always_ff @(posedge write_clk) begin
    if (write_side_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_running && read_running_at_write && !(write_enable ? full_after_write : full);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_side_reset) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_pointer      <= write_pointer + 1'b1;
      write_pointer_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // Read side
  cdc_sync #(
    .WIDTH(DEPTH_LOG + 1),
    .SYNC_RESET(1'b1)
  ) write_pointer_crossing (
    .clk(read_clk),
    .reset(read_side_reset),
    .d(write_pointer_gray),
    .q(write_pointer_gray_at_read)
  );

  logic [DEPTH_LOG:0] write_pointer_at_read;
  always_ff @(posedge read_clk) begin
    if (read_side_reset) write_pointer_at_read <= '0;
    else write_pointer_at_read <= from_gray(write_pointer_gray_at_read);
  end
  assign empty = read_pointer == write_pointer_at_read;

  always_ff @(posedge read_clk) begin
    if (read_side_reset) begin
      read_pointer <= '0;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Memory
  if (!RAM_OUTPUT_REGISTER) begin : memory
    logic [WIDTH-1:0] words [DEPTH];

    assign fetch = read_running && write_running_at_read && !empty && (!read_valid || read_ready);

    always_ff @(posedge write_clk) begin
      if (write_enable) begin
        words[write_pointer[DEPTH_LOG-1:0]] <= write_data;
      end
    end

    always_ff @(posedge read_clk) begin
      if (fetch) begin
        read_data <= words[read_pointer[DEPTH_LOG-1:0]];
      end
    end

    always_ff @(posedge read_clk) begin
      if (read_side_reset) begin
        read_pointer_gray <= '0;
        read_valid        <= 1'b0;
      end else if (fetch) begin
        read_pointer_gray <= to_gray(read_pointer + 1'b1);
        read_valid        <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end

  end else begin : memory
    // PDPW16KD block RAMs of 512 words by 36 bits, in banks of 512 words side by side
    localparam int BANK_LOG = DEPTH_LOG > 9 ? DEPTH_LOG - 9 : 1;
    localparam int BANKS    = DEPTH_LOG > 9 ? 1 << (DEPTH_LOG - 9) : 1;
    localparam int COLUMNS  = (WIDTH + 35) / 36;

    logic                 staged;
    logic                 advance;
    logic                 release_word;
    logic [8:0]           write_address;
    logic [8:0]           read_address;
    logic [BANK_LOG-1:0]  write_bank;
    logic [BANK_LOG-1:0]  read_bank;
    logic [BANK_LOG-1:0]  staged_bank;
    logic [BANK_LOG-1:0]  shown_bank;
    logic [COLUMNS*36-1:0] write_word;
    logic [COLUMNS*36-1:0] read_words [BANKS];

    // The output register moves on whenever it is empty or being read. A fetch needs the read stage free or
    // emptying into the output register in the same cycle.
    assign advance = !read_valid || read_ready;
    assign fetch   = read_running && write_running_at_read && !empty && (!staged || advance);

    always_ff @(posedge read_clk) begin
      if (read_side_reset) begin
        staged     <= 1'b0;
        read_valid <= 1'b0;
      end else begin
        if (fetch) staged <= 1'b1;
        else if (advance) staged <= 1'b0;
        if (advance) read_valid <= staged;
      end
    end

    // A place is handed back to the write side only once its word has reached the output register, so a
    // word waiting in the read stage never depends on the RAM holding it while its place is rewritten.
    logic [DEPTH_LOG:0] released_pointer;

    assign release_word = staged && advance;

    always_ff @(posedge read_clk) begin
      if (read_side_reset) begin
        released_pointer  <= '0;
        read_pointer_gray <= '0;
      end else if (release_word) begin
        released_pointer  <= released_pointer + 1'b1;
        read_pointer_gray <= to_gray(released_pointer + 1'b1);
      end
    end

    // Addresses and banks
    assign write_word    = (COLUMNS * 36)'(write_data);
    assign write_address = 9'(write_pointer[DEPTH_LOG-1:0]);
    assign read_address  = 9'(read_pointer[DEPTH_LOG-1:0]);

    if (DEPTH_LOG > 9) begin : banked
      assign write_bank = write_pointer[DEPTH_LOG-1:9];
      assign read_bank  = read_pointer[DEPTH_LOG-1:9];
    end else begin : single
      assign write_bank = '0;
      assign read_bank  = '0;
    end

    // Every bank reads at each fetch, and the bank of the word in the output register picks the data
    always_ff @(posedge read_clk) begin
      if (fetch) staged_bank <= read_bank;
      if (advance) shown_bank <= staged_bank;
    end

    assign read_data = read_words[shown_bank][WIDTH-1:0];

    for (genvar bank = 0; bank < BANKS; bank++) begin : banks
      logic bank_write;
      assign bank_write = write_enable && write_bank == BANK_LOG'(bank);

      for (genvar column = 0; column < COLUMNS; column++) begin : columns
        logic [35:0] written;
        logic [35:0] read;
        assign written = write_word[column * 36 +: 36];
        assign read_words[bank][column * 36 +: 36] = read;

        PDPW16KD #(
          .DATA_WIDTH_W(36),
          .DATA_WIDTH_R(36),
          .REGMODE("OUTREG"),
          .RESETMODE("SYNC"),
          .CSDECODE_W("0b000"),
          .CSDECODE_R("0b000"),
          .GSR("DISABLED")
        ) ram (
          .CLKW(write_clk), .CEW(bank_write), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
          .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
          .ADW8(write_address[8]), .ADW7(write_address[7]), .ADW6(write_address[6]), .ADW5(write_address[5]),
          .ADW4(write_address[4]), .ADW3(write_address[3]), .ADW2(write_address[2]), .ADW1(write_address[1]),
          .ADW0(write_address[0]),
          .DI35(written[35]), .DI34(written[34]), .DI33(written[33]), .DI32(written[32]), .DI31(written[31]),
          .DI30(written[30]), .DI29(written[29]), .DI28(written[28]), .DI27(written[27]), .DI26(written[26]),
          .DI25(written[25]), .DI24(written[24]), .DI23(written[23]), .DI22(written[22]), .DI21(written[21]),
          .DI20(written[20]), .DI19(written[19]), .DI18(written[18]), .DI17(written[17]), .DI16(written[16]),
          .DI15(written[15]), .DI14(written[14]), .DI13(written[13]), .DI12(written[12]), .DI11(written[11]),
          .DI10(written[10]), .DI9(written[9]), .DI8(written[8]), .DI7(written[7]), .DI6(written[6]),
          .DI5(written[5]), .DI4(written[4]), .DI3(written[3]), .DI2(written[2]), .DI1(written[1]),
          .DI0(written[0]),
          .CLKR(read_clk), .CER(fetch), .OCER(advance), .RST(1'b0), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
          .ADR13(read_address[8]), .ADR12(read_address[7]), .ADR11(read_address[6]), .ADR10(read_address[5]),
          .ADR9(read_address[4]), .ADR8(read_address[3]), .ADR7(read_address[2]), .ADR6(read_address[1]),
          .ADR5(read_address[0]), .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
          .DO35(read[35]), .DO34(read[34]), .DO33(read[33]), .DO32(read[32]), .DO31(read[31]), .DO30(read[30]),
          .DO29(read[29]), .DO28(read[28]), .DO27(read[27]), .DO26(read[26]), .DO25(read[25]), .DO24(read[24]),
          .DO23(read[23]), .DO22(read[22]), .DO21(read[21]), .DO20(read[20]), .DO19(read[19]), .DO18(read[18]),
          .DO17(read[17]), .DO16(read[16]), .DO15(read[15]), .DO14(read[14]), .DO13(read[13]), .DO12(read[12]),
          .DO11(read[11]), .DO10(read[10]), .DO9(read[9]), .DO8(read[8]), .DO7(read[7]), .DO6(read[6]),
          .DO5(read[5]), .DO4(read[4]), .DO3(read[3]), .DO2(read[2]), .DO1(read[1]), .DO0(read[0])
        );
      end
    end
  end

endmodule
