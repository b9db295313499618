// Reset synchronizer whose last stage is built several times, one flop for each far part of the domain
module reset_sync_copies #(
  parameter int COPIES = 4
) (
  input  logic               clk,
  input  logic               reset_in,
  output logic [COPIES-1:0]  reset_out
);

  /* verilator lint_off PROCASSINIT */
  logic hold_meta = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) hold_meta <= 1'b1;
    else          hold_meta <= 1'b0;
  end

  // Synthesis merges flops that share their inputs, even with keep on the signal, so each copy
  // is an ECP5 flop cell of its own with keep. REGSET SET makes it power up asserted.
  for (genvar k = 0; k < COPIES; k++) begin : copies
`ifdef SYNTHESIS
    (* keep *) TRELLIS_FF #(
      .GSR("DISABLED"),
      .CEMUX("1"),
      .CLKMUX("CLK"),
      .LSRMUX("LSR"),
      .SRMODE("ASYNC"),
      .REGSET("SET")
    ) hold_sync (
      .CLK(clk),
      .LSR(reset_in),
      .CE(1'b1),
      .DI(hold_meta),
      .Q(reset_out[k])
    );
`else
    /* verilator lint_off PROCASSINIT */
    logic hold_sync = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk or posedge reset_in) begin
      if (reset_in) hold_sync <= 1'b1;
      else          hold_sync <= hold_meta;
    end

    assign reset_out[k] = hold_sync;
`endif
  end

endmodule
