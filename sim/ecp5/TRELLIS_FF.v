// Simulation model of the ECP5 flip-flop cell, only in the form the RTL instantiates (asynchronous set)
module TRELLIS_FF #(
  parameter GSR = "DISABLED",
  parameter [127:0] CEMUX = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "ASYNC",
  parameter REGSET = "SET",
  parameter [127:0] LSRMODE = "LSR"
) (
  input  CLK,
  input  LSR,
  input  CE,
  input  DI,
  input  M,
`ifdef NO_POWER_UP_VALUES
  output reg Q
`else
  output reg Q = 1'b1
`endif
);

  initial begin
    if (CEMUX != "1" || CLKMUX != "CLK" || LSRMUX != "LSR" || SRMODE != "ASYNC" || REGSET != "SET" ||
        LSRMODE != "LSR") begin
      $display("TRELLIS_FF %m: form not modelled");
      $stop;
    end
  end

  always @(posedge CLK or posedge LSR) begin
    if (LSR) Q <= 1'b1;
    else     Q <= DI;
  end

endmodule
