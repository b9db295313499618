// Snapshot of a value from the source domain, on request from the target domain.
// A request is taken while ready is high. The source copies the value at one of
// its clock edges into a holding register and acknowledges, and the target then
// loads snapshot from the holding register, which stays still until the next
// request. ready returns only with a fresh snapshot. A reset of either side
// cancels the handshake in flight, each side taking it on its own clock as in
// cdc_fifo, and a request still pending is sent again once both sides run. The snapshot register has no reset, so a reset of either
// domain leaves the last snapshot alone.
module cdc_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] value,

  input  logic             target_clk,
  input  logic             target_reset,
  input  logic             request,
  output logic             ready,
  output logic [WIDTH-1:0] snapshot
);

  // Joint reset of the handshake, taken by each side through a reset synchronizer and
  // two more flops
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

  logic             pending;
  logic             request_toggle;
  logic             request_at_source;
  logic             acknowledge_toggle;
  logic             acknowledge_at_target;
  logic             acknowledge_seen;
  logic             answer;
  logic [WIDTH-1:0] hold;

  // Target side: the pending request survives a reset of the source. Its own reset passes
  // two flops too, so ready changes only at a target edge.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] pending_reset_stages = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge target_clk) begin
    pending_reset_stages <= {pending_reset_stages[0], target_reset};
  end

  // An acknowledge that changes while this side is in reset comes from the source's reset and is no answer
  assign ready  = !pending;
  assign answer = !target_side_reset && acknowledge_at_target != acknowledge_seen;

  always_ff @(posedge target_clk) begin
    if (pending_reset_stages[1]) begin
      pending <= 1'b0;
    end else if (request && !pending) begin
      pending <= 1'b1;
    end else if (answer) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge target_clk) begin
    if (target_side_reset) begin
      request_toggle   <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      if (pending && request_toggle == acknowledge_seen) begin
        request_toggle <= !request_toggle;
      end
      if (answer) begin
        acknowledge_seen <= acknowledge_at_target;
      end
    end
  end

  // The holding register has been still for two target cycles when it is loaded
  always_ff @(posedge target_clk) begin
    if (answer) begin
      snapshot <= hold;
    end
  end

  cdc_sync #(
    .SYNC_RESET(1'b1)
  ) acknowledge_crossing (
    .clk(target_clk),
    .reset(target_side_reset),
    .d(acknowledge_toggle),
    .q(acknowledge_at_target)
  );

  // Source side
  cdc_sync #(
    .SYNC_RESET(1'b1)
  ) request_crossing (
    .clk(source_clk),
    .reset(source_side_reset),
    .d(request_toggle),
    .q(request_at_source)
  );

  always_ff @(posedge source_clk) begin
    if (source_side_reset) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_at_source;
    end
  end

  always_ff @(posedge source_clk) begin
    if (request_at_source != acknowledge_toggle) begin
      hold <= value;
    end
  end

endmodule
