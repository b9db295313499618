// Register file on the ctrl clock, behind the SPI port. Counters live in their own
// domains and reach the ctrl domain through one snapshot crossing per domain, so all
// counters of a domain are copied at one of its clock edges. A write of 1 to
// SOFT_RESET bit 3 clears the registers here as soon as the port sees CS_N high,
// which leaves the SPI port ready for the next frame at once. The holding registers
// read 0 until their domain has answered a snapshot since the last board reset. ID and
// SCRATCH live in the SPI port, which clears SCRATCH along with the registers here.
module registers (
  input  logic             clk_ctrl,
  input  logic             reset_ctrl,

  input  logic [6:0]       register_address,
  input  logic             register_write,
  input  logic [31:0]      register_write_data,
  input  logic             register_read,
  output logic [31:0]      register_read_data,
  input  logic             frame_active,
  output logic             scratch_clear,

  output logic [2:0]       soft_reset,
  input  logic [1:0]       fault,
  output logic [1:0]       fault_clear,
  output logic             irq_fault_enable,
  output logic             irq_link,

  input  logic             clk_osc,
  input  logic             reset_osc,
  input  logic [31:0]      link_losses,
  input  logic [31:0]      rx_error_losses,
  input  logic [15:0][15:0] cause_losses,
  input  logic [15:0]      link_epoch,

  input  logic             clk_core,
  input  logic             reset_core,
  input  logic [2:0][31:0] lane_objects,
  input  logic [2:0][31:0] lane_aborts,
  input  logic [2:0][31:0] lane_in_bytes,
  input  logic [2:0][31:0] lane_out_bytes,
  input  logic [31:0]      protocol_errors,
  output logic [2:0]       core_lane_enable,
  output logic             core_repeat_tables,

  input  logic             clk_rx,
  input  logic             reset_rx,
  input  logic             rx_trained,
  input  logic [31:0]      rx_packets,

  input  logic             clk_tx,
  input  logic             reset_tx,
  input  logic             tx_trained,
  input  logic             link_up,
  input  logic [31:0]      tx_packets
);

  localparam logic [6:0] ADDRESS_SOFT_RESET  = 7'h02;
  localparam logic [6:0] ADDRESS_LANE_ENABLE = 7'h03;
  localparam logic [6:0] ADDRESS_LINK_STATUS = 7'h04;
  localparam logic [6:0] ADDRESS_FAULT       = 7'h05;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE  = 7'h06;
  localparam logic [6:0] ADDRESS_IRQ_STATUS  = 7'h07;
  localparam logic [6:0] ADDRESS_SNAPSHOT    = 7'h08;
  localparam logic [6:0] ADDRESS_COMPRESSION = 7'h09;

  localparam int CORE = 0;
  localparam int RX   = 1;
  localparam int TX   = 2;
  localparam int OSC  = 3;

  localparam int SNAPSHOT_TIMEOUT = 1024;

  localparam logic [6:0] ADDRESS_PROTOCOL_ERRORS = 7'h1c;
  localparam logic [6:0] ADDRESS_RX_PACKETS      = 7'h20;
  localparam logic [6:0] ADDRESS_RX_ERRORS       = 7'h21;
  localparam logic [6:0] ADDRESS_TX_PACKETS      = 7'h22;
  localparam logic [6:0] ADDRESS_LINK_LOSSES     = 7'h23;
  localparam logic [6:0] ADDRESS_LOSSES          = 7'h28;

  // Board reset seen in the ctrl domain
  logic board_reset_ctrl;

  reset_sync board_reset_sync (
    .clk(clk_ctrl),
    .reset_in(reset_osc),
    .reset_out(board_reset_ctrl)
  );

  // Counter snapshots, one crossing per counting domain
  logic [3:0]   snapshot_ready;
  logic         snapshot_start;
  logic [415:0] core_snapshot;
  logic [31:0]  rx_snapshot;
  logic [31:0]  tx_snapshot;
  logic [319:0] osc_snapshot;

  cdc_snapshot #(
    .WIDTH(416)
  ) core_counters (
    .source_clk(clk_core),
    .source_reset(reset_core),
    .value({protocol_errors, lane_out_bytes, lane_in_bytes, lane_aborts, lane_objects}),
    .target_clk(clk_ctrl),
    .target_reset(reset_ctrl),
    .request(snapshot_start),
    .ready(snapshot_ready[CORE]),
    .snapshot(core_snapshot)
  );

  cdc_snapshot #(
    .WIDTH(32)
  ) rx_counters (
    .source_clk(clk_rx),
    .source_reset(reset_rx),
    .value(rx_packets),
    .target_clk(clk_ctrl),
    .target_reset(reset_ctrl),
    .request(snapshot_start),
    .ready(snapshot_ready[RX]),
    .snapshot(rx_snapshot)
  );

  cdc_snapshot #(
    .WIDTH(32)
  ) tx_counters (
    .source_clk(clk_tx),
    .source_reset(reset_tx),
    .value(tx_packets),
    .target_clk(clk_ctrl),
    .target_reset(reset_ctrl),
    .request(snapshot_start),
    .ready(snapshot_ready[TX]),
    .snapshot(tx_snapshot)
  );

  cdc_snapshot #(
    .WIDTH(320)
  ) osc_counters (
    .source_clk(clk_osc),
    .source_reset(reset_osc),
    .value({cause_losses, rx_error_losses, link_losses}),
    .target_clk(clk_ctrl),
    .target_reset(reset_ctrl),
    .request(snapshot_start),
    .ready(snapshot_ready[OSC]),
    .snapshot(osc_snapshot)
  );

  // Link status: levels through synchronizers that run through a ctrl reset, the
  // epoch through a snapshot requested again as soon as each one lands
  logic        rx_trained_sync;
  logic        tx_trained_sync;
  logic        link_up_sync;
  logic        epoch_ready;
  logic        epoch_ready_before;
  logic        epoch_valid;
  logic [15:0] epoch_snapshot;

  cdc_sync #(
    .WIDTH(3)
  ) status_crossing (
    .clk(clk_ctrl),
    .reset(1'b0),
    .d({rx_trained, tx_trained, link_up}),
    .q({rx_trained_sync, tx_trained_sync, link_up_sync})
  );

  cdc_snapshot #(
    .WIDTH(16)
  ) epoch_crossing (
    .source_clk(clk_osc),
    .source_reset(reset_osc),
    .value(link_epoch),
    .target_clk(clk_ctrl),
    .target_reset(reset_ctrl),
    .request(epoch_ready),
    .ready(epoch_ready),
    .snapshot(epoch_snapshot)
  );

  always_ff @(posedge clk_ctrl or posedge reset_ctrl) begin
    if (reset_ctrl) begin
      epoch_ready_before <= 1'b1;
      epoch_valid        <= 1'b0;
    end else begin
      epoch_ready_before <= epoch_ready;
      if (epoch_ready && !epoch_ready_before) epoch_valid <= 1'b1;
    end
  end

  // Register bits that the supervisor and the core domain read. They start at their reset
  // values from configuration, because the supervisor samples them before the ctrl clock runs.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] lane_enable = 3'b111;
  logic [2:0] irq_enable = 3'b001;
  logic [2:0] soft_reset_bits = '0;
  logic       irq_link_level = 1'b0;
  logic [1:0] fault_clear_bits = '0;
  logic       repeat_tables = 1'b1;
  /* verilator lint_on PROCASSINIT */

  assign soft_reset  = soft_reset_bits;
  assign irq_link    = irq_link_level;
  assign fault_clear = fault_clear_bits;

  // Lane enables and the repeat-table mode into the core domain, each bit an independent level.
  // The mode crosses inverted, so that the synchronizer's reset value of 0 stands for the
  // register's reset value of 1.
  logic core_repeat_off;

  cdc_sync #(
    .WIDTH(4)
  ) lane_enable_crossing (
    .clk(clk_core),
    .reset(reset_core),
    .d({!repeat_tables, lane_enable}),
    .q({core_repeat_off, core_lane_enable})
  );

  assign core_repeat_tables = !core_repeat_off;

  // Register writes
  logic write_soft_reset;
  logic write_lane_enable;
  logic write_fault;
  logic write_irq_enable;
  logic write_irq_status;
  logic write_snapshot;
  logic write_compression;

  assign write_soft_reset  = register_write && register_address == ADDRESS_SOFT_RESET;
  assign write_lane_enable = register_write && register_address == ADDRESS_LANE_ENABLE;
  assign write_fault       = register_write && register_address == ADDRESS_FAULT;
  assign write_irq_enable  = register_write && register_address == ADDRESS_IRQ_ENABLE;
  assign write_irq_status  = register_write && register_address == ADDRESS_IRQ_STATUS;
  assign write_snapshot    = register_write && register_address == ADDRESS_SNAPSHOT;
  assign write_compression = register_write && register_address == ADDRESS_COMPRESSION;

  // No register here is wider than four bits
  logic unused_write_bits;

  assign unused_write_bits = ^register_write_data[31:4];

  // Link up edges, ignored in the first cycle after a reset or clear
  logic link_up_before;
  logic link_watch;
  logic link_fall;
  logic link_rise;

  assign link_fall = link_watch && link_up_before && !link_up_sync;
  assign link_rise = link_watch && !link_up_before && link_up_sync;

  always_ff @(posedge clk_ctrl) begin
    link_up_before <= link_up_sync;
  end

  // Registers, cleared by a ctrl reset or by SOFT_RESET bit 3 once the frame ends
  logic [2:1]  irq_status;
  logic        clear_pending;
  logic        clear;
  logic        snapshot_busy;
  logic        snapshot_done;
  logic [3:0]  snapshot_stale;
  logic [3:0]  snapshot_accepted;
  logic [3:0]  snapshot_answered;
  logic [9:0]  snapshot_timer;
  logic [3:0]  answers;
  logic        snapshot_finish;

  assign clear            = clear_pending && !frame_active;
  assign scratch_clear    = clear;
  assign irq_fault_enable = irq_enable[0];
  assign snapshot_start   = write_snapshot && register_write_data[0] && !snapshot_busy && !clear;
  assign answers          = snapshot_answered | (snapshot_accepted & snapshot_ready);
  assign snapshot_finish  = snapshot_busy && (answers == 4'hf || snapshot_timer == 10'(SNAPSHOT_TIMEOUT - 1));

  always_ff @(posedge clk_ctrl or posedge reset_ctrl) begin
    if (reset_ctrl) begin
      soft_reset_bits   <= '0;
      lane_enable       <= 3'b111;
      repeat_tables     <= 1'b1;
      irq_enable        <= 3'b001;
      irq_status        <= '0;
      irq_link_level    <= 1'b0;
      fault_clear_bits  <= '0;
      clear_pending     <= 1'b0;
      link_watch        <= 1'b0;
      snapshot_busy     <= 1'b0;
      snapshot_done     <= 1'b0;
      snapshot_stale    <= '0;
      snapshot_accepted <= '0;
      snapshot_answered <= '0;
      snapshot_timer    <= '0;
    end else if (clear) begin
      soft_reset_bits   <= '0;
      lane_enable       <= 3'b111;
      repeat_tables     <= 1'b1;
      irq_enable        <= 3'b001;
      irq_status        <= '0;
      irq_link_level    <= 1'b0;
      fault_clear_bits  <= '0;
      clear_pending     <= 1'b0;
      link_watch        <= 1'b0;
      snapshot_busy     <= 1'b0;
      snapshot_done     <= 1'b0;
      snapshot_stale    <= '0;
      snapshot_accepted <= '0;
      snapshot_answered <= '0;
      snapshot_timer    <= '0;
    end else begin
      link_watch        <= 1'b1;
      fault_clear_bits  <= write_fault ? register_write_data[1:0] : 2'b00;

      if (write_lane_enable) lane_enable <= register_write_data[2:0];
      if (write_compression) repeat_tables <= register_write_data[0];
      if (write_irq_enable) irq_enable <= register_write_data[2:0];
      if (write_soft_reset) begin
        soft_reset_bits <= register_write_data[2:0];
        if (register_write_data[3]) clear_pending <= 1'b1;
      end

      irq_status[1] <= (irq_status[1] && !(write_irq_status && register_write_data[1])) || link_fall;
      irq_status[2] <= (irq_status[2] && !(write_irq_status && register_write_data[2])) || link_rise;

      irq_link_level <= (irq_status[1] && irq_enable[1]) || (irq_status[2] && irq_enable[2]);

      // Snapshot: domains that took the request must answer within the time-out
      if (snapshot_start) begin
        snapshot_busy     <= 1'b1;
        snapshot_done     <= 1'b0;
        snapshot_stale    <= '0;
        snapshot_accepted <= snapshot_ready;
        snapshot_answered <= '0;
        snapshot_timer    <= '0;
      end else if (snapshot_finish) begin
        snapshot_busy  <= 1'b0;
        snapshot_done  <= 1'b1;
        snapshot_stale <= ~answers;
      end else if (snapshot_busy) begin
        snapshot_answered <= answers;
        snapshot_timer    <= snapshot_timer + 1'b1;
      end
    end
  end

  // Holding registers count as loaded once their domain answers after a board reset. The flags
  // they read are cleared by the ctrl reset through two flops, so that they change only at
  // clock edges, because holding_valid lives on across that reset.
  logic [3:0] holding_valid;
  logic [3:0] awaiting;

  /* verilator lint_off PROCASSINIT */
  logic [1:0] awaiting_reset_stages = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_ctrl) begin
    awaiting_reset_stages <= {awaiting_reset_stages[0], reset_ctrl};
  end

  always_ff @(posedge clk_ctrl) begin
    if (awaiting_reset_stages[1]) begin
      awaiting <= '0;
    end else begin
      awaiting <= (awaiting | (snapshot_start ? snapshot_ready : 4'h0)) & ~(awaiting & snapshot_ready);
    end
  end

  always_ff @(posedge clk_ctrl or posedge board_reset_ctrl) begin
    if (board_reset_ctrl) begin
      holding_valid <= '0;
    end else begin
      holding_valid <= holding_valid | (awaiting & snapshot_ready);
    end
  end

  // Register reads, latched when the command byte ends
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic [1:0]  lane;

  assign lane = register_address[3:2] == 2'd0 ? 2'd0 : register_address[3:2] == 2'd1 ? 2'd1 : 2'd2;

  always_comb begin
    counter_value = '0;
    if (register_address >= 7'h10 && register_address <= 7'h1b && holding_valid[CORE]) begin
      case (register_address[1:0])
        2'd0: counter_value = core_snapshot[32 * lane +: 32];
        2'd1: counter_value = core_snapshot[96 + 32 * lane +: 32];
        2'd2: counter_value = core_snapshot[192 + 32 * lane +: 32];
        default: counter_value = core_snapshot[288 + 32 * lane +: 32];
      endcase
    end
    if (register_address == ADDRESS_PROTOCOL_ERRORS && holding_valid[CORE]) counter_value = core_snapshot[415:384];
    if (register_address == ADDRESS_RX_PACKETS && holding_valid[RX]) counter_value = rx_snapshot;
    if (register_address == ADDRESS_TX_PACKETS && holding_valid[TX]) counter_value = tx_snapshot;
    if (holding_valid[OSC]) begin
      if (register_address == ADDRESS_LINK_LOSSES) counter_value = osc_snapshot[31:0];
      if (register_address == ADDRESS_RX_ERRORS) counter_value = osc_snapshot[63:32];
      if (register_address[6:3] == ADDRESS_LOSSES[6:3]) counter_value = osc_snapshot[64 + 32 * register_address[2:0] +: 32];
    end
    if (snapshot_busy) counter_value = '0;
  end

  always_comb begin
    case (register_address)
      ADDRESS_SOFT_RESET:  read_value = {29'd0, soft_reset_bits};
      ADDRESS_LANE_ENABLE: read_value = {29'd0, lane_enable};
      ADDRESS_LINK_STATUS: read_value = {8'd0, epoch_valid ? epoch_snapshot : 16'd0, 5'd0, link_up_sync, tx_trained_sync, rx_trained_sync};
      ADDRESS_FAULT:       read_value = {30'd0, fault};
      ADDRESS_IRQ_ENABLE:  read_value = {29'd0, irq_enable};
      ADDRESS_IRQ_STATUS:  read_value = {29'd0, irq_status, fault != '0};
      ADDRESS_SNAPSHOT:    read_value = {20'd0, snapshot_stale, 6'd0, snapshot_done, snapshot_busy};
      ADDRESS_COMPRESSION: read_value = {31'd0, repeat_tables};
      default:             read_value = counter_value;
    endcase
  end

  always_ff @(posedge clk_ctrl or posedge reset_ctrl) begin
    if (reset_ctrl) begin
      register_read_data <= '0;
    end else if (register_read) begin
      register_read_data <= read_value;
    end
  end

endmodule
