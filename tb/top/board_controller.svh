// Board controller model: SPI master at 10 MHz in mode 0, and the board reset

  int      spi_half_ns = 50;
  int      spi_gap_ns = 100;
  realtime spi_last_rise;
  realtime spi_frame_end;
  bit      spi_busy;

  // A frame of the given number of rising SCK edges, MOSI taken from the top bit down and MISO sampled at each
  // rising edge. MOSI changes 5 ns after each falling edge and CS_N rises 50 ns after the last rising edge, and
  // a frame cut short stops before the given edge.
  task automatic spi_frame(input int edges, input logic [47:0] mosi, output logic [47:0] miso, input int cut = 0);
    wait (!spi_busy);
    spi_busy = 1'b1;
    if ($realtime - spi_frame_end < spi_gap_ns) #(spi_gap_ns - ($realtime - spi_frame_end));
    miso = 48'h0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi[47];
    #50.0;
    for (int edge_number = 0; edge_number < edges; edge_number++) begin
      if (cut > 0 && edge_number == cut) break;
      spi_sck = 1'b1;
      spi_last_rise = $realtime;
      miso[47 - edge_number] = spi_miso;
      #(spi_half_ns * 1.0);
      spi_sck = 1'b0;
      if (edge_number + 1 < edges) begin
        #5.0;
        spi_mosi = mosi[46 - edge_number];
        #(spi_half_ns - 5.0);
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_frame_end = $realtime;
    spi_busy = 1'b0;
  endtask

  task automatic register_write(input logic [6:0] address, input logic [31:0] value);
    logic [47:0] miso;
    spi_frame(40, {1'b0, address, value, 8'h00}, miso);
    if (miso !== 48'h0) fail($sformatf("MISO not 0 during a write to 0x%02x: %012x", address, miso));
  endtask

  task automatic register_read(input logic [6:0] address, output logic [31:0] value);
    logic [47:0] miso;
    spi_frame(48, {1'b1, address, 8'h00, 32'h0}, miso);
    if (miso[47:32] !== 16'h0) fail($sformatf("MISO not 0 before the read data of 0x%02x: %04x", address, miso[47:32]));
    value = miso[31:0];
  endtask

  task automatic register_expect(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, address, value,
                                           expected));
  endtask

  // Counter snapshot. The copy is taken within 16 ctrl cycles of the write, so the link counts 400 ns after it
  // bound what was copied.
  int snapshot_numbered;
  int snapshot_card_numbered;

  task automatic snapshot(output logic [31:0] status);
    register_write(REG_SNAPSHOT, 32'h1);
    #400.0;
    snapshot_numbered = numbered_since_grant;
    snapshot_card_numbered = card_numbered_since_grant;
    for (int poll = 0; poll < 20; poll++) begin
      register_read(REG_SNAPSHOT, status);
      if (status[1]) return;
    end
    fail($sformatf("SNAPSHOT done not set (0x%08x)", status));
  endtask

  task automatic board_reset(input int width_ns);
    sb_board_reset_n = 1'b0;
    #(width_ns * 1.0);
    sb_board_reset_n = 1'b1;
  endtask
