// Product top level: clocks and resets, supervisor, host link, the core-side link logic,
// three lanes and the register port. Every pin of constraints/slice.lpf is a port here,
// LVDS pairs by their _p side only, and the clock nets carry the names the pin file
// constrains (clk_core, clk_ctrl, clk_tx_eclk, clk_tx, clk_rx).
module slice_top (
  input  logic       osc_clk,

  input  logic       rx_clk_p,
  input  logic [7:0] rx_data_p,
  output logic       tx_clk_p,
  output logic [7:0] tx_data_p,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  input  logic       sb_board_reset_n,
  input  logic       sb_link_reset_n,
  output logic       sb_rx_trained,
  output logic       sb_link_up,
  output logic       sb_irq_n
);

  // clocks
  logic clk_osc;
  logic clk_core;
  logic clk_ctrl;
  logic clk_tx_eclk;
  logic clk_tx;
  logic clk_rx;
  logic pll_lock;
  logic pll_locked;
  logic tx_hold;
  logic tx_divider_reset;
  logic tx_clock_ready;

  // resets
  logic reset_osc;
  logic reset_ctrl;
  logic reset_core;
  logic [2:0] reset_lanes;
  logic reset_tx;
  logic reset_rx;
  logic rx_stop;
  logic rx_divider_reset;

  // link state
  logic        rx_trained;
  logic        tx_trained;
  logic        link_up;
  logic        link_loss;
  logic [31:0] link_losses;
  logic [31:0] rx_error_losses;
  logic [15:0][15:0] cause_losses;
  logic        link_error;
  logic [3:0]  link_error_cause;
  logic        link_packet;
  logic        link_watch;
  logic [7:0]  link_epoch;
  logic [3:0]  link_cause;

  // registers to the supervisor
  logic [2:0]  soft_reset;
  logic [1:0]  fault;
  logic [1:0]  fault_clear;
  logic        irq_fault_enable;
  logic        irq_link;
  logic [2:0]  lane_enable;
  logic        repeat_tables;

  clock_reset clocks (
    .osc_clk(osc_clk),
    .clk_osc(clk_osc),
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .clk_tx_eclk(clk_tx_eclk),
    .clk_tx(clk_tx),
    .pll_lock(pll_lock),
    .reset_osc(reset_osc),
    .pll_locked(pll_locked),
    .tx_hold(tx_hold),
    .tx_divider_reset(tx_divider_reset),
    .tx_clock_ready(tx_clock_ready)
  );

  supervisor watch (
    .clk_osc(clk_osc),
    .sb_board_reset_n(sb_board_reset_n),
    .sb_link_reset_n(sb_link_reset_n),
    .sb_rx_trained(sb_rx_trained),
    .sb_link_up(sb_link_up),
    .sb_irq_n(sb_irq_n),
    .pll_lock(pll_lock),
    .reset_osc(reset_osc),
    .pll_locked(pll_locked),
    .tx_hold(tx_hold),
    .tx_clock_ready(tx_clock_ready),
    .rx_stop(rx_stop),
    .rx_divider_reset(rx_divider_reset),
    .clk_ctrl(clk_ctrl),
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .clk_rx(clk_rx),
    .reset_ctrl(reset_ctrl),
    .reset_core(reset_core),
    .reset_lanes(reset_lanes),
    .reset_tx(reset_tx),
    .reset_rx(reset_rx),
    .rx_trained(rx_trained),
    .link_up(link_up),
    .link_loss(link_loss),
    .link_losses(link_losses),
    .rx_error_losses(rx_error_losses),
    .cause_losses(cause_losses),
    .link_error(link_error),
    .link_error_cause(link_error_cause),
    .link_packet(link_packet),
    .link_watch(link_watch),
    .link_epoch(link_epoch),
    .link_cause(link_cause),
    .ctrl_soft_reset(soft_reset),
    .ctrl_fault_clear(fault_clear),
    .ctrl_fault(fault),
    .ctrl_irq_fault_enable(irq_fault_enable),
    .ctrl_irq_link(irq_link)
  );

  // host link and its core-domain ends
  logic        core_rx_valid;
  logic        core_rx_ready;
  logic [31:0] core_rx_data;
  logic        core_rx_last;
  logic        core_tx_valid;
  logic        core_tx_ready;
  logic [31:0] core_tx_data;
  logic        core_tx_last;
  logic        core_link_loss;
  logic        core_link_loss_coming;
  logic [7:0]  core_link_epoch;
  logic [3:0]  core_link_cause;
  logic        core_rx_trained;
  logic        core_grant_arrived;
  logic        core_error;
  logic [3:0]  core_error_cause;
  logic [31:0] rx_packets;
  logic [31:0] tx_packets;

  host_link link (
    .rx_clk_p(rx_clk_p),
    .rx_data_p(rx_data_p),
    .tx_clk_p(tx_clk_p),
    .tx_data_p(tx_data_p),
    .clk_osc(clk_osc),
    .reset_osc(reset_osc),
    .rx_stop(rx_stop),
    .rx_divider_reset(rx_divider_reset),
    .link_loss(link_loss),
    .link_epoch(link_epoch),
    .link_cause(link_cause),
    .link_error(link_error),
    .link_error_cause(link_error_cause),
    .link_packet(link_packet),
    .link_watch(link_watch),
    .clk_rx(clk_rx),
    .reset_rx(reset_rx),
    .rx_trained(rx_trained),
    .rx_packets(rx_packets),
    .clk_tx_eclk(clk_tx_eclk),
    .clk_tx(clk_tx),
    .tx_divider_reset(tx_divider_reset),
    .reset_tx(reset_tx),
    .tx_trained(tx_trained),
    .link_up(link_up),
    .tx_packets(tx_packets),
    .clk_core(clk_core),
    .reset_core(reset_core),
    .core_rx_valid(core_rx_valid),
    .core_rx_ready(core_rx_ready),
    .core_rx_data(core_rx_data),
    .core_rx_last(core_rx_last),
    .core_tx_valid(core_tx_valid),
    .core_tx_ready(core_tx_ready),
    .core_tx_data(core_tx_data),
    .core_tx_last(core_tx_last),
    .core_link_loss(core_link_loss),
    .core_link_loss_coming(core_link_loss_coming),
    .core_link_epoch(core_link_epoch),
    .core_link_cause(core_link_cause),
    .core_rx_trained(core_rx_trained),
    .core_grant_arrived(core_grant_arrived),
    .core_error(core_error),
    .core_error_cause(core_error_cause)
  );

  // dispatcher, merger and link control
  logic [2:0]       lane_object_valid;
  logic [2:0]       lane_object_ready;
  logic [2:0][20:0] lane_object_length;
  logic [2:0]       lane_object_abort;
  logic [2:0]       lane_in_valid;
  logic [2:0]       lane_in_ready;
  logic [2:0][7:0]  lane_in_byte;
  logic [2:0]       lane_out_valid;
  logic [2:0]       lane_out_ready;
  logic [2:0][31:0] lane_out_data;
  logic [2:0][2:0]  lane_out_bytes;
  logic [2:0]       lane_out_last;
  logic [2:0]       lane_out_abort;
  logic [2:0][31:0] lane_objects;
  logic [2:0][31:0] lane_aborts;
  logic [2:0][31:0] lane_input_bytes;
  logic [2:0][31:0] lane_output_bytes;
  logic [31:0]      protocol_errors;

  // The receive FIFO's data comes straight off a block RAM, so a slice keeps its clock-to-out away from the
  // dispatcher's header decode. A loss empties the FIFO, so it empties the slice too.
  logic        dispatch_rx_valid;
  logic        dispatch_rx_ready;
  logic [32:0] dispatch_rx_data;

  skid_buffer #(
    .WIDTH(33)
  ) rx_slice (
    .clk(clk_core),
    .reset(reset_core),
    .flush(core_link_loss),
    .in_valid(core_rx_valid),
    .in_ready(core_rx_ready),
    .in_data({core_rx_last, core_rx_data}),
    .out_valid(dispatch_rx_valid),
    .out_ready(dispatch_rx_ready),
    .out_data(dispatch_rx_data)
  );

  core_link fabric (
    .clk(clk_core),
    .reset(reset_core),
    .rx_valid(dispatch_rx_valid),
    .rx_ready(dispatch_rx_ready),
    .rx_data(dispatch_rx_data),
    .tx_valid(core_tx_valid),
    .tx_ready(core_tx_ready),
    .tx_data({core_tx_last, core_tx_data}),
    .link_loss(core_link_loss),
    .link_loss_coming(core_link_loss_coming),
    .link_cause(core_link_cause),
    .link_epoch(core_link_epoch),
    .rx_trained(core_rx_trained),
    .lane_enable(lane_enable),
    .tx_grant(core_grant_arrived),
    .protocol_loss(core_error),
    .protocol_cause(core_error_cause),
    .lane_object_valid(lane_object_valid),
    .lane_object_ready(lane_object_ready),
    .lane_object_length(lane_object_length),
    .lane_object_abort(lane_object_abort),
    .lane_in_valid(lane_in_valid),
    .lane_in_ready(lane_in_ready),
    .lane_in_byte(lane_in_byte),
    .lane_out_valid(lane_out_valid),
    .lane_out_ready(lane_out_ready),
    .lane_out_data(lane_out_data),
    .lane_out_bytes(lane_out_bytes),
    .lane_out_last(lane_out_last),
    .lane_out_abort(lane_out_abort),
    .lane_objects(lane_objects),
    .lane_aborts(lane_aborts),
    .lane_input_bytes(lane_input_bytes),
    .lane_output_bytes(lane_output_bytes),
    .rx_protocol_errors(protocol_errors),
    /* verilator lint_off PINCONNECTEMPTY */
    .rx_packets(),
    .tx_packets()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // lanes, each behind a register slice because the lanes sit in stripes away from the dispatcher
  // The lanes' own counters are read by the testbenches only, so their outputs are left open here.
  for (genvar index = 0; index < 3; index++) begin : lanes
    logic        object_valid;
    logic        object_ready;
    logic [20:0] object_length;
    logic        object_abort;
    logic        in_valid;
    logic        in_ready;
    logic [7:0]  in_byte;

    lane_input_slice slice (
      .clk(clk_core),
      .reset(reset_lanes[index]),
      .object_valid(lane_object_valid[index]),
      .object_ready(lane_object_ready[index]),
      .object_length(lane_object_length[index]),
      .object_abort(lane_object_abort[index]),
      .in_valid(lane_in_valid[index]),
      .in_ready(lane_in_ready[index]),
      .in_byte(lane_in_byte[index]),
      .lane_object_valid(object_valid),
      .lane_object_ready(object_ready),
      .lane_object_length(object_length),
      .lane_object_abort(object_abort),
      .lane_in_valid(in_valid),
      .lane_in_ready(in_ready),
      .lane_in_byte(in_byte)
    );

    lane compress (
      .clk(clk_core),
      .reset(reset_lanes[index]),
      .object_valid(object_valid),
      .object_ready(object_ready),
      .object_length(object_length),
      .object_abort(object_abort),
      .repeat_tables(repeat_tables),
      .in_valid(in_valid),
      .in_ready(in_ready),
      .in_byte(in_byte),
      .out_valid(lane_out_valid[index]),
      .out_ready(lane_out_ready[index]),
      .out_data(lane_out_data[index]),
      .out_bytes(lane_out_bytes[index]),
      .out_last(lane_out_last[index]),
      .out_abort(lane_out_abort[index]),
      /* verilator lint_off PINCONNECTEMPTY */
      .frames_good(),
      .frames_aborted(),
      .input_bytes(),
      .output_bytes(),
      .stall_output_cycles(),
      .stall_input_cycles(),
      .gate_wait_cycles(),
      .port_conflicts(),
      .finder_fault()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // register port
  logic [6:0]  register_address;
  logic        register_write;
  logic [31:0] register_write_data;
  logic        register_read;
  logic [31:0] register_read_data;
  logic        frame_active;
  logic        scratch_clear;

  spi_port port (
    .clk_ctrl(clk_ctrl),
    .reset_ctrl(reset_ctrl),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .register_address(register_address),
    .register_write(register_write),
    .register_write_data(register_write_data),
    .register_read(register_read),
    .register_read_data(register_read_data),
    .frame_active(frame_active),
    .scratch_clear(scratch_clear)
  );

  registers control (
    .clk_ctrl(clk_ctrl),
    .reset_ctrl(reset_ctrl),
    .register_address(register_address),
    .register_write(register_write),
    .register_write_data(register_write_data),
    .register_read(register_read),
    .register_read_data(register_read_data),
    .frame_active(frame_active),
    .scratch_clear(scratch_clear),
    .soft_reset(soft_reset),
    .fault(fault),
    .fault_clear(fault_clear),
    .irq_fault_enable(irq_fault_enable),
    .irq_link(irq_link),
    .clk_osc(clk_osc),
    .reset_osc(reset_osc),
    .link_losses(link_losses),
    .rx_error_losses(rx_error_losses),
    .cause_losses(cause_losses),
    .link_epoch({8'd0, link_epoch}),
    .clk_core(clk_core),
    .reset_core(reset_core),
    .lane_objects(lane_objects),
    .lane_aborts(lane_aborts),
    .lane_in_bytes(lane_input_bytes),
    .lane_out_bytes(lane_output_bytes),
    .protocol_errors(protocol_errors),
    .core_lane_enable(lane_enable),
    .core_repeat_tables(repeat_tables),
    .clk_rx(clk_rx),
    .reset_rx(reset_rx),
    .rx_trained(rx_trained),
    .rx_packets(rx_packets),
    .clk_tx(clk_tx),
    .reset_tx(reset_tx),
    .tx_trained(tx_trained),
    .link_up(link_up),
    .tx_packets(tx_packets)
  );

endmodule
