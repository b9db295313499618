// Single-cycle events from one clock to another by a toggle handshake. The
// source flips a request toggle, the target turns each change of it into one
// pulse and returns the toggle as an acknowledge. busy stays high from an
// accepted pulse until the acknowledge is back, and a pulse_in while busy is
// dropped. Either reset clears both sides, each asserted and released on its own
// clock as in cdc_fifo, so the two toggles never restart out of step, no pulse is
// made up, and neither side's outputs change between its clock edges.
module cdc_pulse (
  input  logic source_clk,
  input  logic source_reset,
  input  logic pulse_in,

  input  logic target_clk,
  input  logic target_reset,
  output logic pulse_out,

  output logic busy
);

  // Joint reset, taken by each side through a reset synchronizer and two more flops
  logic joint_reset;
  logic source_reset_caught;
  logic target_reset_caught;
  logic source_side_reset;
  logic target_side_reset;

  assign joint_reset = source_reset | target_reset;

  reset_sync source_reset_sync (
    .clk(source_clk),
    .reset_in(joint_reset),
    .reset_out(source_reset_caught)
  );

  reset_sync target_reset_sync (
    .clk(target_clk),
    .reset_in(joint_reset),
    .reset_out(target_reset_caught)
  );

  /* verilator lint_off PROCASSINIT */
  logic [1:0] source_reset_stages = '1;
  logic [1:0] target_reset_stages = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge source_clk) begin
    source_reset_stages <= {source_reset_stages[0], source_reset_caught};
  end

  always_ff @(posedge target_clk) begin
    target_reset_stages <= {target_reset_stages[0], target_reset_caught};
  end

  assign source_side_reset = source_reset_stages[1];
  assign target_side_reset = target_reset_stages[1];

  // Source side
  logic request_toggle;
  logic acknowledge_at_source;

  always_ff @(posedge source_clk) begin
    if (source_side_reset) begin
      request_toggle <= 1'b0;
    end else if (pulse_in && !busy) begin
      request_toggle <= !request_toggle;
    end
  end

  assign busy = source_side_reset || (request_toggle != acknowledge_at_source);

  // Target side
  logic request_at_target;
  logic request_seen;

  cdc_sync #(
    .SYNC_RESET(1'b1)
  ) request_crossing (
    .clk(target_clk),
    .reset(target_side_reset),
    .d(request_toggle),
    .q(request_at_target)
  );

  always_ff @(posedge target_clk) begin
    if (target_side_reset) begin
      request_seen <= 1'b0;
      pulse_out    <= 1'b0;
    end else begin
      request_seen <= request_at_target;
      pulse_out    <= request_at_target != request_seen;
    end
  end

  cdc_sync #(
    .SYNC_RESET(1'b1)
  ) acknowledge_crossing (
    .clk(source_clk),
    .reset(source_side_reset),
    .d(request_seen),
    .q(acknowledge_at_source)
  );

endmodule
